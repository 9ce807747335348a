module ecmp_bank_control
  import ecmp_pkg::*;
(
  input  logic              clk,
  input  logic              running,
  input  logic              in_tick,
  input  logic              in_req_valid,
  input  logic              in_req_read,
  input  logic              in_tbl_valid,
  output logic [TIME_W-1:0] bank_time,
  output logic              init_write,
  output logic [SET_W-1:0]  init_set,
  output logic              init_done,
  output logic              scrub_launch,
  output logic [SET_W-1:0]  scrub_set
);

  logic init_active;

  // scrub in every empty slot once initialization has ended
  assign scrub_launch = running & ~init_active & ~in_req_valid & ~in_tbl_valid;

  assign init_write = running & init_active;

  // bank time
  always_ff @(posedge clk) begin
    if (!running) begin
      bank_time <= '0;
    end
    else if (in_tick) begin
      bank_time <= bank_time + 1'b1;
    end
  end

  // initialization walk
  always_ff @(posedge clk) begin
    if (!running) begin
      init_active <= 1'b1;
      init_set    <= '0;
      init_done   <= 1'b0;
    end
    else if (init_active) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_W'(SETS - 1)) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // scrub pointer
  always_ff @(posedge clk) begin
    if (!running) begin
      scrub_set <= '0;
    end
    else if (scrub_launch) begin
      scrub_set <= scrub_set + 1'b1;
    end
  end

  // Assertion only, with no load in the netlist. Set once running has been low at four edges in a row,
  // which only a reset gives, since a random start state lasts at most three edges through the reset's
  // stages. Until then the assertion does not judge.
  logic [3:0] low_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    low_edges <= {low_edges[2:0], !running};
    if (&low_edges) begin
      reset_seen <= 1'b1;
    end
  end

  no_lookup_in_init: assert property (@(posedge clk) disable iff (running !== 1'b1 || reset_seen !== 1'b1)
    !(in_req_valid && !in_req_read && init_active));

endmodule
