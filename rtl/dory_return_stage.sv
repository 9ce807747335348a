module dory_return_stage
  import ecmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  res_valid_in,
  input  logic [TAG_W-1:0]      res_tag_in,
  input  logic [NEXT_HOP_W-1:0] res_next_hop_in,
  input  logic                  res_moved_in,
  input  logic                  res_new_flow_in,
  input  logic                  rd_valid_in,
  input  logic [WORD_W-1:0]     rd_data_in,
  input  logic                  init_done_in,
  input  logic                  parity_error_in,
  input  logic                  write_done_in,
  output logic                  res_valid,
  output logic [TAG_W-1:0]      res_tag,
  output logic [NEXT_HOP_W-1:0] res_next_hop,
  output logic                  res_moved,
  output logic                  res_new_flow,
  output logic                  rd_valid,
  output logic [WORD_W-1:0]     rd_data,
  output logic                  init_done,
  output logic                  parity_error,
  output logic                  write_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      rd_valid <= 1'b0;
      init_done <= 1'b0;
      parity_error <= 1'b0;
      write_done <= 1'b0;
    end else begin
      res_valid <= res_valid_in;
      rd_valid <= rd_valid_in;
      init_done <= init_done_in;
      parity_error <= parity_error_in;
      write_done <= write_done_in;
    end
  end

  logic res_clk;
  logic rd_clk;

  cell_clock_gate u_res_gate (
    .clk(clk),
    .enable(res_valid_in),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_tag <= res_tag_in;
    res_next_hop <= res_next_hop_in;
    res_moved <= res_moved_in;
    res_new_flow <= res_new_flow_in;
  end

  cell_clock_gate u_rd_gate (
    .clk(clk),
    .enable(rd_valid_in),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= rd_data_in;
  end

endmodule
