module ecmp_bank_check
  import ecmp_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      running,
  input  logic                                      slot_lookup,
  input  logic                                      slot_scrub,
  input  logic                                      slot_read,
  input  logic [TAG_W-1:0]                          slot_tag,
  input  logic [SIG_W-1:0]                          slot_sig,
  input  logic [GROUP_W-1:0]                        slot_group,
  input  logic [SET_W-1:0]                          slot_set,
  input  logic [BUCKET_W-1:0]                       slot_bucket,
  input  logic [3:0]                                slot_word_select,
  input  logic [TIME_W-1:0]                         slot_time,
  input  logic [TIME_W-1:0]                         slot_previous_time,
  input  logic                                      slot_gap_zero,
  input  logic                                      slot_limit_negative,
  input  logic [TIME_W-1:0]                         slot_limit_low,
  input  logic [TIME_W:0]                           slot_limit_high,
  input  logic [WAYS-1:0][ENTRY_W-1:0]              way_data,
  input  logic [3:0][WORD_W-1:0]                    word_data,
  input  logic [WAYS-1:0]                           bypass_select,
  input  logic [ENTRY_W-1:0]                        bypass_entry,
  input  logic [DOWN_ENTRIES-1:0]                   down_valid,
  input  logic [DOWN_ENTRIES-1:0][NEXT_HOP_W-1:0]   down_next_hop,
  output logic                                      check_lookup,
  output logic                                      check_scrub,
  output logic                                      check_read,
  output logic [TAG_W-1:0]                          check_tag,
  output logic [SIG_W-1:0]                          check_sig,
  output logic [GROUP_W-1:0]                        check_group,
  output logic [SET_W-1:0]                          check_set,
  output logic [TIME_W-1:0]                         check_time,
  output logic                                      check_fixed_parity,
  output logic [WAYS-1:0]                           check_usable,
  output logic [WAYS-1:0]                           check_hit,
  output logic [WAYS-1:0]                           check_expired,
  output logic [WAYS-1:0]                           check_down,
  output logic [WAYS-1:0]                           check_parity_error,
  output logic [WAYS-1:0][NEXT_HOP_W-1:0]           check_next_hop,
  output logic [WAYS-1:0]                           check_next_hop_parity,
  output logic [WAYS-1:0][WAYS-1:0]                 check_older,
  output logic [WAYS-1:0]                           check_forward_older,
  output logic [WAYS-1:0]                           check_forward_equal,
  output logic                                      check_forward_expired,
  output logic                                      check_same_flow,
  output logic                                      same_set,
  output logic [WORD_W-1:0]                         check_word,
  output logic [2:0]                                check_own_bucket,
  output logic [BUCKETS_PER_WORD-1:0]               check_live,
  output logic [BUCKETS_PER_WORD-1:0]               check_bucket_parity
);

  localparam int FLOW_BITS = TAG_W + SIG_W + GROUP_W + SET_W + TIME_W + 1
                           + WAYS * (5 + NEXT_HOP_W + 1) + WAYS * WAYS + 2 * WAYS + 2;

  flow_entry_t [WAYS-1:0]           entry;
  logic [WAYS-1:0]                  usable;
  logic [WAYS-1:0]                  hit;
  logic [WAYS-1:0]                  expired;
  logic [WAYS-1:0]                  down;
  logic [WAYS-1:0]                  parity_error;
  logic [WAYS-1:0][NEXT_HOP_W-1:0]  next_hop;
  logic [WAYS-1:0]                  next_hop_parity;
  logic [WAYS-1:0]                  wrapped;
  logic [WAYS-1:0]                  seen_now;
  logic [WAYS-1:0]                  seen_before;
  logic [WAYS-1:0][WAYS-1:0]        older;
  logic [WAYS-1:0]                  forward_older;
  logic [WAYS-1:0]                  forward_equal;
  logic                             time_step;
  logic                             forward_expired;
  logic                             bypass_down;
  flow_entry_t                      bypass_flow;
  flow_entry_t [WAYS-1:0]           read_entry;
  logic                             same_flow;
  logic                             fixed_parity;
  logic [WORD_W-1:0]                word;
  logic [BUCKETS_PER_WORD-1:0]      live;
  logic [BUCKETS_PER_WORD-1:0]      bucket_parity;

  assign bypass_flow = bypass_entry;
  assign read_entry  = way_data;

  // write of the slot two ahead replaces its way before the check
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      entry[w] = bypass_select[w] ? bypass_flow : read_entry[w];
    end
  end

  // the down check is the deepest, so it runs on the raw read data and on
  // the bypassed entry apart, and the result is chosen after
  ecmp_bank_down_match u_bypass_down (
    .next_hop      (bypass_flow.next_hop),
    .entry_valid   (down_valid),
    .entry_next_hop(down_next_hop),
    .down          (bypass_down)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic read_down;

    ecmp_bank_down_match u_read_down (
      .next_hop      (read_entry[w].next_hop),
      .entry_valid   (down_valid),
      .entry_next_hop(down_next_hop),
      .down          (read_down)
    );

    assign down[w] = bypass_select[w] ? bypass_down : read_down;

    ecmp_bank_way_check u_check (
      .entry          (entry[w]),
      .sig            (slot_sig),
      .group          (slot_group),
      .bank_time      (slot_time),
      .previous_time  (slot_previous_time),
      .limit_negative (slot_limit_negative),
      .limit_low      (slot_limit_low),
      .limit_high     (slot_limit_high),
      .usable         (usable[w]),
      .hit            (hit[w]),
      .expired        (expired[w]),
      .parity_error   (parity_error[w]),
      .next_hop       (next_hop[w]),
      .next_hop_parity(next_hop_parity[w]),
      .wrapped        (wrapped[w]),
      .seen_now       (seen_now[w]),
      .seen_before    (seen_before[w])
    );
  end

  // age ranking, older[v][j] for v < j means way v is at least as old as way j
  always_comb begin
    older = '0;
    for (int v = 0; v < WAYS; v++) begin
      for (int j = v + 1; j < WAYS; j++) begin
        older[v][j] = (wrapped[v] & ~wrapped[j])
                    | (~(wrapped[v] ^ wrapped[j]) & (entry[v].last_seen <= entry[j].last_seen));
      end
    end
  end

  // the slot ahead writes its entry one cycle after this slot would need it,
  // so its age against every way and its match are settled here from the requests
  assign time_step       = slot_time != check_time;
  assign forward_expired = time_step & slot_gap_zero;
  assign same_set        = (check_lookup | check_scrub) & (slot_set == check_set);
  assign same_flow       = check_lookup & same_set & (slot_sig == check_sig) & (slot_group == check_group);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward_older[w] = time_step ? ~(seen_now[w] | seen_before[w]) : ~seen_now[w];
      forward_equal[w] = time_step ? seen_before[w] : seen_now[w];
    end
  end

  assign fixed_parity = ^{1'b1, slot_sig, slot_group, slot_time};

  // bucket word
  always_comb begin
    word = '0;
    for (int i = 0; i < 4; i++) begin
      word = word | ({WORD_W{slot_word_select[i]}} & word_data[i]);
    end
  end

  for (genvar j = 0; j < BUCKETS_PER_WORD; j++) begin : g_bucket
    logic bucket_down;

    ecmp_bank_down_match u_down (
      .next_hop      (word[NEXT_HOP_W*j +: NEXT_HOP_W]),
      .entry_valid   (down_valid),
      .entry_next_hop(down_next_hop),
      .down          (bucket_down)
    );

    assign live[j]          = ~bucket_down;
    assign bucket_parity[j] = ^word[NEXT_HOP_W*j +: NEXT_HOP_W];
  end

  // check register
  always_ff @(posedge clk) begin
    if (!running) begin
      check_lookup <= 1'b0;
      check_scrub  <= 1'b0;
      check_read   <= 1'b0;
    end
    else begin
      check_lookup <= slot_lookup;
      check_scrub  <= slot_scrub;
      check_read   <= slot_read;
    end
  end

  ecmp_bank_register #(
    .WIDTH(FLOW_BITS)
  ) u_flow (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (slot_lookup | slot_scrub),
    .d      ({slot_tag,
              slot_sig,
              slot_group,
              slot_set,
              slot_time,
              fixed_parity,
              usable,
              hit,
              expired,
              down,
              parity_error,
              next_hop,
              next_hop_parity,
              older,
              forward_older,
              forward_equal,
              forward_expired,
              same_flow}),
    .q      ({check_tag,
              check_sig,
              check_group,
              check_set,
              check_time,
              check_fixed_parity,
              check_usable,
              check_hit,
              check_expired,
              check_down,
              check_parity_error,
              check_next_hop,
              check_next_hop_parity,
              check_older,
              check_forward_older,
              check_forward_equal,
              check_forward_expired,
              check_same_flow})
  );

  ecmp_bank_register #(
    .WIDTH(WORD_W + 3 + 2 * BUCKETS_PER_WORD)
  ) u_word (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (slot_lookup | slot_read),
    .d      ({word, slot_bucket[2:0], live, bucket_parity}),
    .q      ({check_word, check_own_bucket, check_live, check_bucket_parity})
  );

endmodule
