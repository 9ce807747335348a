module dory_down_list
  import ecmp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           down_valid,
  input  logic [NEXT_HOP_W-1:0]          down_next_hop,
  input  logic                           add,
  input  logic                           remove,
  input  logic [NEXT_HOP_W-1:0]          op_next_hop,
  input  logic                           read_entry,
  input  logic [4:0]                     read_index,
  output logic [17:0]                    read_data,
  input  logic                           copy_grant,
  output logic                           copy_request,
  output logic [4:0]                     copy_index,
  output logic [16:0]                    copy_entry,
  output logic                           copies_clean,
  output logic [DOWN_ENTRIES-1:0]        entry_valid,
  output logic [DOWN_ENTRIES*NEXT_HOP_W-1:0] entry_next_hop,
  output logic                           changed,
  input  logic                           clear_overflow,
  input  logic                           clear_refused,
  output logic                           overflow,
  output logic                           refused,
  output logic [5:0]                     valid_count
);

  // event port register
  logic                  event_valid;
  logic [NEXT_HOP_W-1:0] event_next_hop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= down_valid;
    end
    event_next_hop <= down_next_hop;
  end

  logic [NEXT_HOP_W-1:0]   next_hop [DOWN_ENTRIES];
  logic [DOWN_ENTRIES-1:0] flag;
  logic [DOWN_ENTRIES-1:0] dirty;

  for (genvar k = 0; k < DOWN_ENTRIES; k++) begin : g_view
    assign entry_next_hop[NEXT_HOP_W*k +: NEXT_HOP_W] = next_hop[k];
  end

  // matches are compared a cycle ahead against the list, then corrected for the entries
  // that the previous cycle inserted, to keep the comparators out of the update loop
  logic                    apply_valid;
  logic [NEXT_HOP_W-1:0]   apply_next_hop;
  logic [DOWN_ENTRIES-1:0] apply_early_match;
  logic [DOWN_ENTRIES-1:0] op_early_match;
  logic                    apply_same_last;
  logic                    apply_same_op_last;
  logic                    op_same_last;
  logic                    apply_same_op;
  logic [DOWN_ENTRIES-1:0] event_inserted;
  logic [DOWN_ENTRIES-1:0] op_inserted;
  logic [DOWN_ENTRIES-1:0] event_match;
  logic [DOWN_ENTRIES-1:0] op_match;
  logic                    same_hop;
  logic                    first_found;
  logic                    second_found;
  logic [4:0]              first_free;
  logic [4:0]              second_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= event_valid;
    end
    apply_next_hop <= event_next_hop;
    for (int k = 0; k < DOWN_ENTRIES; k++) begin
      apply_early_match[k] <= entry_valid[k] && next_hop[k] == event_next_hop;
      op_early_match[k] <= entry_valid[k] && next_hop[k] == op_next_hop;
    end
    apply_same_last <= event_next_hop == apply_next_hop;
    apply_same_op_last <= event_next_hop == op_next_hop;
    op_same_last <= op_next_hop == apply_next_hop;
    apply_same_op <= event_next_hop == op_next_hop;
  end

  assign same_hop = apply_same_op;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_free = '0;
    second_free = '0;
    for (int k = 0; k < DOWN_ENTRIES; k++) begin
      event_match[k] = entry_valid[k] && (apply_early_match[k] || (event_inserted[k] && apply_same_last)
                                          || (op_inserted[k] && apply_same_op_last));
      // register operations come several cycles apart, so an operation never meets its own insert
      op_match[k] = entry_valid[k] && (op_early_match[k] || (event_inserted[k] && op_same_last));
      if (!entry_valid[k]) begin
        if (first_found && !second_found) begin
          second_found = 1'b1;
          second_free = 5'(k);
        end
        if (!first_found) begin
          first_found = 1'b1;
          first_free = 5'(k);
        end
      end
    end
  end

  // an event goes ahead of a register add in the same cycle
  logic event_insert;
  logic event_drop;
  logic op_insert;
  logic op_drop;
  logic [4:0] op_slot;
  logic op_remove;
  logic op_refuse;

  assign event_insert = apply_valid && !(|event_match) && first_found;
  assign event_drop = apply_valid && !(|event_match) && !first_found;
  assign op_insert = add && !(|op_match) && !(apply_valid && same_hop)
                     && (event_insert ? second_found : first_found);
  assign op_drop = add && !(|op_match) && !(apply_valid && same_hop) && !op_insert;
  assign op_slot = event_insert ? second_free : first_free;
  assign op_remove = remove && (|(op_match & ~flag)) && !(apply_valid && same_hop);
  assign op_refuse = remove && (|op_match) && !op_remove;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      flag <= '0;
      dirty <= '0;
      overflow <= 1'b0;
      refused <= 1'b0;
    end else begin
      for (int k = 0; k < DOWN_ENTRIES; k++) begin
        logic event_here;
        logic op_here;
        logic remove_here;
        event_here = event_insert && first_free == 5'(k);
        op_here = op_insert && op_slot == 5'(k);
        remove_here = op_remove && op_match[k];
        if (event_here || op_here) begin
          entry_valid[k] <= 1'b1;
        end else if (remove_here) begin
          entry_valid[k] <= 1'b0;
        end
        if (event_here || op_here || (apply_valid && event_match[k]) || (add && op_match[k])) begin
          flag[k] <= 1'b1;
        end else if (remove_here || (read_entry && read_index == 5'(k))) begin
          flag[k] <= 1'b0;
        end
        if (event_here || op_here || remove_here) begin
          dirty[k] <= 1'b1;
        end else if (copy_grant && copy_index == 5'(k)) begin
          dirty[k] <= 1'b0;
        end
      end
      if (event_drop || op_drop) begin
        overflow <= 1'b1;
      end else if (clear_overflow) begin
        overflow <= 1'b0;
      end
      if (op_refuse) begin
        refused <= 1'b1;
      end else if (clear_refused) begin
        refused <= 1'b0;
      end
    end
  end

  // stored next hops
  for (genvar k = 0; k < DOWN_ENTRIES; k++) begin : g_entry
    logic entry_clk;
    logic event_here;
    logic op_here;

    assign event_here = event_insert && first_free == 5'(k);
    assign op_here = op_insert && op_slot == 5'(k);

    cell_clock_gate u_gate (
      .clk(clk),
      .enable(event_here || op_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [NEXT_HOP_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= event_here ? apply_next_hop : op_next_hop;
    end

    assign next_hop[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_inserted <= '0;
      op_inserted <= '0;
    end else begin
      for (int k = 0; k < DOWN_ENTRIES; k++) begin
        event_inserted[k] <= event_insert && first_free == 5'(k);
        op_inserted[k] <= op_insert && op_slot == 5'(k);
      end
    end
  end

  assign changed = event_insert || op_insert || op_remove;
  assign read_data = {flag[read_index], entry_valid[read_index], entry_valid[read_index] ? next_hop[read_index] : 16'h0000};

  // copy writes, lowest dirty entry first
  // The request and index are registered and offer a change an edge late. The arbiter
  // leaves three edges after every grant, so the cleared flag is seen before the next one.
  logic [4:0] lowest_dirty;

  always_comb begin
    lowest_dirty = '0;
    for (int k = DOWN_ENTRIES - 1; k >= 0; k--) begin
      if (dirty[k]) begin
        lowest_dirty = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
      copy_index <= '0;
    end else begin
      copy_request <= |dirty;
      copy_index <= lowest_dirty;
    end
  end

  assign copy_entry = {entry_valid[copy_index], next_hop[copy_index]};
  assign copies_clean = !(|dirty);

  function automatic logic [4:0] half_count(input logic [DOWN_ENTRIES/2-1:0] valid);
    logic [4:0] sum;
    sum = '0;
    for (int k = 0; k < DOWN_ENTRIES / 2; k++) begin
      sum = sum + {4'd0, valid[k]};
    end
    return sum;
  endfunction

  // The count is summed in two registered halves to keep its adder tree off the status read.
  // It follows a change two edges late.
  logic [4:0] valid_low;
  logic [4:0] valid_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_low <= '0;
      valid_high <= '0;
      valid_count <= '0;
    end else begin
      valid_low <= half_count(entry_valid[DOWN_ENTRIES/2-1:0]);
      valid_high <= half_count(entry_valid[DOWN_ENTRIES-1:DOWN_ENTRIES/2]);
      valid_count <= {1'b0, valid_low} + {1'b0, valid_high};
    end
  end

endmodule
