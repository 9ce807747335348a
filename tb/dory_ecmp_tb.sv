`timescale 1ns / 1ps

module dory_ecmp_tb;

  import ecmp_pkg::*;
  import ecmp_model::*;

  // reset lengths (core cycles, fabric cycles)
  localparam int CORE_RESET_CYCLES = 23;
  localparam int FABRIC_RESET_CYCLES = 14;

  localparam int TICK_CYCLES = 1024;
  localparam int TICK_DELAY_MAX = 16;
  localparam int INIT_CYCLES = 128;
  // fabric cycles from a down event to the AHB write that races its rewrite: offsets 13 to 16 grant
  // that write before the rewrite and at the first open slots after it
  localparam int REWRITE_RACE_HCLK = 13;
  // cycles from the first event of a burst to the result beat that shows the reserved edge due
  // in it: the edge then falls in the middle of the burst's copy writes
  localparam int RESERVE_LEAD = 35;

  // register map
  localparam logic [11:0] BUCKET_DATA0 = 12'h000;
  localparam logic [11:0] BUCKET_WRITE = 12'h010;
  localparam logic [11:0] BUCKET_READ = 12'h014;
  localparam logic [11:0] DOWN_ENTRY0 = 12'h100;
  localparam logic [11:0] DOWN_ADD = 12'h180;
  localparam logic [11:0] DOWN_REMOVE = 12'h184;
  localparam logic [11:0] STATUS = 12'h200;
  localparam logic [11:0] CORE_STATUS = 12'h204;
  localparam logic [11:0] PARITY_ERRORS = 12'h208;
  localparam logic [11:0] GAP0 = 12'h400;

  // clocks
  real period_ns = 0.709;
  real hclk_period_ns = 2.0;
  logic clk = 0;
  logic hclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.313;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // design ports
  logic rst_n = 0;
  logic hresetn = 0;
  logic [3:0] req_valid = '0;
  logic [511:0] req_key = '0;
  logic [27:0] req_group = '0;
  logic req_ready;
  logic [3:0] res_valid;
  logic [63:0] res_next_hop;
  logic [3:0] res_moved;
  logic [3:0] res_new_flow;
  logic res_ready = 1;
  logic down_valid = 0;
  logic [15:0] down_next_hop = '0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  assign hready = hreadyout;

  dory_ecmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_key(req_key),
    .req_group(req_group),
    .req_ready(req_ready),
    .res_valid(res_valid),
    .res_next_hop(res_next_hop),
    .res_moved(res_moved),
    .res_new_flow(res_new_flow),
    .res_ready(res_ready),
    .down_valid(down_valid),
    .down_next_hop(down_next_hop),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ecmp_model model;
  string test_name = "workload";
  bit verbose = 0;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // random numbers
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int unsigned below(int unsigned n);
    return rand32() % n;
  endfunction

  function automatic logic [127:0] rand_key();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // keys for a chosen bank and set: the IEEE CRC is affine in the key, so a random key is
  // corrected by a mix of ten independent key bits
  logic [127:0] correction[1024];

  function automatic void build_corrections();
    logic [9:0] rows[10];
    logic [127:0] masks[10];
    int n;
    n = 0;
    for (int i = 0; i < 128 && n < 10; i++) begin
      logic [127:0] unit;
      logic [9:0] row;
      logic [127:0] mask;
      unit = '0;
      unit[i] = 1;
      row = crc32(unit, POLY_IEEE) ^ crc32('0, POLY_IEEE);
      mask = unit;
      for (int k = 0; k < n; k++) begin
        int lead;
        lead = -1;
        for (int bit_index = 9; bit_index >= 0; bit_index--)
          if (rows[k][bit_index] && lead < 0)
            lead = bit_index;
        if (row[lead]) begin
          row ^= rows[k];
          mask ^= masks[k];
        end
      end
      if (row != 0) begin
        rows[n] = row;
        masks[n] = mask;
        n++;
      end
    end
    for (int subset = 0; subset < 1024; subset++) begin
      logic [9:0] value;
      logic [127:0] mask;
      value = '0;
      mask = '0;
      for (int k = 0; k < 10; k++)
        if (subset[k]) begin
          value ^= rows[k];
          mask ^= masks[k];
        end
      correction[value] = mask;
    end
  endfunction

  function automatic logic [127:0] key_for(int bank, int set);
    logic [127:0] key;
    logic [9:0] target;
    logic [31:0] crc;
    key = rand_key();
    target = {set[6:0], bank[2:0]};
    crc = crc32(key, POLY_IEEE);
    key ^= correction[crc[9:0] ^ target];
    return key;
  endfunction

  // flows
  typedef struct {
    logic [127:0] key;
    logic [6:0] group;
  } flow_t;

  int set_load[8][128];

  function automatic flow_t new_flow(logic [6:0] group);
    flow_t f;
    hash_t h;
    do begin
      f.key = rand_key();
      h = hash(f.key);
    end while (set_load[h.bank][h.set] >= WAYS);
    set_load[h.bank][h.set]++;
    f.group = group;
    return f;
  endfunction

  function automatic flow_t flow_at(int bank, int set, logic [6:0] group);
    flow_t f;
    f.key = key_for(bank, set);
    f.group = group;
    set_load[bank][set]++;
    return f;
  endfunction

  // request and result streams
  typedef struct {
    logic [3:0] mask;
    flow_t lane[4];
  } beat_t;

  typedef struct {
    logic [3:0] mask;
    flow_t lane[4];
    longint accepted;
    longint shown;
    bit timed;
    bit probed;
  } record_t;

  beat_t offers[$];
  record_t pending[$];
  longint accepted_lookups = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  longint results_seen = 0;

  // result readiness: 0 always ready, 1 random, 2 long stalls
  int ready_mode = 0;
  int stall_left = 0;
  bit timing_lookups = 0;
  bit probing = 0;
  longint probe_cycles[$];
  int latency_max = 0;
  int latency_min = 1000;
  int latency_count = 0;

  bit core_in_reset = 1;
  longint core_reset_fall = -1;
  localparam int power_up_cycles = 2;
  longint core_release = 0;
  longint tick_origin = 0;
  logic [3:0] held_valid;
  logic [63:0] held_next_hop;
  logic [3:0] held_moved;
  logic [3:0] held_new_flow;
  bit held = 0;

  // the bank time steps at R + 1024k + c with c from 0 to 16; one cycle more either way
  // covers the stamp of the release
  function automatic longint ticks_at(longint at);
    return at < 0 ? -((-at + TICK_CYCLES - 1) / TICK_CYCLES) : at / TICK_CYCLES;
  endfunction

  function automatic longint ticks_low(longint at);
    return ticks_at(at - tick_origin - TICK_DELAY_MAX - 1);
  endfunction

  function automatic longint ticks_high(longint at);
    return ticks_at(at - tick_origin + 1);
  endfunction

  task automatic check_beat(record_t r);
    if (res_valid !== r.mask)
      fail($sformatf("result lane mask %b, request beat mask %b (accepted at %0d)", res_valid, r.mask, r.accepted));
    for (int i = 0; i < 4; i++) begin
      if (r.mask[i]) begin
        lookup_t q;
        outcome_t o;
        string report;
        q.key = r.lane[i].key;
        q.group = r.lane[i].group;
        q.read_lo = r.accepted;
        q.read_hi = cycle;
        q.time_lo = ticks_low(r.accepted + 6);
        q.time_hi = ticks_high(r.shown - 6);
        o.next_hop = res_next_hop[16*i +: 16];
        o.moved = res_moved[i];
        o.new_flow = res_new_flow[i];
        if (!model.lookup(q, o, report))
          fail({"lookup: ", report});
      end
    end
    results_seen++;
  endtask

  // core side, decided on the falling edge for the next rising edge
  always @(negedge clk) begin
    cycle++;

    case (ready_mode)
      0: res_ready = 1;
      1: res_ready = below(4) != 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
        end
        else begin
          res_ready = !res_ready;
          stall_left = res_ready ? 20 + below(60) : 100 + below(300);
        end
      end
    endcase

    // rst_n is low from time 0, so it has no falling edge: the outputs hold their power-up state
    // until the second rising edge has passed the reset through its synchronizer
    if (cycle > power_up_cycles && ($isunknown(req_ready) || $isunknown(res_valid)))
      fail("req_ready or res_valid unknown");

    if (cycle > power_up_cycles && res_valid !== 4'b0 && !$isunknown(res_valid) && pending.size() > 0 && pending[0].shown < 0)
      pending[0].shown = cycle;

    if (cycle > power_up_cycles && res_valid !== 4'b0 && !$isunknown(res_valid)) begin
      if (held && (res_valid !== held_valid || res_next_hop !== held_next_hop || res_moved !== held_moved
                   || res_new_flow !== held_new_flow))
        fail("result beat changed while res_ready was low");
      if (res_ready) begin
        held = 0;
        if (pending.size() == 0) begin
          fail($sformatf("result beat %b with no request outstanding", res_valid));
        end
        else begin
          record_t r;
          r = pending.pop_front();
          // the result port register is loaded one edge before the beat is seen
          if (r.timed && timing_lookups) begin
            latency_count++;
            if (r.shown - r.accepted - 1 > latency_max)
              latency_max = int'(r.shown - r.accepted - 1);
            if (r.shown - r.accepted - 1 < latency_min)
              latency_min = int'(r.shown - r.accepted - 1);
          end
          if (r.probed)
            probe_cycles.push_back(cycle);
          check_beat(r);
        end
      end
      else begin
        held = 1;
        held_valid = res_valid;
        held_next_hop = res_next_hop;
        held_moved = res_moved;
        held_new_flow = res_new_flow;
      end
    end
    else
      held = 0;

    if (core_in_reset && core_reset_fall >= 0 && cycle > core_reset_fall) begin
      if (req_ready === 1'b1)
        fail("req_ready high during core reset");
      if (res_valid !== 4'b0)
        fail("res_valid during core reset");
    end
    if (!core_in_reset && cycle - core_release < INIT_CYCLES && req_ready === 1'b1)
      fail($sformatf("req_ready high %0d cycles after core reset release", cycle - core_release));

    req_valid = '0;
    if (offers.size() > 0) begin
      beat_t b;
      b = offers[0];
      if (b.mask == 0) begin
        void'(offers.pop_front());
      end
      else begin
        req_valid = b.mask;
        for (int i = 0; i < 4; i++) begin
          req_key[128*i +: 128] = b.lane[i].key;
          req_group[7*i +: 7] = b.lane[i].group;
        end
        if (req_ready === 1'b1 && rst_n) begin
          record_t r;
          r.mask = b.mask;
          r.lane = b.lane;
          r.accepted = cycle;
          r.shown = -1;
          r.timed = timing_lookups;
          r.probed = probing;
          pending.push_back(r);
          for (int i = 0; i < 4; i++)
            accepted_lookups += b.mask[i];
          if (first_accept < 0)
            first_accept = cycle;
          last_accept = cycle;
          void'(offers.pop_front());
        end
      end
    end

    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      finish();
    end
  end

  // stimulus helpers
  task automatic core_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic offer(beat_t b);
    offers.push_back(b);
  endtask

  task automatic idle(int n);
    beat_t b;
    b.mask = '0;
    repeat (n) offers.push_back(b);
  endtask

  task automatic offer_one(flow_t f);
    beat_t b;
    b.mask = 4'b0001;
    b.lane[0] = f;
    offers.push_back(b);
  endtask

  task automatic wait_offers();
    while (offers.size() > 0)
      @(negedge clk);
  endtask

  task automatic drain(int limit = 20000);
    int n;
    wait_offers();
    n = 0;
    while (pending.size() > 0 && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (pending.size() > 0)
      fail($sformatf("%0d result beats lost (oldest accepted at %0d)", pending.size(), pending[0].accepted));
  endtask

  // next-hop-down events, one cycle each
  task automatic down_event(logic [15:0] hop);
    @(negedge clk);
    down_valid = 1;
    down_next_hop = hop;
    if (!core_in_reset)
      model.event_down(hop, cycle);
    @(negedge clk);
    down_valid = 0;
  endtask

  // AHB-Lite master, one transfer at a time, driven on the falling edge of hclk
  int ahb_cycles_last = 0;

  longint hcycle = 0;
  longint fabric_release = 0;
  longint fabric_fall = 0;
  longint ahb_address_hcycle = -1;
  realtime ahb_address_time;
  longint ahb_issue_cycle;
  longint ahb_complete_cycle;

  // judged from the first rising edge after the fall: the reset may fall at this same edge
  bit hresetn_was_low = 0;

  always @(negedge hclk) begin
    hcycle++;
    if (!hresetn && hresetn_was_low && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
      fail($sformatf("AHB outputs during a fabric reset (%0d fabric cycles in): hreadyout %b hresp %b hrdata %08h",
                     hcycle - fabric_fall, hreadyout, hresp, hrdata));
    hresetn_was_low = !hresetn;
  end

  // one process drives the bus, so that callers stay small
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
  } ahb_response_t;

  ahb_request_t ahb_requests[$];
  ahb_response_t ahb_responses[int];
  int ahb_issued = 0;
  int ahb_served = 0;
  bit chain_active = 0;

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit aborted);
    int id;
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    id = ahb_issued++;
    ahb_requests.push_back(request);
    wait (ahb_served > id);
    read_data = ahb_responses[id].data;
    error = ahb_responses[id].error;
    aborted = ahb_responses[id].aborted;
    ahb_responses.delete(id);
  endtask

  initial begin
    forever begin
      ahb_request_t request;
      ahb_response_t response;
      wait (ahb_requests.size() > 0 && !chain_active);
      request = ahb_requests.pop_front();
      ahb_transfer(request.write, request.address, request.data, response.data, response.error, response.aborted);
      ahb_responses[ahb_served] = response;
      ahb_served++;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int n;
    error = 0;
    aborted = 0;
    read_data = '0;
    n = 0;
    @(negedge hclk);
    while (!hresetn || hcycle < fabric_release + 2)
      @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    ahb_address_hcycle = hcycle;
    ahb_address_time = $realtime;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      n++;
      if (!hresetn) begin
        aborted = 1;
        break;
      end
    end
    ahb_issue_cycle = cycle;
    @(negedge hclk);
    n++;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    if (!hresetn)
      aborted = 1;
    while (!aborted) begin
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("hreadyout or hresp unknown at address %03h", address));
        break;
      end
      if (hreadyout) begin
        if (hresp)
          error = 1;
        read_data = hrdata;
        ahb_complete_cycle = cycle + 2;
        break;
      end
      if (hresp) begin
        @(negedge hclk);
        n++;
        if (!hresetn) begin
          aborted = 1;
          break;
        end
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("ERROR response at %03h not two cycles long", address));
        error = 1;
        read_data = hrdata;
        break;
      end
      @(negedge hclk);
      n++;
      if (n > 2000) begin
        fail($sformatf("AHB transfer at %03h never completed", address));
        finish();
      end
    end
    ahb_cycles_last = n;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb(1, address, data, unused, error, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("write %03h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    ahb(0, address, 0, data, error, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("read %03h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h read %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // bucket table
  logic [127:0] staged;
  bit staged_known = 0;

  task automatic stage_word(logic [127:0] value);
    for (int i = 0; i < 4; i++)
      if (!staged_known || staged[32*i +: 32] != value[32*i +: 32])
        write_reg(BUCKET_DATA0 + 12'(4 * i), value[32*i +: 32]);
    staged = value;
    staged_known = 1;
  endtask

  task automatic write_word(logic [9:0] address, logic [127:0] value);
    stage_word(value);
    write_reg(BUCKET_WRITE, {22'd0, address});
    model.load_word(address, value, ahb_issue_cycle, ahb_complete_cycle);
  endtask

  task automatic read_word(logic [9:0] address, output logic [127:0] value);
    write_reg(BUCKET_READ, {22'd0, address});
    for (int i = 0; i < 4; i++) begin
      logic [31:0] part;
      read_reg(BUCKET_DATA0 + 12'(4 * i), part);
      value[32*i +: 32] = part;
    end
    staged = value;
    staged_known = 1;
  endtask

  task automatic check_word(logic [9:0] address);
    logic [127:0] value;
    read_word(address, value);
    if (model.word_pending(address))
      fail($sformatf("bench: word %03h checked with a rewrite still open", address));
    if (value !== model.word_now(address))
      fail($sformatf("bucket word %03h read %032h, expected %032h", address, value, model.word_now(address)));
  endtask

  function automatic logic [127:0] uniform_word(logic [15:0] hop);
    return {8{hop}};
  endfunction

  // group patterns: word w bucket j takes hops[(w + j) % count]
  task automatic load_group(logic [6:0] group, logic [15:0] base, int count);
    for (int w = 0; w < 8; w++) begin
      logic [127:0] value;
      for (int j = 0; j < 8; j++)
        value[16*j +: 16] = base + 16'((w + j) % count);
      write_word({group, 3'(w)}, value);
    end
  endtask

  task automatic load_uniform_group(logic [6:0] group, logic [15:0] first, logic [15:0] rest);
    for (int w = 0; w < 8; w++)
      write_word({group, 3'(w)}, uniform_word(w == 0 ? first : rest));
  endtask

  task automatic set_gap(logic [6:0] group, logic [15:0] gap);
    write_reg(GAP0 + 12'(4 * group), {16'd0, gap});
    model.gap[group] = gap;
  endtask

  // status
  task automatic wait_core_ready(int limit = 200);
    logic [31:0] status;
    int n;
    n = 0;
    do begin
      read_reg(STATUS, status);
      n++;
    end while (status[0] !== 1'b1 && n < limit);
    if (status[0] !== 1'b1)
      fail("STATUS.core_ready never set");
    model.core_ready(cycle);
  endtask

  task automatic wait_pass_done(int limit = 3000);
    logic [31:0] status;
    int n;
    core_cycles(8);
    n = 0;
    do begin
      read_reg(CORE_STATUS, status);
      n++;
    end while (status[3] !== 1'b0 && n < limit);
    if (status[3] !== 1'b0)
      fail("CORE_STATUS.pass_active never cleared");
    model.pass_done(cycle);
    settle_words(0);
  endtask

  // reads back the words whose final value depends on when the pass reached them, or on
  // whether a reset cut it short
  task automatic settle_words(bit after_reset);
    for (int w = 0; w < WORDS; w++)
      if (model.word_known[w] && (model.word_unsettled[w] || after_reset && model.words[w].versions.size() > 1)) begin
        logic [127:0] value;
        bit found;
        read_word(10'(w), value);
        found = 0;
        foreach (model.words[w].versions[k])
          if (model.words[w].versions[k].value === value)
            found = 1;
        if (!found)
          fail($sformatf("bucket word %03h read %032h, which is none of its %0d possible values",
                         w, value, model.words[w].versions.size()));
        model.words[w].adopt(value, cycle);
        model.word_unsettled[w] = 0;
      end
  endtask

  task automatic check_down_list();
    for (int i = 0; i < DOWN_ENTRIES; i++) begin
      logic [31:0] data;
      logic [31:0] expected;
      read_reg(DOWN_ENTRY0 + 12'(4 * i), data);
      expected = model.read_entry(i);
      if (verbose && (data[16] || expected[16]))
        $display("cycle %0d DOWN_ENTRY[%0d] read %05h, expected %05h", cycle, i, data[17:0], expected[17:0]);
      if (data[17:0] !== expected[17:0])
        fail($sformatf("DOWN_ENTRY[%0d] read %05h, expected %05h", i, data[17:0], expected[17:0]));
    end
  endtask

  task automatic check_core_status();
    logic [31:0] data;
    read_reg(CORE_STATUS, data);
    if (data[2:0] !== model.core_status_flags()[2:0])
      fail($sformatf("CORE_STATUS flags %03b, expected %03b", data[2:0], model.core_status_flags()[2:0]));
    if (data[21:16] !== 6'(model.valid_entries()))
      fail($sformatf("CORE_STATUS valid entries %0d, expected %0d", data[21:16], model.valid_entries()));
    if (model.group_unresolved && data[14:8] !== model.unresolved_group)
      fail($sformatf("CORE_STATUS unresolved group %0d, expected %0d", data[14:8], model.unresolved_group));
    // every rebalancer write lands in all eight copies four cycles after its grant
    if (data[31:24] !== 8'd0 && data[31:24] !== 8'd4)
      fail($sformatf("CORE_STATUS rewrite latency %0d cycles, expected 4", data[31:24]));
  endtask

  // resets
  // asserted just after a falling edge: results checked at that edge have transferred, and
  // every other lookup in flight is lost
  task automatic core_reset_assert();
    @(negedge clk);
    #0.05;
    rst_n = 0;
    core_in_reset = 1;
    core_reset_fall = cycle;
    pending.delete();
    held = 0;
    model.reset_core(cycle);
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    core_in_reset = 0;
    core_release = cycle;
    tick_origin = cycle;
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    core_reset_assert();
    core_cycles(cycles - 1);
    core_reset_release();
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    @(negedge hclk);
    hresetn = 0;
    fabric_fall = hcycle;
    hsel = 0;
    htrans = 2'b00;
    staged = '0;
    staged_known = 1;
    repeat (cycles) @(negedge hclk);
    hresetn = 1;
    fabric_release = hcycle;
  endtask

  // first bring-up
  task automatic start();
    rst_n = 0;
    hresetn = 0;
    core_in_reset = 1;
    core_reset_fall = power_up_cycles;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    fork
      core_reset_release();
      begin
        @(negedge hclk);
        hresetn = 1;
      end
    join
    wait_core_ready();
    write_reg(STATUS, 32'h2);
  endtask

  task automatic finish();
    if (model.errors != 0 && errors == 0)
      errors = model.errors;
    $display("lookups checked %0d, result beats %0d, ambiguous ages %0d, cycles %0d",
             model.checked, results_seen, model.ambiguous_time, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // pools of flows
  function automatic void make_pool(ref flow_t pool[$], input int n, input int first_group, input int groups);
    for (int i = 0; i < n; i++)
      pool.push_back(new_flow(7'(first_group + below(groups))));
  endfunction

  task automatic push_traffic(ref flow_t pool[$], input int beats, input bit random_masks);
    for (int n = 0; n < beats; n++) begin
      beat_t b;
      b.mask = random_masks ? 4'(1 + below(15)) : 4'hF;
      for (int i = 0; i < 4; i++)
        b.lane[i] = pool[below(pool.size())];
      offers.push_back(b);
    end
  endtask

  task automatic touch_all(ref flow_t pool[$]);
    for (int n = 0; n < pool.size(); n += 4) begin
      beat_t b;
      b.mask = '0;
      for (int i = 0; i < 4 && n + i < pool.size(); i++) begin
        b.mask[i] = 1;
        b.lane[i] = pool[n + i];
      end
      offers.push_back(b);
    end
  endtask

  task automatic test_workload();
    flow_t pool[$];
    int beats;
    real rate;
    beats = 3000;
    void'($value$plusargs("beats=%d", beats));
    for (int g = 0; g < 4; g++)
      load_group(7'(g), 16'h1000 + 16'(16 * g), 5 + g);
    make_pool(pool, 2500, 0, 4);
    push_traffic(pool, beats, 0);
    wait_offers();
    rate = real'(accepted_lookups) / real'(last_accept - first_accept + 1);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 3.6)
      fail($sformatf("lookups per cycle %0.3f is under 3.6", rate));
  endtask

  // all lanes to one bank with long result stalls
  task automatic test_contention();
    flow_t pool[$];
    load_group(7'd1, 16'h0501, 6);
    for (int i = 0; i < 256; i++)
      pool.push_back(flow_at(3, i % 128, 7'd1));
    ready_mode = 2;
    push_traffic(pool, 700, 0);
    push_traffic(pool, 200, 1);
    drain();
    ready_mode = 1;
    pool.delete();
    for (int i = 0; i < 128; i++)
      pool.push_back(flow_at(5, i, 7'd1));
    for (int i = 0; i < 128; i++)
      pool.push_back(flow_at(6, i, 7'd1));
    push_traffic(pool, 600, 1);
    drain();
    ready_mode = 0;
  endtask

  // no beat sends two lanes to one bank and no bank gets two consecutive beats, while table
  // writes, a pass and reserved edges go on
  task automatic test_latency();
    flow_t spread[8][$];
    bit writing;
    load_group(7'd1, 16'h0501, 6);
    load_group(7'd2, 16'h0551, 5);
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 32; i++)
        spread[b].push_back(flow_at(b, 64 + i, 7'd1));
    writing = 1;
    down_event(16'h0553);
    timing_lookups = 1;
    fork
      begin
        int n;
        n = 0;
        while (writing) begin
          write_word({7'd2, 3'(n % 8)}, {8{16'h0551 + 16'(n % 4)}});
          n++;
        end
      end
      begin
        for (int n = 0; n < 1400; n++) begin
          beat_t b;
          b.mask = 4'hF;
          for (int i = 0; i < 4; i++)
            b.lane[i] = spread[4 * (n % 2) + i][below(32)];
          offer(b);
          idle(1);
        end
        drain();
        writing = 0;
      end
    join
    timing_lookups = 0;
    $display("FIGURE uncontended_latency_cycles %0d", latency_max);
    $display("uncontended lookups timed %0d, latency from %0d to %0d cycles", latency_count, latency_min, latency_max);
    if (latency_count == 0 || latency_min < 14 || latency_max > 15)
      fail($sformatf("uncontended latency from %0d to %0d cycles over %0d lookups, outside 14 to 15",
                     latency_min, latency_max, latency_count));
    wait_pass_done();
    for (int w = 0; w < 8; w++)
      check_word({7'd2, 3'(w)});
  endtask

  // directed cases start well clear of a tick so that every age is known exactly
  task automatic wait_mid_tick(int phase = 40);
    while (((cycle - tick_origin) % TICK_CYCLES) != phase)
      @(negedge clk);
  endtask

  function automatic beat_t beat_of(flow_t f0, flow_t f1, flow_t f2, flow_t f3, logic [3:0] mask);
    beat_t b;
    b.mask = mask;
    b.lane[0] = f0;
    b.lane[1] = f1;
    b.lane[2] = f2;
    b.lane[3] = f3;
    return b;
  endfunction

  task automatic test_sets();
    logic [6:0] group;
    logic [6:0] short_gap;
    flow_t a[8];
    flow_t c[8];
    flow_t g[8];
    flow_t e[8];
    flow_t f[8];
    flow_t fill[8];
    flow_t pair[8];
    flow_t x;
    flow_t newcomer;
    hash_t h;
    bit reserved[8][128];

    group = 7'd10;
    short_gap = 7'd12;
    load_group(group, 16'h0701, 7);
    load_group(short_gap, 16'h0C01, 3);
    set_gap(short_gap, 16'd1);
    for (int s = 0; s < 20; s++)
      reserved[1][s] = 1;
    reserved[2][1] = 1;

    // tick T0
    wait_mid_tick();
    for (int i = 0; i < 4; i++)
      a[i] = flow_at(1, 5, group);
    offer(beat_of(a[0], a[1], a[0], a[0], 4'b0011));
    offer(beat_of(a[0], a[1], a[2], a[3], 4'b1111));
    offer(beat_of(a[3], a[2], a[1], a[0], 4'b1111));
    idle(8);
    offer(beat_of(a[2], a[2], a[2], a[2], 4'b1111));

    for (int i = 0; i < 2; i++)
      e[i] = flow_at(1, 6, group);
    offer_one(e[0]);
    offer_one(e[1]);
    offer_one(e[0]);
    offer_one(e[1]);

    for (int i = 0; i < 7; i++) begin
      g[i] = flow_at(1, 7, group);
      offer_one(g[i]);
    end
    for (int i = 0; i < 7; i++) begin
      c[i] = flow_at(1, 8, group);
      offer_one(c[i]);
    end
    idle(20);
    g[7] = flow_at(1, 7, group);
    newcomer = flow_at(1, 7, group);
    offer(beat_of(g[7], newcomer, a[0], a[0], 4'b0011));
    c[7] = flow_at(1, 8, group);
    pair[0] = flow_at(1, 8, group);
    offer_one(c[7]);
    offer_one(pair[0]);
    idle(12);
    for (int i = 0; i < 8; i++)
      offer(beat_of(g[i], c[i], g[i], c[i], 4'b0011));
    offer(beat_of(newcomer, pair[0], newcomer, newcomer, 4'b0011));

    for (int i = 0; i < 8; i++) begin
      fill[i] = flow_at(1, 9, group);
      offer_one(fill[i]);
    end
    for (int i = 0; i < 8; i++) begin
      f[i] = flow_at(1, 10, group);
      offer_one(f[i]);
    end

    // A B C A, A B A, A A, A - A, A B C D A
    for (int i = 0; i < 8; i++)
      a[i] = flow_at(1, 11, group);
    offer_one(a[0]);
    offer_one(a[1]);
    offer_one(a[2]);
    offer_one(a[0]);
    idle(12);
    for (int i = 3; i < 8; i++)
      offer_one(a[i]);
    idle(12);
    for (int i = 0; i < 8; i++)
      offer_one(a[i]);
    for (int s = 12; s < 16; s++) begin
      flow_t p[5];
      for (int i = 0; i < 5; i++)
        p[i] = flow_at(1, s, group);
      case (s)
        12: begin offer_one(p[0]); offer_one(p[1]); offer_one(p[0]); end
        13: begin offer_one(p[0]); offer_one(p[0]); end
        14: begin offer_one(p[0]); idle(1); offer_one(p[0]); end
        default: begin offer_one(p[0]); offer_one(p[1]); offer_one(p[2]); offer_one(p[3]); offer_one(p[0]); end
      endcase
      idle(12);
      for (int i = 0; i < 5; i++)
        offer_one(p[i]);
      for (int i = 0; i < 5; i++)
        offer_one(p[i]);
    end

    x = flow_at(2, 1, short_gap);
    offer_one(x);
    drain();
    h = hash(x.key);
    write_word({short_gap, h.bucket[5:3]}, {8{16'h0C09}});
    core_cycles(24);
    offer_one(x);
    drain();

    // tick T1: way 5 becomes the oldest, then is evicted one slot before its flow returns
    wait_mid_tick();
    for (int i = 0; i < 8; i++)
      if (i != 5) begin
        offer_one(fill[i]);
        offer_one(f[i]);
      end
    idle(12);
    newcomer = flow_at(1, 9, group);
    offer_one(newcomer);
    offer_one(fill[5]);
    pair[1] = flow_at(1, 10, group);
    offer(beat_of(pair[1], f[5], a[0], a[0], 4'b0011));
    idle(12);
    for (int i = 0; i < 8; i++)
      offer(beat_of(fill[i], f[i], fill[i], f[i], 4'b0011));
    offer(beat_of(newcomer, pair[1], newcomer, newcomer, 4'b0011));
    offer_one(x);
    drain();
    if (model.way_of(newcomer.key, group) != 5 || model.way_of(pair[1].key, group) != 5)
      fail("bench: the eviction cases did not take way 5");

    // tick T3: the short-gap flow has expired
    wait_mid_tick();
    core_cycles(TICK_CYCLES);
    wait_mid_tick();
    offer_one(x);
    offer_one(x);
    drain();

    // a scrub in the slot after a lookup to the same set: each bank gets one lookup in three slots
    begin
      flow_t scrubbed[$];
      for (int s = 0; s < 128; s++) begin
        flow_t row[8];
        logic [7:0] used;
        for (int b = 0; b < 8; b++) begin
          used[b] = !reserved[b][s];
          row[b] = used[b] ? flow_at(b, s, group) : a[0];
          if (used[b])
            scrubbed.push_back(row[b]);
        end
        offer(beat_of(row[0], row[1], row[2], row[3], used[3:0]));
        offer(beat_of(row[4], row[5], row[6], row[7], used[7:4]));
        idle(1);
      end
      drain();
      touch_all(scrubbed);
      drain();
    end
  endtask

  task automatic read_entry_of(logic [15:0] hop, output logic [31:0] data);
    data = '0;
    for (int i = 0; i < DOWN_ENTRIES; i++)
      if (model.list[i].valid && model.list[i].next_hop == hop) begin
        logic [31:0] expected;
        read_reg(DOWN_ENTRY0 + 12'(4 * i), data);
        expected = model.read_entry(i);
        if (data[17:0] !== expected[17:0])
          fail($sformatf("DOWN_ENTRY[%0d] read %05h, expected %05h", i, data[17:0], expected[17:0]));
        return;
      end
    fail($sformatf("bench: next hop %04h is not listed", hop));
  endtask

  // every entry read back; the model takes what it reads where the order was free
  task automatic resync_down_list();
    for (int i = 0; i < DOWN_ENTRIES; i++) begin
      logic [31:0] data;
      read_reg(DOWN_ENTRY0 + 12'(4 * i), data);
      model.list[i].valid = data[16];
      model.list[i].next_hop = data[16] ? data[15:0] : 16'd0;
      model.list[i].flag = 0;
    end
  endtask

  task automatic test_down(bit moves);
    localparam logic [15:0] X = 16'h0201;
    localparam logic [15:0] X5 = 16'h0401;
    localparam logic [15:0] Y5 = 16'h0402;
    flow_t mixed[$];
    flow_t whole[$];
    flow_t five[$];
    flow_t load[$];
    flow_t pinned;
    logic [31:0] data;
    logic [6:0] g1;
    logic [6:0] g2;
    logic [6:0] g5;
    logic [6:0] g3;
    g1 = 7'd20;
    g2 = 7'd100;
    g5 = 7'd5;
    g3 = 7'd40;

    load_group(g1, 16'h0201, 4);
    load_group(g2, 16'h0301, 5);
    write_word({g2, 3'd3}, uniform_word(X));
    load_uniform_group(g5, X5, Y5);
    load_group(g3, 16'h0601, 6);
    make_pool(mixed, 200, g1, 1);
    make_pool(whole, 200, g2, 1);
    make_pool(five, 60, g5, 1);
    make_pool(load, 600, g3, 1);
    touch_all(mixed);
    touch_all(whole);
    touch_all(five);
    drain();
    pinned = mixed[0];
    for (int i = 0; i < mixed.size(); i++)
      if (model.word_now(word_address(mixed[i].group, hash(mixed[i].key).bucket))[16*hash(mixed[i].key).bucket[2:0] +: 16] == X) begin
        pinned = mixed[i];
        break;
      end

    if (!moves) begin
      // the pass starts at group 0 and an AHB write to that group is granted while it is processed
      stage_word(uniform_word(16'h0A0A));
      fork
        down_event(X);
        begin
          core_cycles(6);
          write_word({7'd0, 3'd0}, uniform_word(16'h0A0A));
        end
      join
      wait_pass_done();
      rebalance_cases(X, g1, g3, five, mixed, load);
      return;
    end

    // next hop down: pinned and new flows before their rewrites land
    down_event(X);
    for (int n = 0; n < 40; n++) begin
      flow_t fresh[2];
      fresh[0] = new_flow(g1);
      fresh[1] = new_flow(g2);
      mixed.push_back(fresh[0]);
      whole.push_back(fresh[1]);
      offer(beat_of(mixed[below(mixed.size())], whole[below(whole.size())], fresh[0], fresh[1], 4'hF));
    end
    offer_one(pinned);
    read_entry_of(X, data);
    if (data[17] !== 1'b1)
      fail("event flag of a new entry not set");
    read_entry_of(X, data);
    if (data[17] !== 1'b0)
      fail("event flag not cleared by a read");
    offer_one(pinned);
    push_traffic(mixed, 100, 1);
    push_traffic(whole, 100, 1);
    wait_pass_done();
    drain();
    check_core_status();
    for (int w = 0; w < 8; w++) begin
      check_word({g1, 3'(w)});
      check_word({g2, 3'(w)});
    end
    touch_all(mixed);
    touch_all(whole);
    drain();

  endtask

  task automatic rebalance_cases(logic [15:0] X, logic [6:0] g1, logic [6:0] g3, ref flow_t five[$],
                                 ref flow_t mixed[$], ref flow_t load[$]);
    localparam logic [15:0] X5 = 16'h0401;
    localparam logic [15:0] Y5 = 16'h0402;
    localparam logic [15:0] Z = 16'h0203;
    logic [6:0] g5;
    logic [31:0] data;
    int refused;
    refused = 0;
    g5 = 7'd5;

    // a group with no live next hop, then a removal while the list is not empty
    down_event(X5);
    down_event(Y5);
    wait_pass_done();
    check_core_status();
    check_down_list();
    write_reg(CORE_STATUS, 32'h4);
    model.clear_core_status(3'b100);
    touch_all(five);
    drain();
    read_entry_of(Y5, data);
    write_reg(DOWN_REMOVE, {16'd0, Y5});
    model.remove_down(Y5, cycle);
    wait_pass_done();
    check_core_status();
    check_down_list();
    for (int w = 0; w < 8; w++)
      check_word({g5, 3'(w)});
    touch_all(five);
    drain();

    // a word of listed next hops written while no pass runs
    write_word({g1, 3'd2}, uniform_word(X));
    wait_pass_done();
    check_word({g1, 3'd2});
    touch_all(mixed);
    drain();

    // a removal refused by an event for the same next hop
    for (int k = 0; k < 24; k += 4) begin
      logic [31:0] status;
      read_entry_of(X, data);
      fork
        write_reg(DOWN_REMOVE, {16'd0, X});
        begin
          repeat (k) @(negedge hclk);
          @(negedge clk);
          down_valid = 1;
          down_next_hop = X;
          @(negedge clk);
          down_valid = 0;
        end
      join
      core_cycles(32);
      read_reg(CORE_STATUS, status);
      resync_down_list();
      if (!model.list_has(X))
        fail($sformatf("next hop %04h lost from the list by a removal racing its event (offset %0d)", X, k));
      if (status[1])
        write_reg(CORE_STATUS, 32'h2);
      if (status[1])
        refused++;
      model.remove_refused = 0;
      model.push_down_version(cycle);
      wait_pass_done();
      model.rebalance(cycle);
      model.pass_done(cycle);
    end
    $display("removals refused %0d of 6", refused);
    check_down_list();
    for (int w = 0; w < 8; w++)
      check_word({g1, 3'(w)});

    // rewrites under full load and AHB table writes; a list change then waits behind them
    model.copy_bound = 24;
    push_traffic(load, 2500, 0);
    core_cycles(200);
    fork
      down_event(Z);
      begin
        for (int n = 0; n < 24; n++)
          write_word({g3, 3'(n % 8)}, {8{16'h0601 + 16'(n % 5)}});
      end
    join
    down_event(16'h0604);
    wait_pass_done();
    read_reg(CORE_STATUS, data);
    $display("FIGURE rewrite_latency_cycles %0d", data[31:24]);
    if (data[31:24] != 4)
      fail($sformatf("CORE_STATUS.rewrite_latency_max is %0d after rewrites, expected 4", data[31:24]));
    drain();
    for (int w = 0; w < 8; w++) begin
      check_word({g1, 3'(w)});
      check_word({g3, 3'(w)});
    end
    check_down_list();
    check_core_status();
  endtask

  task automatic test_core_reset();
    flow_t pool[$];
    logic [6:0] group;
    logic [31:0] data;
    bit error;
    bit aborted;
    group = 7'd30;
    load_group(group, 16'h0601, 4);
    make_pool(pool, 300, group, 1);
    touch_all(pool);
    drain();
    set_gap(group, 16'h1234);
    stage_word({32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888});

    // core reset in mid-pass and mid-traffic, with events in reset and in initialization
    push_traffic(pool, 800, 1);
    down_event(16'h0601);
    core_cycles(300);
    core_reset_assert();
    fork
      core_cycles(CORE_RESET_CYCLES);
      begin
        core_cycles(CORE_RESET_CYCLES / 2);
        down_event(16'h0777);
      end
    join
    core_reset_release();
    fork
      begin
        core_cycles(1);
        down_event(16'h0778);
        core_cycles(40);
        down_event(16'h0779);
      end
      begin
        ahb(0, GAP0 + 12'(4 * group), 0, data, error, aborted);
        if (!error)
          fail("core access in the first cycle after a core reset not refused");
      end
    join
    wait_core_ready();
    expect_reg(STATUS, 32'h3, 32'h3);
    write_reg(STATUS, 32'h2);
    expect_reg(STATUS, 32'h1, 32'h3);
    expect_reg(GAP0 + 12'(4 * group), 32'h0000_FFFF);
    for (int i = 0; i < 4; i++)
      expect_reg(BUCKET_DATA0 + 12'(4 * i), staged[32*i +: 32]);
    wait_pass_done();
    check_down_list();
    check_core_status();
    settle_words(1);
    touch_all(pool);
    drain();

    // core reset alone in mid-traffic
    push_traffic(pool, 600, 0);
    core_cycles(150 + below(100));
    core_reset();
    wait_core_ready();
    expect_reg(STATUS, 32'h3, 32'h3);
    write_reg(STATUS, 32'h2);
    check_down_list();
    settle_words(1);
    push_traffic(pool, 200, 1);
    drain();

    // register map after reset
    expect_reg(PARITY_ERRORS, 32'h0);
    expect_reg(12'h0FC, 32'h0);
    write_reg(12'h0FC, 32'hFFFF_FFFF);
    expect_reg(12'h0FC, 32'h0);
    expect_reg(GAP0 + 12'(4 * 127), 32'h0000_FFFF);
    set_gap(7'd127, 16'h0042);
    expect_reg(GAP0 + 12'(4 * 127), 32'h0000_0042);
  endtask

  task automatic test_fabric_reset();
    flow_t pool[$];
    logic [6:0] group;
    logic [31:0] data;
    bit error;
    bit aborted;
    group = 7'd40;
    load_group(group, 16'h0886, 5);
    make_pool(pool, 300, group, 1);
    touch_all(pool);
    drain();
    set_gap(group, 16'h00F0);

    // fabric reset alone in mid-traffic, with an event while it is held
    push_traffic(pool, 1500, 1);
    core_cycles(200);
    fork
      fabric_reset();
      begin
        core_cycles(3);
        down_event(16'h0888);
      end
    join
    ahb(0, GAP0 + 12'(4 * group), 0, data, error, aborted);
    if (error || data[15:0] !== 16'h00F0)
      fail($sformatf("first access after a fabric reset: %s, GAP read %04h", error ? "ERROR" : "OKAY", data[15:0]));
    expect_reg(STATUS, 32'h3, 32'h3);
    write_reg(STATUS, 32'h2);
    expect_reg(STATUS, 32'h1, 32'h3);
    for (int i = 0; i < 4; i++)
      expect_reg(BUCKET_DATA0 + 12'(4 * i), 32'h0);
    wait_pass_done();
    check_down_list();
    check_core_status();
    for (int w = 0; w < 8; w++)
      check_word({group, 3'(w)});
    drain();

    // a second one during a core access, then a fabric register access first
    fork
      set_gap(group, 16'h00F1);
      begin
        repeat (3) @(negedge hclk);
        fabric_reset();
      end
    join
    model.gap[group] = 16'h00F0;
    ahb(0, STATUS, 0, data, error, aborted);
    if (error || data[1:0] !== 2'b11)
      fail($sformatf("first access after a fabric reset read STATUS %02b", data[1:0]));
    read_reg(GAP0 + 12'(4 * group), data);
    if (data[15:0] !== 16'h00F0 && data[15:0] !== 16'h00F1)
      fail($sformatf("GAP written across a fabric reset read %04h", data[15:0]));
    model.gap[group] = data[15:0];
    touch_all(pool);
    drain();
  endtask

  // resets at minimum length in each cycle of a bucket word write across the bridge
  task automatic test_bridge_reset(int first_kind, int last_kind);
    logic [9:0] address;
    int length;
    address = {7'd50, 3'd0};
    write_word(address, {8{16'h0A01}});
    write_word(address, {8{16'h0A02}});
    length = ahb_cycles_last;
    $display("bucket word write takes %0d fabric cycles", length);
    for (int kind = first_kind; kind <= last_kind; kind++)
      for (int k = 0; k <= length + 2; k++) begin
        logic [127:0] old_word;
        logic [127:0] new_word;
        logic [127:0] value;
        logic [31:0] data;
        bit error;
        bit aborted;
        if (verbose)
          $display("cycle %0d: reset kind %0d at fabric cycle %0d of a bucket word write", cycle, kind, k);
        old_word = model.word_now(address);
        new_word = old_word ^ 128'h0101_0202_0303_0404_0505_0606_0707_0808;
        stage_word(new_word);
        ahb_address_hcycle = -1;
        fork
          begin
            ahb(1, BUCKET_WRITE, {22'd0, address}, data, error, aborted);
          end
          begin
            wait (ahb_address_hcycle >= 0);
            repeat (k) @(negedge hclk);
            if (kind != 1)
              core_reset_assert();
            if (kind != 0) begin
              @(negedge hclk);
              hresetn = 0;
              fabric_fall = hcycle;
              hsel = 0;
              htrans = 2'b00;
            end
            fork
              if (kind != 0) begin
                repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
                hresetn = 1;
                fabric_release = hcycle;
                staged = '0;
                staged_known = 1;
              end
              if (kind != 1) begin
                core_cycles(CORE_RESET_CYCLES - 1);
                core_reset_release();
              end
            join
          end
        join
        if (kind != 1) begin
          logic [31:0] status;
          bit first_error;
          bit first_aborted;
          ahb(0, GAP0, 0, status, first_error, first_aborted);
          if (!first_error)
            fail($sformatf("core access just after a core reset (offset %0d) not refused", k));
          wait_core_ready();
        end
        else begin
          logic [31:0] status;
          bit first_error;
          bit first_aborted;
          ahb(0, GAP0, 0, status, first_error, first_aborted);
          if (first_error || status[15:0] !== model.gap[0])
            fail($sformatf("core access just after a fabric reset (offset %0d): %s, read %04h",
                           k, first_error ? "ERROR" : "OKAY", status[15:0]));
        end
        expect_reg(STATUS, 32'h3, 32'h3);
        write_reg(STATUS, 32'h2);
        read_word(address, value);
        if (value !== old_word && value !== new_word)
          fail($sformatf("word written across a reset (kind %0d offset %0d) read %032h", kind, k, value));
        if (!aborted && !error && value !== new_word)
          fail($sformatf("word write answered OKAY across a reset (kind %0d offset %0d) did not land", kind, k));
        model.words[address].adopt(value, cycle);
      end
  endtask

  // the first rewrite after a core reset, with an AHB bucket write granted just before or just after
  // it: either way a rewrite has landed, so the latency reads 4. Group 0 is reloaded with eight
  // writes, which keeps the count of bucket writes since the reset a multiple of four, and the pass
  // reaches group 0 first.
  task automatic rewrite_after_reset();
    localparam logic [15:0] X = 16'h0B5D;
    logic [127:0] words[8];
    for (int w = 0; w < 8; w++)
      for (int j = 0; j < 8; j++)
        words[w][16*j +: 16] = w == 0 && j == 5 ? X : 16'h0B00 + 16'(8 * w + j);

    for (int k = 0; k < 4; k++) begin
      logic [127:0] value;
      logic [31:0] status;
      int n;
      core_reset();
      wait_core_ready();
      write_reg(STATUS, 32'h2);
      for (int w = 0; w < 8; w++)
        write_word({7'd0, 3'(w)}, words[w]);
      stage_word(uniform_word(16'h0B40));

      fork
        down_event(X);
        begin
          repeat (REWRITE_RACE_HCLK + k) @(negedge hclk);
          write_word({7'd1, 3'd0}, uniform_word(16'h0B40));
        end
      join

      n = 0;
      do begin
        read_word(10'd0, value);
        n++;
      end while (value === words[0] && n < 8);
      if (value !== model.word_now(10'd0))
        fail($sformatf("word 000 read %032h after its rewrite (offset %0d), expected %032h", value, k,
                       model.word_now(10'd0)));
      model.words[0].adopt(value, cycle);
      read_reg(CORE_STATUS, status);
      if (status[31:24] !== 8'd4)
        fail($sformatf("CORE_STATUS.rewrite_latency_max is %0d after the first rewrite since a core reset (offset %0d)",
                       status[31:24], k));
    end

    core_reset();
    wait_core_ready();
    write_reg(STATUS, 32'h2);
  endtask

  // register map, reset values, the ERROR rule and a full down list
  task automatic test_ahb_regs();
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_request_t sweep[$];
    ahb_response_t responses[$];
    expect_reg(STATUS, 32'h1);
    for (int i = 0; i < 4; i++)
      expect_reg(BUCKET_DATA0 + 12'(4 * i), 32'h0);

    // bucket writes with the list empty start no pass, so no rewrite latency is recorded
    for (int w = 0; w < 4; w++)
      write_word({7'd3, 3'(w)}, uniform_word(16'h0303));
    expect_reg(CORE_STATUS, 32'h0);
    expect_reg(PARITY_ERRORS, 32'h0);

    // gap table: an even gap in each block of sixteen rows, and every row read back
    for (int h = 0; h < 8; h++)
      set_gap(7'(16 * h + 5), 16'h2468 + 16'(h * 16'h1112));
    for (int g = 0; g < 128; g++)
      sweep.push_back(request_of(0, GAP0 + 12'(4 * g), 0));
    ahb_chain(sweep, responses);
    if (responses.size() != 128)
      fail($sformatf("a sweep of 128 gap reads gave %0d responses", responses.size()));
    foreach (responses[g])
      if (responses[g].error || responses[g].data !== {16'd0, model.gap[g]})
        fail($sformatf("GAP[%0d] read %08h (%s), expected %08h", g, responses[g].data,
                       responses[g].error ? "ERROR" : "OKAY", {16'd0, model.gap[g]}));
    for (int i = 0; i < DOWN_ENTRIES; i += 5)
      expect_reg(DOWN_ENTRY0 + 12'(4 * i), 32'h0);

    // fabric registers, unmapped offsets and fields
    for (int i = 0; i < 4; i++)
      write_reg(BUCKET_DATA0 + 12'(4 * i), 32'hA5A5_0000 + 32'(i));
    for (int i = 0; i < 4; i++)
      expect_reg(BUCKET_DATA0 + 12'(4 * i), 32'hA5A5_0000 + 32'(i));
    staged_known = 0;
    for (int n = 0; n < 7; n++) begin
      logic [11:0] address;
      address = n == 0 ? 12'h01C : n == 1 ? 12'h0F8 : n == 2 ? 12'h188 : n == 3 ? 12'h20C
                : n == 4 ? 12'h3FC : n == 5 ? 12'h600 : 12'hFFC;
      write_reg(address, 32'hFFFF_FFFF);
      expect_reg(address, 32'h0);
    end
    set_gap(7'd9, 16'h0123);
    write_reg(GAP0 + 12'(4 * 9), 32'hFFFF_0124);
    model.gap[9] = 16'h0124;
    expect_reg(GAP0 + 12'(4 * 9), 32'h0000_0124);
    expect_reg(BUCKET_WRITE, 32'h0);
    expect_reg(DOWN_ADD, 32'h0);
    write_reg(DOWN_ENTRY0, 32'h0001_0777);
    expect_reg(DOWN_ENTRY0, 32'h0);
    write_reg(STATUS, 32'h1);
    expect_reg(STATUS, 32'h1);
    write_reg(PARITY_ERRORS, 32'h1234);
    expect_reg(PARITY_ERRORS, 32'h0);

    // down list: adds, a repeated add, removals, then a full list
    for (int i = 0; i < DOWN_ENTRIES; i++) begin
      write_reg(DOWN_ADD, {16'd0, 16'h0D00 + 16'(i)});
      model.event_down(16'h0D00 + 16'(i), cycle);
    end
    check_down_list();
    write_reg(DOWN_ADD, 32'h0000_0D05);
    model.event_down(16'h0D05, cycle);
    write_reg(DOWN_ADD, 32'h0000_0E00);
    model.event_down(16'h0E00, cycle);
    down_event(16'h0E01);
    core_cycles(8);
    check_core_status();
    write_reg(DOWN_REMOVE, 32'h0000_0D05);
    model.remove_down(16'h0D05, cycle);
    check_core_status();
    write_reg(CORE_STATUS, 32'h3);
    model.clear_core_status(3'b011);
    check_core_status();
    read_entry_of(16'h0D07, data);
    write_reg(DOWN_REMOVE, 32'h0000_0D07);
    model.remove_down(16'h0D07, cycle);
    write_reg(DOWN_REMOVE, 32'h0000_0BAD);
    write_reg(DOWN_ADD, 32'h0000_0E02);
    model.event_down(16'h0E02, cycle);
    wait_pass_done();
    check_down_list();
    check_core_status();

    // core-domain accesses while the core is in reset or initializing
    core_reset_assert();
    core_cycles(CORE_RESET_CYCLES);
    for (int n = 0; n < 4; n++) begin
      logic [11:0] address;
      address = n == 0 ? GAP0 : n == 1 ? CORE_STATUS : n == 2 ? BUCKET_READ : DOWN_ENTRY0;
      // BUCKET_READ is written and DOWN_ENTRY read, since the other directions are not core accesses
      ahb(n == 1 || n == 2, address, 32'h0000_0042, data, error, aborted);
      if (!error)
        fail($sformatf("access to %03h during a core reset not refused", address));
    end
    expect_reg(12'h0F8, 32'h0);
    expect_reg(BUCKET_DATA0, 32'hA5A5_0000);
    core_reset_release();
    ahb(1, GAP0, 32'h0000_0042, data, error, aborted);
    if (!error)
      fail("GAP write while the banks initialize not refused");
    wait_core_ready();
    expect_reg(GAP0, 32'h0000_FFFF);
    expect_reg(STATUS, 32'h3);
    write_reg(STATUS, 32'h2);
    expect_reg(STATUS, 32'h1);
    check_down_list();
    check_core_status();
  endtask

  task automatic test_random_reset();
    flow_t pool[$];
    logic [6:0] group;
    group = 7'd60;
    load_group(group, 16'h0901, 5);
    make_pool(pool, 400, group, 1);
    for (int round = 0; round < 6; round++) begin
      int kind;
      int length;
      ready_mode = below(3);
      push_traffic(pool, 300 + below(500), 1);
      fork
        begin
          for (int n = 0; n < 6; n++) begin
            logic [6:0] g;
            g = 7'(below(128));
            case (below(4))
              0: set_gap(g == group ? 7'd61 : g, 16'(rand32()));
              1: expect_reg(GAP0 + 12'(4 * g), {16'd0, model.gap[g]});
              2: expect_reg(STATUS, 32'h1, 32'h1);
              default: begin
                logic [15:0] hop;
                longint at;
                hop = 16'h0E00 + 16'(below(8));
                at = cycle;
                write_reg(DOWN_ADD, {16'd0, hop});
                model.event_down(hop, at);
              end
            endcase
          end
        end
        core_cycles(100 + below(400));
      join
      kind = below(3);
      length = below(3) == 0 ? 0 : below(20);
      fork
        if (kind != 1) core_reset(CORE_RESET_CYCLES + length);
        if (kind != 0) fabric_reset(FABRIC_RESET_CYCLES + length);
      join
      if (kind != 1)
        wait_core_ready();
      expect_reg(STATUS, 32'h3, 32'h3);
      write_reg(STATUS, 32'h2);
      wait_pass_done();
      resync_down_list();
      settle_words(1);
      ready_mode = 0;
      drain();
    end
    check_core_status();
  endtask

  // keys with chosen hash fields: both CRCs are affine in the key, so a random key is corrected
  // by a mix of 36 independent key bits that steer the bank, set and bucket and the signature
  logic [35:0] field_rows[36];
  logic [127:0] field_masks[36];
  int field_leads[36];
  int field_rank = 0;

  function automatic logic [35:0] fields_of(logic [127:0] key);
    logic [31:0] ieee;
    logic [31:0] castagnoli;
    ieee = crc32(key, POLY_IEEE);
    castagnoli = crc32(key, POLY_CASTAGNOLI);
    return {castagnoli[19:0], ieee[15:0]};
  endfunction

  function automatic int lead_of(logic [35:0] row);
    for (int i = 35; i >= 0; i--)
      if (row[i])
        return i;
    return -1;
  endfunction

  function automatic void build_field_basis();
    logic [35:0] zero;
    zero = fields_of('0);
    for (int i = 0; i < 128 && field_rank < 36; i++) begin
      logic [127:0] unit;
      logic [35:0] row;
      logic [127:0] mask;
      unit = '0;
      unit[i] = 1;
      row = fields_of(unit) ^ zero;
      mask = unit;
      for (int k = 0; k < field_rank; k++)
        if (row[field_leads[k]]) begin
          row ^= field_rows[k];
          mask ^= field_masks[k];
        end
      if (row != 0) begin
        field_rows[field_rank] = row;
        field_masks[field_rank] = mask;
        field_leads[field_rank] = lead_of(row);
        field_rank++;
      end
    end
  endfunction

  function automatic logic [127:0] steer(logic [127:0] key, logic [35:0] change);
    for (int k = 0; k < field_rank; k++)
      if (change[field_leads[k]]) begin
        change ^= field_rows[k];
        key ^= field_masks[k];
      end
    if (change != 0) begin
      errors++;
      $display("ERROR bench: hash fields out of reach, %09h left", change);
    end
    return key;
  endfunction

  function automatic flow_t flow_in(int bank, int set, logic [5:0] bucket, logic [6:0] group);
    flow_t f;
    logic [35:0] now;
    f.key = rand_key();
    now = fields_of(f.key);
    f.key = steer(f.key, {20'd0, now[15:0] ^ {bucket, 7'(set), 3'(bank)}});
    f.group = group;
    set_load[bank][set]++;
    return f;
  endfunction

  // the same bank, set and signature through another bucket word, so the bank takes it as the
  // same flow
  function automatic flow_t alias_of(flow_t f, logic [2:0] word);
    flow_t a;
    logic [35:0] now;
    now = fields_of(f.key);
    a = f;
    a.key = steer(f.key, {20'd0, now[15:13] ^ word, 13'd0});
    return a;
  endfunction

  function automatic int tick_now();
    return int'((cycle - tick_origin) / TICK_CYCLES);
  endfunction

  // the down list filled, each entry holding a next hop that pinned flows in every way use
  task automatic test_down_copies();
    localparam logic [6:0] DEAD = 7'd70;
    localparam logic [6:0] LATE = 7'd90;
    logic [6:0] groups[4];
    logic [15:0] hops[32];
    flow_t pinned[$];
    flow_t pairs[$];
    flow_t late[$];
    logic [15:0] removed;
    logic [31:0] data;

    // four groups of sixteen next hops, of which the lower eight go down
    for (int g = 0; g < 4; g++) begin
      logic [15:0] base;
      groups[g] = 7'(64 + g);
      base = 16'h2178 + 16'(g * 16'h0100);
      load_group(groups[g], base, 16);
      for (int k = 0; k < 8; k++)
        hops[8 * g + k] = base + 16'(k);
    end
    for (int w = 0; w < 8; w++)
      write_word({DEAD, 3'(w)}, uniform_word(hops[w]));

    // two flows per listed next hop in every bank, eight to a set
    for (int b = 0; b < 8; b++)
      for (int n = 0; n < 64; n++) begin
        int h;
        int k;
        h = n % 32;
        k = h % 8;
        pinned.push_back(flow_in(b, 20 + n / 8, n < 32 ? {3'd0, 3'(k)} : {3'(k), 3'd0}, groups[h / 8]));
      end
    touch_all(pinned);
    drain();

    // one event per entry, then one more with the list full
    for (int i = 0; i < 32; i++)
      down_event(hops[i]);
    down_event(16'h2F00);
    // the pass starts only once the copy writes are granted, four edges apart
    core_cycles(4 * DOWN_ENTRIES + 40);

    // new flows while the pass is still far from these groups: down buckets take the next live
    // one in ring order
    begin
      flow_t early[$];
      for (int n = 0; n < 256; n++)
        early.push_back(new_flow(groups[below(4)]));
      touch_all(early);
      drain();
    end
    wait_pass_done();
    check_down_list();
    check_core_status();
    write_reg(CORE_STATUS, 32'h5);
    model.clear_core_status(3'b101);

    // every pinned flow moves, then keeps its new next hop
    touch_all(pinned);
    drain();
    touch_all(pinned);
    drain();

    // another live next hop in every bucket, so that a flow kept with the full list differs
    // from its bucket, also when it is forwarded one and two slots back
    for (int g = 0; g < 4; g++)
      for (int w = 0; w < 8; w++)
        write_word({groups[g], 3'(w)}, uniform_word(hops[8 * g] + 16'd9));
    touch_all(pinned);
    for (int b = 0; b < 8; b++) begin
      offer(beat_of(pinned[64 * b], pinned[64 * b], pinned[64 * b + 9], pinned[64 * b + 9], 4'b1111));
      offer(beat_of(pinned[64 * b + 1], pinned[64 * b + 10], pinned[64 * b + 1], pinned[64 * b + 10], 4'b1111));
    end
    drain();

    // a flow written with a down next hop in a dead word, then hit through another word at
    // distances 1, 2 and 3
    for (int d = 1; d <= 3; d++) begin
      flow_t first;
      flow_t second;
      flow_t between[2];
      first = flow_in(0, 30 + d, {3'd0, 3'(below(8))}, DEAD);
      second = alias_of(first, 3'(d));
      for (int i = 0; i < 2; i++)
        between[i] = flow_in(0, 40 + 2 * d + i, 6'(below(64)), groups[0]);
      case (d)
        1: offer(beat_of(first, second, first, first, 4'b0011));
        2: offer(beat_of(first, between[0], second, first, 4'b0111));
        default: offer(beat_of(first, between[0], between[1], second, 4'b1111));
      endcase
      pairs.push_back(first);
      pairs.push_back(second);
    end
    drain();
    touch_all(pairs);
    drain();

    // a removed entry keeps its old next hop in the copies
    removed = model.list[10].next_hop;
    read_entry_of(removed, data);
    write_reg(DOWN_REMOVE, {16'd0, removed});
    model.remove_down(removed, cycle);
    wait_pass_done();
    check_core_status();
    check_down_list();
    begin
      logic [127:0] value;
      for (int j = 0; j < 8; j++)
        value[16*j +: 16] = j == 5 ? removed : 16'h5A00 + 16'(j);
      write_word({LATE, 3'd2}, value);
    end
    core_cycles(24);
    for (int i = 0; i < 12; i++)
      late.push_back(flow_in(i % 8, 60 + i, {3'd2, 3'd5}, LATE));
    touch_all(late);
    drain();
    for (int w = 0; w < 8; w++)
      check_word({groups[1], 3'(w)});
  endtask

  // expiry at an age of exactly one tick, with every lane reading every block of sixteen gap rows:
  // a gap of 0 has run out and a gap of 1 has not
  task automatic gap_edges();
    flow_t flows[4][8][2];
    int first_tick;

    for (int h = 0; h < 8; h++)
      for (int p = 0; p < 2; p++) begin
        logic [6:0] group;
        group = 7'(16 * h + 3 + p);
        set_gap(group, 16'(p));
        write_word({group, 3'd0}, uniform_word(16'h3C01));
        for (int i = 0; i < 4; i++) begin
          int n;
          n = 16 * i + 2 * h + p;
          flows[i][h][p] = flow_in(n % 8, 116 + n / 8, {3'd0, 3'(below(8))}, group);
        end
      end

    wait_mid_tick();
    first_tick = tick_now();
    for (int h = 0; h < 8; h++)
      for (int p = 0; p < 2; p++)
        offer(beat_of(flows[0][h][p], flows[1][h][p], flows[2][h][p], flows[3][h][p], 4'hF));
    drain();

    // another next hop, so that an expired flow moves
    for (int h = 0; h < 8; h++)
      for (int p = 0; p < 2; p++)
        write_word({7'(16 * h + 3 + p), 3'd0}, uniform_word(16'h3D01));

    wait_mid_tick();
    if (tick_now() != first_tick + 1)
      fail($sformatf("bench: the gap cases came back %0d ticks later, not one", tick_now() - first_tick));
    for (int h = 0; h < 8; h++)
      for (int p = 0; p < 2; p++)
        offer(beat_of(flows[0][h][p], flows[1][h][p], flows[2][h][p], flows[3][h][p], 4'hF));
    drain();
  endtask

  // victim choice and expiry in full sets of bank 0, with the ages a tick apart
  task automatic test_victims();
    localparam logic [6:0] GROUP = 7'd40;
    localparam logic [6:0] LOW_GROUP = 7'd8;
    localparam logic [6:0] SHORT = 7'd41;
    localparam logic [6:0] LONG = 7'd42;
    localparam int SETS_USED = 20;
    flow_t ways[SETS_USED][8];
    flow_t newcomer[SETS_USED];
    flow_t all[$];
    flow_t low[$];
    flow_t spare[2];
    flow_t aging[$];
    int fill_tick;
    int resume_tick;

    load_group(GROUP, 16'h3180, 5);
    load_group(LOW_GROUP, 16'h3380, 3);
    set_gap(GROUP, 16'd3);
    load_uniform_group(SHORT, 16'h3401, 16'h3401);
    load_uniform_group(LONG, 16'h3601, 16'h3601);
    set_gap(SHORT, 16'd2);
    set_gap(LONG, 16'h8002);
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 4; i++) begin
        aging.push_back(flow_in(b, 90 + i, 6'(below(64)), SHORT));
        aging.push_back(flow_in(b, 94 + i, 6'(below(64)), LONG));
      end
    for (int i = 0; i < SETS_USED; i++) begin
      for (int w = 0; w < 8; w++)
        ways[i][w] = flow_in(0, 50 + i, 6'(below(64)), GROUP);
      newcomer[i] = flow_in(0, 50 + i, 6'(below(64)), GROUP);
    end
    for (int i = 0; i < 2; i++)
      spare[i] = flow_in(0, 70 + i, 6'(below(64)), GROUP);
    for (int i = 0; i < 8; i++)
      low.push_back(flow_in(i % 2 == 0 ? 0 : i, 80 + i, 6'(below(64)), LOW_GROUP));

    // the expiry bound must not be negative
    while (tick_now() < 5)
      @(negedge clk);

    // tick A: every set filled in way order
    wait_mid_tick();
    fill_tick = tick_now();
    touch_all(aging);
    for (int i = 0; i < SETS_USED; i++)
      for (int w = 0; w < 8; w++)
        offer_one(ways[i][w]);
    drain();

    // new next hops, so that a kept flow and a moved one differ
    for (int w = 0; w < 8; w++)
      write_word({GROUP, 3'(w)}, {8{16'h3280 + 16'(w)}});
    load_uniform_group(SHORT, 16'h3501, 16'h3501);
    load_uniform_group(LONG, 16'h3701, 16'h3701);

    // a middle age: in set 12 + k, way k - 2 is the second oldest
    wait_mid_tick();
    if (tick_now() - fill_tick > 2)
      fail("bench: the victim cases started more than two ticks after the fill");
    for (int k = 0; k < 8; k++)
      offer_one(ways[12 + k][(k + 6) % 8]);
    drain();

    // tick B: each set gets its victim
    wait_mid_tick();
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 8; w++)
        if (w != i)
          offer_one(ways[i][w]);
      offer_one(newcomer[i]);
    end
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 8; w++)
        if (w != k && w != (k + 6) % 8)
          offer_one(ways[12 + k][w]);
      offer_one(newcomer[12 + k]);
    end
    // the way just written is the youngest, one slot and two slots back
    offer(beat_of(ways[8][3], newcomer[8], spare[0], spare[0], 4'b0011));
    offer(beat_of(ways[9][3], spare[0], newcomer[9], spare[0], 4'b0111));
    // all ways of the same age, the lowest just written
    for (int w = 1; w < 8; w++) begin
      offer_one(ways[10][w]);
      offer_one(ways[11][w]);
    end
    offer(beat_of(ways[10][0], newcomer[10], spare[1], spare[1], 4'b0011));
    offer(beat_of(ways[11][0], spare[1], newcomer[11], spare[1], 4'b0111));
    idle(12);
    for (int i = 0; i < SETS_USED; i++) begin
      for (int w = 0; w < 8; w++)
        all.push_back(ways[i][w]);
      all.push_back(newcomer[i]);
    end
    touch_all(all);
    drain();

    // table writes to one SRAM right after lookups that used another
    write_word({LOW_GROUP, 3'd0}, {8{16'h3390}});
    for (int w = 0; w < 8; w++)
      check_word({GROUP, 3'(w)});
    touch_all(low);
    drain();
    write_word({GROUP, 3'd1}, {8{16'h3290}});
    for (int w = 0; w < 8; w++)
      check_word({LOW_GROUP, 3'(w)});

    // four ticks on, every flow but those of the long gap has outlived its gap
    resume_tick = tick_now() + 4;
    gap_edges();
    while (tick_now() < resume_tick)
      @(negedge clk);
    wait_mid_tick();
    touch_all(all);
    touch_all(aging);
    drain();
  endtask

  // widest span of three consecutive probed result beats, leaving out those that pass while the
  // bank queue fills and drains
  function automatic longint widest_span();
    longint widest;
    widest = 0;
    for (int n = 2; n + 5 < probe_cycles.size(); n++)
      if (probe_cycles[n + 3] - probe_cycles[n] > widest)
        widest = probe_cycles[n + 3] - probe_cycles[n];
    return widest;
  endfunction

  task automatic probe_traffic(ref flow_t pool[$], input int beats);
    probe_cycles.delete();
    probing = 1;
    push_traffic(pool, beats, 0);
    wait_offers();
    probing = 0;
    drain();
  endtask

  // the list refilled in four bursts of eight events, each around a due reserved edge, so that the
  // arbiter grants copy writes at the full rate when the edge falls due. The first launch-free edge
  // of the run is a reserved edge and sets the period. Each burst starts one cycle later against the
  // period, so that the due edge meets a different slot of the train of copy writes.
  task automatic refill_around_reserves(input logic [15:0] hops[DOWN_ENTRIES], output longint due[4]);
    longint first_reserve;
    int n;
    n = 8;
    first_reserve = -1;
    while (first_reserve < 0) begin
      @(negedge clk);
      while (n < probe_cycles.size() && first_reserve < 0) begin
        if (probe_cycles[n] - probe_cycles[n - 1] > 4)
          first_reserve = probe_cycles[n];
        n++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      due[k] = first_reserve + 256 * (k + 1);
      while (cycle < due[k] - RESERVE_LEAD + k)
        @(negedge clk);
      for (int i = 0; i < DOWN_ENTRIES / 4; i++)
        down_event(hops[DOWN_ENTRIES / 4 * k + i]);
    end
  endtask

  // four lanes a beat to one bank keep its queue full, so the bank issues at every edge that is not
  // launch-free: with at most one such edge in any four, twelve lookups take at most sixteen cycles,
  // and besides the table writes exactly one edge in 256 is launch-free, also when the reserved edge
  // falls due among copy writes at the full rate
  task automatic test_one_bank();
    localparam logic [6:0] GROUP = 7'd6;
    localparam logic [15:0] GONE = 16'h0C7F;
    flow_t pool[$];
    logic [15:0] hops[DOWN_ENTRIES];
    longint reserve_due[4];
    longint span;
    int lookups;
    load_group(GROUP, 16'h0C61, 6);

    // every bank alone
    for (int b = 0; b < 8; b++) begin
      pool.delete();
      for (int i = 0; i < 24; i++)
        pool.push_back(flow_at(b, 40 + i, GROUP));
      probe_traffic(pool, 48);
      span = widest_span();
      if (span > 16)
        fail($sformatf("bank %0d alone: twelve lookups took %0d cycles", b, span));
    end

    // a pass that rewrites every word of four groups while bank 7 is kept full. The list is filled
    // along with it, so that the pass also clears those next hops from the words the bench never
    // loaded, and the passes of the refill below write no word.
    hops[0] = GONE;
    for (int i = 1; i < DOWN_ENTRIES; i++)
      hops[i] = 16'h0E40 + 16'(i);
    for (int g = 8; g < 12; g++)
      for (int w = 0; w < 8; w++) begin
        logic [127:0] value;
        for (int j = 0; j < 8; j++)
          value[16*j +: 16] = j == w ? GONE : 16'h0C80 + 16'(16 * g + j);
        write_word({7'(g), 3'(w)}, value);
      end
    probe_cycles.delete();
    probing = 1;
    push_traffic(pool, 320, 0);
    core_cycles(100);
    foreach (hops[i])
      down_event(hops[i]);
    wait_offers();
    probing = 0;
    drain();
    span = widest_span();
    $display("bank 7 during rewrites: widest span of twelve lookups %0d cycles", span);
    if (span > 16)
      fail($sformatf("bank 7 during rewrites: twelve lookups took %0d cycles", span));
    wait_pass_done();
    check_core_status();
    for (int g = 8; g < 12; g++)
      for (int w = 0; w < 8; w++)
        check_word({7'(g), 3'(w)});

    // reserved edges in a long run to bank 7, after a core reset has emptied the list
    core_reset();
    wait_core_ready();
    write_reg(STATUS, 32'h2);
    probe_cycles.delete();
    probing = 1;
    push_traffic(pool, 580, 0);
    fork
      begin
        wait_offers();
        probing = 0;
        drain();
      end
      refill_around_reserves(hops, reserve_due);
    join
    lookups = 4 * 560;
    span = probe_cycles[570] - probe_cycles[10];
    $display("bank 7 alone: %0d lookups and %0d copy writes in %0d cycles", lookups, DOWN_ENTRIES, span);
    if (span < lookups + lookups / 256 + DOWN_ENTRIES - 1 || span > lookups + lookups / 256 + DOWN_ENTRIES + 2)
      fail($sformatf("bank 7 alone: %0d lookups and %0d copy writes in %0d cycles, against one reserved edge in 256",
                     lookups, DOWN_ENTRIES, span));
    if (widest_span() > 16)
      fail($sformatf("bank 7 alone: twelve lookups took %0d cycles", widest_span()));

    // each burst window holds its eight copy writes and exactly one reserved edge
    foreach (reserve_due[k]) begin
      int first;
      int last;
      longint lost;
      first = -1;
      last = -1;
      foreach (probe_cycles[n]) begin
        if (first < 0 && probe_cycles[n] >= reserve_due[k] - 100)
          first = n;
        if (probe_cycles[n] <= reserve_due[k] + 100)
          last = n;
      end
      if (first < 0 || last <= first) begin
        fail($sformatf("bench: the long run to bank 7 ended before burst %0d", k));
        continue;
      end
      lost = probe_cycles[last] - probe_cycles[first] - 4 * (last - first);
      if (verbose)
        $display("cycle %0d: burst %0d around the reserved edge due at %0d, %0d launch-free edges", cycle, k,
                 reserve_due[k], lost);
      if (lost != DOWN_ENTRIES / 4 + 1)
        fail($sformatf("bank 7: %0d launch-free edges around the reserved edge due at %0d, expected %0d",
                       lost, reserve_due[k], DOWN_ENTRIES / 4 + 1));
    end
  endtask

  // the lookup rule's ring order for every own bucket and every run of down buckets in every bank,
  // looked up long before the pass, which starts at group 0, reaches these groups
  task automatic test_ring_order();
    localparam logic [15:0] GONE = 16'h7E00;
    localparam logic [6:0] FIRST = 7'd120;
    flow_t flows[$];
    int sets[$];
    int placed[8];
    for (int s = 0; s < 48; s++)
      sets.push_back(s);
    for (int s = 100; s < 116; s++)
      sets.push_back(s);

    // group 120 + r - 1 holds in word w a run of r down buckets from bucket w, and group 127 holds
    // seven dead words and a word 7 whose run wraps from bucket 6, the last word the pass rewrites
    for (int g = 0; g < 8; g++)
      for (int w = 0; w < 8; w++) begin
        logic [127:0] value;
        int length;
        int from;
        length = g < 7 ? g + 1 : w < 7 ? 8 : 4;
        from = g < 7 ? w : 6;
        for (int j = 0; j < 8; j++)
          value[16*j +: 16] = (j - from + 8) % 8 < length ? GONE : 16'h7000 + 16'(64 * g + 8 * w + j);
        write_word({FIRST + 7'(g), 3'(w)}, value);
      end

    // a new flow for every bucket of every group in every bank, eight to a set
    foreach (placed[b])
      placed[b] = 0;
    for (int g = 0; g < 8; g++)
      for (int bucket = 0; bucket < 64; bucket++)
        for (int b = 0; b < 8; b++) begin
          flows.push_back(flow_in(b, sets[placed[b] % sets.size()], 6'(bucket), FIRST + 7'(g)));
          placed[b]++;
        end

    down_event(GONE);
    core_cycles(24);
    touch_all(flows);
    drain();
    wait_pass_done();
    for (int w = 0; w < 8; w++) begin
      check_word({FIRST, 3'(w)});
      check_word({FIRST + 7'd7, 3'(w)});
    end
    touch_all(flows);
    drain();
    check_core_status();
  endtask

  // a fabric reset less than a core cycle after the request can first rise must drop the write,
  // since the request data is loaded at the end of the data phase at the earliest, the request rises
  // a fabric cycle later and the core side sees it only through two synchronizer flops
  task automatic test_fabric_reset_early();
    logic [9:0] address;
    address = {7'd51, 3'd0};
    write_word(address, {8{16'h0B01}});
    for (int n = 0; n < 6; n++) begin
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] value;
      logic [31:0] data;
      bit error;
      bit aborted;
      old_word = model.word_now(address);
      new_word = old_word ^ {8{16'h0110 + 16'(n)}};
      stage_word(new_word);
      ahb_address_hcycle = -1;
      fork
        ahb(1, BUCKET_WRITE, {22'd0, address}, data, error, aborted);
        begin
          realtime wake;
          wait (ahb_address_hcycle >= 0);
          // address phase at the next rising edge, data loaded one edge on, request one more on
          wake = ahb_address_time + hclk_period_ns / 2.0 + 2.0 * hclk_period_ns + (0.1 + 0.15 * n) * period_ns;
          #(wake - $realtime);
          hresetn = 0;
          fabric_fall = hcycle;
          hsel = 0;
          htrans = 2'b00;
          repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
          hresetn = 1;
          fabric_release = hcycle;
          staged = '0;
          staged_known = 1;
        end
      join
      if (!aborted)
        fail($sformatf("BUCKET_WRITE across an early fabric reset (offset %0d) was answered", n));
      expect_reg(STATUS, 32'h3, 32'h3);
      write_reg(STATUS, 32'h2);
      read_word(address, value);
      if (value !== old_word)
        fail($sformatf("BUCKET_WRITE cut by a fabric reset %0.2f ns after its request could rise landed: read %032h",
                       (0.1 + 0.15 * n) * period_ns, value));
      model.words[address].adopt(value, cycle);
    end
  endtask

  // resets with scan_mode at 1, which bypasses both synchronizers
  task automatic test_scan_mode_reset();
    flow_t pool[$];
    logic [6:0] group;
    group = 7'd62;
    load_group(group, 16'h0941, 5);
    make_pool(pool, 200, group, 1);
    touch_all(pool);
    drain();
    @(negedge clk);
    scan_mode = 1;
    fork
      core_reset();
      fabric_reset();
    join
    wait_core_ready();
    // the synchronizers have long released, so the switch back makes no edge on either reset
    @(negedge clk);
    scan_mode = 0;
    expect_reg(STATUS, 32'h3, 32'h3);
    write_reg(STATUS, 32'h2);
    expect_reg(GAP0 + 12'(4 * group), 32'h0000_FFFF);
    check_down_list();
    check_core_status();
    settle_words(1);
    touch_all(pool);
    push_traffic(pool, 200, 1);
    drain();
  endtask

  // back-to-back transfers: each address phase is driven through the data phase before it
  task automatic ahb_chain(input ahb_request_t list[$], output ahb_response_t responses[$]);
    int address_index;
    int data_index;
    int n;
    responses.delete();
    wait (ahb_requests.size() == 0 && ahb_served == ahb_issued);
    chain_active = 1;
    @(negedge hclk);
    while (!hresetn || hcycle < fabric_release + 2)
      @(negedge hclk);
    address_index = 0;
    data_index = -1;
    n = 0;
    forever begin
      if (address_index >= 0) begin
        hsel = 1;
        haddr = list[address_index].address;
        htrans = 2'b10;
        hwrite = list[address_index].write;
      end
      else begin
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
      end
      if (data_index >= 0)
        hwdata = list[data_index].data;
      if (address_index < 0 && data_index < 0)
        break;
      // the coming rising edge samples what is driven now, and the outputs as they stand
      if ($isunknown(hreadyout) || $isunknown(hresp))
        fail("hreadyout or hresp unknown in a chain of transfers");
      if (hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          ahb_response_t response;
          response.data = hrdata;
          response.error = hresp;
          response.aborted = 0;
          responses.push_back(response);
        end
        data_index = address_index;
        address_index = address_index >= 0 && address_index + 1 < list.size() ? address_index + 1 : -1;
      end
      @(negedge hclk);
      n++;
      if (n > 4000) begin
        fail("a chain of transfers never completed");
        finish();
      end
    end
    chain_active = 0;
  endtask

  function automatic ahb_request_t request_of(bit write, logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  task automatic test_ahb_chains();
    ahb_request_t list[$];
    ahb_response_t responses[$];
    logic [31:0] expected[$];
    logic [31:0] masks[$];

    // fabric and core registers mixed
    set_gap(7'd20, 16'h0111);
    list.push_back(request_of(1, GAP0 + 12'(4 * 21), 32'h0000_0222));
    list.push_back(request_of(0, GAP0 + 12'(4 * 20), 0));
    list.push_back(request_of(1, BUCKET_DATA0 + 12'd8, 32'h1234_5678));
    list.push_back(request_of(0, GAP0 + 12'(4 * 21), 0));
    list.push_back(request_of(0, BUCKET_DATA0 + 12'd8, 0));
    list.push_back(request_of(0, CORE_STATUS, 0));
    list.push_back(request_of(0, STATUS, 0));
    list.push_back(request_of(0, 12'h1FC, 0));
    list.push_back(request_of(1, DOWN_REMOVE, 32'h0000_0BAD));
    list.push_back(request_of(0, PARITY_ERRORS, 0));
    list.push_back(request_of(1, GAP0 + 12'(4 * 20), 32'h0000_0333));
    list.push_back(request_of(0, GAP0 + 12'(4 * 20), 0));
    list.push_back(request_of(0, GAP0 + 12'(4 * 21), 0));
    expected = '{0, 32'h0111, 0, 32'h0222, 32'h1234_5678, model.core_status_flags(), 32'h1, 0, 0, 0, 0, 32'h0333,
                 32'h0222};
    masks = '{0, '1, 0, '1, '1, 32'h7, 32'h3, '1, 0, '1, 0, '1, '1};
    ahb_chain(list, responses);
    model.gap[21] = 16'h0222;
    model.gap[20] = 16'h0333;
    staged_known = 0;
    if (responses.size() != list.size())
      fail($sformatf("a chain of %0d transfers gave %0d responses", list.size(), responses.size()));
    foreach (responses[i])
      if (responses[i].error || (responses[i].data & masks[i]) !== (expected[i] & masks[i]))
        fail($sformatf("transfer %0d of a chain at %03h: %s, read %08h, expected %08h", i, list[i].address,
                       responses[i].error ? "ERROR" : "OKAY", responses[i].data, expected[i]));

    // core reads back to back across a core reset: those before it see the gap as set, those while
    // the core is in reset or initializing end with ERROR, and those after see the reset value
    for (int k = 0; k < 12; k++) begin
      int phase;
      logic [15:0] gap;
      gap = 16'h0444 + 16'(k);
      set_gap(7'd22, gap);
      list.delete();
      for (int n = 0; n < 36; n++)
        list.push_back(request_of(0, GAP0 + 12'(4 * 22), 0));
      fork
        ahb_chain(list, responses);
        begin
          repeat (10 + k) @(negedge hclk);
          core_reset_assert();
          core_cycles(CORE_RESET_CYCLES - 1);
          core_reset_release();
        end
      join
      phase = 0;
      foreach (responses[i]) begin
        if (responses[i].error) begin
          if (phase == 2)
            fail($sformatf("chain across a core reset (offset %0d): read %0d refused after the core was ready", k, i));
          phase = 1;
        end
        else if (phase == 0 && responses[i].data[15:0] !== gap || phase > 0 && responses[i].data[15:0] !== 16'hFFFF)
          fail($sformatf("chain across a core reset (offset %0d): read %0d gave %04h", k, i, responses[i].data[15:0]));
        else if (phase == 1)
          phase = 2;
      end
      if (phase != 2)
        fail($sformatf("chain across a core reset (offset %0d) ended in phase %0d", k, phase));
      wait_core_ready();
      write_reg(STATUS, 32'h2);
    end
  endtask

  // both resets again, so that a test run after others starts from a known core state; the banks
  // clear their flowlet tables, so the set counts start afresh
  task automatic restart();
    drain();
    fork
      core_reset();
      fabric_reset();
    join
    wait_core_ready();
    write_reg(STATUS, 32'h2);
    wait_pass_done();
    settle_words(1);
    foreach (set_load[b, s])
      set_load[b][s] = 0;
  endtask

  // bank-0 load: a full beat in every cycle, lanes 0 and 1 to bank 0 and lanes 2 and 3 to the others
  localparam int BUS_HOLD_LIMIT = 2000;

  flow_t flood_bank0[$];
  flow_t flood_other[$];
  bit flooding = 0;

  function automatic void flood_pools(int groups, int first_set);
    flood_bank0.delete();
    flood_other.delete();
    for (int i = 0; i < 32; i++) begin
      flood_bank0.push_back(flow_at(0, first_set + i / 4, 7'(i % groups)));
      flood_other.push_back(flow_at(1 + i % 7, first_set + i / 7, 7'(i % groups)));
    end
  endfunction

  task automatic flood();
    while (flooding) begin
      while (offers.size() < 4) begin
        beat_t b;
        b.mask = 4'hF;
        for (int i = 0; i < 2; i++) begin
          b.lane[i] = flood_bank0[below(flood_bank0.size())];
          b.lane[2 + i] = flood_other[below(flood_other.size())];
        end
        offers.push_back(b);
      end
      @(negedge clk);
    end
  endtask

  // a BUCKET_READ driven straight onto the bus, with its wait states counted. One still waiting at
  // the bound is reported and the traffic is stopped, which lets bank 0's queue empty and frees the bus.
  task automatic timed_bucket_read(logic [9:0] address, output int waits, output logic [127:0] value);
    wait (ahb_requests.size() == 0 && ahb_served == ahb_issued);
    chain_active = 1;
    @(negedge hclk);
    while (hready !== 1'b1)
      @(negedge hclk);
    hsel = 1;
    haddr = BUCKET_READ;
    htrans = 2'b10;
    hwrite = 1;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = {22'd0, address};
    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (waits == BUS_HOLD_LIMIT) begin
        fail($sformatf("BUCKET_READ of word %03h under bank-0 load still held the bus after %0d fabric cycles",
                       address, waits));
        flooding = 0;
      end
      if (waits == 2 * BUS_HOLD_LIMIT) begin
        fail($sformatf("BUCKET_READ of word %03h never answered, even with the traffic stopped", address));
        finish();
      end
      @(negedge hclk);
      waits++;
    end
    if (hresp !== 1'b0)
      fail($sformatf("BUCKET_READ of word %03h ended with ERROR", address));
    chain_active = 0;

    for (int i = 0; i < 4; i++) begin
      logic [31:0] part;
      read_reg(BUCKET_DATA0 + 12'(4 * i), part);
      value[32*i +: 32] = part;
    end
    staged = value;
    staged_known = 1;
  endtask

  // bank 0 takes two lookups a beat and launches one an edge, so its queue never empties; a
  // BUCKET_READ and the rebalancer's reads must still get through it
  task automatic test_bank0_load();
    localparam logic [15:0] GONE = 16'h0DEA;
    localparam logic [9:0] DEAD_WORD = {7'd2, 3'd5};
    localparam int LOAD_CYCLES = 500;
    localparam int EVENT_LEAD = 100;
    localparam int LAUNCH_BOUND = 23;
    localparam int PASS_LIMIT = 28000;
    logic [9:0] address;
    logic [127:0] value;
    logic [31:0] status;
    int idle_waits;
    int load_waits;
    int allowed;
    longint event_cycle;
    longint pass_cycles;
    bit seen_active;
    flow_t fresh[$];

    restart();
    for (int g = 0; g < 4; g++)
      load_group(7'(g), 16'h0D00 + 16'(16 * g), 5 + g);
    write_word(DEAD_WORD, uniform_word(GONE));

    // read with no traffic
    core_cycles(20);
    address = {7'd1, 3'd3};
    timed_bucket_read(address, idle_waits, value);
    if (value !== model.word_now(address))
      fail($sformatf("BUCKET_READ of word %03h on an idle design read %032h, expected %032h", address, value,
                     model.word_now(address)));

    // read under load
    flood_pools(4, 0);
    flooding = 1;
    fork
      flood();
      begin
        core_cycles(LOAD_CYCLES);
        address = {7'd3, 3'd6};
        timed_bucket_read(address, load_waits, value);
        flooding = 0;
      end
    join
    drain();
    if (value !== model.word_now(address))
      fail($sformatf("BUCKET_READ of word %03h under bank-0 load read %032h, expected %032h", address, value,
                     model.word_now(address)));
    allowed = idle_waits + int'($ceil(real'(LAUNCH_BOUND) * period_ns / hclk_period_ns)) + 1;
    $display("bank0_load: BUCKET_READ wait states idle %0d loaded %0d, limit %0d", idle_waits, load_waits, allowed);
    if (load_waits > allowed)
      fail($sformatf("BUCKET_READ under bank-0 load took %0d wait states, against %0d idle and a limit of %0d",
                     load_waits, idle_waits, allowed));

    // pass under load, with the lookups on groups 0 and 1
    flood_pools(2, 16);
    flooding = 1;
    fork
      flood();
      begin
        core_cycles(EVENT_LEAD);
        down_event(GONE);
        event_cycle = cycle - 1;
        core_cycles(40);
        seen_active = 0;
        do begin
          read_reg(CORE_STATUS, status);
          seen_active |= status[3];
        end while (status[3] !== 1'b0 && cycle - event_cycle <= PASS_LIMIT);
        pass_cycles = cycle - event_cycle;
        flooding = 0;
      end
    join
    drain();
    if (!seen_active)
      fail($sformatf("bench: no pass seen after the event for %04h", GONE));
    else if (status[3] !== 1'b0)
      fail($sformatf("pass under bank-0 load still active %0d core cycles after the event for %04h", pass_cycles,
                     GONE));
    else
      $display("bank0_load: pass under bank-0 load ended %0d core cycles after the event, limit %0d", pass_cycles,
               PASS_LIMIT);
    wait_pass_done();

    // the dead word rewritten, and new flows through it on live next hops
    read_word(DEAD_WORD, value);
    if (value !== model.word_now(DEAD_WORD))
      fail($sformatf("bucket word %03h read %032h after the pass, expected %032h", DEAD_WORD, value,
                     model.word_now(DEAD_WORD)));
    for (int j = 0; j < 8; j++)
      if (value[16*j +: 16] == GONE)
        fail($sformatf("bucket %0d of word %03h still holds %04h after the pass", j, DEAD_WORD, GONE));
    for (int j = 0; j < 8; j++)
      fresh.push_back(flow_in(j, 120, {DEAD_WORD[2:0], 3'(j)}, DEAD_WORD[9:3]));
    touch_all(fresh);
    drain();
    foreach (fresh[i]) begin
      hash_t h;
      int way;
      h = hash(fresh[i].key);
      way = model.way_of(fresh[i].key, fresh[i].group);
      if (way < 0)
        fail($sformatf("new flow to word %03h bucket %0d got no result the model took", DEAD_WORD, h.bucket[2:0]));
      else if (model.flows[h.bank][h.set][way].next_hop == GONE)
        fail($sformatf("new flow to word %03h bucket %0d pinned to %04h after the pass", DEAD_WORD, h.bucket[2:0],
                       GONE));
    end
  endtask

  // a BUCKET_WRITE, its address phase at edge A, waits for its grant behind the copy writes of a burst
  // of events, and a fabric reset of minimum length cuts its data phase. The next access has its address
  // phase at F+2, F being the first edge that samples hresetn high: the first edge the bridge serves.
  // The reset moves just after rising edges rather than on the falling ones, so that F is exact.
  localparam int CUT_EVENTS = 28;

  task automatic cut_write(input logic [9:0] address, input logic [127:0] value, input logic [15:0] first_hop,
                           input ahb_request_t next, output ahb_response_t response, output int waits,
                           output longint issued, output longint next_issued);
    bit answered;
    stage_word(value);
    wait (ahb_requests.size() == 0 && ahb_served == ahb_issued);
    chain_active = 1;
    answered = 0;
    fork
      begin
        for (int i = 0; i < CUT_EVENTS; i++) begin
          @(negedge clk);
          down_valid = 1;
          down_next_hop = first_hop + 16'(i);
          model.event_down(down_next_hop, cycle);
        end
        @(negedge clk);
        down_valid = 0;
      end
      begin
        // the first event's cycle and four more
        core_cycles(5);
        @(negedge hclk);
        if (hready !== 1'b1)
          fail("bench: bus not ready for the BUCKET_WRITE to be cut");
        hsel = 1;
        haddr = BUCKET_WRITE;
        htrans = 2'b10;
        hwrite = 1;
        @(posedge hclk);
        issued = cycle;
        @(negedge hclk);
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        hwdata = {22'd0, address};
        repeat (11) begin
          answered |= hreadyout !== 1'b0;
          @(negedge hclk);
        end
        answered |= hreadyout !== 1'b0;
        if (answered)
          fail($sformatf("bench: BUCKET_WRITE of word %03h answered before the fabric reset", address));

        // reset from just after edge A+12 to just after A+14
        @(posedge hclk);
        #0.05;
        hresetn = 0;
        fabric_fall = hcycle;
        repeat (2) @(posedge hclk);
        #0.05;
        hresetn = 1;
        fabric_release = hcycle + 1;
        staged = '0;
        staged_known = 1;

        repeat (2) @(posedge hclk);
        @(negedge hclk);
        if (hready !== 1'b1)
          fail("bench: bus not ready at F+2");
        hsel = 1;
        haddr = next.address;
        htrans = 2'b10;
        hwrite = next.write;
        @(posedge hclk);
        next_issued = cycle;
        @(negedge hclk);
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        hwdata = next.data;
        waits = 0;
        while (hreadyout !== 1'b1) begin
          @(negedge hclk);
          waits++;
          if (waits > BUS_HOLD_LIMIT) begin
            fail($sformatf("access to %03h at F+2 after a fabric reset never answered", next.address));
            finish();
          end
        end
        response.data = hrdata;
        response.error = hresp;
        response.aborted = 0;
      end
    join
    chain_active = 0;
  endtask

  // every entry read back against the model, also telling whether the next hop is listed at all
  task automatic find_down(logic [15:0] hop, output bit found, output bit matched);
    found = 0;
    matched = 1;
    for (int i = 0; i < DOWN_ENTRIES; i++) begin
      logic [31:0] data;
      logic [31:0] expected;
      read_reg(DOWN_ENTRY0 + 12'(4 * i), data);
      expected = model.read_entry(i);
      if (data[17:0] !== expected[17:0])
        matched = 0;
      if (data[16] && data[15:0] == hop)
        found = 1;
    end
  endtask

  // a core access at F+2 after a fabric reset that cut a BUCKET_WRITE the core side had taken: the
  // BUCKET_WRITE lands, and the access is performed before it is answered. Each round starts with
  // both resets, which empty the list far sooner than removals and the passes they start.
  task automatic test_fabric_reset_cut();
    localparam logic [9:0] CUT = {7'd30, 3'd2};
    localparam logic [9:0] OTHER = {7'd31, 3'd5};
    for (int round = 0; round < 3; round++) begin
      logic [127:0] value;
      logic [127:0] word;
      logic [15:0] first;
      logic [15:0] added;
      logic [31:0] data;
      ahb_request_t next;
      ahb_response_t response;
      string name;
      int waits;
      longint issued;
      longint next_issued;
      bit found;
      bit matched;

      restart();
      if (round == 0) begin
        load_group(7'd30, 16'h6A01, 6);
        load_group(7'd31, 16'h6B01, 7);
      end
      for (int j = 0; j < 8; j++)
        value[16*j +: 16] = 16'h6D00 + 16'(16 * round + j);
      first = 16'h6C00 + 16'(32 * round);
      added = first + 16'(CUT_EVENTS);
      case (round)
        0: begin
          next = request_of(1, GAP0 + 12'(4 * 31), 32'h0000_4100);
          name = "GAP[31] write";
        end
        1: begin
          next = request_of(1, DOWN_ADD, {16'd0, added});
          name = "DOWN_ADD";
        end
        default: begin
          next = request_of(1, BUCKET_WRITE, {22'd0, OTHER});
          name = "BUCKET_WRITE";
        end
      endcase
      cut_write(CUT, value, first, next, response, waits, issued, next_issued);
      if (response.error) begin
        $display("fabric_reset_cut: %s at F+2 ended ERROR after %0d wait states", name, waits);
        fail($sformatf("%s at F+2 after a cut BUCKET_WRITE ended with ERROR", name));
      end
      else
        $display("fabric_reset_cut: %s at F+2 ended OKAY after %0d wait states", name, waits);

      // the access at F+2
      case (round)
        0: begin
          read_reg(GAP0 + 12'(4 * 31), data);
          if (data !== 32'h0000_4100)
            fail($sformatf("GAP[31] written at F+2 after a cut BUCKET_WRITE read %08h, expected 00004100", data));
          model.gap[31] = data[15:0];
        end
        1: begin
          model.event_down(added, cycle);
          find_down(added, found, matched);
          if (!found)
            fail($sformatf("DOWN_ADD of %04h at F+2 after a cut BUCKET_WRITE ended OKAY, but it is not listed", added));
          else if (!matched)
            fail("down list after a DOWN_ADD at F+2 differs from the model");
          if (!found || !matched)
            resync_down_list();
        end
        default: begin
          // the fabric reset cleared BUCKET_DATA0 to BUCKET_DATA3, so the word staged is zero
          model.load_word(OTHER, '0, next_issued, cycle);
          read_word(OTHER, word);
          if (word !== '0)
            fail($sformatf("word %03h written at F+2 after a cut BUCKET_WRITE read %032h, expected zero", OTHER, word));
          model.words[OTHER].adopt(word, cycle);
        end
      endcase

      // the cut BUCKET_WRITE, taken before the reset
      model.load_word(CUT, value, issued, cycle);
      read_word(CUT, word);
      if (word !== value)
        fail($sformatf("word %03h written by a BUCKET_WRITE cut by a fabric reset read %032h, expected %032h", CUT,
                       word, value));
      model.words[CUT].adopt(word, cycle);
      check_core_status();
    end

    // the last round's list and pass cleared, for a test run after this one
    restart();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "contention": test_contention();
      "one_bank": test_one_bank();
      "latency": test_latency();
      "same_set": test_sets();
      "down_moves": test_down(1);
      "rebalance": test_down(0);
      "resets_core": begin
        test_core_reset();
        test_bridge_reset(0, 0);
        rewrite_after_reset();
      end
      "resets_fabric": begin
        test_fabric_reset();
        test_bridge_reset(1, 1);
        test_fabric_reset_early();
      end
      "resets_both": begin
        test_bridge_reset(2, 2);
        test_random_reset();
        test_scan_mode_reset();
      end
      "ahb_regs": begin
        test_ahb_regs();
        test_ahb_chains();
      end
      "down_copies": test_down_copies();
      "victims": test_victims();
      "ring_order": test_ring_order();
      "bank0_load": test_bank0_load();
      "fabric_reset_cut": test_fabric_reset_cut();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // a run may name several tests, separated by commas, which run in order
  function automatic void split_names(string list, ref string names[$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    int seed;
    string names[$];
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    model = new();
    build_corrections();
    build_field_basis();
    start();
    split_names(test_name, names);
    foreach (names[i])
      run_test(names[i]);
    drain();
    finish();
  end

endmodule
