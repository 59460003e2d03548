--- a/tests/unit/error_event_tb.sv
+++ b/tests/unit/error_event_tb.sv
@@ -21,7 +21,7 @@
     logic        wr_full = 1'b0;
     logic        cnt_checked;
     logic [5:0]  cnt_errors;
-    logic        cnt_lost;
+    logic [2:0]  cnt_lost;
 
     always #0.4517 clk = !clk;
 
@@ -105,7 +105,7 @@
                 end
                 records_seen++;
             end
-            if (cnt_lost) lost_seen++;
+            lost_seen += int'(cnt_lost);
             if (cnt_checked) begin
                 checked_seen++;
                 errors_seen += int'(cnt_errors);
@@ -185,7 +185,7 @@
 
         records_skipped += expected.size();
         if (records_skipped + expected_lost != lost_seen) begin
-            $display("lost pulses %0d, want %0d", lost_seen, records_skipped + expected_lost);
+            $display("records counted lost %0d, want %0d", lost_seen, records_skipped + expected_lost);
             errors++;
         end
         if (checked_seen != windows_sent || errors_seen != expected_errors) begin
--- a/tests/unit/fifo_balance_tb.sv
+++ b/tests/unit/fifo_balance_tb.sv
@@ -32,7 +32,7 @@
     logic        wr_full;
     logic        cnt_checked;
     logic [5:0]  cnt_errors;
-    logic        cnt_lost;
+    logic [2:0]  cnt_lost;
 
     logic        evt_valid;
     logic [25:0] evt_data;
@@ -121,18 +121,15 @@
     // Totals
     // =========================================================================
 
-    // Lost pulses are summed as lane_ctrl sums status word 8, and records
+    // Lost counts are summed as lane_ctrl sums status word 8, and records
     // taken as lane_merge counts them.
     int made = 0;
     int taken = 0;
     int lost = 0;
-    int backlog_peak = 0;
 
     always @(posedge lane_clk) begin
-        if (lane_rst_n === 1'b1 && cnt_lost === 1'b1)
-            lost++;
-        if (lane_rst_n === 1'b1 && int'(u_events.lost_waiting) > backlog_peak)
-            backlog_peak = int'(u_events.lost_waiting);
+        if (lane_rst_n === 1'b1)
+            lost += int'(cnt_lost);
     end
 
     always @(posedge core_clk) begin
@@ -191,12 +188,12 @@
             @(posedge core_clk);
     endtask
 
-    // The FIFO, the receive queue and the lost backlog all empty within
-    // 200 core cycles of the last window.
+    // The FIFO and the receive queue both empty within 200 core cycles of
+    // the last window.
     task automatic check_balance(input string label);
         #(200 * 2 * CORE_HALF);
-        $display("CASE %s: %0d records made, %0d taken, %0d lost, lost backlog peak %0d",
-                 label, made, taken, lost, backlog_peak);
+        $display("CASE %s: %0d records made, %0d taken, %0d lost",
+                 label, made, taken, lost);
         if (taken + lost != made) begin
             $display("FAIL %s: %0d records made, %0d taken, %0d lost, %0d neither taken nor counted lost",
                      label, made, taken, lost, made - taken - lost);
@@ -205,7 +202,6 @@
         made = 0;
         taken = 0;
         lost = 0;
-        backlog_peak = 0;
     endtask
 
     // =========================================================================
@@ -221,13 +217,14 @@
         core_pin = 1'b1;
         #(100 * 2 * CORE_HALF);
 
-        // Records drain at the table rate, 5.4 a window, above the four a
-        // window that the backlog of lost pulses can grow by.
+        // Records drain at the table rate, 5.4 a window, and 10.6 a window
+        // are lost.
         send_windows(WINDOWS);
         check_balance("table rate");
 
         // A clear of all three tables alternates with records, which then
-        // drain at 2.7 a window for 1,024 ns, and the backlog grows.
+        // drain at 2.7 a window for 1,024 ns, so that more than one record a
+        // lane cycle is lost.
         fork
             send_windows(WINDOWS);
             begin
