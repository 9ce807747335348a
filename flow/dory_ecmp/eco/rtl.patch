The top's RTL edits since release 1.2, as 'git diff a581df2 -- rtl/' writes them (make top-eco-patch). Applied in reverse to rtl/, they give the release RTL that the ECO's base is laid out from.

diff --git a/rtl/dory_bank_queue.sv b/rtl/dory_bank_queue.sv
index 4d5643f..9608a47 100644
--- a/rtl/dory_bank_queue.sv
+++ b/rtl/dory_bank_queue.sv
@@ -92,8 +92,34 @@ module dory_bank_queue
 
   assign beat_count = head_count[3*BANK +: 3];
   assign occupied = count != 4'd0 || arrived != 3'd0;
-  assign pop = occupied && !launch_free;
-  assign read_taken = !occupied && !launch_free && read_request;
+
+  // A read takes an issue edge at which the queue is empty, or the next one once it has waited
+  // READ_WAIT_EDGES issue edges, so that lookup traffic to this bank can't hold it off for good.
+  // The pop and the issue register's select see only the registered count and never the request,
+  // which comes from the far end of the strip.
+  localparam int READ_WAIT_EDGES = 16;
+
+  logic read_due;
+
+  assign read_taken = read_request && !launch_free && (!occupied || read_due);
+  assign pop = occupied && !launch_free && !read_due;
+
+  // only bank 0 serves reads
+  if (BANK == 0) begin : g_read_wait
+    logic [4:0] read_wait;
+
+    assign read_due = read_wait == 5'(READ_WAIT_EDGES);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || !read_request || read_taken) begin
+        read_wait <= '0;
+      end else if (!launch_free && !read_due) begin
+        read_wait <= read_wait + 5'd1;
+      end
+    end
+  end else begin : g_no_read
+    assign read_due = 1'b0;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -140,9 +166,8 @@ module dory_bank_queue
     .gated_clk(issue_clk)
   );
 
-  // The register loads only at a pop or a read, and the occupancy alone tells them apart.
   always_ff @(posedge issue_clk) begin
-    {issue_sig, issue_group, issue_set, issue_bucket, issue_gap} <= occupied ? entry[head] : read_op;
+    {issue_sig, issue_group, issue_set, issue_bucket, issue_gap} <= occupied && !read_due ? entry[head] : read_op;
   end
 
 endmodule
diff --git a/rtl/dory_bridge.sv b/rtl/dory_bridge.sv
index b303623..f9a4d83 100644
--- a/rtl/dory_bridge.sv
+++ b/rtl/dory_bridge.sv
@@ -92,9 +92,12 @@ module dory_bridge
             send_state <= SEND_RAISE;
           end
         end
+        // An acknowledge still high from before a fabric reset must fall before the next request.
         SEND_RAISE: begin
-          request <= 1'b1;
-          send_state <= SEND_WAIT;
+          if (!ack_fabric) begin
+            request <= 1'b1;
+            send_state <= SEND_WAIT;
+          end
         end
         SEND_WAIT: begin
           if (ack_fabric) begin
@@ -138,6 +141,7 @@ module dory_bridge
   take_state_t take_state;
   logic        request_core;
   logic        seen_low;
+  logic        cut;
 
   sync_2ff u_request_sync (
     .clk(clk),
@@ -154,15 +158,24 @@ module dory_bridge
     end
   end
 
+  // A command taken before a fabric reset still completes, but its requester is gone, so it is
+  // never acknowledged: the next request must not take that acknowledge as its own.
+  logic cut_now;
+
+  assign cut_now = cut || !core_fabric_rst_n;
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       take_state <= TAKE_IDLE;
       command <= 1'b0;
       ack <= 1'b0;
+      cut <= 1'b0;
     end else begin
       command <= 1'b0;
+      cut <= cut_now;
       case (take_state)
         TAKE_IDLE: begin
+          cut <= !core_fabric_rst_n;
           if (request_core && seen_low) begin
             command <= 1'b1;
             take_state <= TAKE_BUSY;
@@ -170,15 +183,15 @@ module dory_bridge
         end
         TAKE_BUSY: begin
           if (complete) begin
-            take_state <= TAKE_ACK;
+            take_state <= cut_now ? TAKE_IDLE : TAKE_ACK;
           end
         end
         TAKE_ACK: begin
-          ack <= 1'b1;
-          take_state <= TAKE_HOLD;
+          ack <= !cut_now;
+          take_state <= cut_now ? TAKE_IDLE : TAKE_HOLD;
         end
         default: begin
-          if (!request_core) begin
+          if (!request_core || cut_now) begin
             ack <= 1'b0;
             take_state <= TAKE_IDLE;
           end
