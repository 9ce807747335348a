module dory_bridge
  import ecmp_pkg::*;
(
  input  logic               hclk,
  input  logic               fabric_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_write,
  input  logic [11:0]        start_addr,
  input  logic [31:0]        start_wdata,
  input  logic [WORD_W-1:0]  start_word,
  output logic               idle,
  output logic               done,
  output logic               error,
  output logic [WORD_W-1:0]  response,
  output logic               core_ready_fabric,
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               core_fabric_rst_n,
  input  logic               core_ready,
  output logic               command,
  output logic               command_write,
  output logic [11:0]        command_addr,
  output logic [31:0]        command_wdata,
  output logic [WORD_W-1:0]  command_word,
  input  logic               complete,
  input  logic [WORD_W-1:0]  complete_data
);

  // fabric side
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_RAISE,
    SEND_WAIT,
    SEND_LOWER
  } send_state_t;

  send_state_t       send_state;
  logic              request;
  logic              ack_fabric;
  logic              send_write;
  logic [11:0]       send_addr;
  logic [31:0]       send_wdata;
  logic [WORD_W-1:0] send_word;
  logic              ack;
  logic [WORD_W-1:0] reply;

  sync_2ff u_ack_sync (
    .clk(hclk),
    .data_in(ack),
    .data_out(ack_fabric)
  );

  sync_2ff u_ready_sync (
    .clk(hclk),
    .data_in(core_ready),
    .data_out(core_ready_fabric)
  );

  assign idle = send_state == SEND_IDLE;

  // request data is loaded a cycle before the request rises and held until it falls
  logic send_clk;
  logic response_clk;

  cell_clock_gate u_send_gate (
    .clk(hclk),
    .enable(start && idle),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_write <= start_write;
    send_addr <= start_addr;
    send_wdata <= start_wdata;
    send_word <= start_word;
  end

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      send_state <= SEND_IDLE;
      request <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      case (send_state)
        SEND_IDLE: begin
          if (start) begin
            send_state <= SEND_RAISE;
          end
        end
        // An acknowledge still high from before a fabric reset must fall before the next request.
        SEND_RAISE: begin
          if (!ack_fabric) begin
            request <= 1'b1;
            send_state <= SEND_WAIT;
          end
        end
        SEND_WAIT: begin
          if (ack_fabric) begin
            done <= 1'b1;
            request <= 1'b0;
            send_state <= SEND_LOWER;
          end else if (!core_ready_fabric) begin
            error <= 1'b1;
            request <= 1'b0;
            send_state <= SEND_LOWER;
          end
        end
        default: begin
          if (!ack_fabric) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  cell_clock_gate u_response_gate (
    .clk(hclk),
    .enable(send_state == SEND_WAIT && ack_fabric),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= reply;
  end

  // core side
  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_BUSY,
    TAKE_ACK,
    TAKE_HOLD
  } take_state_t;

  take_state_t take_state;
  logic        request_core;
  logic        seen_low;
  logic        cut;

  sync_2ff u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_core)
  );

  // a request still high from before the reset is never taken
  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_fabric_rst_n) begin
      seen_low <= 1'b0;
    end else if (!request_core) begin
      seen_low <= 1'b1;
    end
  end

  // A command taken before a fabric reset still completes, but its requester is gone, so it is
  // never acknowledged: the next request must not take that acknowledge as its own.
  logic cut_now;

  assign cut_now = cut || !core_fabric_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      take_state <= TAKE_IDLE;
      command <= 1'b0;
      ack <= 1'b0;
      cut <= 1'b0;
    end else begin
      command <= 1'b0;
      cut <= cut_now;
      case (take_state)
        TAKE_IDLE: begin
          cut <= !core_fabric_rst_n;
          if (request_core && seen_low) begin
            command <= 1'b1;
            take_state <= TAKE_BUSY;
          end
        end
        TAKE_BUSY: begin
          if (complete) begin
            take_state <= cut_now ? TAKE_IDLE : TAKE_ACK;
          end
        end
        TAKE_ACK: begin
          ack <= !cut_now;
          take_state <= cut_now ? TAKE_IDLE : TAKE_HOLD;
        end
        default: begin
          if (!request_core || cut_now) begin
            ack <= 1'b0;
            take_state <= TAKE_IDLE;
          end
        end
      endcase
    end
  end

  logic command_clk;
  logic reply_clk;

  cell_clock_gate u_command_gate (
    .clk(clk),
    .enable(take_state == TAKE_IDLE && request_core && seen_low),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= send_write;
    command_addr <= send_addr;
    command_wdata <= send_wdata;
    command_word <= send_word;
  end

  cell_clock_gate u_reply_gate (
    .clk(clk),
    .enable(take_state == TAKE_BUSY && complete),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply <= complete_data;
  end

endmodule
