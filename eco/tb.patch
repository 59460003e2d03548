--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,6 +25,15 @@
 expected state that every check reads, so random traffic is checked without
 precomputed answers.
 
+The model keeps the twelve saturation flags of section 6.2 as well. Every
+flag is set at power-up and at each core reset, a completed clear clears the
+flags of its tables, and a record sets the flag of each table whose entry it
+leaves at saturation, also in runs that do not score record counts. A table
+that has not been cleared since the last core reset therefore has its flag
+set whatever it holds, and every flag can be predicted in every run. A read of
+counter index 0x87 is compared with all twelve flags and with 0 in bits 63:12.
+Successive reads name lanes 0 to 3 in turn, because the lane field is ignored.
+
 Firmware access goes through a ring driver that builds 7-byte packets and a
 monitor that follows every byte through the quad. The monitor requires each
 byte 4 ring cycles after it went in, with idle bytes unchanged, the hop count
@@ -37,50 +46,68 @@
 =======
 
 Each run is selected by ``+test=NAME``. The runs and what they check are listed
-below. Times were measured on the RTL with Verilator 5.046 and the clock gate
-model of ``tb/cells``, one run at a time. Wall times vary by up to 0.7 s with
-the load of the machine.
+below. Times were measured on the release 1.2 RTL with Verilator 5.046 and
+the clock gate model of ``tb/cells``, one run at a time, while an 8-thread
+build ran on the same machine. Wall times vary by up to 0.7 s with the load of
+the machine.
 
 =================== =================================================================== ========= ======
 Run                 Checks                                                              Simulated Wall
 =================== =================================================================== ========= ======
 ``workload``        800 back-to-back windows a lane with DFE error propagation, all     50 us     2.7 s
                     counters, length entries, sampled spacing and pattern entries,
-                    summary, no drop for want of a detector, throughput figure
-``table_rate``      16 records in 36 lane cycles on every lane, none lost, every record 35 us     2.1 s
-                    counted once, table writes and reads among waiting records, then
-                    overload where records taken and lost add up
-``window_edges``    errors at decisions 8 and 39 and across windows, gap G and G + 1,   45 us     2.9 s
-                    16 bursts at G = 0, errors outside the checked 32, tied metrics
-``tables``          table write and read, single and full clears, two records after a   37 us     2.1 s
+                    summary, no drop for want of a detector, throughput figure, no flag
+``table_rate``      16 records in 36 lane cycles on every lane, none lost, every record 35 us     1.9 s
+                    counted once, table writes and reads among waiting records, no
+                    flag, then overload where records taken and lost add up
+``window_edges``    errors at decisions 8 and 39 and across windows, gap G and G + 1,   45 us     2.4 s
+                    16 bursts at G = 0, errors outside the checked 32, tied metrics,
+                    no flag
+``tables``          table write and read, single and full clears, two records after a   71 us     3.9 s
                     clear read back 2, histogram saturation, pattern words stopping
-                    together from either word
-``lane_reset``      each lane reset alone in mid-traffic, status read in reset aborts,  35 us     2.7 s
+                    together from either word, table writes of all ones and one below
+                    setting no flag, flags kept by a write below saturation, each of
+                    the twelve flags set alone by one record and cleared by a clear of
+                    its table, a pattern clear and a clear of all three tables while
+                    records meet saturated entries of every table (pattern entry 255
+                    among them)
+``lane_reset``      each lane reset alone in mid-traffic, status read in reset aborts,  46 us     2.8 s
                     read at release returns its own result, set restored and used by
                     the first window, stopped lane clock aborts and its late answer is
                     discarded, read 6 ns after a reset ends waits for the flush, read
                     opened while a late answer is owed, second reset three cycles
-                    after release with no record lost afterwards
-``core_ring_reset`` 3 ns core reset during a clear aborts it, reads across a core reset 37 us     2.2 s
+                    after release with no record lost afterwards, flags kept by every
+                    lane reset, index 0x87 answered while the named lane is in reset
+                    and as its reset ends
+``core_ring_reset`` 3 ns core reset during a clear aborts it, reads across a core reset 49 us     3.0 s
                     return their own result, set restored after a core reset, ring
                     reset during a clear, first request after it answered by its own
-                    result, ring registers and lane sets back to reset values
-``level_change``    shadow writes and APPLY during back-to-back windows, every window   45 us     2.6 s
+                    result, ring registers and lane sets back to reset values, every
+                    flag set by a core reset in mid-traffic and in the first read
+                    after it, saturated entries kept, flags of a clear cut by a ring
+                    reset cleared, flags kept by a ring reset in mid-traffic and read
+                    as the first request after it
+``level_change``    shadow writes and APPLY during back-to-back windows, every window   45 us     2.7 s
                     decoded wholly with set A or set B, no set B before APPLY, two
-                    sets pushed back to back with a 20 ns core clock
-``broken_windows``  parity errors at beats 0, 5 and 11, missing beats, early starts,    36 us     2.0 s
+                    sets pushed back to back with a 20 ns core clock, no flag
+``broken_windows``  parity errors at beats 0, 5 and 11, missing beats, early starts,    36 us     2.1 s
                     stray beats, a detector freed and taken in one cycle, unconfigured
