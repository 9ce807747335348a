module dory_crc32 #(
  parameter logic [31:0] POLY = 32'h04C11DB7
) (
  input  logic [127:0] key,
  output logic [31:0]  crc
);

  // key bit 127 enters first, state starts at all ones, no reflection and no final inversion
  function automatic logic [31:0] serial_crc(input logic [127:0] data, input logic [31:0] init);
    logic [31:0] state;
    state = init;
    for (int i = 127; i >= 0; i--) begin
      if (state[31] ^ data[i]) begin
        state = (state << 1) ^ POLY;
      end else begin
        state = state << 1;
      end
    end
    return state;
  endfunction

  function automatic logic [31:0][127:0] xor_masks();
    logic [31:0][127:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 128; i++) begin
      column = serial_crc(128'd1 << i, 32'd0);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0] OFFSET = serial_crc(128'd0, 32'hFFFFFFFF);
  localparam logic [31:0][127:0] MASKS = xor_masks();

  // one balanced xor tree per output bit
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc[j] = (^(key & MASKS[j])) ^ OFFSET[j];
  end

endmodule
