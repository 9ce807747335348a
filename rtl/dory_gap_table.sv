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

  // read ports, port 0 lent to register reads
  logic [GROUP_W-1:0] port_group [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_port
    if (i == 0) begin : g_shared
      assign port_group[i] = borrow ? borrow_group : read_group[0 +: GROUP_W];
    end else begin : g_plain
      assign port_group[i] = read_group[GROUP_W*i +: GROUP_W];
    end
    assign read_gap[GAP_W*i +: GAP_W] = row[port_group[i]];
  end

endmodule
