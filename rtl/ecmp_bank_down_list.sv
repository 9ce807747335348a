module ecmp_bank_down_list
  import ecmp_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      running,
  input  logic                                      down_write,
  input  logic [4:0]                                down_index,
  input  logic                                      down_entry_valid,
  input  logic [NEXT_HOP_W-1:0]                     down_entry_next_hop,
  output logic [DOWN_ENTRIES-1:0]                   entry_valid,
  output logic [DOWN_ENTRIES-1:0][NEXT_HOP_W-1:0]   entry_next_hop
);

  logic [DOWN_ENTRIES-1:0] entry_write;

  always_comb begin
    for (int i = 0; i < DOWN_ENTRIES; i++) begin
      entry_write[i] = down_write & (down_index == 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      entry_valid <= '0;
    end
    else begin
      for (int i = 0; i < DOWN_ENTRIES; i++) begin
        if (entry_write[i]) begin
          entry_valid[i] <= down_entry_valid;
        end
      end
    end
  end

  for (genvar i = 0; i < DOWN_ENTRIES; i++) begin : g_entry
    ecmp_bank_register #(
      .WIDTH(NEXT_HOP_W)
    ) u_next_hop (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (entry_write[i]),
      .d      (down_entry_next_hop),
      .q      (entry_next_hop[i])
    );
  end

endmodule
