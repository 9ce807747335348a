module ecmp_bank_issue
  import ecmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     running,
  input  logic [TIME_W-1:0]        bank_time,
  input  logic                     scrub_launch,
  input  logic [SET_W-1:0]         scrub_set,
  input  logic                     in_req_valid,
  input  logic                     in_req_read,
  input  logic [TAG_W-1:0]         in_req_tag,
  input  logic [SIG_W-1:0]         in_req_sig,
  input  logic [GROUP_W-1:0]       in_req_group,
  input  logic [SET_W-1:0]         in_req_set,
  input  logic [BUCKET_W-1:0]      in_req_bucket,
  input  logic [GAP_W-1:0]         in_req_gap,
  input  logic                     in_tbl_valid,
  input  logic                     in_tbl_down,
  input  logic [WORD_ADDR_W-1:0]   in_tbl_addr,
  input  logic [WORD_W-1:0]        in_tbl_data,
  output logic                     flow_read_enable,
  output logic [SET_W-1:0]         flow_read_address,
  output logic [3:0]               word_enable,
  output logic                     word_write_enable,
  output logic [7:0]               word_address,
  output logic [WORD_W-1:0]        word_write_data,
  output logic                     down_write,
  output logic [4:0]               down_index,
  output logic                     down_entry_valid,
  output logic [NEXT_HOP_W-1:0]    down_entry_next_hop,
  output logic                     slot_lookup,
  output logic                     slot_scrub,
  output logic                     slot_read,
  output logic [TAG_W-1:0]         slot_tag,
  output logic [SIG_W-1:0]         slot_sig,
  output logic [GROUP_W-1:0]       slot_group,
  output logic [SET_W-1:0]         slot_set,
  output logic [BUCKET_W-1:0]      slot_bucket,
  output logic [3:0]               slot_word_select,
  output logic [TIME_W-1:0]        slot_time,
  output logic [TIME_W-1:0]        slot_previous_time,
  output logic                     slot_gap_zero,
  output logic                     slot_limit_negative,
  output logic [TIME_W-1:0]        slot_limit_low,
  output logic [TIME_W:0]          slot_limit_high,
  output logic                     write_done
);

  logic lookup_launch;
  logic read_launch;
  logic word_write;
  logic slot_launch;
  logic [TIME_W-1:0] gap;
  logic [TIME_W+1:0] limit;

  assign lookup_launch = running & in_req_valid & ~in_req_read;
  assign read_launch   = running & in_req_valid & in_req_read;
  assign word_write    = running & in_tbl_valid & ~in_tbl_down;
  assign slot_launch   = lookup_launch | read_launch | scrub_launch;

  // flowlet read of every way
  assign flow_read_enable  = lookup_launch | scrub_launch;
  assign flow_read_address = lookup_launch ? in_req_set : scrub_set;

  // bucket word read or write
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_enable[i] = ((lookup_launch | read_launch) & (in_req_group[6:5] == 2'(i)))
                     | (word_write & (in_tbl_addr[9:8] == 2'(i)));
    end
  end

  assign word_write_enable = word_write;
  assign word_address      = word_write ? in_tbl_addr[7:0] : {in_req_group[4:0], in_req_bucket[5:3]};
  assign word_write_data   = in_tbl_data;

  // down-list copy write
  assign down_write          = running & in_tbl_valid & in_tbl_down;
  assign down_index          = in_tbl_addr[4:0];
  assign down_entry_valid    = in_tbl_data[16];
  assign down_entry_next_hop = in_tbl_data[15:0];

  // an entry is expired when its last-seen time is at most time - gap - 1,
  // or that bound plus 2^19 for a time that has wrapped; both bounds are
  // formed here so that the check compares the read data with constants
  assign gap   = scrub_launch ? SCRUB_AGE : TIME_W'(in_req_gap);
  assign limit = {2'b00, bank_time} - {2'b00, gap} - 1'b1;

  // slot register
  always_ff @(posedge clk) begin
    if (!running) begin
      slot_lookup <= 1'b0;
      slot_scrub  <= 1'b0;
      slot_read   <= 1'b0;
      write_done  <= 1'b0;
    end
    else begin
      slot_lookup <= lookup_launch;
      slot_scrub  <= scrub_launch;
      slot_read   <= read_launch;
      write_done  <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    slot_word_select <= word_enable;
  end

  ecmp_bank_register #(
    .WIDTH(TAG_W + SIG_W + GROUP_W + SET_W + BUCKET_W + 4 * TIME_W + 3)
  ) u_slot (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (slot_launch),
    .d      ({in_req_tag,
              in_req_sig,
              in_req_group,
              flow_read_address,
              in_req_bucket,
              bank_time,
              bank_time - 1'b1,
              gap == '0,
              limit[TIME_W+1],
              limit[TIME_W-1:0],
              limit[TIME_W:0] + {1'b1, {TIME_W{1'b0}}}}),
    .q      ({slot_tag,
              slot_sig,
              slot_group,
              slot_set,
              slot_bucket,
              slot_time,
              slot_previous_time,
              slot_gap_zero,
              slot_limit_negative,
              slot_limit_low,
              slot_limit_high})
  );

endmodule
