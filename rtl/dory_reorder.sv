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
  input  logic [BANKS*3-1:0]          admitted,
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
    logic [LANES*4-1:0] position;
  } record_t;

  // record of the bank of each lane
  record_t    record [RECORD_DEPTH];
  logic [4:0] record_write;
  logic [4:0] record_read;
  logic [4:0] record_after;
  logic [5:0] record_count;
  logic [5:0] record_settled;
  logic       record_admitted;
  logic       pop;

  // the entry admitted at the last edge is added a cycle later, to keep admit off the adder
  assign record_count = record_settled + {5'd0, record_admitted};
  assign record_room = record_count != 6'(RECORD_DEPTH);

  // Each bank answers in order, so the fifo position of a lane is known when it is admitted.
  logic [3:0]         admit_pointer [BANKS];
  logic [LANES*4-1:0] admit_position;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      admit_position[4*i +: 4] = admit_pointer[admit_bank[3*i +: 3]] + {2'b00, admit_offset[2*i +: 2]};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        admit_pointer[b] <= '0;
      end else if (admit) begin
        admit_pointer[b] <= admit_pointer[b] + {1'b0, admit_count[3*b +: 3]};
      end
    end
  end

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
      stored <= {admit_mask, admit_bank, admit_position};
    end

    assign record[r] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_after <= 5'd1;
      record_settled <= '0;
      record_admitted <= 1'b0;
    end else begin
      record_write <= record_write + {4'd0, admit};
      record_read <= record_read + {4'd0, pop};
      record_after <= record_after + {4'd0, pop};
      record_settled <= record_count - {5'd0, pop};
      record_admitted <= admit;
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

  logic [LANES-1:0]      head_mask;
  logic [FIFO_DEPTH-1:0] head_select [BANKS][LANES];
  logic                  head_valid;
  logic [BANKS*3-1:0]    head_need;
  logic                  head_clk;
  record_t               head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= record_count > {5'd0, pop};
    end
  end

  // A valid head changes only at a pop and an empty one reloads every edge, so the record
  // index is picked by head_valid and pop reaches only the gate enable.
  assign head_entry = record[head_valid ? record_after : record_read];

  cell_clock_gate u_head_gate (
    .clk(clk),
    .enable(pop || !head_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // Each bank keeps its own one-hot fifo select of every lane, all zero for a lane of
  // another bank. The result read is then a single and-or close to each fifo.
  always_ff @(posedge head_clk) begin
    head_mask <= head_entry.mask;
    head_need <= bank_need(head_entry);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        head_select[b][i] <= head_entry.bank[3*i +: 3] == 3'(b) ? FIFO_DEPTH'(1) << head_entry.position[4*i +: 4] : '0;
      end
    end
  end

  // per-bank result fifos
  logic [RESULT_W-1:0] fifo [BANKS][FIFO_DEPTH];
  logic [BANKS-1:0]    bank_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    logic [RESULT_W-1:0] result;
    logic [2:0]          taken;
    logic [2:0]          taken_last;
    logic [4:0]          bank_credit;
    logic [3:0]          write_pointer;
    logic [4:0]          filled;

    // landing register in the strip, so the wire from the return stage ends at one flop per bit
    logic                landed;
    logic                landing_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed <= 1'b0;
      end else begin
        landed <= return_valid[b];
      end
    end

    cell_clock_gate u_landing_gate (
      .clk(clk),
      .enable(return_valid[b]),
      .test_enable(scan_en),
      .gated_clk(landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      result <= {return_next_hop[NEXT_HOP_W*b +: NEXT_HOP_W], return_moved[b], return_new_flow[b]};
    end

    // The lanes taken at the last edge are held apart in taken_last and removed from the fill
    // a cycle later, to keep pop off its adder.
    assign taken = pop ? head_need[3*b +: 3] : 3'd0;
    assign bank_ready[b] = filled >= {2'b00, head_need[3*b +: 3]} + {2'b00, taken_last};
    assign credit[5*b +: 5] = bank_credit;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic entry_clk;

      cell_clock_gate u_gate (
        .clk(clk),
        .enable(landed && write_pointer == 4'(e)),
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
        filled <= '0;
        taken_last <= '0;
        bank_credit <= 5'(FIFO_DEPTH);
      end else begin
        write_pointer <= write_pointer + {3'd0, landed};
        filled <= filled + {4'd0, landed} - {2'b00, taken_last};
        taken_last <= taken;
        bank_credit <= bank_credit - {2'b00, admitted[3*b +: 3]} + {2'b00, taken};
      end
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
      lane_result[RESULT_W*i +: RESULT_W] = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < FIFO_DEPTH; e++) begin
          lane_result[RESULT_W*i +: RESULT_W] = lane_result[RESULT_W*i +: RESULT_W] | (fifo[b][e] & {RESULT_W{head_select[b][i][e]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      skid_valid <= '0;
    end else if (port_free) begin
      res_valid <= skid_valid != '0 ? skid_valid : (pop ? head_mask : '0);
      skid_valid <= '0;
    end else if (pop) begin
      skid_valid <= head_mask;
    end
  end

  // The skid data loads on every pop, whether or not it is needed, to keep res_ready off its gate.
  cell_clock_gate u_skid_gate (
    .clk(clk),
    .enable(pop),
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
