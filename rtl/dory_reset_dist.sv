module dory_reset_dist (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic core_fabric_rst_n,
  output logic fabric_rst_n,
  output logic fabric_core_rst_n,
  output logic bank_rst_n
);

  // core reset in the core domain and in the fabric domain
  reset_sync u_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_core_in_fabric (
    .clk(hclk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(fabric_core_rst_n)
  );

  // fabric reset in the fabric domain and in the core domain
  reset_sync u_fabric (
    .clk(hclk),
    .rst_in_n(hresetn),
    .scan_mode(scan_mode),
    .rst_out_n(fabric_rst_n)
  );

  reset_sync u_fabric_in_core (
    .clk(clk),
    .rst_in_n(hresetn),
    .scan_mode(scan_mode),
    .rst_out_n(core_fabric_rst_n)
  );

  // partition reset leaves at the issue edge, then goes through the bank stages
  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

endmodule
