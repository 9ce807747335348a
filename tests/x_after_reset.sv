`timescale 1ns / 1ps

module x_after_reset;

  // both resets are low from time zero, and their minimum lengths of 4 core and 2 fabric cycles end here
  localparam real MINIMUM_RESET_NS = 4.0;
  localparam int RESET_CORE_CYCLES = 40;
  localparam int RUN_CORE_CYCLES = 1500;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic req_ready;
  logic [3:0] res_valid;
  logic [63:0] res_next_hop;
  logic [3:0] res_moved;
  logic [3:0] res_new_flow;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [39:0] scan_out;
  int checked = 0;
  int unknown = 0;
  bit ready_seen = 0;

  always #0.3545 clk = ~clk;
  always #1.0 hclk = ~hclk;

  dory_ecmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(4'b0),
    .req_key(512'b0),
    .req_group(28'b0),
    .req_ready(req_ready),
    .res_valid(res_valid),
    .res_next_hop(res_next_hop),
    .res_moved(res_moved),
    .res_new_flow(res_new_flow),
    .res_ready(1'b1),
    .down_valid(1'b0),
    .down_next_hop(16'b0),
    .hsel(1'b0),
    .haddr(12'b0),
    .htrans(2'b0),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b0),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(32'b0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  // control outputs of the partitions, one bit each per bank
  logic [7:0] bank_res_valid;
  logic [7:0] bank_rd_valid;
  logic [7:0] bank_init_done;
  logic [7:0] bank_parity_error;
  logic [7:0] bank_write_done;

  assign bank_res_valid = {dut.u_bank7.res_valid, dut.u_bank6.res_valid, dut.u_bank5.res_valid, dut.u_bank4.res_valid,
                           dut.u_bank3.res_valid, dut.u_bank2.res_valid, dut.u_bank1.res_valid, dut.u_bank0.res_valid};
  assign bank_rd_valid = {dut.u_bank7.rd_valid, dut.u_bank6.rd_valid, dut.u_bank5.rd_valid, dut.u_bank4.rd_valid,
                          dut.u_bank3.rd_valid, dut.u_bank2.rd_valid, dut.u_bank1.rd_valid, dut.u_bank0.rd_valid};
  assign bank_init_done = {dut.u_bank7.stat_init_done, dut.u_bank6.stat_init_done, dut.u_bank5.stat_init_done,
                           dut.u_bank4.stat_init_done, dut.u_bank3.stat_init_done, dut.u_bank2.stat_init_done,
                           dut.u_bank1.stat_init_done, dut.u_bank0.stat_init_done};
  assign bank_parity_error = {dut.u_bank7.stat_parity_error, dut.u_bank6.stat_parity_error,
                              dut.u_bank5.stat_parity_error, dut.u_bank4.stat_parity_error,
                              dut.u_bank3.stat_parity_error, dut.u_bank2.stat_parity_error,
                              dut.u_bank1.stat_parity_error, dut.u_bank0.stat_parity_error};
  assign bank_write_done = {dut.u_bank7.stat_write_done, dut.u_bank6.stat_write_done, dut.u_bank5.stat_write_done,
                            dut.u_bank4.stat_write_done, dut.u_bank3.stat_write_done, dut.u_bank2.stat_write_done,
                            dut.u_bank1.stat_write_done, dut.u_bank0.stat_write_done};

  task automatic judge(string clock_name);
    if ($realtime < MINIMUM_RESET_NS)
      return;
    checked++;
    if ($isunknown({req_ready, res_valid, hreadyout, hresp})) begin
      unknown++;
      if (unknown <= 10)
        $error("control output unknown at %0.3f ns (%s): req_ready %b res_valid %b hreadyout %b hresp %b",
               $realtime, clock_name, req_ready, res_valid, hreadyout, hresp);
    end
    if ($isunknown({bank_res_valid, bank_rd_valid, bank_init_done, bank_parity_error, bank_write_done})) begin
      unknown++;
      if (unknown <= 10)
        $error("control output unknown at %0.3f ns (%s): bank res_valid %b rd_valid %b stat_init_done %b stat_parity_error %b stat_write_done %b",
               $realtime, clock_name, bank_res_valid, bank_rd_valid, bank_init_done, bank_parity_error, bank_write_done);
    end
    if (req_ready === 1'b1)
      ready_seen = 1;
  endtask

  always @(negedge clk)
    judge("core");

  always @(negedge hclk)
    judge("fabric");

  // held well past the minimum, so that the outputs are judged in reset as well, then released
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (RUN_CORE_CYCLES) @(posedge clk);
    if (!ready_seen)
      $error("req_ready never rose after the reset");
    $display("x_after_reset: %0d samples from %0.1f ns on, %0d with a control output unknown", checked,
             MINIMUM_RESET_NS, unknown);
    if (unknown == 0 && ready_seen)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL");
    $finish;
  end

endmodule
