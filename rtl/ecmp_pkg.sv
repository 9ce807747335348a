package ecmp_pkg;

  // sizing
  localparam int WAYS = 8;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int SETS = 128;
  localparam int GROUPS = 128;
  localparam int BUCKETS_PER_GROUP = 64;
  localparam int BUCKETS_PER_WORD = 8;
  localparam int DOWN_ENTRIES = 32;

  // field widths
  localparam int KEY_W = 128;
  localparam int GROUP_W = 7;
  localparam int SET_W = 7;
  localparam int BUCKET_W = 6;
  localparam int SIG_W = 20;
  localparam int NEXT_HOP_W = 16;
  localparam int TIME_W = 19;
  localparam int GAP_W = 16;
  localparam int TAG_W = 7;
  localparam int WORD_W = 128;
  localparam int WORD_ADDR_W = 10;
  localparam int ENTRY_W = 64;

  // scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 7;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // flowlet entry: {valid, signature, group, next hop, last seen, parity}, even parity over all 64 bits
  typedef struct packed {
    logic                  valid;
    logic [SIG_W-1:0]      sig;
    logic [GROUP_W-1:0]    group;
    logic [NEXT_HOP_W-1:0] next_hop;
    logic [TIME_W-1:0]     last_seen;
    logic                  parity;
  } flow_entry_t;

  // scrub clears entries older than this many ticks
  localparam logic [TIME_W-1:0] SCRUB_AGE = TIME_W'(1) << (TIME_W - 1);

endpackage
