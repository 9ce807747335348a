module dory_admission
  import ecmp_pkg::*;
(
  input  logic               head_valid,
  input  logic [BANKS*3-1:0] head_count,
  input  logic [BANKS*4-1:0] queue_space,
  input  logic [BANKS*3-1:0] arrived,
  input  logic [BANKS*5-1:0] credit,
  input  logic               record_room,
  output logic               admit
);

  logic [BANKS-1:0] bank_ok;

  // queue space and credit leave out the beat admitted at the last edge
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0] need;
    assign need = {1'b0, head_count[3*b +: 3]} + {1'b0, arrived[3*b +: 3]};
    assign bank_ok[b] = need <= queue_space[4*b +: 4] && {1'b0, need} <= credit[5*b +: 5];
  end

  assign admit = head_valid && record_room && (&bank_ok);

endmodule
