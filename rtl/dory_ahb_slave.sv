module dory_ahb_slave
  import ecmp_pkg::*;
(
  input  logic              hclk,
  input  logic              fabric_rst_n,
  input  logic              fabric_core_rst_n,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,
  output logic              start,
  output logic              start_write,
  output logic [11:0]       start_addr,
  output logic [31:0]       start_wdata,
  output logic [WORD_W-1:0] start_word,
  input  logic              bridge_idle,
  input  logic              bridge_done,
  input  logic              bridge_error,
  input  logic [WORD_W-1:0] bridge_response,
  input  logic              core_ready
);

  // registers reached across the bridge
  function automatic logic core_register(input logic [11:0] addr, input logic write);
    logic [9:0] index;
    index = addr[11:2];
    if (write) begin
      return index == 10'h004 || index == 10'h005 || index == 10'h060 || index == 10'h061
             || index == 10'h081 || index == 10'h082 || addr[11:9] == 3'b010;
    end else begin
      return addr[11:7] == 5'b00010 || index == 10'h081 || index == 10'h082 || addr[11:9] == 3'b010;
    end
  endfunction

  typedef enum logic [2:0] {
    READY,
    CORE_START,
    CORE_WAIT,
    CORE_DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        access;
  logic        data_valid;
  logic        data_write;
  logic [11:0] data_addr;
  logic        local_write;
  logic [31:0] bucket_data [4];
  logic        reset_seen;
  logic [31:0] core_rdata;

  assign access = hsel && htrans[1] && hready;

  // address phase
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_addr <= '0;
    end else if (hready) begin
      data_valid <= access;
      data_write <= hwrite;
      data_addr <= haddr;
    end
  end

  // transfer control
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= READY;
    end else begin
      case (state)
        READY: begin
          if (access && core_register(haddr, hwrite)) begin
            state <= core_ready ? CORE_START : ERROR_FIRST;
          end
        end
        CORE_START: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else if (bridge_idle) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (bridge_done) begin
            state <= CORE_DONE;
          end else if (bridge_error) begin
            state <= ERROR_FIRST;
          end
        end
        CORE_DONE: begin
          state <= access && core_register(haddr, hwrite) ? (core_ready ? CORE_START : ERROR_FIRST) : READY;
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= access && core_register(haddr, hwrite) ? (core_ready ? CORE_START : ERROR_FIRST) : READY;
        end
      endcase
    end
  end

  assign hreadyout = state == READY || state == CORE_DONE || state == ERROR_SECOND;
  assign hresp = state == ERROR_FIRST || state == ERROR_SECOND;

  assign start = state == CORE_START && core_ready && bridge_idle;
  assign start_write = data_write;
  assign start_addr = data_addr;
  assign start_wdata = hwdata;
  assign start_word = {bucket_data[3], bucket_data[2], bucket_data[1], bucket_data[0]};

  always_ff @(posedge hclk) begin
    if (bridge_done) begin
      core_rdata <= bridge_response[31:0];
    end
  end

  // fabric registers
  assign local_write = data_valid && data_write && state == READY;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        bucket_data[k] <= '0;
      end
    end else if (bridge_done && data_addr[11:2] == 10'h005) begin
      for (int k = 0; k < 4; k++) begin
        bucket_data[k] <= bridge_response[32*k +: 32];
      end
    end else if (local_write && data_addr[11:4] == 8'h00) begin
      bucket_data[data_addr[3:2]] <= hwdata;
    end
  end

  // sticky record of core resets, cleared by writing one
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n || !fabric_core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (local_write && data_addr[11:2] == 10'h080 && hwdata[1]) begin
      reset_seen <= 1'b0;
    end
  end

  always_comb begin
    hrdata = '0;
    if (state == CORE_DONE) begin
      hrdata = core_rdata;
    end else if (data_valid && !data_write) begin
      if (data_addr[11:4] == 8'h00) begin
        hrdata = bucket_data[data_addr[3:2]];
      end else if (data_addr[11:2] == 10'h080) begin
        hrdata = {30'd0, reset_seen, core_ready};
      end
    end
  end

endmodule
