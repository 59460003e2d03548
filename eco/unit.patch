--- a/tests/unit/ring_bridge_tb.sv
+++ b/tests/unit/ring_bridge_tb.sv
@@ -52,6 +52,7 @@
     logic [5:0]        thr_len;
     logic [2:0]        hold_index;
     logic [31:0]       hold_data;
+    logic [11:0]       saturated = '0;
     int                failures = 0;
 
     always #(RING_HALF) ring_clk = ~ring_clk;
@@ -292,6 +293,15 @@
         end
     end
 
+    // Status reads that the bridge starts, of any lane
+    int stat_reads = 0;
+
+    always @(posedge core_clk) begin
+        if (core_rst_n === 1'b1 && (|stat_req)) begin
+            stat_reads++;
+        end
+    end
+
     // =========================================================================
     // Engine models
     // =========================================================================
@@ -411,7 +421,32 @@
         for (int index = 0; index < 7; index++) begin
             expect_result(word_of(2, 0, 0, 8'h80 + index), 64'd0, {32'd0, 32'h4800_0000 + 32'(index) * 32'd7}, "holding read");
         end
-        expect_result(word_of(2, 0, 0, 8'h87), 64'd0, 64'd0, "unknown counter");
+        // Release 1.2: index 0x87 returns the twelve saturation flags in its
+        // low bits, whatever the lane and table fields hold, and the bridge
+        // answers it alone: no engine operation and no status read. Every
+        // flag alone, all, none and random sets.
+        for (int trial = 0; trial < 16; trial++) begin
+            int stats_before;
+            if (trial < 12) begin
+                saturated = 12'(1 << trial);
+            end else if (trial == 12) begin
+                saturated = 12'hFFF;
+            end else if (trial == 13) begin
+                saturated = 12'h000;
+            end else begin
+                saturated = 12'($urandom);
+            end
+            ops_before   = engine_ops;
+            stats_before = stat_reads;
+            expect_result(word_of(2, trial % 4, (trial / 4) % 4, 8'h87), {$urandom, $urandom},
+                          {52'd0, saturated}, "flags read");
+            if (engine_ops != ops_before || stat_reads != stats_before) begin
+                $display("FAIL flags read: %0d engine operations and %0d status reads started",
+                         engine_ops - ops_before, stat_reads - stats_before);
+                failures++;
+            end
+        end
+        expect_result(word_of(2, 0, 0, 8'h88), 64'd0, 64'd0, "unknown counter");
         expect_result(word_of(2, 0, 0, 8'h20), 64'd0, 64'd0, "unknown counter");
 
         // Counter read of a lane in reset aborts
