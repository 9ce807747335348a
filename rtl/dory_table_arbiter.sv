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
  output logic [1:0]                 tbl_valid,
  output logic [1:0]                 tbl_down,
  output logic [2*WORD_ADDR_W-1:0]   tbl_addr,
  output logic [2*WORD_W-1:0]        tbl_data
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

  // one issue register for each row of banks, each driving only its own four bank stages
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= '0;
    end else begin
      tbl_valid <= {2{grant_valid}};
    end
  end

  cell_clock_gate u_issue_gate (
    .clk(clk),
    .enable(grant_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int r = 0; r < 2; r++) begin
      tbl_down[r] <= grant_down;
      tbl_addr[WORD_ADDR_W*r +: WORD_ADDR_W] <= grant_addr;
      tbl_data[WORD_W*r +: WORD_W] <= grant_data;
    end
  end

endmodule
