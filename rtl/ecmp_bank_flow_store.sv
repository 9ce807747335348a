module ecmp_bank_flow_store
  import ecmp_pkg::*;
(
  input  logic                          clk,
  input  logic                          read_enable,
  input  logic [SET_W-1:0]              read_address,
  output logic [WAYS-1:0][ENTRY_W-1:0]  read_data,
  input  logic [WAYS-1:0]               write_enable,
  input  logic [SET_W-1:0]              write_address,
  input  logic [ENTRY_W-1:0]            write_data
);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_1r1w_128x64 u_sram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[w]),
      .write_enable (write_enable[w]),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

endmodule