-                    and disabled lanes, every counter of section 3.1
-``fifo_full``       16 bursts a window while clears hold three table engines, records   21 us     1.1 s
-                    taken plus lost equal records formed, none doubled
-``snapshot_alarm``  holding registers over three intervals, shadow and active           21 us     1.1 s
+                    and disabled lanes, every counter of section 3.1, every flag set
+                    by a core reset
+``fifo_full``       16 bursts a window while clears hold three table engines, records   22 us     1.3 s
+                    taken plus lost equal records formed, none doubled, flags of the
+                    three lanes cleared in traffic clear and a pattern flag kept
+``snapshot_alarm``  holding registers over three intervals, shadow and active           21 us     1.2 s
                     thresholds, alarm at and above the error threshold and at the
-                    length threshold, alarm low in the cycle after a snapshot
-``ring``            reset values, read-write and read-only registers, unmapped          24 us     1.3 s
-                    addresses, other quads' hop counts, a cut packet, REQUEST while
-                    busy rejected, counter indexes outside the map
-``vectors``         eight cases of tests/cases back to back against the vector files    76 us     4.1 s
-total                                                                                   462 us    26.6 s
+                    length threshold, alarm low in the cycle after a snapshot, every
+                    flag set with no clear since power-up
+``ring``            reset values, read-write and read-only registers, ID 0x4550_4D02,   25 us     1.4 s
+                    unmapped addresses, other quads' hop counts, a cut packet, REQUEST
+                    while busy rejected, counter indexes outside the map (0x88 among
+                    them), flags after power-up and after a clear of lane 0
+``vectors``         nine cases of tests/cases back to back against the vector files,    82 us     4.8 s
+                    flags of ``saturation_flags`` added to those before it
+total                                                                                   527 us    30.3 s
 =================== =================================================================== ========= ======
 
 The workload prints ``FIGURE lane_checked_per_cycle``, the least over the four
@@ -104,17 +131,25 @@
   window at which APPLY takes effect (the ``level_change`` run covers it)
 * clearing of the sticky lane-reset bit, because no ring register sends
   configuration word 6
-* a snapshot while records are in flight, or a record that meets a clear in
-  progress
+* a snapshot while records are in flight, or the counts of a record that
+  meets a clear in progress (the flags it leaves are checked)
 * the exact cycle in which a reset ends, which the bench cannot see, so the
   release of a lane or core reset is swept over several offsets around the
-  arrival of a request
+  arrival of a request, for index 0x87 as for other requests
+* the cycle in which a flag is set or cleared, because a read of index 0x87
+  is not taken while a clear runs and the bench cannot see when a record
+  reaches its table. Flags are read only where every record still in flight
+  leaves them as they are.
+* near misses of saturation one or two counts short, outside the
+  ``saturation_flags`` case of the vectors run
 
 4. Broken copies
 ================
 
 Each check was seen to fail on a copy of the RTL with one change, built under
 ``build/tb/broken``. The changes and the first failing check are listed below.
+The last five copies were made of the release 1.2 RTL (the frozen RTL with the
+patches of ``eco/``) and built outside the repository.
 
 ============= ==================================================================== ====================== ======================================================
 Copy          Change                                                               Run                    First failing check
@@ -138,6 +173,16 @@
 one_credit    one initial credit instead of four (``table_engine``)                table_rate             lane 0 records lost 0x340, expected 0
 alarm_equal   alarm at the error threshold, not above it (``lane_merge``)          snapshot_alarm         alarm high at 40 errors, threshold 40
 x_alarm       alarm register without reset (``lane_merge``)                        x_check_tb             alarm unknown after reset
+release_1_1   the release 1.1 RTL, ID 0x4550_4D01 and no flags                     every run              register 0x00 is 0x45504d01, expected 0x45504d02
+flag_swap     length and spacing flags of lane 1 swapped (``batting_epm``)         lane_reset, tables,    flags before the lane resets is 0xf09, expected 0xf11
+                                                                                   vectors
+flag_reset    the core reset clears the flags instead of setting them              ring, snapshot_alarm,  flags after power-up is 0x0, expected 0xfff
+              (``table_engine``)                                                   broken_windows,
+                                                                                   core_ring_reset
+clear_mask    a clear of one table clears all three flags of its lane              tables                 flags after a clear of the spacing table of lane 1 is
+              (``table_engine``)                                                                          0x0, expected 0x28
+flag_early    a length entry read at 2\ :sup:`32` - 4 sets the flag                vectors                flags after the vector cases is 0xacf, expected 0x88f
+              (``table_engine``)
 ============= ==================================================================== ====================== ======================================================
 
 5. Mutants
@@ -211,6 +256,33 @@
                                                                        used.
 ===== ====== ========================================================= ======================================================================
 
