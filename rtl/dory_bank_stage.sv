module dory_bank_stage
  import ecmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_in_n,
  input  logic                   tick_in,
  input  logic                   req_valid_in,
  input  logic                   req_read_in,
  input  logic [TAG_W-1:0]       req_tag_in,
  input  logic [SIG_W-1:0]       req_sig_in,
  input  logic [GROUP_W-1:0]     req_group_in,
  input  logic [SET_W-1:0]       req_set_in,
  input  logic [BUCKET_W-1:0]    req_bucket_in,
  input  logic [GAP_W-1:0]       req_gap_in,
  input  logic                   tbl_valid_in,
  input  logic                   tbl_down_in,
  input  logic [WORD_ADDR_W-1:0] tbl_addr_in,
  input  logic [WORD_W-1:0]      tbl_data_in,
  output logic                   rst_out_n,
  output logic                   tick,
  output logic                   req_valid,
  output logic                   req_read,
  output logic [TAG_W-1:0]       req_tag,
  output logic [SIG_W-1:0]       req_sig,
  output logic [GROUP_W-1:0]     req_group,
  output logic [SET_W-1:0]       req_set,
  output logic [BUCKET_W-1:0]    req_bucket,
  output logic [GAP_W-1:0]       req_gap,
  output logic                   tbl_valid,
  output logic                   tbl_down,
  output logic [WORD_ADDR_W-1:0] tbl_addr,
  output logic [WORD_W-1:0]      tbl_data
);

  // reset travels with the requests so every bank leaves it at the same edge
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
    tick <= rst_in_n && tick_in;
    req_valid <= rst_in_n && req_valid_in;
    tbl_valid <= rst_in_n && tbl_valid_in;
  end

  logic req_clk;
  logic tbl_clk;

  cell_clock_gate u_req_gate (
    .clk(clk),
    .enable(req_valid_in),
    .test_enable(scan_en),
    .gated_clk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_read <= req_read_in;
    req_tag <= req_tag_in;
    req_sig <= req_sig_in;
    req_group <= req_group_in;
    req_set <= req_set_in;
    req_bucket <= req_bucket_in;
    req_gap <= req_gap_in;
  end

  cell_clock_gate u_tbl_gate (
    .clk(clk),
    .enable(tbl_valid_in),
    .test_enable(scan_en),
    .gated_clk(tbl_clk)
  );

  always_ff @(posedge tbl_clk) begin
    tbl_down <= tbl_down_in;
    tbl_addr <= tbl_addr_in;
    tbl_data <= tbl_data_in;
  end

endmodule
