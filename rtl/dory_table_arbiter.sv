module dory_table_arbiter
  import ecmp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       init_done,
  input  logic                       copy_request,
  input  logic [4:0]                 copy_index,
  input  logic [16:0]                copy_entry,
  input  logic                       rebalance_request,
  input  logic [WORD_ADDR_W-1:0]     rebalance_addr,
  input  logic [WORD_W-1:0]          rebalance_data,
  input  logic                       ahb_request,
  input  logic [WORD_ADDR_W-1:0]     ahb_addr,
  input  logic [WORD_W-1:0]          ahb_data,
  output logic                       copy_grant,
  output logic                       rebalance_grant,
  output logic                       ahb_grant,
  output logic                       launch_free,
  output logic [BANKS-1:0]             tbl_valid,
  output logic [BANKS-1:0]             tbl_down,
  output logic [BANKS*WORD_ADDR_W-1:0] tbl_addr,
  output logic [BANKS*WORD_W-1:0]      tbl_data
);

  // reserved edge once in 256
  logic [7:0] edge_count;
  logic       reserve_pending;
  logic       reserve;
  logic [2:0] recent;
  logic       open_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= '0;
      reserve_pending <= 1'b0;
    end else begin
      edge_count <= edge_count + 8'd1;
      if (edge_count == 8'hFF) begin
        reserve_pending <= 1'b1;
      end else if (reserve) begin
        reserve_pending <= 1'b0;
      end
    end
  end

  // at most one launch-free edge in any four
  assign open_slot = recent == 3'b000;
  assign reserve = open_slot && reserve_pending;
  assign copy_grant = open_slot && !reserve_pending && init_done && copy_request;
  assign rebalance_grant = open_slot && !reserve_pending && init_done && !copy_request && rebalance_request;
  assign ahb_grant = open_slot && !reserve_pending && init_done && !copy_request && !rebalance_request && ahb_request;

  logic granted;
  assign granted = copy_grant || rebalance_grant || ahb_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= '0;
      launch_free <= 1'b0;
    end else begin
      recent <= {recent[1:0], reserve || granted};
      launch_free <= reserve || granted;
    end
  end

  // grant register, then the issue edge
  logic                   grant_valid;
  logic                   grant_down;
  logic [WORD_ADDR_W-1:0] grant_addr;
  logic [WORD_W-1:0]      grant_data;
  logic                   grant_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= granted;
    end
  end

  cell_clock_gate u_grant_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_down <= copy_grant;
    if (copy_grant) begin
      grant_addr <= {{(WORD_ADDR_W-5){1'b0}}, copy_index};
      grant_data <= {{(WORD_W-17){1'b0}}, copy_entry};
    end else if (rebalance_grant) begin
      grant_addr <= rebalance_addr;
      grant_data <= rebalance_data;
    end else begin
      grant_addr <= ahb_addr;
      grant_data <= ahb_data;
    end
  end

  // issue registers
  // Each bank stage has its own copy, placed in the strip right above its bank, so that a south-row
  // stage gets its own wire down across the north row and no write bus runs along the middle channel.
  for (genvar b = 0; b < BANKS; b++) begin : g_issue
    logic                   issue_valid;
    logic                   issue_down;
    logic [WORD_ADDR_W-1:0] issue_addr;
    logic [WORD_W-1:0]      issue_data;
    logic                   issue_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= grant_valid;
      end
    end

    cell_clock_gate u_issue_gate (
      .clk(clk),
      .enable(grant_valid),
      .test_enable(scan_en),
      .gated_clk(issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      issue_down <= grant_down;
      issue_addr <= grant_addr;
      issue_data <= grant_data;
    end

    assign tbl_valid[b] = issue_valid;
    assign tbl_down[b] = issue_down;
    assign tbl_addr[WORD_ADDR_W*b +: WORD_ADDR_W] = issue_addr;
    assign tbl_data[WORD_W*b +: WORD_W] = issue_data;
  end

endmodule
