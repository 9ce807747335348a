module dory_bank_queue
  import ecmp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      admit,
  input  logic [LANES*2-1:0]        head_steer,
  input  logic [BANKS*3-1:0]        head_count,
  input  logic [LANES*SET_W-1:0]    head_set,
  input  logic [LANES*BUCKET_W-1:0] head_bucket,
  input  logic [LANES*SIG_W-1:0]    head_sig,
  input  logic [LANES*GROUP_W-1:0]  head_group,
  input  logic [LANES*GAP_W-1:0]    head_gap,
  output logic [3:0]                space,
  output logic [2:0]                arrived,
  input  logic                      launch_free,
  input  logic                      read_request,
  input  logic [WORD_ADDR_W-1:0]    read_addr,
  output logic                      read_taken,
  output logic                      issue_valid,
  output logic                      issue_read,
  output logic [TAG_W-1:0]          issue_tag,
  output logic [SIG_W-1:0]          issue_sig,
  output logic [GROUP_W-1:0]        issue_group,
  output logic [SET_W-1:0]          issue_set,
  output logic [BUCKET_W-1:0]       issue_bucket,
  output logic [GAP_W-1:0]          issue_gap
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [SIG_W-1:0]    sig;
    logic [GROUP_W-1:0]  group;
    logic [SET_W-1:0]    set;
    logic [BUCKET_W-1:0] bucket;
    logic [GAP_W-1:0]    gap;
  } operation_t;

  operation_t lane_op [LANES];
  logic [2:0] tail;
  logic [2:0] head;
  logic       pop;
  logic [3:0] count;
  operation_t entry [DEPTH];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_op[i].sig = head_sig[SIG_W*i +: SIG_W];
    assign lane_op[i].group = head_group[GROUP_W*i +: GROUP_W];
    assign lane_op[i].set = head_set[SET_W*i +: SET_W];
    assign lane_op[i].bucket = head_bucket[BUCKET_W*i +: BUCKET_W];
    assign lane_op[i].gap = head_gap[GAP_W*i +: GAP_W];
  end

  // crossbar into the queue entries
  // Entry e takes arrival e - tail, and the ingress buffer already holds the lane of each
  // arrival, so admit only enables the entry clocks and never steers the data.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [2:0] arrival;
    logic [1:0] lane;
    logic       load;
    logic       entry_clk;

    assign arrival = 3'(e) - tail;
    assign lane = head_steer[2*arrival[1:0] +: 2];
    assign load = admit && arrival < head_count[3*BANK +: 3];

    cell_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    operation_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= lane_op[lane];
    end

    assign entry[e] = stored;
  end

  // occupancy
  // The last admission is held apart in arrived and added a cycle later, to keep admit off
  // the adders. The count and the space here leave it out.
  logic       occupied;
  logic [2:0] beat_count;

  assign beat_count = head_count[3*BANK +: 3];
  assign occupied = count != 4'd0 || arrived != 3'd0;

  // A read takes an issue edge at which the queue is empty, or the next one once it has waited
  // READ_WAIT_EDGES issue edges, so that lookup traffic to this bank can't hold it off for good.
  // The pop and the issue register's select see only the registered count and never the request,
  // which comes from the far end of the strip.
  localparam int READ_WAIT_EDGES = 16;

  logic read_due;

  assign read_taken = read_request && !launch_free && (!occupied || read_due);
  assign pop = occupied && !launch_free && !read_due;

  // only bank 0 serves reads
  if (BANK == 0) begin : g_read_wait
    logic [4:0] read_wait;

    assign read_due = read_wait == 5'(READ_WAIT_EDGES);

    always_ff @(posedge clk) begin
      if (!rst_n || !read_request || read_taken) begin
        read_wait <= '0;
      end else if (!launch_free && !read_due) begin
        read_wait <= read_wait + 5'd1;
      end
    end
  end else begin : g_no_read
    assign read_due = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      space <= 4'(DEPTH);
      arrived <= '0;
      tail <= '0;
      head <= '0;
    end else begin
      count <= count + {1'b0, arrived} - {3'b000, pop};
      space <= space - {1'b0, arrived} + {3'b000, pop};
      arrived <= admit ? beat_count : 3'd0;
      tail <= admit ? tail + beat_count : tail;
      head <= head + {2'b00, pop};
    end
  end

  // issue register, tag unused because every bank answers in order
  assign issue_tag = '0;

  logic       issue_clk;
  operation_t read_op;

  assign read_op.sig = '0;
  assign read_op.group = read_addr[WORD_ADDR_W-1 -: GROUP_W];
  assign read_op.set = '0;
  assign read_op.bucket = {read_addr[2:0], 3'b000};
  assign read_op.gap = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      issue_valid <= pop || read_taken;
      issue_read <= read_taken;
    end
  end

  cell_clock_gate u_issue_gate (
    .clk(clk),
    .enable(pop || read_taken),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    {issue_sig, issue_group, issue_set, issue_bucket, issue_gap} <= occupied && !read_due ? entry[head] : read_op;
  end

endmodule
