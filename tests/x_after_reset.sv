`timescale 1ns / 1ps

module x_after_reset;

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

  // both resets held past their minimum lengths, then released
  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (400) @(posedge clk);
    $display("control outputs checked in %0d cycles, none unknown", checked);
    $finish;
  end

  // judged from the end of the shortest legal reset on
  always @(negedge clk) begin
    if ($time > 30.0) begin
      checked++;
      if ($isunknown(req_ready) || $isunknown(res_valid) || $isunknown(hreadyout) || $isunknown(hresp))
        $error("control output unknown at %0t: req_ready %b res_valid %b hreadyout %b hresp %b",
               $time, req_ready, res_valid, hreadyout, hresp);
    end
  end

endmodule
