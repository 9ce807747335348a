module ecmp_bank_input
  import ecmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tick,
  input  logic                   req_valid,
  input  logic                   req_read,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic [SIG_W-1:0]       req_sig,
  input  logic [GROUP_W-1:0]     req_group,
  input  logic [SET_W-1:0]       req_set,
  input  logic [BUCKET_W-1:0]    req_bucket,
  input  logic [GAP_W-1:0]       req_gap,
  input  logic                   tbl_valid,
  input  logic                   tbl_down,
  input  logic [WORD_ADDR_W-1:0] tbl_addr,
  input  logic [WORD_W-1:0]      tbl_data,
  output logic                   running,
  output logic                   in_tick,
  output logic                   in_req_valid,
  output logic                   in_req_read,
  output logic [TAG_W-1:0]       in_req_tag,
  output logic [SIG_W-1:0]       in_req_sig,
  output logic [GROUP_W-1:0]     in_req_group,
  output logic [SET_W-1:0]       in_req_set,
  output logic [BUCKET_W-1:0]    in_req_bucket,
  output logic [GAP_W-1:0]       in_req_gap,
  output logic                   in_tbl_valid,
  output logic                   in_tbl_down,
  output logic [WORD_ADDR_W-1:0] in_tbl_addr,
  output logic [WORD_W-1:0]      in_tbl_data
);

  // every port lands in a plain flop to keep logic out of the port budget,
  // and the bank reset is taken from the registered rst_n
  always_ff @(posedge clk) begin
    running       <= rst_n;
    in_tick       <= tick;
    in_req_valid  <= req_valid;
    in_req_read   <= req_read;
    in_req_tag    <= req_tag;
    in_req_sig    <= req_sig;
    in_req_group  <= req_group;
    in_req_set    <= req_set;
    in_req_bucket <= req_bucket;
    in_req_gap    <= req_gap;
    in_tbl_valid  <= tbl_valid;
    in_tbl_down   <= tbl_down;
    in_tbl_addr   <= tbl_addr;
    in_tbl_data   <= tbl_data;
  end

endmodule
