`timescale 1ns / 1ps

module bank_scan_shift_tb;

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

  // functional inputs held at zero, reset released
  ecmp_bank u_bank (
    .clk              (clk),
    .rst_n            (1'b1),
    .tick             (1'b0),
    .req_valid        (1'b0),
    .req_read         (1'b0),
    .req_tag          ('0),
    .req_sig          ('0),
    .req_group        ('0),
    .req_set          ('0),
    .req_bucket       ('0),
    .req_gap          ('0),
    .res_valid        (),
    .res_tag          (),
    .res_next_hop     (),
    .res_moved        (),
    .res_new_flow     (),
    .tbl_valid        (1'b0),
    .tbl_down         (1'b0),
    .tbl_addr         ('0),
    .tbl_data         ('0),
    .rd_valid         (),
    .rd_data          (),
    .stat_init_done   (),
    .stat_parity_error(),
    .stat_write_done  (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
