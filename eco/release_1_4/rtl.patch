--- a/rtl/error_event.sv
+++ b/rtl/error_event.sv
@@ -19,7 +19,7 @@
 
     output logic        cnt_checked,
     output logic [5:0]  cnt_errors,
-    output logic        cnt_lost
+    output logic [2:0]  cnt_lost
 );
 
     // balanced adder tree of the set bits
@@ -236,15 +236,12 @@
         end
     end
 
-    // Lost records leave as one pulse a cycle. Bursts beyond the twelfth of a
-    // window (at most four, all at G = 0) are counted from the scan register
-    // in the cycle after it is loaded, and wait in lost_waiting. It saturates
-    // at 63, which takes a FIFO kept full across 16 such windows in a row.
+    // Lost records are counted in the cycle after they are found. Bursts
+    // beyond the twelfth of a window (at most four, all at G = 0) are counted
+    // from the scan register in the cycle after it is loaded.
     logic       scan_loaded;
     logic [5:0] burst_count;
     logic [2:0] lost_beyond;
-    logic [5:0] lost_waiting;
-    logic [6:0] lost_total;
 
     assign burst_count = count_ones(first_left);
 
@@ -259,15 +256,11 @@
         end
     end
 
-    assign lost_total = 7'(lost_waiting) + 7'(record_valid && wr_full) + 7'(lost_beyond);
-
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            lost_waiting <= '0;
-            cnt_lost     <= 1'b0;
+            cnt_lost <= '0;
         end else begin
-            lost_waiting <= lost_total > 7'd64 ? 6'd63 : (lost_total == '0 ? 6'd0 : 6'(lost_total - 7'd1));
-            cnt_lost     <= lost_total != '0;
+            cnt_lost <= lost_beyond + 3'(record_valid && wr_full);
         end
     end
 
--- a/rtl/epm_lane.sv
+++ b/rtl/epm_lane.sv
@@ -70,7 +70,7 @@
     logic         cnt_drop_unconf;
     logic         cnt_checked;
     logic [5:0]   cnt_errors;
-    logic         cnt_lost;
+    logic [2:0]   cnt_lost;
 
     lane_ctrl u_ctrl (
         .lane_clk         (lane_clk),
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -36,7 +36,7 @@
     input  logic         cnt_drop_unconf,
     input  logic         cnt_checked,
     input  logic [5:0]   cnt_errors,
-    input  logic         cnt_lost
+    input  logic [2:0]   cnt_lost
 );
 
     // A set is {enable, gap, levels}.
@@ -403,7 +403,7 @@
     logic        drop_unconf_in;
     logic        checked_in;
     logic [5:0]  errors_in;
-    logic        lost_in;
+    logic [2:0]  lost_in;
     logic [31:0] counters [9];
 
     always_ff @(posedge lane_clk) begin
@@ -415,7 +415,7 @@
             drop_busy_in    <= 1'b0;
             drop_unconf_in  <= 1'b0;
             checked_in      <= 1'b0;
-            lost_in         <= 1'b0;
+            lost_in         <= 3'd0;
         end else begin
             accepted_in     <= cnt_accepted;
             drop_parity_in  <= cnt_drop_parity;
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -226,15 +226,17 @@
         end
     end
 
+    // The take clears the pending bit in the cycle that captures the set, so
+    // an apply in that cycle stays pending and is sent by the next push.
+    assign push_take = push_start ? (5'd1 << push_next) : 5'd0;
+
     // Flag pulses
     always_ff @(posedge ring_clk) begin
         if (!ring_rst_n) begin
-            push_take      <= 5'd0;
             push_done      <= 4'd0;
             push_resend    <= 1'b0;
             ring_was_ready <= 1'b0;
         end else begin
-            push_take      <= push_start ? (5'd1 << push_next) : 5'd0;
             push_done      <= (push_open && ring_ready && (push_ack_seen == push_toggle) && !push_target[2])
                               ? (4'd1 << push_target[1:0]) : 4'd0;
             push_resend    <= ring_ready && !ring_was_ready;
