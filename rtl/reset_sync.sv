module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  // the only asynchronous clears in the design
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Test bypass as kit cells, so that synthesis cannot merge it into the logic of the reset's loads. Merged,
  // it left the raw reset on a redundant term there, which mission mode's case analysis does not block.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(scan_mode_n),
    .B2(released),
    .Y (rst_out_n)
  );

endmodule
