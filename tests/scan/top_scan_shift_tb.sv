`timescale 1ns / 1ps

module top_scan_shift_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift u_shift (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Both clocks take the shift clock, since no chain crosses between them. Scan mode passes the
  // reset inputs straight through, and both stay released so that no asynchronous clear acts.
  dory_ecmp u_top (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (clk),
    .hresetn      (1'b1),
    .req_valid    ('0),
    .req_key      ('0),
    .req_group    ('0),
    .req_ready    (),
    .res_valid    (),
    .res_next_hop (),
    .res_moved    (),
    .res_new_flow (),
    .res_ready    (1'b0),
    .down_valid   (1'b0),
    .down_next_hop('0),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hburst       ('0),
    .hprot        ('0),
    .hmastlock    (1'b0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .scan_en      (scan_en),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
