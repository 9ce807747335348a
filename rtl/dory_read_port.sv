module dory_read_port
  import ecmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ahb_request,
  input  logic [WORD_ADDR_W-1:0] ahb_addr,
  output logic                   ahb_taken,
  output logic                   ahb_return,
  input  logic                   rebalance_request,
  input  logic [WORD_ADDR_W-1:0] rebalance_addr,
  output logic                   rebalance_taken,
  output logic                   rebalance_return,
  output logic                   read_request,
  output logic [WORD_ADDR_W-1:0] read_addr,
  input  logic                   read_taken,
  input  logic                   read_return
);

  // register reads go first
  assign read_request = ahb_request || rebalance_request;
  assign read_addr = ahb_request ? ahb_addr : rebalance_addr;
  assign ahb_taken = read_taken && ahb_request;
  assign rebalance_taken = read_taken && !ahb_request;

  // Owner of each read in flight, answered in order by bank 0. The rebalancer keeps up to
  // eight reads in flight and a register read can come beside them, and the queue holds 16.
  logic [15:0] owner;
  logic [3:0]  push;
  logic [3:0]  take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= '0;
      take <= '0;
    end else begin
      push <= push + {3'b000, read_taken};
      take <= take + {3'b000, read_return};
    end
    if (read_taken) begin
      owner[push] <= ahb_request;
    end
  end

  assign ahb_return = read_return && owner[take];
  assign rebalance_return = read_return && !owner[take];

endmodule
