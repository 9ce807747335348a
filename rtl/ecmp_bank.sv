module ecmp_bank
  import ecmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tick,
  input  logic                   req_valid,
  input  logic                   req_read,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic [SIG_W-1:0]       req_sig,
  input  logic [GROUP_W-1:0]     req_group,
  input  logic [SET_W-1:0]       req_set,
  input  logic [BUCKET_W-1:0]    req_bucket,
  input  logic [GAP_W-1:0]       req_gap,
  output logic                   res_valid,
  output logic [TAG_W-1:0]       res_tag,
  output logic [NEXT_HOP_W-1:0]  res_next_hop,
  output logic                   res_moved,
  output logic                   res_new_flow,
  input  logic                   tbl_valid,
  input  logic                   tbl_down,
  input  logic [WORD_ADDR_W-1:0] tbl_addr,
  input  logic [WORD_W-1:0]      tbl_data,
  output logic                   rd_valid,
  output logic [WORD_W-1:0]      rd_data,
  output logic                   stat_init_done,
  output logic                   stat_parity_error,
  output logic                   stat_write_done,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // input register
  logic                   running;
  logic                   in_tick;
  logic                   in_req_valid;
  logic                   in_req_read;
  logic [TAG_W-1:0]       in_req_tag;
  logic [SIG_W-1:0]       in_req_sig;
  logic [GROUP_W-1:0]     in_req_group;
  logic [SET_W-1:0]       in_req_set;
  logic [BUCKET_W-1:0]    in_req_bucket;
  logic [GAP_W-1:0]       in_req_gap;
  logic                   in_tbl_valid;
  logic                   in_tbl_down;
  logic [WORD_ADDR_W-1:0] in_tbl_addr;
  logic [WORD_W-1:0]      in_tbl_data;

  ecmp_bank_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .tick         (tick),
    .req_valid    (req_valid),
    .req_read     (req_read),
    .req_tag      (req_tag),
    .req_sig      (req_sig),
    .req_group    (req_group),
    .req_set      (req_set),
    .req_bucket   (req_bucket),
    .req_gap      (req_gap),
    .tbl_valid    (tbl_valid),
    .tbl_down     (tbl_down),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .running      (running),
    .in_tick      (in_tick),
    .in_req_valid (in_req_valid),
    .in_req_read  (in_req_read),
    .in_req_tag   (in_req_tag),
    .in_req_sig   (in_req_sig),
    .in_req_group (in_req_group),
    .in_req_set   (in_req_set),
    .in_req_bucket(in_req_bucket),
    .in_req_gap   (in_req_gap),
    .in_tbl_valid (in_tbl_valid),
    .in_tbl_down  (in_tbl_down),
    .in_tbl_addr  (in_tbl_addr),
    .in_tbl_data  (in_tbl_data)
  );

  // time, initialization and scrub
  logic [TIME_W-1:0] bank_time;
  logic              init_write;
  logic [SET_W-1:0]  init_set;
  logic              scrub_launch;
  logic [SET_W-1:0]  scrub_set;

  ecmp_bank_control u_control (
    .clk         (clk),
    .running     (running),
    .in_tick     (in_tick),
    .in_req_valid(in_req_valid),
    .in_req_read (in_req_read),
    .in_tbl_valid(in_tbl_valid),
    .bank_time   (bank_time),
    .init_write  (init_write),
    .init_set    (init_set),
    .init_done   (stat_init_done),
    .scrub_launch(scrub_launch),
    .scrub_set   (scrub_set)
  );

  // slot issue and sram address latch
  logic                  flow_read_enable;
  logic [SET_W-1:0]      flow_read_address;
  logic [3:0]            word_enable;
  logic                  word_write_enable;
  logic [7:0]            word_address;
  logic [WORD_W-1:0]     word_write_data;
  logic                  down_write;
  logic [4:0]            down_index;
  logic                  down_entry_valid;
  logic [NEXT_HOP_W-1:0] down_entry_next_hop;
  logic                  slot_lookup;
  logic                  slot_scrub;
  logic                  slot_read;
  logic [TAG_W-1:0]      slot_tag;
  logic [SIG_W-1:0]      slot_sig;
  logic [GROUP_W-1:0]    slot_group;
  logic [SET_W-1:0]      slot_set;
  logic [BUCKET_W-1:0]   slot_bucket;
  logic [3:0]            slot_word_select;
  logic [TIME_W-1:0]     slot_time;
  logic [TIME_W-1:0]     slot_previous_time;
  logic                  slot_gap_zero;
  logic                  slot_limit_negative;
  logic [TIME_W-1:0]     slot_limit_low;
  logic [TIME_W:0]       slot_limit_high;

  ecmp_bank_issue u_issue (
    .clk                (clk),
    .scan_en            (scan_en),
    .running            (running),
    .bank_time          (bank_time),
    .scrub_launch       (scrub_launch),
    .scrub_set          (scrub_set),
    .in_req_valid       (in_req_valid),
    .in_req_read        (in_req_read),
    .in_req_tag         (in_req_tag),
    .in_req_sig         (in_req_sig),
    .in_req_group       (in_req_group),
    .in_req_set         (in_req_set),
    .in_req_bucket      (in_req_bucket),
    .in_req_gap         (in_req_gap),
    .in_tbl_valid       (in_tbl_valid),
    .in_tbl_down        (in_tbl_down),
    .in_tbl_addr        (in_tbl_addr),
    .in_tbl_data        (in_tbl_data),
    .flow_read_enable   (flow_read_enable),
    .flow_read_address  (flow_read_address),
    .word_enable        (word_enable),
    .word_write_enable  (word_write_enable),
    .word_address       (word_address),
    .word_write_data    (word_write_data),
    .down_write         (down_write),
    .down_index         (down_index),
    .down_entry_valid   (down_entry_valid),
    .down_entry_next_hop(down_entry_next_hop),
    .slot_lookup        (slot_lookup),
    .slot_scrub         (slot_scrub),
    .slot_read          (slot_read),
    .slot_tag           (slot_tag),
    .slot_sig           (slot_sig),
    .slot_group         (slot_group),
    .slot_set           (slot_set),
    .slot_bucket        (slot_bucket),
    .slot_word_select   (slot_word_select),
    .slot_time          (slot_time),
    .slot_previous_time (slot_previous_time),
    .slot_gap_zero      (slot_gap_zero),
    .slot_limit_negative(slot_limit_negative),
    .slot_limit_low     (slot_limit_low),
    .slot_limit_high    (slot_limit_high),
    .write_done         (stat_write_done)
  );

  // down-list copy
  logic [DOWN_ENTRIES-1:0]                 down_valid;
  logic [DOWN_ENTRIES-1:0][NEXT_HOP_W-1:0] down_next_hop;

  ecmp_bank_down_list u_down_list (
    .clk                (clk),
    .scan_en            (scan_en),
    .running            (running),
    .down_write         (down_write),
    .down_index         (down_index),
    .down_entry_valid   (down_entry_valid),
    .down_entry_next_hop(down_entry_next_hop),
    .entry_valid        (down_valid),
    .entry_next_hop     (down_next_hop)
  );

  // flowlet and bucket memories
  logic [WAYS-1:0][ENTRY_W-1:0] way_data;
  logic [3:0][WORD_W-1:0]       word_data;
  logic [WAYS-1:0]              flow_write_enable;
  logic [SET_W-1:0]             flow_write_address;
  logic [ENTRY_W-1:0]           flow_write_data;

  ecmp_bank_flow_store u_flow_store (
    .clk          (clk),
    .read_enable  (flow_read_enable),
    .read_address (flow_read_address),
    .read_data    (way_data),
    .write_enable (flow_write_enable),
    .write_address(flow_write_address),
    .write_data   (flow_write_data)
  );

  ecmp_bank_bucket_store u_bucket_store (
    .clk         (clk),
    .enable      (word_enable),
    .write_enable(word_write_enable),
    .address     (word_address),
    .write_data  (word_write_data),
    .read_data   (word_data)
  );

  // way check
  logic [WAYS-1:0]                 bypass_select;
  logic [ENTRY_W-1:0]              bypass_entry;
  logic                            check_lookup;
  logic                            check_scrub;
  logic                            check_read;
  logic [TAG_W-1:0]                check_tag;
  logic [SIG_W-1:0]                check_sig;
  logic [GROUP_W-1:0]              check_group;
  logic [SET_W-1:0]                check_set;
  logic [TIME_W-1:0]               check_time;
  logic                            check_fixed_parity;
  logic [WAYS-1:0]                 check_usable;
  logic [WAYS-1:0]                 check_hit;
  logic [WAYS-1:0]                 check_expired;
  logic [WAYS-1:0]                 check_down;
  logic [WAYS-1:0]                 check_parity_error;
  logic [WAYS-1:0][NEXT_HOP_W-1:0] check_next_hop;
  logic [WAYS-1:0]                 check_next_hop_parity;
  logic [WAYS-1:0][WAYS-1:0]       check_older;
  logic [WAYS-1:0]                 check_forward_older;
  logic [WAYS-1:0]                 check_forward_equal;
  logic                            check_forward_expired;
  logic                            check_same_flow;
  logic                            same_set;
  logic [WORD_W-1:0]               check_word;
  logic [2:0]                      check_own_bucket;
  logic [BUCKETS_PER_WORD-1:0]     check_live;
  logic [BUCKETS_PER_WORD-1:0]     check_bucket_parity;

  ecmp_bank_check u_check (
    .clk                  (clk),
    .scan_en              (scan_en),
    .running              (running),
    .slot_lookup          (slot_lookup),
    .slot_scrub           (slot_scrub),
    .slot_read            (slot_read),
    .slot_tag             (slot_tag),
    .slot_sig             (slot_sig),
    .slot_group           (slot_group),
    .slot_set             (slot_set),
    .slot_bucket          (slot_bucket),
    .slot_word_select     (slot_word_select),
    .slot_time            (slot_time),
    .slot_previous_time   (slot_previous_time),
    .slot_gap_zero        (slot_gap_zero),
    .slot_limit_negative  (slot_limit_negative),
    .slot_limit_low       (slot_limit_low),
    .slot_limit_high      (slot_limit_high),
    .way_data             (way_data),
    .word_data            (word_data),
    .bypass_select        (bypass_select),
    .bypass_entry         (bypass_entry),
    .down_valid           (down_valid),
    .down_next_hop        (down_next_hop),
    .check_lookup         (check_lookup),
    .check_scrub          (check_scrub),
    .check_read           (check_read),
    .check_tag            (check_tag),
    .check_sig            (check_sig),
    .check_group          (check_group),
    .check_set            (check_set),
    .check_time           (check_time),
    .check_fixed_parity   (check_fixed_parity),
    .check_usable         (check_usable),
    .check_hit            (check_hit),
    .check_expired        (check_expired),
    .check_down           (check_down),
    .check_parity_error   (check_parity_error),
    .check_next_hop       (check_next_hop),
    .check_next_hop_parity(check_next_hop_parity),
    .check_older          (check_older),
    .check_forward_older  (check_forward_older),
    .check_forward_equal  (check_forward_equal),
    .check_forward_expired(check_forward_expired),
    .check_same_flow      (check_same_flow),
    .same_set             (same_set),
    .check_word           (check_word),
    .check_own_bucket     (check_own_bucket),
    .check_live           (check_live),
    .check_bucket_parity  (check_bucket_parity)
  );

  // decide loop
  logic                  result_valid;
  logic [TAG_W-1:0]      result_tag;
  logic [NEXT_HOP_W-1:0] result_next_hop;
  logic                  result_moved;
  logic                  result_new_flow;
  logic                  result_parity_error;
  logic                  read_valid;
  logic [WORD_W-1:0]     read_word;

  ecmp_bank_decide u_decide (
    .clk                  (clk),
    .scan_en              (scan_en),
    .running              (running),
    .init_write           (init_write),
    .init_set             (init_set),
    .check_lookup         (check_lookup),
    .check_scrub          (check_scrub),
    .check_read           (check_read),
    .check_tag            (check_tag),
    .check_sig            (check_sig),
    .check_group          (check_group),
    .check_set            (check_set),
    .check_time           (check_time),
    .check_fixed_parity   (check_fixed_parity),
    .check_usable         (check_usable),
    .check_hit            (check_hit),
    .check_expired        (check_expired),
    .check_down           (check_down),
    .check_parity_error   (check_parity_error),
    .check_next_hop       (check_next_hop),
    .check_next_hop_parity(check_next_hop_parity),
    .check_older          (check_older),
    .check_forward_older  (check_forward_older),
    .check_forward_equal  (check_forward_equal),
    .check_forward_expired(check_forward_expired),
    .check_same_flow      (check_same_flow),
    .check_word           (check_word),
    .check_own_bucket     (check_own_bucket),
    .check_live           (check_live),
    .check_bucket_parity  (check_bucket_parity),
    .flow_read_address    (flow_read_address),
    .same_set             (same_set),
    .flow_write_enable    (flow_write_enable),
    .flow_write_address   (flow_write_address),
    .flow_write_data      (flow_write_data),
    .bypass_select        (bypass_select),
    .bypass_entry         (bypass_entry),
    .result_valid         (result_valid),
    .result_tag           (result_tag),
    .result_next_hop      (result_next_hop),
    .result_moved         (result_moved),
    .result_new_flow      (result_new_flow),
    .result_parity_error  (result_parity_error),
    .read_valid           (read_valid),
    .read_word            (read_word)
  );

  // output register
  ecmp_bank_output u_output (
    .clk                (clk),
    .scan_en            (scan_en),
    .running            (running),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_next_hop    (result_next_hop),
    .result_moved       (result_moved),
    .result_new_flow    (result_new_flow),
    .result_parity_error(result_parity_error),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .res_valid          (res_valid),
    .res_tag            (res_tag),
    .res_next_hop       (res_next_hop),
    .res_moved          (res_moved),
    .res_new_flow       (res_new_flow),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .stat_parity_error  (stat_parity_error)
  );

  // Assertion only, with no load in the netlist. Set once rst_n has been low at four edges in a row,
  // which only a reset gives, since a random start state lasts at most three edges through the reset's
  // stages. Until then the assertion does not judge.
  logic [3:0] low_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    low_edges <= {low_edges[2:0], !rst_n};
    if (&low_edges) begin
      reset_seen <= 1'b1;
    end
  end

  tbl_and_req_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
    !(req_valid && tbl_valid));

endmodule
