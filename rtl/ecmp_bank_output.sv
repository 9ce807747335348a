module ecmp_bank_output
  import ecmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  running,
  input  logic                  result_valid,
  input  logic [TAG_W-1:0]      result_tag,
  input  logic [NEXT_HOP_W-1:0] result_next_hop,
  input  logic                  result_moved,
  input  logic                  result_new_flow,
  input  logic                  result_parity_error,
  input  logic                  read_valid,
  input  logic [WORD_W-1:0]     read_word,
  output logic                  res_valid,
  output logic [TAG_W-1:0]      res_tag,
  output logic [NEXT_HOP_W-1:0] res_next_hop,
  output logic                  res_moved,
  output logic                  res_new_flow,
  output logic                  rd_valid,
  output logic [WORD_W-1:0]     rd_data,
  output logic                  stat_parity_error
);

  always_ff @(posedge clk) begin
    if (!running) begin
      res_valid         <= 1'b0;
      rd_valid          <= 1'b0;
      stat_parity_error <= 1'b0;
    end
    else begin
      res_valid         <= result_valid;
      rd_valid          <= read_valid;
      stat_parity_error <= result_parity_error;
    end
  end

  ecmp_bank_register #(
    .WIDTH(TAG_W + NEXT_HOP_W + 2)
  ) u_result (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (result_valid),
    .d      ({result_tag, result_next_hop, result_moved, result_new_flow}),
    .q      ({res_tag, res_next_hop, res_moved, res_new_flow})
  );

  ecmp_bank_register #(
    .WIDTH(WORD_W)
  ) u_read (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (read_valid),
    .d      (read_word),
    .q      (rd_data)
  );

endmodule