+The release 1.2 bench was judged by ``signoff run
+signoff/batting_epm_eco.toml --only lock,design,bench,mutants,coverage -j 4``
+after ``make eco-sources``. Its results are listed below. No mutant of the
+default draw falls in the flag logic. The draw of ``--seed 7`` has one there
+(a constant bit of the clear mask inverted, so that every idle slot of the
+engine of lane 2 clears its burst-length flag), which the ``snapshot_alarm``
+run catches.
+
+============================ ===================================== =========================================================
+Item                         Default draw                          ``--seed 7``
+============================ ===================================== =========================================================
+bench                        12 of 12 runs pass                    not run
+coverage                     lines 100 % (1117 of 1117), branches  not run
+                             99.6 % (473 of 475)
+mutants, all                 29 of 30 caught, survivor 2           27 of 30 caught, survivors 10, 22, 23 (1 set aside)
+mutants, control             19 of 20 caught (3 equivalent),       19 of 20 caught (2 equivalent), survivor 106
+                             survivor 100
+============================ ===================================== =========================================================
+
+Survivors 2 and 100 of the default draw are top mutants 2 and 99 above, with
+the same reasons. The ``--seed 7`` survivors lie in logic that release 1.2
+does not change (``reset_sync`` of lane 3, ``window_buffer``, ``ref_detector``
+and the dispatch in ``ring_bridge``) and were not analysed further. Survivor
+106 sends a table write to table 3 to the engine instead of completing it at
+once. The ``tables`` run still sees result 0 and no entry written, so only the
+completion time changes, which is not specified.
+
 6. Running
 ==========
 
@@ -223,8 +295,14 @@
                                         in ``build/tb``
 ``make -f tb/tb.mk xcheck``             the four-state check under Icarus
 ``build/tb/obj/bench +test=ring``       one run
+``make eco-sources``                    writes the release 1.2 bench, RTL and model
+                                        under ``build/batting_epm_eco/src``, which
+                                        ``signoff/batting_epm_eco.toml`` runs
 ======================================= =============================================
 
+The targets of ``tb/tb.mk`` build the release 1.1 bench on the release 1.1
+RTL, also in the patched copy, because they read the frozen ``design.json``.
+
 7. Four-state check
 ===================
 
--- a/tb/batting_epm_tb.sv
+++ b/tb/batting_epm_tb.sv
@@ -27,7 +27,7 @@
     localparam bit [7:0] REG_ACT_ERR   = 8'h60;
     localparam bit [7:0] REG_ACT_LEN   = 8'h61;
 
-    localparam bit [31:0] ID_VALUE     = 32'h4550_4D01;
+    localparam bit [31:0] ID_VALUE     = 32'h4550_4D02;
 
     localparam bit [1:0] OP_TABLE_READ  = 2'd0;
     localparam bit [1:0] OP_TABLE_CLEAR = 2'd1;
@@ -50,6 +50,8 @@
     localparam int COUNT_LOST     = 8;
     localparam int COUNT_FLAGS    = 9;
 
+    localparam bit [7:0] INDEX_SATURATION = 8'h87;
+
     localparam bit [31:0] SATURATED = 32'hFFFF_FFFF;
 
     typedef bit [15:0][6:0] levels_t;
@@ -415,6 +417,9 @@
     bit [31:0]  expect_summary [7];
     bit [31:0]  expect_holding [7];
 
+    // Saturation flags, bit 3 * lane + table
+    bit [11:0]  expect_flags;
+
     // Per-lane scoring switches
     // With scoring off, framing is still counted but records are not, for
     // runs whose records depend on the moment of a reset or a level change.
@@ -422,6 +427,52 @@
     bit         lane_in_reset [4];
     int         records_made  [4];
 
+    function automatic bit entry_saturated(input int lane, input int table_id, input bit [7:0] entry);
+        case (table_id)
+            TABLE_LENGTH:  return expect_length[lane][entry] == SATURATED;
+            TABLE_SPACING: return expect_spacing[lane][entry] == SATURATED;
+            default:       return expect_low[lane][entry] == SATURATED || expect_high[lane][entry] == SATURATED;
+        endcase
+    endfunction
+
+    // A record sets the flag of each table whose entry it leaves at
+    // saturation, also an entry that was saturated before it.
+    function automatic void flag_update(input int lane, input bit [25:0] record);
+        bit [2:0][7:0] entry;
+        entry[TABLE_LENGTH]  = 8'(record[5:0]);
+        entry[TABLE_SPACING] = 8'(record[11:6]);
+        entry[TABLE_PATTERN] = record[19:12];
+        for (int t = 0; t < 3; t++)
+            if (entry_saturated(lane, t, entry[t]))
+                expect_flags[3 * lane + t] = 1'b1;
+    endfunction
+
+    // A completed clear makes its tables known and clears their flags.
+    function automatic void tables_cleared(input int lane, input int table_id);
+        for (int t = 0; t < 3; t++)
+            if (table_id == t || table_id == TABLE_ALL) begin
+                expect_flags[3 * lane + t] = 1'b0;
+                for (int e = 0; e < 256; e++)
+                    case (t)
+                        TABLE_LENGTH:  expect_length[lane][e] = '0;
+                        TABLE_SPACING: expect_spacing[lane][e] = '0;
+                        default: begin
+                            expect_low[lane][e]  = '0;
+                            expect_high[lane][e] = '0;
+                        end
+                    endcase
+            end
+        if (table_id == TABLE_ALL)
+            tables_known[lane] = 1'b1;
+    endfunction
+
+    // A core reset sets every flag and keeps the tables. A table that has
+    // not been cleared since then therefore has its flag set, whatever it
+    // holds, so every flag can be predicted.
+    function automatic void flags_core_reset();
+        expect_flags = '1;
+    endfunction
+
     function automatic void table_update(input int lane, input bit [25:0] record);
         bit [5:0] length;
         bit [5:0] spacing;
