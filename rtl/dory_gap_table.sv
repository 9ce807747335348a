module dory_gap_table
  import ecmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LANES*GROUP_W-1:0] read_group,
  output logic [LANES*GAP_W-1:0]   read_gap,
  input  logic                     borrow,
  input  logic [GROUP_W-1:0]       borrow_group,
  output logic [GAP_W-1:0]         borrow_gap,
  input  logic                     write,
  input  logic [GROUP_W-1:0]       write_group,
  input  logic [GAP_W-1:0]         write_gap
);

  logic [GAP_W-1:0] row [GROUPS];

  // rows
  for (genvar g = 0; g < GROUPS; g++) begin : g_row
    logic row_clk;

    cell_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write && write_group == GROUP_W'(g))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    logic [GAP_W-1:0] stored;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        stored <= '1;
      end else begin
        stored <= write_gap;
      end
    end

    assign row[g] = stored;
  end

  // Read selects are registered one-hot in two halves, and a read returns the edge after its
  // group arrives. The low half has a copy for every two row blocks to keep its fanout short.
  // Port 0 is lent to register reads.
  logic [7:0]  select_high [LANES];
  logic [15:0] select_low [4][LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [GROUP_W-1:0] group;
      group = (i == 0 && borrow) ? borrow_group : read_group[GROUP_W*i +: GROUP_W];
      select_high[i] <= 8'(1) << group[6:4];
      for (int c = 0; c < 4; c++) begin
        select_low[c][i] <= 16'(1) << group[3:0];
      end
    end
  end

  // register read result, held beside the table until the next borrow
  logic lent;
  logic lent_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lent <= 1'b0;
    end else begin
      lent <= borrow;
    end
  end

  cell_clock_gate u_lent_gate (
    .clk(clk),
    .enable(lent),
    .test_enable(scan_en),
    .gated_clk(lent_clk)
  );

  always_ff @(posedge lent_clk) begin
    borrow_gap <= read_gap[GAP_W-1:0];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_gap[GAP_W*i +: GAP_W] = '0;
      for (int h = 0; h < 8; h++) begin
        logic [GAP_W-1:0] part;
        part = '0;
        for (int l = 0; l < 16; l++) begin
          part = part | (row[16*h + l] & {GAP_W{select_low[h/2][i][l]}});
        end
        read_gap[GAP_W*i +: GAP_W] = read_gap[GAP_W*i +: GAP_W] | (part & {GAP_W{select_high[i][h]}});
      end
    end
  end

endmodule
