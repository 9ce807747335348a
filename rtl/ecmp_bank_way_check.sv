module ecmp_bank_way_check
  import ecmp_pkg::*;
(
  input  flow_entry_t                             entry,
  input  logic [SIG_W-1:0]                        sig,
  input  logic [GROUP_W-1:0]                      group,
  input  logic [TIME_W-1:0]                       bank_time,
  input  logic [TIME_W-1:0]                       previous_time,
  input  logic                                    limit_negative,
  input  logic [TIME_W-1:0]                       limit_low,
  input  logic [TIME_W:0]                         limit_high,
  output logic                                    usable,
  output logic                                    hit,
  output logic                                    expired,
  output logic                                    parity_error,
  output logic [NEXT_HOP_W-1:0]                   next_hop,
  output logic                                    next_hop_parity,
  output logic                                    wrapped,
  output logic                                    seen_now,
  output logic                                    seen_before
);

  assign parity_error    = ^entry;
  assign usable          = entry.valid & ~parity_error;
  assign hit             = usable & (entry.sig == sig) & (entry.group == group);
  assign next_hop        = entry.next_hop;
  assign next_hop_parity = ^entry.next_hop;

  // age order: an entry seen after the current time has wrapped and is older
  // than every entry that has not, otherwise the smaller time is older
  assign wrapped     = entry.last_seen > bank_time;
  assign seen_now    = entry.last_seen == bank_time;
  assign seen_before = entry.last_seen == previous_time;

  // age above the gap, from the bounds of the slot register
  assign expired = wrapped ? ({1'b0, entry.last_seen} <= limit_high)
                           : (~limit_negative & (entry.last_seen <= limit_low));

endmodule
