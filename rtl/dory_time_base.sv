module dory_time_base (
  input  logic clk,
  input  logic rst_n,
  output logic tick
);

  logic [9:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      tick <= 1'b0;
    end else begin
      cycle <= cycle + 10'd1;
      tick <= cycle == 10'h3FF;
    end
  end

endmodule
