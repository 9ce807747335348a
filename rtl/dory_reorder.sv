module dory_reorder
  import ecmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        admit,
  input  logic [LANES-1:0]            admit_mask,
  input  logic [LANES*3-1:0]          admit_bank,
  input  logic [LANES*2-1:0]          admit_offset,
  input  logic [BANKS*3-1:0]          admit_count,
  output logic                        record_room,
  output logic [BANKS*5-1:0]          credit,
  input  logic [BANKS-1:0]            return_valid,
  input  logic [BANKS*NEXT_HOP_W-1:0] return_next_hop,
  input  logic [BANKS-1:0]            return_moved,
  input  logic [BANKS-1:0]            return_new_flow,
  output logic [LANES-1:0]            res_valid,
  output logic [LANES*NEXT_HOP_W-1:0] res_next_hop,
  output logic [LANES-1:0]            res_moved,
  output logic [LANES-1:0]            res_new_flow,
  input  logic                        res_ready
);

  localparam int RECORD_DEPTH = 32;
  localparam int FIFO_DEPTH = 16;
  localparam int RESULT_W = NEXT_HOP_W + 2;

  typedef struct packed {
    logic [LANES-1:0]   mask;
    logic [LANES*3-1:0] bank;
    logic [LANES*2-1:0] offset;
  } record_t;

  // record of the bank of each lane
  record_t    record [RECORD_DEPTH];
  logic [4:0] record_write;
  logic [4:0] record_read;
  logic [5:0] record_count;
  logic       pop;

  assign record_room = record_count != 6'(RECORD_DEPTH);

  for (genvar r = 0; r < RECORD_DEPTH; r++) begin : g_record
    logic record_clk;

    cell_clock_gate u_gate (
      .clk(clk),
      .enable(admit && record_write == 5'(r)),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    record_t stored;

    always_ff @(posedge record_clk) begin
      stored <= {admit_mask, admit_bank, admit_offset};
    end

    assign record[r] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      record_write <= record_write + {4'd0, admit};
      record_read <= record_read + {4'd0, pop};
      record_count <= record_count + {5'd0, admit} - {5'd0, pop};
    end
  end

  // head beat, loaded one cycle after its record entry is written
  function automatic logic [BANKS*3-1:0] bank_need(input record_t entry);
    logic [BANKS*3-1:0] need;
    need = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        if (entry.mask[i] && entry.bank[3*i +: 3] == 3'(b)) begin
          need[3*b +: 3] = need[3*b +: 3] + 3'd1;
        end
      end
    end
    return need;
  endfunction

  record_t            head;
  logic               head_valid;
  logic [BANKS*3-1:0] head_need;
  record_t            stay_entry;
  record_t            next_entry;
  logic [LANES*4-1:0] head_position;
  logic [LANES*4-1:0] stay_position;
  logic [LANES*4-1:0] next_position;

  assign stay_entry = record[record_read];
  assign next_entry = record[record_read + 5'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= record_count > {5'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    head <= pop ? next_entry : stay_entry;
    head_need <= pop ? bank_need(next_entry) : bank_need(stay_entry);
    head_position <= pop ? next_position : stay_position;
  end

  // per-bank result fifos
  logic [RESULT_W-1:0] fifo [BANKS][FIFO_DEPTH];
  logic [3:0]          fifo_write [BANKS];
  logic [3:0]          fifo_read [BANKS];
  logic [4:0]          fifo_count [BANKS];
  logic [BANKS-1:0]    bank_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    logic [RESULT_W-1:0] result;
    logic [2:0]          taken;
    logic [2:0]          admitted;
    logic [4:0]          bank_credit;
    logic [3:0]          write_pointer;
    logic [3:0]          read_pointer;
    logic [4:0]          filled;

    assign result = {return_next_hop[NEXT_HOP_W*b +: NEXT_HOP_W], return_moved[b], return_new_flow[b]};
    assign taken = pop ? head_need[3*b +: 3] : 3'd0;
    assign admitted = admit ? admit_count[3*b +: 3] : 3'd0;
    assign bank_ready[b] = filled >= {2'b00, head_need[3*b +: 3]};
    assign credit[5*b +: 5] = bank_credit;
    assign fifo_write[b] = write_pointer;
    assign fifo_read[b] = read_pointer;
    assign fifo_count[b] = filled;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic entry_clk;

      cell_clock_gate u_gate (
        .clk(clk),
        .enable(return_valid[b] && write_pointer == 4'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [RESULT_W-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= result;
      end

      assign fifo[b][e] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        filled <= '0;
        bank_credit <= 5'(FIFO_DEPTH);
      end else begin
        write_pointer <= write_pointer + {3'd0, return_valid[b]};
        read_pointer <= read_pointer + {1'b0, taken};
        filled <= filled + {4'd0, return_valid[b]} - {2'b00, taken};
        bank_credit <= bank_credit - {2'b00, admitted} + {2'b00, taken};
      end
    end
  end

  // fifo position of each lane of the next head, taken from the pointers after this edge
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] stay_bank;
      logic [2:0] next_bank;
      stay_bank = stay_entry.bank[3*i +: 3];
      next_bank = next_entry.bank[3*i +: 3];
      stay_position[4*i +: 4] = fifo_read[stay_bank] + {2'b00, stay_entry.offset[2*i +: 2]};
      next_position[4*i +: 4] = fifo_read[next_bank] + {1'b0, head_need[3*next_bank +: 3]} + {2'b00, next_entry.offset[2*i +: 2]};
    end
  end

  // result port register with a skid register, so res_ready only steers these two
  logic                      res_clk;
  logic                      skid_clk;
  logic [LANES*RESULT_W-1:0] lane_result;
  logic [LANES-1:0]          skid_valid;
  logic [LANES*RESULT_W-1:0] skid_result;
  logic                      port_free;

  assign pop = head_valid && (&bank_ready) && skid_valid == '0;
  assign port_free = res_valid == '0 || res_ready;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_result[RESULT_W*i +: RESULT_W] = fifo[head.bank[3*i +: 3]][head_position[4*i +: 4]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      skid_valid <= '0;
    end else if (port_free) begin
      res_valid <= skid_valid != '0 ? skid_valid : (pop ? head.mask : '0);
      skid_valid <= '0;
    end else if (pop) begin
      skid_valid <= head.mask;
    end
  end

  cell_clock_gate u_skid_gate (
    .clk(clk),
    .enable(pop && !port_free),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_result <= lane_result;
  end

  cell_clock_gate u_res_gate (
    .clk(clk),
    .enable(port_free && (pop || skid_valid != '0)),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    for (int i = 0; i < LANES; i++) begin
      {res_next_hop[NEXT_HOP_W*i +: NEXT_HOP_W], res_moved[i], res_new_flow[i]} <=
        skid_valid != '0 ? skid_result[RESULT_W*i +: RESULT_W] : lane_result[RESULT_W*i +: RESULT_W];
    end
  end

endmodule