@@ -442,6 +493,7 @@
             else
                 expect_high[lane][pattern] += 32'(errors - 1);
         end
+        flag_update(lane, record);
         expect_summary[lane]++;
         expect_summary[4] += 32'(errors);
         expect_summary[5] += 32'(errors);
@@ -465,9 +517,13 @@
         records_made[lane] += count > 12 ? 12 : count;
         if (count > 12)
             expect_count[lane][COUNT_LOST] += 32'(count - 12);
-        if (score_records[lane])
-            for (int i = 0; i < count && i < 12; i++)
+        // Unscored records leave the counts alone but still meet entries
+        // that are saturated, which only a table write can have made so.
+        for (int i = 0; i < count && i < 12; i++)
+            if (score_records[lane])
                 table_update(lane, record[i]);
+            else
+                flag_update(lane, record[i]);
     endfunction
 
     // -------------------------------------------------------------------------
@@ -613,6 +669,14 @@
         #600;
     endtask
 
+    // A record reaches its table less than 100 ns after the window's last
+    // beat, and a request takes longer than that to reach the core side.
+    task automatic wait_records(input int lane);
+        while (beat_queue[lane].size() > 0)
+            @(posedge ring_clk);
+        #100;
+    endtask
+
     // -------------------------------------------------------------------------
     // Ring driver and monitor
     // -------------------------------------------------------------------------
@@ -909,12 +973,11 @@
             fail($sformatf("read of lane %0d table %0d entry %0d aborted", lane, table_id, entry));
     endtask
 
-    task automatic write_entry(input int lane, input int table_id, input int entry,
-                               input bit [31:0] low, input bit [31:0] high);
+    // A table write of the words already held in WDATA_LO and WDATA_HI
+    task automatic write_held(input int lane, input int table_id, input int entry,
+                              input bit [31:0] low, input bit [31:0] high);
         bit        aborted;
         bit [63:0] result;
