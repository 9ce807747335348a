module dory_admission
  import ecmp_pkg::*;
(
  input  logic               head_valid,
  input  logic [BANKS*3-1:0] head_count,
  input  logic [BANKS*4-1:0] queue_count,
  input  logic [BANKS*5-1:0] credit,
  input  logic               record_room,
  output logic               admit
);

  localparam int QUEUE_DEPTH = 8;

  logic [BANKS-1:0] bank_ok;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [4:0] need;
    logic [4:0] after;
    assign need = {2'b00, head_count[3*b +: 3]};
    assign after = {1'b0, queue_count[4*b +: 4]} + need;
    assign bank_ok[b] = after <= 5'(QUEUE_DEPTH) && credit[5*b +: 5] >= need;
  end

  assign admit = head_valid && record_room && (&bank_ok);

endmodule
