module dory_core_regs
  import ecmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   command,
  input  logic                   command_write,
  input  logic [11:0]            command_addr,
  input  logic [31:0]            command_wdata,
  input  logic [WORD_W-1:0]      command_word,
  output logic                   complete,
  output logic [WORD_W-1:0]      complete_data,
  output logic                   gap_request,
  input  logic                   gap_borrow,
  output logic [GROUP_W-1:0]     gap_group,
  input  logic [GAP_W-1:0]       gap_value,
  output logic                   gap_write,
  output logic [GAP_W-1:0]       gap_write_value,
  output logic                   down_add,
  output logic                   down_remove,
  output logic [NEXT_HOP_W-1:0]  down_next_hop,
  output logic                   down_read,
  output logic [4:0]             down_index,
  input  logic [17:0]            down_entry,
  output logic                   clear_overflow,
  output logic                   clear_refused,
  input  logic                   overflow,
  input  logic                   refused,
  input  logic [5:0]             valid_count,
  output logic                   bucket_write_request,
  output logic [WORD_ADDR_W-1:0] bucket_addr,
  output logic [WORD_W-1:0]      bucket_word,
  input  logic                   bucket_write_grant,
  output logic                   bucket_read_request,
  input  logic                   bucket_read_taken,
  input  logic                   bucket_read_return,
  input  logic [WORD_W-1:0]      bucket_read_data,
  input  logic                   pass_active,
  input  logic                   unresolved,
  input  logic [GROUP_W-1:0]     unresolved_group,
  input  logic                   rebalance_grant,
  input  logic [BANKS-1:0]       parity_error,
  input  logic [BANKS-1:0]       write_done
);

  typedef enum logic [3:0] {
    OP_NONE,
    OP_BUCKET_WRITE,
    OP_BUCKET_READ,
    OP_DOWN_ENTRY,
    OP_DOWN_ADD,
    OP_DOWN_REMOVE,
    OP_STATUS_READ,
    OP_STATUS_CLEAR,
    OP_PARITY_READ,
    OP_PARITY_CLEAR,
    OP_GAP_READ,
    OP_GAP_WRITE
  } op_t;

  function automatic op_t decode(input logic [11:0] addr, input logic write);
    logic [9:0] index;
    index = addr[11:2];
    if (addr[11:9] == 3'b010) begin
      return write ? OP_GAP_WRITE : OP_GAP_READ;
    end else if (write && index == 10'h004) begin
      return OP_BUCKET_WRITE;
    end else if (write && index == 10'h005) begin
      return OP_BUCKET_READ;
    end else if (!write && addr[11:7] == 5'b00010) begin
      return OP_DOWN_ENTRY;
    end else if (write && index == 10'h060) begin
      return OP_DOWN_ADD;
    end else if (write && index == 10'h061) begin
      return OP_DOWN_REMOVE;
    end else if (index == 10'h081) begin
      return write ? OP_STATUS_CLEAR : OP_STATUS_READ;
    end else if (index == 10'h082) begin
      return write ? OP_PARITY_CLEAR : OP_PARITY_READ;
    end
    return OP_NONE;
  endfunction

  // the bridge holds the command fields until the next command
  op_t              op;
  logic             busy;
  logic             read_sent;
  logic             gap_sent;
  logic             gap_taken;
  logic             gap_done;
  logic [11:0]      op_addr;
  logic [31:0]      op_wdata;

  assign op_addr = command_addr;
  assign op_wdata = command_wdata;
  assign bucket_word = command_word;

  // The operation is decoded into a register as the command arrives, and the strobes start from it.
  always_ff @(posedge clk) begin
    if (command) begin
      op <= decode(command_addr, command_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_sent <= 1'b0;
      gap_sent <= 1'b0;
      gap_taken <= 1'b0;
      gap_done <= 1'b0;
    end else begin
      if (command) begin
        busy <= 1'b1;
        read_sent <= 1'b0;
        gap_sent <= 1'b0;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (bucket_read_taken) begin
        read_sent <= 1'b1;
      end
      if (gap_borrow) begin
        gap_sent <= 1'b1;
      end
      // the borrowed port answers the edge after the borrow, and the table registers it
      gap_taken <= gap_borrow;
      gap_done <= gap_taken;
    end
  end

  // strobes
  assign gap_group = op_addr[8:2];
  assign gap_request = busy && op == OP_GAP_READ && !gap_sent;
  assign gap_write = busy && op == OP_GAP_WRITE;
  assign gap_write_value = op_wdata[GAP_W-1:0];
  assign down_next_hop = op_wdata[NEXT_HOP_W-1:0];
  assign down_add = busy && op == OP_DOWN_ADD;
  assign down_remove = busy && op == OP_DOWN_REMOVE;
  assign down_index = op_addr[6:2];
  assign down_read = busy && op == OP_DOWN_ENTRY;
  assign clear_overflow = busy && op == OP_STATUS_CLEAR && op_wdata[0];
  assign clear_refused = busy && op == OP_STATUS_CLEAR && op_wdata[1];
  assign bucket_addr = op_wdata[WORD_ADDR_W-1:0];
  assign bucket_write_request = busy && op == OP_BUCKET_WRITE;
  assign bucket_read_request = busy && op == OP_BUCKET_READ && !read_sent;

  // status
  logic               group_unresolved;
  logic [GROUP_W-1:0] last_unresolved;
  logic [7:0]         latency_max;
  logic [31:0]        parity_count;
  logic [31:0]        core_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_unresolved <= 1'b0;
      last_unresolved <= '0;
    end else begin
      if (unresolved) begin
        group_unresolved <= 1'b1;
        last_unresolved <= unresolved_group;
      end else if (busy && op == OP_STATUS_CLEAR && op_wdata[2]) begin
        group_unresolved <= 1'b0;
      end
    end
  end

  assign core_status = {latency_max, 2'b00, valid_count, 1'b0, last_unresolved, 4'b0000,
                        pass_active, group_unresolved, refused, overflow};

  // parity errors of all banks, saturating
  logic [3:0] parity_sum;
  logic [3:0] parity_sum_next;

  always_comb begin
    parity_sum_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity_sum_next = parity_sum_next + {3'd0, parity_error[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_sum <= '0;
      parity_count <= '0;
    end else begin
      parity_sum <= parity_sum_next;
      if (busy && op == OP_PARITY_CLEAR) begin
        parity_count <= '0;
      end else if (parity_count > 32'hFFFF_FFFF - {28'd0, parity_sum}) begin
        parity_count <= '1;
      end else begin
        parity_count <= parity_count + {28'd0, parity_sum};
      end
    end
  end

  // grant to landing of bucket writes, seen at the return stage
  logic [7:0]       cycle;
  logic [3:0]       pending_rebalance;
  logic [7:0]       pending_stamp [4];
  logic [1:0]       pending_push;
  logic [1:0]       pending_take;
  logic             bucket_grant;
  logic [7:0]       measured;
  logic             landed_rebalance;
  logic             landed_partial;
  logic [7:0]       landed_latency;

  assign bucket_grant = rebalance_grant || bucket_write_grant;
  // Less the return and landing stages that the pulses pass after the landing. The largest is
  // kept an edge after the pulses, to keep the compare apart from the subtraction.
  assign measured = cycle - pending_stamp[pending_take] - 8'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      pending_push <= '0;
      pending_take <= '0;
      landed_rebalance <= 1'b0;
      latency_max <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      if (bucket_grant) begin
        pending_push <= pending_push + 2'd1;
      end
      if (|write_done) begin
        pending_take <= pending_take + 2'd1;
      end
      landed_rebalance <= |write_done && pending_rebalance[pending_take];
      if (landed_rebalance) begin
        if (landed_partial) begin
          latency_max <= 8'hFF;
        end else if (landed_latency > latency_max) begin
          latency_max <= landed_latency;
        end
      end
    end
    landed_partial <= !(&write_done);
    landed_latency <= measured;
    if (bucket_grant) begin
      pending_stamp[pending_push] <= cycle;
      pending_rebalance[pending_push] <= rebalance_grant;
    end
  end

  // completion
  always_comb begin
    complete = 1'b0;
    complete_data = '0;
    if (busy) begin
      case (op)
        OP_BUCKET_WRITE: begin
          complete = bucket_write_grant;
        end
        OP_BUCKET_READ: begin
          complete = bucket_read_return;
          complete_data = bucket_read_data;
        end
        OP_DOWN_ENTRY: begin
          complete = 1'b1;
          complete_data[17:0] = down_entry;
        end
        OP_STATUS_READ: begin
          complete = 1'b1;
          complete_data[31:0] = core_status;
        end
        OP_PARITY_READ: begin
          complete = 1'b1;
          complete_data[31:0] = parity_count;
        end
        OP_GAP_READ: begin
          complete = gap_done;
          complete_data[GAP_W-1:0] = gap_value;
        end
        default: begin
          complete = 1'b1;
        end
      endcase
    end
  end

endmodule