-        ring_write(REG_WDATA_LO, low);
-        ring_write(REG_WDATA_HI, high);
         request(request_word(OP_TABLE_WRITE, lane, table_id, 8'(entry)), aborted, result);
         if (aborted || result != 0)
             fail($sformatf("write of lane %0d table %0d entry %0d gave %0d/0x%0h",
@@ -930,24 +993,20 @@
         endcase
     endtask
 
+    task automatic write_entry(input int lane, input int table_id, input int entry,
+                               input bit [31:0] low, input bit [31:0] high);
+        ring_write(REG_WDATA_LO, low);
+        ring_write(REG_WDATA_HI, high);
+        write_held(lane, table_id, entry, low, high);
+    endtask
+
     task automatic clear_tables(input int lane, input int table_id = TABLE_ALL);
         bit        aborted;
         bit [63:0] result;
         request(request_word(OP_TABLE_CLEAR, lane, table_id, 8'h0), aborted, result);
         if (aborted || result != 0)
             fail($sformatf("clear of lane %0d table %0d gave %0d/0x%0h", lane, table_id, aborted, result));
-        for (int e = 0; e < 256; e++) begin
-            if (table_id == TABLE_LENGTH || table_id == TABLE_ALL)
-                expect_length[lane][e] = '0;
-            if (table_id == TABLE_SPACING || table_id == TABLE_ALL)
-                expect_spacing[lane][e] = '0;
-            if (table_id == TABLE_PATTERN || table_id == TABLE_ALL) begin
-                expect_low[lane][e]  = '0;
-                expect_high[lane][e] = '0;
-            end
-        end
-        if (table_id == TABLE_ALL)
-            tables_known[lane] = 1'b1;
+        tables_cleared(lane, table_id);
     endtask
 
     // -------------------------------------------------------------------------
@@ -1100,6 +1159,28 @@
         end
     endtask
 
+    // Index 0x87 ignores the lane field, so each read names the next lane.
+    int flags_reads = 0;
+
+    task automatic read_flags(input int lane, output bit aborted, output bit [63:0] value);
+        request(request_word(OP_COUNTER, lane, 0, INDEX_SATURATION), aborted, value);
+    endtask
+
+    task automatic compare_flags(input string when, input bit aborted, input bit [63:0] value);
+        if (aborted)
+            fail($sformatf("flags read %s aborted", when));
+        else
+            expect_equal($sformatf("flags %s", when), value, 64'(expect_flags));
+    endtask
+
+    task automatic check_flags(input string when);
+        bit        aborted;
+        bit [63:0] value;
+        read_flags(flags_reads % 4, aborted, value);
+        flags_reads++;
+        compare_flags(when, aborted, value);
+    endtask
+
     // -------------------------------------------------------------------------
     // Alarm watch
     // -------------------------------------------------------------------------
@@ -1144,6 +1225,7 @@
             expect_summary[i] = '0;
             expect_holding[i] = '0;
         end
+        flags_core_reset();
     endtask
 
     task automatic power_up();
@@ -1244,6 +1326,30 @@
             send_window(lane, fixed_sample, fixed_live);
     endtask
 
+    // A window that decodes to exactly mask with the lane's set, and its records
+    function automatic int masked_records(input int lane, input bit [31:0] mask, output samples_t sample,
+                                          output decisions_t live, output bit [15:0][25:0] record);
+        bit [39:0][1:0] reference;
+        reference_model::masked_window(lane_levels[lane], mask, sample, live);
+        reference = reference_model::decode(sample, lane_levels[lane]);
+        return reference_model::make_records(reference_model::error_mask(reference, live), reference,
+                                             lane_gap[lane], record);
+    endfunction
+
+    function automatic int fixed_records(input levels_t levels, output bit [15:0][25:0] record);
+        bit [39:0][1:0] reference;
+        reference = reference_model::decode(fixed_sample, levels);
+        return reference_model::make_records(reference_model::error_mask(reference, fixed_live), reference, 2, record);
+    endfunction
+
+    function automatic bit [7:0] record_entry(input bit [25:0] record, input int table_id);
+        case (table_id)
+            TABLE_LENGTH:  return 8'(record[5:0]);
+            TABLE_SPACING: return 8'(record[11:6]);
+            default:       return record[19:12];
+        endcase
+    endfunction
+
     // Checks a lane whose split between unconfigured and accepted windows
     // depends on when its set arrived, and resynchronises the model.
     task automatic check_split(input int lane, input int windows, input int errors_each);
@@ -1317,6 +1423,7 @@
         for (int n = 0; n < 4; n++)
             check_tables(n, n == 0 ? 10 : 0);
         check_summary();
+        check_flags("after the workload");
     endtask
 
     // -------------------------------------------------------------------------
@@ -1365,6 +1472,7 @@
             check_tables(n, n == 1 ? 10 : 0);
         end
         check_summary();
+        check_flags("after records at the table rate");
 
         // above it, where records may be lost but never doubled
         for (int n = 0; n < 4; n++) begin
@@ -1470,6 +1578,7 @@
             check_tables(n, n == 2 ? 12 : 2);
         end
         check_summary();
+        check_flags("after the window edges");
     endtask
 
     // -------------------------------------------------------------------------
@@ -1554,6 +1663,7 @@
         write_entry(1, TABLE_SPACING, 0, 32'hFFFF_FFFF, 32'h0);
         write_entry(1, TABLE_PATTERN, first[0][19:12], 32'hFFFF_FFFE, 32'h0000_0005);
         write_entry(1, TABLE_PATTERN, first[1][19:12], 32'h0000_0010, 32'hFFFF_FFFD);
+        check_flags("after table writes of all ones and one below");
         for (int r = 0; r < 3; r++) begin
             send_window(1, sample[0], live[0]);
             send_window(1, sample[1], live[1]);
@@ -1570,6 +1680,106 @@
         check_tables(1, 4);
         check_counters(1);
         check_summary();
+
+        // flags of lane 1 kept by a write below saturation, then cleared
+        // one table and then all three
+        expect_equal("bench model flags after the saturating records", expect_flags, 12'h038);
+        check_flags("after the saturating records of lane 1");
+        write_entry(1, TABLE_LENGTH, first[0][5:0], 32'h5, 32'h0);
+        check_flags("after a write below saturation in a saturated entry");
+        clear_tables(1, TABLE_SPACING);
+        check_flags("after a clear of the spacing table of lane 1");
+        clear_tables(1, TABLE_ALL);
+        check_tables_flags_alone();
+        check_clears_in_traffic();
+    endtask
+
+    // Each of the twelve flags alone: an entry one below saturation, one
+    // record that saturates it, then a clear of that table.
+    task automatic check_tables_flags_alone();
+        samples_t        sample;
+        decisions_t      live;
+        bit [15:0][25:0] record;
+        bit [7:0]        entry;
+        bit [31:0]       low;
+        bit [31:0]       high;
+        bit [11:0]       alone;
+        int              lane;
+        low  = SATURATED - 1;
+        high = 32'h0;
+        ring_write(REG_WDATA_LO, low);
+        ring_write(REG_WDATA_HI, high);
+        for (int table_id = TABLE_LENGTH; table_id <= TABLE_PATTERN; table_id++)
+            for (int i = 0; i < 4; i++) begin
+                // lanes 1 and 3 stop their pattern entry by the high word
+                lane = table_id == TABLE_PATTERN ? (i < 2 ? 2 * i : 2 * i - 3) : i;
+                if (table_id == TABLE_PATTERN && i == 2) begin
+                    low  = 32'h5;
+                    high = SATURATED - 2;
+                    ring_write(REG_WDATA_LO, low);
+                    ring_write(REG_WDATA_HI, high);
+                end
+                if (masked_records(lane, 32'h0000_0700, sample, live, record) != 1)
+                    fail("a three-error window gave other than one record");
+                entry = record_entry(record[0], table_id);
+                write_held(lane, table_id, entry, low, high);
+                send_window(lane, sample, live);
+                wait_records(lane);
+                alone = '0;
+                alone[3 * lane + table_id] = 1'b1;
+                expect_equal($sformatf("bench model flags with lane %0d table %0d saturated", lane, table_id),
+                             expect_flags, alone);
+                check_flags($sformatf("with lane %0d table %0d saturated alone", lane, table_id));
+                clear_tables(lane, table_id);
+            end
+        check_flags("after each saturated table was cleared");
+    endtask
+
+    // Records keep meeting saturated entries of every table while lane 2
+    // clears its pattern table and lane 3 all three. The first record of
+    // the window is on pattern entry 255, the last entry that a clear writes.
+    task automatic check_clears_in_traffic();
+        bit [15:0][25:0] record;
+        int              tries;
+        tries = 0;
+        do begin
+            tries++;
+            void'(masked_records(0, 32'h0000_0101, fixed_sample, fixed_live, record));
+        end while (record[0][19:12] != 8'hFF && tries < 4000);
+        if (record[0][19:12] != 8'hFF)
+            fail("no window found with its first burst on pattern entry 255");
+
+        // written as all ones, so the next record sets the flag
+        ring_write(REG_WDATA_LO, SATURATED);
+        ring_write(REG_WDATA_HI, 32'h0);
+        write_held(0, TABLE_LENGTH, record_entry(record[0], TABLE_LENGTH), SATURATED, 0);
+        write_held(1, TABLE_SPACING, record_entry(record[1], TABLE_SPACING), SATURATED, 0);
+        for (int n = 2; n < 4; n++) begin
+            write_held(n, TABLE_LENGTH, record_entry(record[0], TABLE_LENGTH), SATURATED, 0);
+            write_held(n, TABLE_SPACING, record_entry(record[1], TABLE_SPACING), SATURATED, 0);
+            write_held(n, TABLE_PATTERN, 8'hFF, SATURATED, 0);
+        end
+        check_flags("after table writes of all ones");
+
+        for (int n = 0; n < 4; n++)
+            for (int w = 0; w < 180; w++) begin
+                send_fixed(n, 1);
+                send_idle(n, 12);
+            end
+        #300;
+        check_flags("in traffic on saturated entries");
+        clear_tables(2, TABLE_PATTERN);
+        check_flags("after a clear of the pattern table of lane 2 in traffic");
+        clear_tables(3, TABLE_ALL);
+        if (beat_queue[3].size() == 0)
+            fail("the clear of lane 3 ended after the record traffic");
+        wait_lanes_idle();
+        expect_equal("bench model flags after the clears in traffic", expect_flags, 12'h0D1);
+        check_flags("after clears in traffic");
+
+        // records that met the clears leave those tables' counts unknown
+        tables_known[2] = 1'b0;
+        tables_known[3] = 1'b0;
     endtask
 
     // -------------------------------------------------------------------------
@@ -1594,6 +1804,7 @@
         bit        aborted;
         bit [31:0] value;
         bit [63:0] result;
+        bit [15:0][25:0] record;
         watchdog_ns = 300000.0;
 
         programmed = tilted_levels(5);
@@ -1602,6 +1813,21 @@
         $display("BENCH signature: %0d errors with the programmed levels, %0d with the reset levels",
                  errors_programmed, errors_reset);
 
+        // flags set on every lane before its reset: length on lane 0,
+        // spacing on lane 1, pattern on lane 2 and all three on lane 3
+        clear_all_lanes();
+        void'(fixed_records(programmed, record));
+        ring_write(REG_WDATA_LO, SATURATED);
+        for (int n = 0; n < 4; n++)
+            for (int t = TABLE_LENGTH; t <= TABLE_PATTERN; t++)
+                if (n == t || n == 3)
+                    write_held(n, t, record_entry(record[0], t), SATURATED, 0);
+        for (int n = 0; n < 4; n++)
+            send_fixed(n, 2);
+        wait_lanes_idle();
+        expect_equal("bench model flags before the lane resets", expect_flags, 12'hF11);
+        check_flags("before the lane resets");
+
         for (int n = 0; n < 4; n++) begin
             int offset_ns;
 
@@ -1620,6 +1846,10 @@
             if (!aborted)
                 fail($sformatf("status read of lane %0d in reset returned 0x%0h", n, value));
 
+            // index 0x87 is answered by the core side, naming the lane in reset
+            read_flags(n, aborted, result);
+            compare_flags($sformatf("read naming lane %0d in reset", n), aborted, result);
+
             // release around the moment the next request arrives
             offset_ns = 10 * n - 20;
             fork
@@ -1698,6 +1928,21 @@
             if (aborted)
                 fail($sformatf("read of lane %0d 6 ns after its reset ended aborted", n));
             expect_equal($sformatf("lane %0d accepted, read 6 ns after its reset ended", n), value, 0);
+
+            // the same timing for index 0x87, which a lane reset leaves alone
+            lane_rst_n[n] = 1'b0;
+            lane_in_reset[n] = 1'b1;
+            frame_reset(n);
+            lane_configured[n] = 1'b0;
+            fork
+                begin
+                    #(104 + 2 * n);
+                    lane_rst_n[n] = 1'b1;
+                    lane_in_reset[n] = 1'b0;
+                end
+                read_flags(n, aborted, result);
+            join
+            compare_flags($sformatf("read naming lane %0d as its reset ends", n), aborted, result);
         end
 
         // a second reset three cycles after release
@@ -1728,6 +1973,7 @@
         wait_lanes_idle();
         for (int n = 0; n < 4; n++)
             check_counters(n, 9'h1E1);
+        check_flags("after every lane reset");
     endtask
 
     // -------------------------------------------------------------------------
@@ -1736,6 +1982,7 @@
 
     task automatic core_pulse(input real width_ns);
         core_rst_n = 1'b0;
+        flags_core_reset();
         #(width_ns);
         core_rst_n = 1'b1;
     endtask
@@ -1751,6 +1998,7 @@
         bit [63:0] result;
         bit [55:0] packet;
         int        serial;
+        bit [15:0][25:0] record;
         watchdog_ns = 300000.0;
 
         programmed = tilted_levels(5);
@@ -1760,6 +2008,16 @@
             sent[n] = 0;
         end
         pick_signature(programmed, errors_programmed, errors_reset);
+
+        // saturated entries on the signature's records, which a core reset
+        // must keep: length on lane 0, spacing and pattern on lane 2
+        clear_tables(0);
+        clear_tables(2);
+        void'(fixed_records(programmed, record));
+        ring_write(REG_WDATA_LO, SATURATED);
+        write_held(0, TABLE_LENGTH, record_entry(record[0], TABLE_LENGTH), SATURATED, 0);
+        write_held(2, TABLE_SPACING, record_entry(record[1], TABLE_SPACING), SATURATED, 0);
+        write_held(2, TABLE_PATTERN, record_entry(record[0], TABLE_PATTERN), SATURATED, 0);
         write_entry(2, TABLE_LENGTH, 40, 32'h0000_1234, 32'h0);
 
         // short core reset during an open clear, in mid-traffic
@@ -1800,6 +2058,8 @@
         wait_lanes_idle();
         for (int n = 0; n < 4; n++)
             check_split(n, sent[n], errors_programmed);
+        check_flags("after core resets and traffic");
+        check_core_reset_flags(record);
 
         // ring reset during a clear
         serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_CLEAR, 1, TABLE_ALL, 8'h0)));
@@ -1828,6 +2088,10 @@
         expect_equal("STATUS of the first request after a ring reset", status[3:0], 4'b0010);
         expect_equal("result of the first request after a ring reset", value, 32'h1234);
 
+        // the clear of lane 1 ran to its end, clearing its flags
+        tables_cleared(1, TABLE_ALL);
+        check_flags("after a ring reset during a clear of lane 1");
+
         // ring registers back to reset, and the reset set sent to the lanes
         for (int n = 0; n < 4; n++) begin
             for (int w = 0; w < 4; w++) begin
@@ -1852,6 +2116,70 @@
                 expect_equal($sformatf("lane %0d counter %0d after the reset set returned", n, i),
                              count[i], expect_count[n][i]);
         end
+
+        // ring reset in mid-traffic, and a flags read as the first request
+        check_flags("before a ring reset in traffic");
+        for (int n = 0; n < 4; n++)
+            send_fixed(n, 100);
+        #200;
+        ring_armed = 1'b0;
+        @(posedge ring_clk);
+        #2;
+        ring_rst_n = 1'b0;
+        repeat (4) @(posedge ring_clk);
+        ring_release();
+        read_flags(1, aborted, result);
+        compare_flags("first request after a ring reset in traffic", aborted, result);
+        if (beat_queue[0].size() == 0)
+            fail("the first request after the ring reset came after the traffic");
+        wait_delivered(4'hF);
+        wait_lanes_idle();
+        check_flags("after a ring reset in traffic");
+    endtask
+
+    // A core reset in traffic sets every flag, including those that a
+    // clear had just cleared, and leaves the saturated entries in the tables.
+    task automatic check_core_reset_flags(input bit [15:0][25:0] saturating);
+        bit        aborted;
+        bit [63:0] result;
+        int        answered;
+        clear_tables(3);
+        check_flags("after a clear of lane 3");
+        for (int n = 0; n < 4; n++)
+            send_fixed(n, 100);
+        #200;
+
+        // The read is written while the core side is in reset and reaches
+        // it about as the reset ends, so it aborts or returns the flags set.
+        answered = 0;
+        for (int offset = 0; offset < 4; offset++) begin
+            core_rst_n = 1'b0;
+            flags_core_reset();
+            fork
+                begin
+                    #(60 + 10 * offset);
+                    core_rst_n = 1'b1;
+                end
+                read_flags(offset, aborted, result);
+            join
+            if (!aborted) begin
+                answered++;
+                compare_flags($sformatf("first read as a core reset of %0d ns ends", 60 + 10 * offset),
+                              aborted, result);
+            end
+            if (offset == 0 && beat_queue[0].size() == 0)
+                fail("the first core reset came after the traffic");
+            #100;
+        end
+        $display("BENCH %0d of 4 flags reads across a core reset answered", answered);
+        if (answered == 0)
+            fail("no flags read across a core reset was answered");
+        wait_delivered(4'hF);
+        wait_lanes_idle();
+        check_flags("after a core reset in traffic");
+        check_entry(0, TABLE_LENGTH, record_entry(saturating[0], TABLE_LENGTH));
+        check_entry(2, TABLE_SPACING, record_entry(saturating[1], TABLE_SPACING));
+        check_entry(2, TABLE_PATTERN, record_entry(saturating[0], TABLE_PATTERN));
     endtask
 
     // -------------------------------------------------------------------------
@@ -2018,6 +2346,7 @@
         send_fixed(0, 6);
         wait_lanes_idle();
         check_counters(0, 9'h081);
+        check_flags("after the level changes");
     endtask
 
     // -------------------------------------------------------------------------
@@ -2060,6 +2389,7 @@
 
         // unconfigured: a lane reset while the core side cannot resend the set
         core_rst_n = 1'b0;
+        flags_core_reset();
         #5;
         lane_rst_n[0] = 1'b0;
         lane_in_reset[0] = 1'b1;
@@ -2120,6 +2450,7 @@
         check_tables(0, 3);
         check_tables(3, 3);
         check_summary();
+        check_flags("after broken windows and a core reset");
     endtask
 
     // -------------------------------------------------------------------------
@@ -2134,6 +2465,9 @@
         int        serial;
         bit [63:0] result;
         bit [55:0] packet;
+        samples_t        first_sample;
+        decisions_t      first_live;
+        bit [15:0][25:0] record;
         watchdog_ns = 300000.0;
 
         configure_all(tilted_sets, '{0, 0, 0, 0});
@@ -2141,10 +2475,18 @@
             score_records[n] = 1'b0;
         clear_tables(3);
 
+        // The first record of lane 3 always finds room, so a saturated
+        // pattern entry under it sets that lane's pattern flag.
+        void'(masked_records(3, 32'hAAAA_AAAA, first_sample, first_live, record));
+        write_entry(3, TABLE_PATTERN, record[0][19:12], SATURATED, 32'h0);
+
         // sixteen bursts a window, while clears hold the tables
         for (int n = 0; n < 4; n++)
             for (int w = 0; w < 80; w++)
-                send_masked(n, w % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA);
+                if (n == 3 && w == 0)
+                    send_window(n, first_sample, first_live);
+                else
+                    send_masked(n, w % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA);
         #300;
         for (int n = 0; n < 3; n++) begin
             bit [31:0] status;
@@ -2153,8 +2495,11 @@
             do
                 ring_read(REG_STATUS, status);
             while (status[0]);
+            tables_cleared(n, TABLE_ALL);
         end
         wait_lanes_idle();
+        expect_equal("bench model flags after clears in traffic", expect_flags, 12'h800);
+        check_flags("after clears of all three tables in traffic");
         pulse_snapshot();
 
         for (int n = 0; n < 4; n++) begin
@@ -2255,6 +2600,7 @@
         snapshot_alarm_fall();
         check_alarm(1'b0, "after a snapshot");
         check_holding();
+        check_flags("with no table cleared since power-up");
     endtask
 
     // -------------------------------------------------------------------------
@@ -2309,6 +2655,7 @@
         check_register(REG_ID, ID_VALUE);
         check_register(REG_ACT_ERR, 32'h0);
         check_register(REG_RESULT_LO, 32'h0);
+        check_flags("after power-up");
 
         // unmapped addresses read 0 and ignore writes
         unmapped = '{8'h0A, 8'h0F, 8'h15, 8'h17, 8'h1D, 8'h3F, 8'h45, 8'h5F, 8'h62, 8'h7F, 8'h80, 8'hFF};
@@ -2353,6 +2700,7 @@
         end while (status[0]);
         expect_equal("STATUS after the busy clear", status[3:0], 4'b1010);
         expect_length[0][9] = '0;
+        tables_cleared(0, TABLE_ALL);
         check_entry(0, TABLE_LENGTH, 9);
         ring_read(REG_STATUS, status);
         expect_equal("STATUS after an accepted request", status[3:0], 4'b0010);
@@ -2360,12 +2708,13 @@
         // counter indexes outside the map, and holding registers of any lane
         for (int i = 0; i < 4; i++) begin
             bit [7:0] indexes [4];
-            indexes = '{8'h10, 8'h7F, 8'h87, 8'hFF};
+            indexes = '{8'h10, 8'h7F, 8'h88, 8'hFF};
             request(request_word(OP_COUNTER, 1, 0, indexes[i]), aborted, result);
             expect_equal($sformatf("counter index 0x%02h", indexes[i]), {aborted, result}, 0);
         end
         request(request_word(OP_COUNTER, 3, 0, 8'h80), aborted, result);
         expect_equal("holding register 0 read with lane 3", {aborted, result}, 0);
+        check_flags("after a clear of lane 0");
         for (int n = 0; n < 4; n++)
             for (int i = 10; i < 16; i += 5) begin
                 read_counter(n, i, aborted, value);
@@ -2494,11 +2843,13 @@
     endtask
 
     task automatic run_vectors();
-        string     cases [8];
+        string     cases [9];
         bit [31:0] value [9];
+        bit [11:0] flags_before;
+        int        count;
         watchdog_ns = 300000.0;
         cases = '{"noiseless", "channel_a", "channel_b", "edges", "many_bursts",
-                  "framing", "framing_shared_beat", "saturation"};
+                  "framing", "framing_shared_beat", "saturation", "saturation_flags"};
 
         for (int n = 0; n < 4; n++) begin
             for (int w = 0; w < 4; w++)
@@ -2510,8 +2861,15 @@
         for (int i = 0; i < 7; i++)
             vector_summary[i] = '0;
         clear_all_lanes();
-        foreach (cases[c])
+        foreach (cases[c]) begin
+            flags_before = expect_flags;
             run_vector_case(cases[c]);
+        end
+
+        // Flags are sticky, so the last case adds its own to those before it.
+        read_vector_file("tests/cases/saturation_flags/flags.hex", 1, count);
+        expect_equal("bench model flags against the vectors", expect_flags, flags_before | word_file[1][11:0]);
+        check_flags("after the vector cases");
 
         // counters, against the design and against the bench model
         for (int n = 0; n < 4; n++) begin
