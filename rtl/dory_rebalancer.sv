module dory_rebalancer
  import ecmp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               init_done,
  input  logic [DOWN_ENTRIES-1:0]            entry_valid,
  input  logic [DOWN_ENTRIES*NEXT_HOP_W-1:0] entry_next_hop,
  input  logic                               list_changed,
  input  logic                               copies_clean,
  input  logic                               ahb_write_grant,
  input  logic [WORD_ADDR_W-1:0]             ahb_write_addr,
  output logic                               read_request,
  output logic [WORD_ADDR_W-1:0]             read_addr,
  input  logic                               read_taken,
  input  logic                               read_return,
  input  logic [WORD_W-1:0]                  read_data,
  output logic                               write_request,
  output logic [WORD_ADDR_W-1:0]             write_addr,
  output logic [WORD_W-1:0]                  write_data,
  input  logic                               write_grant,
  output logic                               pass_active,
  output logic                               unresolved,
  output logic [GROUP_W-1:0]                 unresolved_group
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    READ,
    SELECT,
    COMPUTE,
    WRITE
  } state_t;

  state_t             state;
  logic [GROUP_W-1:0] group;
  logic [7:0]         groups_left;
  logic [3:0]         issued;
  logic [3:0]         received;
  logic [3:0]         outstanding;
  logic [2:0]         word;
  logic               start_pending;
  logic               restart;
  logic               collision;
  logic               last_word;

  // a list change, or a table write while the list holds an entry, asks for a full pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (list_changed || (ahb_write_grant && (|entry_valid))) begin
      start_pending <= 1'b1;
    end else if (restart) begin
      start_pending <= 1'b0;
    end
  end

  assign restart = start_pending && copies_clean && init_done;
  assign collision = ahb_write_grant && state != IDLE && ahb_write_addr[WORD_ADDR_W-1 -: GROUP_W] == group;

  // group buffer, words stored as they return
  logic [WORD_W-1:0]           buffer [BUCKETS_PER_WORD];
  logic [BUCKETS_PER_WORD-1:0] down [BUCKETS_PER_WORD];
  logic                        keep_return;

  assign keep_return = read_return && state == READ;

  for (genvar w = 0; w < BUCKETS_PER_WORD; w++) begin : g_buffer
    logic word_clk;

    cell_clock_gate u_gate (
      .clk(clk),
      .enable(keep_return && received[2:0] == 3'(w)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [WORD_W-1:0] stored_word;

    always_ff @(posedge word_clk) begin
      stored_word <= read_data;
    end

    assign buffer[w] = stored_word;
  end

  // down check, two buckets an edge behind the returning words
  localparam int CHECK_BUCKETS = 2;
  localparam int PAIRS = BUCKETS_PER_WORD / CHECK_BUCKETS;

  logic [1:0]                           pair;
  logic                                 check;
  logic                                 check_done;
  logic                                 compared;
  logic [2:0]                           compared_word;
  logic [1:0]                           compared_pair;
  logic [CHECK_BUCKETS*NEXT_HOP_W-1:0]  compared_hops;
  logic [CHECK_BUCKETS-1:0]             check_down;

  assign check = state == READ && !check_done && {1'b0, word} < received;

  // the pair is registered before the compare with the list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= check;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      compared_word <= word;
      compared_pair <= pair;
      compared_hops <= buffer[word][CHECK_BUCKETS*NEXT_HOP_W*pair +: CHECK_BUCKETS*NEXT_HOP_W];
    end
  end

  always_comb begin
    for (int j = 0; j < CHECK_BUCKETS; j++) begin
      check_down[j] = 1'b0;
      for (int k = 0; k < DOWN_ENTRIES; k++) begin
        if (entry_valid[k] && entry_next_hop[NEXT_HOP_W*k +: NEXT_HOP_W] == compared_hops[NEXT_HOP_W*j +: NEXT_HOP_W]) begin
          check_down[j] = 1'b1;
        end
      end
    end
  end

  for (genvar w = 0; w < BUCKETS_PER_WORD; w++) begin : g_down
    for (genvar q = 0; q < PAIRS; q++) begin : g_pair
      logic [CHECK_BUCKETS-1:0] flags;

      always_ff @(posedge clk) begin
        if (compared && compared_word == 3'(w) && compared_pair == 2'(q)) begin
          flags <= check_down;
        end
      end

      assign down[w][CHECK_BUCKETS*q +: CHECK_BUCKETS] = flags;
    end
  end

  // current word and the fill for a word with no live bucket, registered before the rewrite
  logic [BUCKETS_PER_WORD-1:0] word_live;
  logic [NEXT_HOP_W-1:0]       first_live [BUCKETS_PER_WORD];
  logic                        fill_found;
  logic [NEXT_HOP_W-1:0]       fill;
  logic [WORD_W-1:0]           current;
  logic [BUCKETS_PER_WORD-1:0] current_down;
  logic                        current_fill_found;
  logic [NEXT_HOP_W-1:0]       current_fill;
  logic                        select_clk;

  // The first live bucket of each word is registered while the words are read, and the
  // buffer holds still in the select, so the register is current there.
  logic read_clk;

  cell_clock_gate u_read_gate (
    .clk(clk),
    .enable(state == READ),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < BUCKETS_PER_WORD; w++) begin
      word_live[w] <= !(&down[w]);
      first_live[w] <= '0;
      for (int j = BUCKETS_PER_WORD - 1; j >= 0; j--) begin
        if (!down[w][j]) begin
          first_live[w] <= buffer[w][NEXT_HOP_W*j +: NEXT_HOP_W];
        end
      end
    end
  end

  always_comb begin
    logic [2:0] other;
    fill_found = 1'b0;
    fill = '0;
    for (int k = BUCKETS_PER_WORD - 1; k >= 1; k--) begin
      other = word + 3'(k);
      if (word_live[other]) begin
        fill_found = 1'b1;
        fill = first_live[other];
      end
    end
  end

  cell_clock_gate u_select_gate (
    .clk(clk),
    .enable(state == SELECT),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    current <= buffer[word];
    current_down <= down[word];
    current_fill_found <= fill_found;
    current_fill <= fill;
  end

  // rewrite rules
  logic [WORD_W-1:0] new_word;
  logic              word_changes;
  logic              group_unresolved;

  assign word_changes = (|current_down) && !group_unresolved;

  always_comb begin
    logic [BUCKETS_PER_WORD-1:0] live;
    logic [BUCKETS_PER_WORD-1:0] following;
    logic [BUCKETS_PER_WORD-1:0] pick;
    logic [NEXT_HOP_W-1:0]       value;
    live = ~current_down;
    following = '0;
    pick = '0;
    value = '0;
    new_word = current;
    group_unresolved = 1'b0;
    if (live != '0) begin
      for (int j = 0; j < BUCKETS_PER_WORD; j++) begin
        // first live bucket after j in ring order, as a one-hot pick
        for (int k = 0; k < BUCKETS_PER_WORD; k++) begin
          following[k] = live[(j + 1 + k) % BUCKETS_PER_WORD];
        end
        pick = following & ~(following - 1'b1);
        value = '0;
        for (int k = 0; k < BUCKETS_PER_WORD - 1; k++) begin
          value = value | ({NEXT_HOP_W{pick[k]}} & current[NEXT_HOP_W*((j + 1 + k) % BUCKETS_PER_WORD) +: NEXT_HOP_W]);
        end
        if (current_down[j]) begin
          new_word[NEXT_HOP_W*j +: NEXT_HOP_W] = value;
        end
      end
    end else if (current_fill_found) begin
      new_word = {BUCKETS_PER_WORD{current_fill}};
    end else begin
      group_unresolved = 1'b1;
    end
  end

  // pass control
  assign last_word = word == 3'(BUCKETS_PER_WORD - 1);
  assign read_request = state == READ && issued != 4'(BUCKETS_PER_WORD);
  assign read_addr = {group, issued[2:0]};
  assign write_request = state == WRITE;
  assign write_addr = {group, word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {3'd0, read_taken} - {3'd0, read_return};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      groups_left <= '0;
      issued <= '0;
      received <= '0;
      word <= '0;
      pair <= '0;
      check_done <= 1'b0;
      unresolved <= 1'b0;
    end else begin
      unresolved <= 1'b0;
      if (read_taken) begin
        issued <= issued + 4'd1;
      end
      if (keep_return) begin
        received <= received + 4'd1;
      end
      if (restart || collision) begin
        state <= DRAIN;
        if (restart) begin
          groups_left <= 8'(GROUPS);
        end
      end else begin
        case (state)
          IDLE: begin
          end
          DRAIN: begin
            if (outstanding == 4'd0 && !read_return) begin
              state <= READ;
              issued <= '0;
              received <= '0;
              word <= '0;
              pair <= '0;
              check_done <= 1'b0;
            end
          end
          READ: begin
            if (check) begin
              pair <= pair + 2'd1;
              if (pair == 2'(PAIRS - 1)) begin
                word <= word + 3'd1;
                check_done <= last_word;
              end
            end
            if (check_done && !compared) begin
              state <= SELECT;
              word <= '0;
            end
          end
          SELECT: begin
            state <= COMPUTE;
          end
          COMPUTE: begin
            if (group_unresolved) begin
              unresolved <= 1'b1;
            end
            if (word_changes) begin
              state <= WRITE;
            end else if (last_word) begin
              state <= groups_left == 8'd1 ? IDLE : DRAIN;
              groups_left <= groups_left - 8'd1;
              group <= group + 7'd1;
            end else begin
              state <= SELECT;
              word <= word + 3'd1;
            end
          end
          WRITE: begin
            if (write_grant) begin
              if (last_word) begin
                state <= groups_left == 8'd1 ? IDLE : DRAIN;
                groups_left <= groups_left - 8'd1;
                group <= group + 7'd1;
              end else begin
                state <= SELECT;
                word <= word + 3'd1;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // write data is held in a register from the compute cycle
  logic hold_clk;

  cell_clock_gate u_hold_gate (
    .clk(clk),
    .enable(state == COMPUTE),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_data <= new_word;
    unresolved_group <= group;
  end

  assign pass_active = state != IDLE;

endmodule
