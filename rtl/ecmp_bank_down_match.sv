module ecmp_bank_down_match
  import ecmp_pkg::*;
(
  input  logic [NEXT_HOP_W-1:0]                   next_hop,
  input  logic [DOWN_ENTRIES-1:0]                 entry_valid,
  input  logic [DOWN_ENTRIES-1:0][NEXT_HOP_W-1:0] entry_next_hop,
  output logic                                    down
);

  logic [DOWN_ENTRIES-1:0] match;

  always_comb begin
    for (int i = 0; i < DOWN_ENTRIES; i++) begin
      match[i] = entry_valid[i] & (entry_next_hop[i] == next_hop);
    end
  end

  assign down = |match;

endmodule
