module ecmp_bank_bucket_store
  import ecmp_pkg::*;
(
  input  logic                    clk,
  input  logic [3:0]              enable,
  input  logic                    write_enable,
  input  logic [7:0]              address,
  input  logic [WORD_W-1:0]       write_data,
  output logic [3:0][WORD_W-1:0]  read_data
);

  for (genvar i = 0; i < 4; i++) begin : g_sram
    sram_1rw_256x128 u_sram (
      .clk         (clk),
      .enable      (enable[i]),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[i])
    );
  end

endmodule
