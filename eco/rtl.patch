--- a/rtl/batting_epm.sv
+++ b/rtl/batting_epm.sv
@@ -203,6 +203,7 @@
     logic [3:0][63:0]            op_data;
     logic [3:0]                  rec_taken;
     logic [3:0][RECORD_BITS-1:0] rec_data;
+    logic [3:0][2:0]             saturated;
 
     table_engine u_engine0 (
         .clk        (core_clk),
@@ -217,6 +218,7 @@
         .op_wdata   (op_wdata[0]),
         .op_done    (op_done[0]),
         .op_data    (op_data[0]),
+        .saturated  (saturated[0]),
         .rec_taken  (rec_taken[0]),
         .rec_data   (rec_data[0])
     );
@@ -234,6 +236,7 @@
         .op_wdata   (op_wdata[1]),
         .op_done    (op_done[1]),
         .op_data    (op_data[1]),
+        .saturated  (saturated[1]),
         .rec_taken  (rec_taken[1]),
         .rec_data   (rec_data[1])
     );
@@ -251,6 +254,7 @@
         .op_wdata   (op_wdata[2]),
         .op_done    (op_done[2]),
         .op_data    (op_data[2]),
+        .saturated  (saturated[2]),
         .rec_taken  (rec_taken[2]),
         .rec_data   (rec_data[2])
     );
@@ -268,6 +272,7 @@
         .op_wdata   (op_wdata[3]),
         .op_done    (op_done[3]),
         .op_data    (op_data[3]),
+        .saturated  (saturated[3]),
         .rec_taken  (rec_taken[3]),
         .rec_data   (rec_data[3])
     );
@@ -379,7 +384,8 @@
         .thr_err      (thr_err),
         .thr_len      (thr_len),
         .hold_index   (hold_index),
-        .hold_data    (hold_data)
+        .hold_data    (hold_data),
+        .saturated    (saturated)
     );
 
     // =========================================================================
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -51,7 +51,10 @@
     output logic [31:0]       thr_err,
     output logic [5:0]        thr_len,
     output logic [2:0]        hold_index,
-    input  logic [31:0]       hold_data
+    input  logic [31:0]       hold_data,
+
+    // table saturation flags, bit 3L+T
+    input  logic [11:0]       saturated
 );
 
     localparam int REQUEST_TIMEOUT = 60;
@@ -325,12 +328,14 @@
     logic       stat_fire;
     logic       hold_fire;
     logic       at_once;
+    logic       flags_read;
 
     assign op_kind_next = (operation == 2'd3) ? 2'd2 : operation;
     assign op_fire      = take && (operation != 2'd2) && (table_index != 2'd3 || operation == 2'd1);
     assign stat_fire    = take && (operation == 2'd2) && (index[7:4] == 4'd0);
     assign hold_fire    = take && (operation == 2'd2) && (index[7:3] == 5'b10000) && (index[2:0] != 3'd7);
     assign at_once      = take && !op_fire && !stat_fire && !hold_fire;
+    assign flags_read   = (operation == 2'd2) && (index == 8'h87);
 
     always_ff @(posedge core_clk) begin
         if (!core_rst_n) begin
@@ -413,7 +418,8 @@
                 finish_data = {32'd0, hold_data_in};
             end
             default: begin
-                finish = at_once;
+                finish      = at_once;
+                finish_data = {52'd0, flags_read ? saturated : 12'd0};
             end
         endcase
     end
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -36,7 +36,7 @@
     input  logic             push_resend
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4550_4D01;
+    localparam logic [31:0] ID_VALUE = 32'h4550_4D02;
 
     localparam logic [7:0] ADDR_ID        = 8'h00;
     localparam logic [7:0] ADDR_APPLY     = 8'h01;
--- a/rtl/table_engine.sv
+++ b/rtl/table_engine.sv
@@ -21,6 +21,7 @@
     input  logic [63:0]            op_wdata,
     output logic                   op_done,
     output logic [63:0]            op_data,
+    output logic [2:0]             saturated,
 
     // record tap
     output logic                   rec_taken,
@@ -405,6 +406,40 @@
         end
     end
 
+    // =========================================================================
+    // Saturation flags
+    // =========================================================================
+
+    // A record's write cycle sets the flag of each table whose entry it leaves
+    // at saturation. The terms are taken from the read word, beside the
+    // increment, to keep the SRAM-to-flag path short. A histogram entry ends
+    // at 2^32 - 1 when it was read at 2^32 - 2 or above. A pattern entry has
+    // stopped after the update when its low word was read at 2^32 - 2 or
+    // above, or when its high word plus the addend reaches 2^32 - 1, which
+    // needs the high word's bits 31 to 5 all set, as the addend is below 32.
+    logic [2:0] saturating;
+    logic [2:0] clearing;
+    logic       spread_ends;
+
+    assign spread_ends = (&spread_word[31:5]) & (spread_low[5] | (&spread_low[4:0]));
+    assign saturating  = {(&first_word[31:1]) | spread_ends, &spacing_rdata[31:1], &burst_rdata[31:1]};
+
+    // The last step of a clear clears the flags of its tables, because only
+    // then is every entry of those tables below saturation.
+    assign clearing = (slot_complete && op_kind_held == KIND_CLEAR) ? table_mask : 3'b000;
+
+    // A reset sets every flag: the tables keep their contents through a
+    // core reset and are unknown after power-up, so a flag reads clear only
+    // once its table has been cleared.
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            saturated <= 3'b111;
+        else if (slot_write && slot_record)
+            saturated <= saturated | saturating;
+        else
+            saturated <= saturated & ~clearing;
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n)
             rec_taken <= 1'b0;
