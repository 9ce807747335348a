module ecmp_bank_decide
  import ecmp_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            running,
  input  logic                            init_write,
  input  logic [SET_W-1:0]                init_set,
  input  logic                            check_lookup,
  input  logic                            check_scrub,
  input  logic                            check_read,
  input  logic [TAG_W-1:0]                check_tag,
  input  logic [SIG_W-1:0]                check_sig,
  input  logic [GROUP_W-1:0]              check_group,
  input  logic [SET_W-1:0]                check_set,
  input  logic [TIME_W-1:0]               check_time,
  input  logic                            check_fixed_parity,
  input  logic [WAYS-1:0]                 check_usable,
  input  logic [WAYS-1:0]                 check_hit,
  input  logic [WAYS-1:0]                 check_expired,
  input  logic [WAYS-1:0]                 check_down,
  input  logic [WAYS-1:0]                 check_parity_error,
  input  logic [WAYS-1:0][NEXT_HOP_W-1:0] check_next_hop,
  input  logic [WAYS-1:0]                 check_next_hop_parity,
  input  logic [WAYS-1:0][WAYS-1:0]       check_older,
  input  logic [WAYS-1:0]                 check_forward_older,
  input  logic [WAYS-1:0]                 check_forward_equal,
  input  logic                            check_forward_expired,
  input  logic                            check_same_flow,
  input  logic [WORD_W-1:0]               check_word,
  input  logic [2:0]                      check_own_bucket,
  input  logic [BUCKETS_PER_WORD-1:0]     check_live,
  input  logic [BUCKETS_PER_WORD-1:0]     check_bucket_parity,
  input  logic [SET_W-1:0]                flow_read_address,
  input  logic                            same_set,
  output logic [WAYS-1:0]                 flow_write_enable,
  output logic [SET_W-1:0]                flow_write_address,
  output logic [ENTRY_W-1:0]              flow_write_data,
  output logic [WAYS-1:0]                 bypass_select,
  output logic [ENTRY_W-1:0]              bypass_entry,
  output logic                            result_valid,
  output logic [TAG_W-1:0]                result_tag,
  output logic [NEXT_HOP_W-1:0]           result_next_hop,
  output logic                            result_moved,
  output logic                            result_new_flow,
  output logic                            result_parity_error,
  output logic                            read_valid,
  output logic [WORD_W-1:0]               read_word
);

  flow_entry_t                     bypass_flow;
  logic                            bypass_down;
  logic                            bypass_next_hop_parity;
  logic [WAYS-1:0]                 forward;
  logic [WAYS-1:0]                 usable;
  logic [WAYS-1:0]                 hit;
  logic [WAYS-1:0]                 expired;
  logic [WAYS-1:0]                 down;
  logic [WAYS-1:0]                 parity_error;
  logic [WAYS-1:0][NEXT_HOP_W-1:0] next_hop;
  logic [WAYS-1:0]                 next_hop_parity;
  logic [WAYS-1:0]                 first_hit;
  logic [WAYS-1:0]                 first_invalid;
  logic [WAYS-1:0]                 oldest;
  logic [WAYS-1:0]                 first_stale;
  logic [WAYS-1:0]                 victim;
  logic [WAYS-1:0]                 lookup_way;
  logic [WAYS-1:0]                 write_way;
  logic                            any_hit;
  logic                            any_invalid;
  logic                            hit_expired;
  logic                            hit_down;
  logic                            keep;
  logic [NEXT_HOP_W-1:0]           old_next_hop;
  logic                            old_next_hop_parity;
  logic [NEXT_HOP_W-1:0]           bucket_next_hop;
  logic                            bucket_next_hop_parity;
  logic [NEXT_HOP_W-1:0]           new_next_hop;
  logic                            new_next_hop_parity;
  flow_entry_t                     new_entry;
  logic                            moved;
  logic                            all_down;
  logic [BUCKETS_PER_WORD-1:0]     select;

  assign bypass_flow = flow_entry_t'(bypass_entry);

  // the write of the slot ahead replaces its way whatever flow it holds
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      usable[w]          = forward[w] ? bypass_flow.valid : check_usable[w];
      hit[w]             = forward[w] ? bypass_flow.valid & check_same_flow : check_hit[w];
      expired[w]         = forward[w] ? check_forward_expired : check_expired[w];
      down[w]            = forward[w] ? bypass_down : check_down[w];
      parity_error[w]    = ~forward[w] & check_parity_error[w];
      next_hop[w]        = forward[w] ? bypass_flow.next_hop : check_next_hop[w];
      next_hop_parity[w] = forward[w] ? bypass_next_hop_parity : check_next_hop_parity[w];
    end
  end

  // lowest hit, lowest invalid and lowest stale way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic lower_hit;
      logic lower_invalid;
      logic lower_stale;
      lower_hit     = 1'b0;
      lower_invalid = 1'b0;
      lower_stale   = 1'b0;
      for (int k = 0; k < w; k++) begin
        lower_hit     = lower_hit | hit[k];
        lower_invalid = lower_invalid | ~usable[k];
        lower_stale   = lower_stale | (usable[k] & expired[k]);
      end
      first_hit[w]     = hit[w] & ~lower_hit;
      first_invalid[w] = ~usable[w] & ~lower_invalid;
      first_stale[w]   = usable[w] & expired[w] & ~lower_stale;
    end
  end

  assign any_hit     = |hit;
  assign any_invalid = ~&usable;

  // oldest way, ties to the lowest
  always_comb begin
    for (int v = 0; v < WAYS; v++) begin
      oldest[v] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j != v) begin
          logic beats;
          if (forward[j]) begin
            beats = check_forward_older[v] | (check_forward_equal[v] & (v < j));
          end
          else if (forward[v]) begin
            beats = ~(check_forward_older[j] | (check_forward_equal[j] & (j < v)));
          end
          else if (v < j) begin
            beats = check_older[v][j];
          end
          else begin
            beats = ~check_older[j][v];
          end
          oldest[v] = oldest[v] & beats;
        end
      end
    end
  end

  assign victim     = any_invalid ? first_invalid : oldest;
  assign lookup_way = any_hit ? first_hit : victim;

  // entry update
  always_comb begin
    hit_expired         = 1'b0;
    hit_down            = 1'b0;
    old_next_hop        = '0;
    old_next_hop_parity = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit_expired         = hit_expired | (first_hit[w] & expired[w]);
      hit_down            = hit_down | (first_hit[w] & down[w]);
      old_next_hop        = old_next_hop | ({NEXT_HOP_W{first_hit[w]}} & next_hop[w]);
      old_next_hop_parity = old_next_hop_parity | (first_hit[w] & next_hop_parity[w]);
    end
  end

  // first live bucket in ring order from the own bucket
  assign all_down = ~|check_live;

  always_comb begin
    for (int j = 0; j < BUCKETS_PER_WORD; j++) begin
      logic [2:0] offset_j;
      logic [2:0] offset_k;
      logic       earlier_live;
      offset_j     = 3'(j) - check_own_bucket;
      earlier_live = 1'b0;
      for (int k = 0; k < BUCKETS_PER_WORD; k++) begin
        offset_k = 3'(k) - check_own_bucket;
        if (offset_k < offset_j) begin
          earlier_live = earlier_live | check_live[k];
        end
      end
      select[j] = (check_live[j] & ~earlier_live) | (all_down & (check_own_bucket == 3'(j)));
    end
  end

  always_comb begin
    bucket_next_hop        = '0;
    bucket_next_hop_parity = 1'b0;
    for (int j = 0; j < BUCKETS_PER_WORD; j++) begin
      bucket_next_hop        = bucket_next_hop | ({NEXT_HOP_W{select[j]}} & check_word[NEXT_HOP_W*j +: NEXT_HOP_W]);
      bucket_next_hop_parity = bucket_next_hop_parity | (select[j] & check_bucket_parity[j]);
    end
  end

  assign keep                = any_hit & ~hit_expired & ~hit_down;
  assign new_next_hop        = keep ? old_next_hop : bucket_next_hop;
  assign new_next_hop_parity = keep ? old_next_hop_parity : bucket_next_hop_parity;
  assign moved               = any_hit & ~keep & (bucket_next_hop != old_next_hop);

  assign new_entry.valid     = 1'b1;
  assign new_entry.sig       = check_sig;
  assign new_entry.group     = check_group;
  assign new_entry.next_hop  = new_next_hop;
  assign new_entry.last_seen = check_time;
  assign new_entry.parity    = check_fixed_parity ^ new_next_hop_parity;

  // flowlet write, latched by the sram at this edge
  assign write_way = check_lookup ? lookup_way : check_scrub ? first_stale : '0;

  assign flow_write_enable  = write_way | {WAYS{init_write}};
  assign flow_write_address = init_write ? init_set : check_set;
  assign flow_write_data    = check_lookup ? ENTRY_W'(new_entry) : '0;

  // bypass register
  // the way selects of the next slot and of the slot after it are registered
  // here from their sets, which keeps the set compares out of the loop and
  // off the sram output path
  always_ff @(posedge clk) begin
    if (!running) begin
      forward       <= '0;
      bypass_select <= '0;
    end
    else begin
      forward       <= write_way & {WAYS{same_set}};
      bypass_select <= write_way & {WAYS{check_set == flow_read_address}};
    end
  end

  ecmp_bank_register #(
    .WIDTH(ENTRY_W + 2)
  ) u_bypass (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (check_lookup | check_scrub),
    .d      ({flow_write_data, ~keep & all_down, new_next_hop_parity}),
    .q      ({bypass_entry, bypass_down, bypass_next_hop_parity})
  );

  // result register
  always_ff @(posedge clk) begin
    if (!running) begin
      result_valid        <= 1'b0;
      result_parity_error <= 1'b0;
      read_valid          <= 1'b0;
    end
    else begin
      result_valid        <= check_lookup;
      result_parity_error <= check_lookup & |parity_error;
      read_valid          <= check_read;
    end
  end

  ecmp_bank_register #(
    .WIDTH(TAG_W + NEXT_HOP_W + 2)
  ) u_result (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (check_lookup),
    .d      ({check_tag, new_next_hop, moved, ~any_hit}),
    .q      ({result_tag, result_next_hop, result_moved, result_new_flow})
  );

  ecmp_bank_register #(
    .WIDTH(WORD_W)
  ) u_read (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (check_read),
    .d      (check_word),
    .q      (read_word)
  );

  // Assertion only, with no load in the netlist. Set once running has been low at four edges in a row,
  // which only a reset gives, since a random start state lasts at most three edges through the reset's
  // stages. Until then the assertion does not judge.
  logic [3:0] low_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    low_edges <= {low_edges[2:0], !running};
    if (&low_edges) begin
      reset_seen <= 1'b1;
    end
  end

  one_hit_way: assert property (@(posedge clk) disable iff (running !== 1'b1 || reset_seen !== 1'b1)
    check_lookup |-> $onehot0(hit));

endmodule
