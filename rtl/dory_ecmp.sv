module dory_ecmp
  import ecmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic [LANES-1:0]            req_valid,
  input  logic [LANES*KEY_W-1:0]      req_key,
  input  logic [LANES*GROUP_W-1:0]    req_group,
  output logic                        req_ready,
  output logic [LANES-1:0]            res_valid,
  output logic [LANES*NEXT_HOP_W-1:0] res_next_hop,
  output logic [LANES-1:0]            res_moved,
  output logic [LANES-1:0]            res_new_flow,
  input  logic                        res_ready,
  input  logic                        down_valid,
  input  logic [NEXT_HOP_W-1:0]       down_next_hop,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic                        hmastlock,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic [31:0]                 hrdata,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // resets
  logic core_rst_n;
  logic core_fabric_rst_n;
  logic fabric_rst_n;
  logic fabric_core_rst_n;
  logic issue_rst_n;

  dory_reset_dist u_reset (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .core_fabric_rst_n(core_fabric_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fabric_core_rst_n(fabric_core_rst_n),
    .bank_rst_n(issue_rst_n)
  );

  // bank initialization seen at the return stages
  logic [BANKS-1:0] return_init_done;
  logic             init_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &return_init_done;
    end
  end

  // request port and ingress buffer
  logic                      head_valid;
  logic [LANES-1:0]          head_mask;
  logic [LANES*3-1:0]        head_bank;
  logic [BANKS*LANES*2-1:0]  head_steer;
  logic [LANES*2-1:0]        head_offset;
  logic [BANKS*3-1:0]        head_count;
  logic [LANES*SET_W-1:0]    head_set;
  logic [LANES*BUCKET_W-1:0] head_bucket;
  logic [LANES*SIG_W-1:0]    head_sig;
  logic [LANES*GROUP_W-1:0]  head_group;
  logic [LANES*GAP_W-1:0]    head_gap;
  logic                      admit;
  logic [LANES*GROUP_W-1:0]  lookup_group;
  logic [LANES*GAP_W-1:0]    lookup_gap;
  logic                      lane0_free;
  logic                      gap_request;
  logic                      gap_borrow;

  dory_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .req_valid(req_valid),
    .req_key(req_key),
    .req_group(req_group),
    .req_ready(req_ready),
    .pop(admit),
    .hold(gap_request),
    .lookup_group(lookup_group),
    .lookup_gap(lookup_gap),
    .lane0_free(lane0_free),
    .head_valid(head_valid),
    .head_mask(head_mask),
    .head_bank(head_bank),
    .head_steer(head_steer),
    .head_offset(head_offset),
    .head_count(head_count),
    .head_set(head_set),
    .head_bucket(head_bucket),
    .head_sig(head_sig),
    .head_group(head_group),
    .head_gap(head_gap)
  );

  // gap table
  logic [GROUP_W-1:0] gap_group;
  logic               gap_write;
  logic [GAP_W-1:0]   gap_write_value;
  logic [GAP_W-1:0]   gap_value;

  dory_gap_table u_gap_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_group(lookup_group),
    .read_gap(lookup_gap),
    .borrow(gap_borrow),
    .borrow_group(gap_group),
    .borrow_gap(gap_value),
    .write(gap_write),
    .write_group(gap_group),
    .write_gap(gap_write_value)
  );

  // admission of the head beat
  logic [BANKS*4-1:0] queue_space;
  logic [BANKS*3-1:0] arrived;
  logic [BANKS*5-1:0] credit;
  logic               record_room;

  dory_admission u_admission (
    .head_valid(head_valid),
    .head_count(head_count),
    .queue_space(queue_space),
    .arrived(arrived),
    .credit(credit),
    .record_room(record_room),
    .admit(admit)
  );

  // bank queues and issue
  logic                      launch_free;
  logic                      read_request;
  logic [WORD_ADDR_W-1:0]    read_addr;
  logic                      read_taken;
  logic [BANKS-1:0]          issue_valid;
  logic [BANKS-1:0]          issue_read;
  logic [BANKS*TAG_W-1:0]    issue_tag;
  logic [BANKS*SIG_W-1:0]    issue_sig;
  logic [BANKS*GROUP_W-1:0]  issue_group;
  logic [BANKS*SET_W-1:0]    issue_set;
  logic [BANKS*BUCKET_W-1:0] issue_bucket;
  logic [BANKS*GAP_W-1:0]    issue_gap;
  logic [BANKS-1:0]          queue_read_taken;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    dory_bank_queue #(.BANK(b)) u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .admit(admit),
      .head_steer(head_steer[LANES*2*b +: LANES*2]),
      .head_count(head_count),
      .head_set(head_set),
      .head_bucket(head_bucket),
      .head_sig(head_sig),
      .head_group(head_group),
      .head_gap(head_gap),
      .space(queue_space[4*b +: 4]),
      .arrived(arrived[3*b +: 3]),
      .launch_free(launch_free),
      .read_request(b == 0 ? read_request : 1'b0),
      .read_addr(b == 0 ? read_addr : '0),
      .read_taken(queue_read_taken[b]),
      .issue_valid(issue_valid[b]),
      .issue_read(issue_read[b]),
      .issue_tag(issue_tag[TAG_W*b +: TAG_W]),
      .issue_sig(issue_sig[SIG_W*b +: SIG_W]),
      .issue_group(issue_group[GROUP_W*b +: GROUP_W]),
      .issue_set(issue_set[SET_W*b +: SET_W]),
      .issue_bucket(issue_bucket[BUCKET_W*b +: BUCKET_W]),
      .issue_gap(issue_gap[GAP_W*b +: GAP_W])
    );
  end

  assign read_taken = queue_read_taken[0];

  // time base
  logic issue_tick;

  dory_time_base u_time_base (
    .clk(clk),
    .rst_n(core_rst_n),
    .tick(issue_tick)
  );

  // down list
  logic                               down_add;
  logic                               down_remove;
  logic [NEXT_HOP_W-1:0]              down_op_next_hop;
  logic                               down_read;
  logic [4:0]                         down_index;
  logic [17:0]                        down_entry;
  logic                               copy_grant;
  logic                               copy_request;
  logic [4:0]                         copy_index;
  logic [16:0]                        copy_entry;
  logic                               copies_clean;
  logic [DOWN_ENTRIES-1:0]            entry_valid;
  logic [DOWN_ENTRIES*NEXT_HOP_W-1:0] entry_next_hop;
  logic                               list_changed;
  logic                               clear_overflow;
  logic                               clear_refused;
  logic                               overflow;
  logic                               refused;
  logic [5:0]                         valid_count;

  dory_down_list u_down_list (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .down_valid(down_valid),
    .down_next_hop(down_next_hop),
    .add(down_add),
    .remove(down_remove),
    .op_next_hop(down_op_next_hop),
    .read_entry(down_read),
    .read_index(down_index),
    .read_data(down_entry),
    .copy_grant(copy_grant),
    .copy_request(copy_request),
    .copy_index(copy_index),
    .copy_entry(copy_entry),
    .copies_clean(copies_clean),
    .entry_valid(entry_valid),
    .entry_next_hop(entry_next_hop),
    .changed(list_changed),
    .clear_overflow(clear_overflow),
    .clear_refused(clear_refused),
    .overflow(overflow),
    .refused(refused),
    .valid_count(valid_count)
  );

  // rebalancer and bank 0 reads
  logic                   rebalance_read_request;
  logic [WORD_ADDR_W-1:0] rebalance_read_addr;
  logic                   rebalance_read_taken;
  logic                   rebalance_read_return;
  logic                   rebalance_write_request;
  logic [WORD_ADDR_W-1:0] rebalance_write_addr;
  logic [WORD_W-1:0]      rebalance_write_data;
  logic                   rebalance_grant;
  logic                   pass_active;
  logic                   unresolved;
  logic [GROUP_W-1:0]     unresolved_group;
  logic                   bucket_write_request;
  logic [WORD_ADDR_W-1:0] bucket_addr;
  logic [WORD_W-1:0]      bucket_word;
  logic                   bucket_write_grant;
  logic                   bucket_read_request;
  logic                   bucket_read_taken;
  logic                   bucket_read_return;
  logic [BANKS-1:0]       return_rd_valid;
  logic [BANKS*WORD_W-1:0] return_rd_data;
  logic                    landed_rd_valid;
  logic [WORD_W-1:0]       landed_rd_data;
  logic [BANKS-1:0]        landed_parity_error;
  logic [BANKS-1:0]        landed_write_done;
  logic                    landed_rd_clk;

  dory_rebalancer u_rebalancer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .entry_valid(entry_valid),
    .entry_next_hop(entry_next_hop),
    .list_changed(list_changed),
    .copies_clean(copies_clean),
    .ahb_write_grant(bucket_write_grant),
    .ahb_write_addr(bucket_addr),
    .read_request(rebalance_read_request),
    .read_addr(rebalance_read_addr),
    .read_taken(rebalance_read_taken),
    .read_return(rebalance_read_return),
    .read_data(landed_rd_data),
    .write_request(rebalance_write_request),
    .write_addr(rebalance_write_addr),
    .write_data(rebalance_write_data),
    .write_grant(rebalance_grant),
    .pass_active(pass_active),
    .unresolved(unresolved),
    .unresolved_group(unresolved_group)
  );

  dory_read_port u_read_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_request(bucket_read_request),
    .ahb_addr(bucket_addr),
    .ahb_taken(bucket_read_taken),
    .ahb_return(bucket_read_return),
    .rebalance_request(rebalance_read_request),
    .rebalance_addr(rebalance_read_addr),
    .rebalance_taken(rebalance_read_taken),
    .rebalance_return(rebalance_read_return),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_taken(read_taken),
    .read_return(landed_rd_valid)
  );

  // table writes
  logic [BANKS-1:0]             issue_tbl_valid;
  logic [BANKS-1:0]             issue_tbl_down;
  logic [BANKS*WORD_ADDR_W-1:0] issue_tbl_addr;
  logic [BANKS*WORD_W-1:0]      issue_tbl_data;

  dory_table_arbiter u_table_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .copy_request(copy_request),
    .copy_index(copy_index),
    .copy_entry(copy_entry),
    .rebalance_request(rebalance_write_request),
    .rebalance_addr(rebalance_write_addr),
    .rebalance_data(rebalance_write_data),
    .ahb_request(bucket_write_request),
    .ahb_addr(bucket_addr),
    .ahb_data(bucket_word),
    .copy_grant(copy_grant),
    .rebalance_grant(rebalance_grant),
    .ahb_grant(bucket_write_grant),
    .launch_free(launch_free),
    .tbl_valid(issue_tbl_valid),
    .tbl_down(issue_tbl_down),
    .tbl_addr(issue_tbl_addr),
    .tbl_data(issue_tbl_data)
  );

  // bank stages, partitions and return stages
  logic [BANKS-1:0]             bank_rst_n;
  logic [BANKS-1:0]             bank_tick;
  logic [BANKS-1:0]             bank_req_valid;
  logic [BANKS-1:0]             bank_req_read;
  logic [BANKS*TAG_W-1:0]       bank_req_tag;
  logic [BANKS*SIG_W-1:0]       bank_req_sig;
  logic [BANKS*GROUP_W-1:0]     bank_req_group;
  logic [BANKS*SET_W-1:0]       bank_req_set;
  logic [BANKS*BUCKET_W-1:0]    bank_req_bucket;
  logic [BANKS*GAP_W-1:0]       bank_req_gap;
  logic [BANKS-1:0]             bank_tbl_valid;
  logic [BANKS-1:0]             bank_tbl_down;
  logic [BANKS*WORD_ADDR_W-1:0] bank_tbl_addr;
  logic [BANKS*WORD_W-1:0]      bank_tbl_data;
  logic [BANKS-1:0]             part_res_valid;
  logic [BANKS*TAG_W-1:0]       part_res_tag;
  logic [BANKS*NEXT_HOP_W-1:0]  part_res_next_hop;
  logic [BANKS-1:0]             part_res_moved;
  logic [BANKS-1:0]             part_res_new_flow;
  logic [BANKS-1:0]             part_rd_valid;
  logic [BANKS*WORD_W-1:0]      part_rd_data;
  logic [BANKS-1:0]             part_init_done;
  logic [BANKS-1:0]             part_parity_error;
  logic [BANKS-1:0]             part_write_done;
  logic [BANKS-1:0]             return_valid;
  logic [BANKS*TAG_W-1:0]       return_tag;
  logic [BANKS*NEXT_HOP_W-1:0]  return_next_hop;
  logic [BANKS-1:0]             return_moved;
  logic [BANKS-1:0]             return_new_flow;
  logic [BANKS-1:0]             return_parity_error;
  logic [BANKS-1:0]             return_write_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    dory_bank_stage u_bank_stage (
      .clk(clk),
      .scan_en(scan_en),
      .rst_in_n(issue_rst_n),
      .tick_in(issue_tick),
      .req_valid_in(issue_valid[b]),
      .req_read_in(issue_read[b]),
      .req_tag_in(issue_tag[TAG_W*b +: TAG_W]),
      .req_sig_in(issue_sig[SIG_W*b +: SIG_W]),
      .req_group_in(issue_group[GROUP_W*b +: GROUP_W]),
      .req_set_in(issue_set[SET_W*b +: SET_W]),
      .req_bucket_in(issue_bucket[BUCKET_W*b +: BUCKET_W]),
      .req_gap_in(issue_gap[GAP_W*b +: GAP_W]),
      .tbl_valid_in(issue_tbl_valid[b]),
      .tbl_down_in(issue_tbl_down[b]),
      .tbl_addr_in(issue_tbl_addr[WORD_ADDR_W*b +: WORD_ADDR_W]),
      .tbl_data_in(issue_tbl_data[WORD_W*b +: WORD_W]),
      .rst_out_n(bank_rst_n[b]),
      .tick(bank_tick[b]),
      .req_valid(bank_req_valid[b]),
      .req_read(bank_req_read[b]),
      .req_tag(bank_req_tag[TAG_W*b +: TAG_W]),
      .req_sig(bank_req_sig[SIG_W*b +: SIG_W]),
      .req_group(bank_req_group[GROUP_W*b +: GROUP_W]),
      .req_set(bank_req_set[SET_W*b +: SET_W]),
      .req_bucket(bank_req_bucket[BUCKET_W*b +: BUCKET_W]),
      .req_gap(bank_req_gap[GAP_W*b +: GAP_W]),
      .tbl_valid(bank_tbl_valid[b]),
      .tbl_down(bank_tbl_down[b]),
      .tbl_addr(bank_tbl_addr[WORD_ADDR_W*b +: WORD_ADDR_W]),
      .tbl_data(bank_tbl_data[WORD_W*b +: WORD_W])
    );

    dory_return_stage u_return_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .res_valid_in(part_res_valid[b]),
      .res_tag_in(part_res_tag[TAG_W*b +: TAG_W]),
      .res_next_hop_in(part_res_next_hop[NEXT_HOP_W*b +: NEXT_HOP_W]),
      .res_moved_in(part_res_moved[b]),
      .res_new_flow_in(part_res_new_flow[b]),
      .rd_valid_in(part_rd_valid[b]),
      .rd_data_in(part_rd_data[WORD_W*b +: WORD_W]),
      .init_done_in(part_init_done[b]),
      .parity_error_in(part_parity_error[b]),
      .write_done_in(part_write_done[b]),
      .res_valid(return_valid[b]),
      .res_tag(return_tag[TAG_W*b +: TAG_W]),
      .res_next_hop(return_next_hop[NEXT_HOP_W*b +: NEXT_HOP_W]),
      .res_moved(return_moved[b]),
      .res_new_flow(return_new_flow[b]),
      .rd_valid(return_rd_valid[b]),
      .rd_data(return_rd_data[WORD_W*b +: WORD_W]),
      .init_done(return_init_done[b]),
      .parity_error(return_parity_error[b]),
      .write_done(return_write_done[b])
    );
  end

  // landing registers in the strip for the status and bank 0 read data
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      landed_rd_valid <= 1'b0;
      landed_parity_error <= '0;
      landed_write_done <= '0;
    end else begin
      landed_rd_valid <= return_rd_valid[0];
      landed_parity_error <= return_parity_error;
      landed_write_done <= return_write_done;
    end
  end

  cell_clock_gate u_landed_rd_gate (
    .clk(clk),
    .enable(return_rd_valid[0]),
    .test_enable(scan_en),
    .gated_clk(landed_rd_clk)
  );

  always_ff @(posedge landed_rd_clk) begin
    landed_rd_data <= return_rd_data[WORD_W-1:0];
  end

  ecmp_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .tick(bank_tick[0]),
    .req_valid(bank_req_valid[0]),
    .req_read(bank_req_read[0]),
    .req_tag(bank_req_tag[TAG_W*0 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*0 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*0 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*0 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*0 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*0 +: GAP_W]),
    .res_valid(part_res_valid[0]),
    .res_tag(part_res_tag[TAG_W*0 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*0 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[0]),
    .res_new_flow(part_res_new_flow[0]),
    .tbl_valid(bank_tbl_valid[0]),
    .tbl_down(bank_tbl_down[0]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*0 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*0 +: WORD_W]),
    .rd_valid(part_rd_valid[0]),
    .rd_data(part_rd_data[WORD_W*0 +: WORD_W]),
    .stat_init_done(part_init_done[0]),
    .stat_parity_error(part_parity_error[0]),
    .stat_write_done(part_write_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*0 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*0 +: BANK_CHAINS])
  );

  ecmp_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .tick(bank_tick[1]),
    .req_valid(bank_req_valid[1]),
    .req_read(bank_req_read[1]),
    .req_tag(bank_req_tag[TAG_W*1 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*1 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*1 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*1 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*1 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*1 +: GAP_W]),
    .res_valid(part_res_valid[1]),
    .res_tag(part_res_tag[TAG_W*1 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*1 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[1]),
    .res_new_flow(part_res_new_flow[1]),
    .tbl_valid(bank_tbl_valid[1]),
    .tbl_down(bank_tbl_down[1]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*1 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*1 +: WORD_W]),
    .rd_valid(part_rd_valid[1]),
    .rd_data(part_rd_data[WORD_W*1 +: WORD_W]),
    .stat_init_done(part_init_done[1]),
    .stat_parity_error(part_parity_error[1]),
    .stat_write_done(part_write_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*1 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*1 +: BANK_CHAINS])
  );

  ecmp_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .tick(bank_tick[2]),
    .req_valid(bank_req_valid[2]),
    .req_read(bank_req_read[2]),
    .req_tag(bank_req_tag[TAG_W*2 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*2 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*2 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*2 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*2 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*2 +: GAP_W]),
    .res_valid(part_res_valid[2]),
    .res_tag(part_res_tag[TAG_W*2 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*2 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[2]),
    .res_new_flow(part_res_new_flow[2]),
    .tbl_valid(bank_tbl_valid[2]),
    .tbl_down(bank_tbl_down[2]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*2 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*2 +: WORD_W]),
    .rd_valid(part_rd_valid[2]),
    .rd_data(part_rd_data[WORD_W*2 +: WORD_W]),
    .stat_init_done(part_init_done[2]),
    .stat_parity_error(part_parity_error[2]),
    .stat_write_done(part_write_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*2 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*2 +: BANK_CHAINS])
  );

  ecmp_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .tick(bank_tick[3]),
    .req_valid(bank_req_valid[3]),
    .req_read(bank_req_read[3]),
    .req_tag(bank_req_tag[TAG_W*3 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*3 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*3 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*3 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*3 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*3 +: GAP_W]),
    .res_valid(part_res_valid[3]),
    .res_tag(part_res_tag[TAG_W*3 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*3 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[3]),
    .res_new_flow(part_res_new_flow[3]),
    .tbl_valid(bank_tbl_valid[3]),
    .tbl_down(bank_tbl_down[3]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*3 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*3 +: WORD_W]),
    .rd_valid(part_rd_valid[3]),
    .rd_data(part_rd_data[WORD_W*3 +: WORD_W]),
    .stat_init_done(part_init_done[3]),
    .stat_parity_error(part_parity_error[3]),
    .stat_write_done(part_write_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*3 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*3 +: BANK_CHAINS])
  );

  ecmp_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_rst_n[4]),
    .tick(bank_tick[4]),
    .req_valid(bank_req_valid[4]),
    .req_read(bank_req_read[4]),
    .req_tag(bank_req_tag[TAG_W*4 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*4 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*4 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*4 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*4 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*4 +: GAP_W]),
    .res_valid(part_res_valid[4]),
    .res_tag(part_res_tag[TAG_W*4 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*4 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[4]),
    .res_new_flow(part_res_new_flow[4]),
    .tbl_valid(bank_tbl_valid[4]),
    .tbl_down(bank_tbl_down[4]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*4 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*4 +: WORD_W]),
    .rd_valid(part_rd_valid[4]),
    .rd_data(part_rd_data[WORD_W*4 +: WORD_W]),
    .stat_init_done(part_init_done[4]),
    .stat_parity_error(part_parity_error[4]),
    .stat_write_done(part_write_done[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*4 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*4 +: BANK_CHAINS])
  );

  ecmp_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_rst_n[5]),
    .tick(bank_tick[5]),
    .req_valid(bank_req_valid[5]),
    .req_read(bank_req_read[5]),
    .req_tag(bank_req_tag[TAG_W*5 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*5 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*5 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*5 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*5 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*5 +: GAP_W]),
    .res_valid(part_res_valid[5]),
    .res_tag(part_res_tag[TAG_W*5 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*5 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[5]),
    .res_new_flow(part_res_new_flow[5]),
    .tbl_valid(bank_tbl_valid[5]),
    .tbl_down(bank_tbl_down[5]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*5 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*5 +: WORD_W]),
    .rd_valid(part_rd_valid[5]),
    .rd_data(part_rd_data[WORD_W*5 +: WORD_W]),
    .stat_init_done(part_init_done[5]),
    .stat_parity_error(part_parity_error[5]),
    .stat_write_done(part_write_done[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*5 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*5 +: BANK_CHAINS])
  );

  ecmp_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_rst_n[6]),
    .tick(bank_tick[6]),
    .req_valid(bank_req_valid[6]),
    .req_read(bank_req_read[6]),
    .req_tag(bank_req_tag[TAG_W*6 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*6 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*6 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*6 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*6 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*6 +: GAP_W]),
    .res_valid(part_res_valid[6]),
    .res_tag(part_res_tag[TAG_W*6 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*6 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[6]),
    .res_new_flow(part_res_new_flow[6]),
    .tbl_valid(bank_tbl_valid[6]),
    .tbl_down(bank_tbl_down[6]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*6 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*6 +: WORD_W]),
    .rd_valid(part_rd_valid[6]),
    .rd_data(part_rd_data[WORD_W*6 +: WORD_W]),
    .stat_init_done(part_init_done[6]),
    .stat_parity_error(part_parity_error[6]),
    .stat_write_done(part_write_done[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*6 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*6 +: BANK_CHAINS])
  );

  ecmp_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_rst_n[7]),
    .tick(bank_tick[7]),
    .req_valid(bank_req_valid[7]),
    .req_read(bank_req_read[7]),
    .req_tag(bank_req_tag[TAG_W*7 +: TAG_W]),
    .req_sig(bank_req_sig[SIG_W*7 +: SIG_W]),
    .req_group(bank_req_group[GROUP_W*7 +: GROUP_W]),
    .req_set(bank_req_set[SET_W*7 +: SET_W]),
    .req_bucket(bank_req_bucket[BUCKET_W*7 +: BUCKET_W]),
    .req_gap(bank_req_gap[GAP_W*7 +: GAP_W]),
    .res_valid(part_res_valid[7]),
    .res_tag(part_res_tag[TAG_W*7 +: TAG_W]),
    .res_next_hop(part_res_next_hop[NEXT_HOP_W*7 +: NEXT_HOP_W]),
    .res_moved(part_res_moved[7]),
    .res_new_flow(part_res_new_flow[7]),
    .tbl_valid(bank_tbl_valid[7]),
    .tbl_down(bank_tbl_down[7]),
    .tbl_addr(bank_tbl_addr[WORD_ADDR_W*7 +: WORD_ADDR_W]),
    .tbl_data(bank_tbl_data[WORD_W*7 +: WORD_W]),
    .rd_valid(part_rd_valid[7]),
    .rd_data(part_rd_data[WORD_W*7 +: WORD_W]),
    .stat_init_done(part_init_done[7]),
    .stat_parity_error(part_parity_error[7]),
    .stat_write_done(part_write_done[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_CHAINS*7 +: BANK_CHAINS]),
    .scan_out(scan_out[BANK_CHAINS*7 +: BANK_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // reorder and result port
  dory_reorder u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .admit(admit),
    .admit_mask(head_mask),
    .admit_bank(head_bank),
    .admit_offset(head_offset),
    .admit_count(head_count),
    .admitted(arrived),
    .record_room(record_room),
    .credit(credit),
    .return_valid(return_valid),
    .return_next_hop(return_next_hop),
    .return_moved(return_moved),
    .return_new_flow(return_new_flow),
    .res_valid(res_valid),
    .res_next_hop(res_next_hop),
    .res_moved(res_moved),
    .res_new_flow(res_new_flow),
    .res_ready(res_ready)
  );

  // core registers
  logic              command;
  logic              command_write;
  logic [11:0]       command_addr;
  logic [31:0]       command_wdata;
  logic [WORD_W-1:0] command_word;
  logic              complete;
  logic [WORD_W-1:0] complete_data;

  assign gap_borrow = gap_request && lane0_free;

  dory_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .command(command),
    .command_write(command_write),
    .command_addr(command_addr),
    .command_wdata(command_wdata),
    .command_word(command_word),
    .complete(complete),
    .complete_data(complete_data),
    .gap_request(gap_request),
    .gap_borrow(gap_borrow),
    .gap_group(gap_group),
    .gap_value(gap_value),
    .gap_write(gap_write),
    .gap_write_value(gap_write_value),
    .down_add(down_add),
    .down_remove(down_remove),
    .down_next_hop(down_op_next_hop),
    .down_read(down_read),
    .down_index(down_index),
    .down_entry(down_entry),
    .clear_overflow(clear_overflow),
    .clear_refused(clear_refused),
    .overflow(overflow),
    .refused(refused),
    .valid_count(valid_count),
    .bucket_write_request(bucket_write_request),
    .bucket_addr(bucket_addr),
    .bucket_word(bucket_word),
    .bucket_write_grant(bucket_write_grant),
    .bucket_read_request(bucket_read_request),
    .bucket_read_taken(bucket_read_taken),
    .bucket_read_return(bucket_read_return),
    .bucket_read_data(landed_rd_data),
    .pass_active(pass_active),
    .unresolved(unresolved),
    .unresolved_group(unresolved_group),
    .rebalance_grant(rebalance_grant),
    .parity_error(landed_parity_error),
    .write_done(landed_write_done)
  );

  // clock crossing and AHB-Lite slave
  logic              start;
  logic              start_write;
  logic [11:0]       start_addr;
  logic [31:0]       start_wdata;
  logic [WORD_W-1:0] start_word;
  logic              bridge_idle;
  logic              bridge_done;
  logic              bridge_error;
  logic [WORD_W-1:0] bridge_response;
  logic              core_ready_fabric;

  dory_bridge u_bridge (
    .hclk(hclk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_write(start_write),
    .start_addr(start_addr),
    .start_wdata(start_wdata),
    .start_word(start_word),
    .idle(bridge_idle),
    .done(bridge_done),
    .error(bridge_error),
    .response(bridge_response),
    .core_ready_fabric(core_ready_fabric),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_fabric_rst_n(core_fabric_rst_n),
    .core_ready(init_done),
    .command(command),
    .command_write(command_write),
    .command_addr(command_addr),
    .command_wdata(command_wdata),
    .command_word(command_word),
    .complete(complete),
    .complete_data(complete_data)
  );

  dory_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .fabric_rst_n(fabric_rst_n),
    .fabric_core_rst_n(fabric_core_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .start(start),
    .start_write(start_write),
    .start_addr(start_addr),
    .start_wdata(start_wdata),
    .start_word(start_word),
    .bridge_idle(bridge_idle),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_response(bridge_response),
    .core_ready(core_ready_fabric)
  );

endmodule
