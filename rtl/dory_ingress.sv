module dory_ingress
  import ecmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      init_done,
  input  logic [LANES-1:0]          req_valid,
  input  logic [LANES*KEY_W-1:0]    req_key,
  input  logic [LANES*GROUP_W-1:0]  req_group,
  output logic                      req_ready,
  input  logic                      pop,
  input  logic                      hold,
  output logic [LANES*GROUP_W-1:0]  lookup_group,
  input  logic [LANES*GAP_W-1:0]    lookup_gap,
  output logic                      lane0_free,
  output logic                      head_valid,
  output logic [LANES-1:0]          head_mask,
  output logic [LANES*3-1:0]        head_bank,
  output logic [BANKS*LANES*2-1:0]  head_steer,
  output logic [LANES*2-1:0]        head_offset,
  output logic [BANKS*3-1:0]        head_count,
  output logic [LANES*SET_W-1:0]    head_set,
  output logic [LANES*BUCKET_W-1:0] head_bucket,
  output logic [LANES*SIG_W-1:0]    head_sig,
  output logic [LANES*GROUP_W-1:0]  head_group,
  output logic [LANES*GAP_W-1:0]    head_gap
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [LANES-1:0]          mask;
    logic [LANES*3-1:0]        bank;
    logic [BANKS*LANES*2-1:0]  steer;
    logic [LANES*2-1:0]        offset;
    logic [BANKS*3-1:0]        count;
    logic [LANES*SET_W-1:0]    set;
    logic [LANES*BUCKET_W-1:0] bucket;
    logic [LANES*SIG_W-1:0]    sig;
    logic [LANES*GROUP_W-1:0]  group;
    logic [LANES*GAP_W-1:0]    gap;
  } beat_t;

  // request port register
  logic                     accept;
  logic [LANES-1:0]         port_mask;
  logic [LANES*KEY_W-1:0]   port_key;
  logic [LANES*GROUP_W-1:0] port_group;
  logic                     port_clk;

  assign accept = req_ready & (|req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_mask <= '0;
    end else begin
      port_mask <= accept ? req_valid : '0;
    end
  end

  // the key register follows req_ready alone, to keep req_valid off the gate enable
  cell_clock_gate u_port_gate (
    .clk(clk),
    .enable(req_ready),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_key <= req_key;
    port_group <= req_group;
  end

  // gap read beside the hash register, port 0 lent to register reads while lane 0 is empty
  assign lookup_group = port_group;
  assign lane0_free = !port_mask[0];

  // hashing
  logic [LANES*32-1:0] crc_ieee;
  logic [LANES*32-1:0] crc_castagnoli;

  for (genvar i = 0; i < LANES; i++) begin : g_hash
    dory_crc32 #(.POLY(32'h04C11DB7)) u_crc_ieee (
      .key(port_key[KEY_W*i +: KEY_W]),
      .crc(crc_ieee[32*i +: 32])
    );
    dory_crc32 #(.POLY(32'h1EDC6F41)) u_crc_castagnoli (
      .key(port_key[KEY_W*i +: KEY_W]),
      .crc(crc_castagnoli[32*i +: 32])
    );
  end

  // hash register
  logic [LANES-1:0]          hash_mask;
  logic [LANES*3-1:0]        hash_bank;
  logic [LANES*SET_W-1:0]    hash_set;
  logic [LANES*BUCKET_W-1:0] hash_bucket;
  logic [LANES*SIG_W-1:0]    hash_sig;
  logic [LANES*GROUP_W-1:0]  hash_group;
  logic                      hash_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_mask <= '0;
    end else begin
      hash_mask <= port_mask;
    end
  end

  cell_clock_gate u_hash_gate (
    .clk(clk),
    .enable(|port_mask),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    for (int i = 0; i < LANES; i++) begin
      hash_bank[3*i +: 3] <= crc_ieee[32*i +: 3];
      hash_set[SET_W*i +: SET_W] <= crc_ieee[32*i + 3 +: SET_W];
      hash_bucket[BUCKET_W*i +: BUCKET_W] <= crc_ieee[32*i + 10 +: BUCKET_W];
      hash_sig[SIG_W*i +: SIG_W] <= crc_castagnoli[32*i +: SIG_W];
    end
    hash_group <= port_group;
  end

  // lane placement within each bank
  beat_t hashed;

  always_comb begin
    hashed = '0;
    hashed.mask = hash_mask;
    hashed.bank = hash_bank;
    hashed.set = hash_set;
    hashed.bucket = hash_bucket;
    hashed.sig = hash_sig;
    hashed.group = hash_group;
    hashed.gap = lookup_gap;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        if (hash_mask[j] && hash_bank[3*j +: 3] == hash_bank[3*i +: 3]) begin
          hashed.offset[2*i +: 2] = hashed.offset[2*i +: 2] + 2'd1;
        end
      end
    end
    // Each lane goes to the constant position that its offset selects. A part-select at a variable
    // position here was evaluated wrongly by one simulator once the design was read flat.
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        if (hash_mask[i] && hash_bank[3*i +: 3] == 3'(b)) begin
          for (int s = 0; s < LANES; s++) begin
            if (hashed.offset[2*i +: 2] == 2'(s)) begin
              hashed.steer[LANES*2*b + 2*s +: 2] = 2'(i);
            end
          end
          hashed.count[3*b +: 3] = hashed.count[3*b +: 3] + 3'd1;
        end
      end
    end
  end

  // ingress buffer, head always in slot 0
  beat_t       slot [DEPTH];
  logic [2:0]  occupancy;
  logic        write;
  logic [2:0]  write_slot;

  assign write = |hash_mask;
  assign write_slot = occupancy - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy - {2'b00, pop} + {2'b00, write};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic  load;
    logic  take_new;
    logic  slot_clk;
    beat_t next;

    assign take_new = write && write_slot == 3'(k);
    assign load = take_new || (pop && 3'(k) < occupancy);

    // The data select looks at the occupancy alone, so pop only reaches the gate enables.
    if (k == DEPTH - 1) begin : g_last
      assign next = hashed;
    end else begin : g_inner
      assign next = 3'(k + 1) < occupancy ? slot[k+1] : hashed;
    end

    cell_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    beat_t stored;

    always_ff @(posedge slot_clk) begin
      stored <= next;
    end

    assign slot[k] = stored;
  end

  assign head_valid = occupancy != 3'd0;
  assign head_mask = slot[0].mask;
  assign head_bank = slot[0].bank;
  assign head_steer = slot[0].steer;
  assign head_offset = slot[0].offset;
  assign head_count = slot[0].count;
  assign head_set = slot[0].set;
  assign head_bucket = slot[0].bucket;
  assign head_sig = slot[0].sig;
  assign head_group = slot[0].group;
  assign head_gap = slot[0].gap;

  // Ready covers the hash and port register beats, the beat taken at this edge and the next one.
  // The sum leaves out the pop, which only picks between the two limits.
  logic [3:0] committed;
  logic       room;

  assign committed = {1'b0, occupancy} + {3'b000, write} + {3'b000, |port_mask} + {3'b000, req_ready};
  assign room = pop ? committed <= 4'(DEPTH) : committed <= 4'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_done && !hold && room;
    end
  end

endmodule
