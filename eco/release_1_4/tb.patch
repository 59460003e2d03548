--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,9 +13,10 @@
 checks it against a reference model of its own, written from the Batting-EPM
 interface document. The four lane clocks run at 903.34 ps, each with its own
 phase, the core clock at 1.0 ns and the ring clock at 10 ns, in every run. The
-``level_change`` run slows the core clock to 20 ns for one step, and the
-``lane_reset`` run stops lane clocks 0 and 3 for a while. ``scan_en`` and every
-scan input are held at 0.
+``level_change`` run slows the core clock to 20 ns for one step, and to 26 ns
+while it queues lane sets in its APPLY sweep. The ``lane_reset`` run
+stops lane clocks 0 and 3 for a while. ``scan_en`` and every scan input are
+held at 0.
 
 Each lane has a queue of beats. Its driver puts one beat on the lane pins at
 every falling edge of the lane clock and hands the same beat to the framing
@@ -48,67 +49,80 @@
 Each run is selected by ``+test=NAME``. The runs and what they check are listed
 below. Times were measured on the release 1.2 RTL with Verilator 5.046 and
 the clock gate model of ``tb/cells``, one run at a time, while an 8-thread
-build ran on the same machine. Wall times vary by up to 0.7 s with the load of
-the machine.
-
-=================== =================================================================== ========= ======
-Run                 Checks                                                              Simulated Wall
-=================== =================================================================== ========= ======
-``workload``        800 back-to-back windows a lane with DFE error propagation, all     50 us     2.7 s
-                    counters, length entries, sampled spacing and pattern entries,
-                    summary, no drop for want of a detector, throughput figure, no flag
-``table_rate``      16 records in 36 lane cycles on every lane, none lost, every record 35 us     1.9 s
-                    counted once, table writes and reads among waiting records, no
-                    flag, then overload where records taken and lost add up
-``window_edges``    errors at decisions 8 and 39 and across windows, gap G and G + 1,   45 us     2.4 s
-                    16 bursts at G = 0, errors outside the checked 32, tied metrics,
-                    no flag
-``tables``          table write and read, single and full clears, two records after a   71 us     3.9 s
-                    clear read back 2, histogram saturation, pattern words stopping
-                    together from either word, table writes of all ones and one below
-                    setting no flag, flags kept by a write below saturation, each of
-                    the twelve flags set alone by one record and cleared by a clear of
-                    its table, a pattern clear and a clear of all three tables while
-                    records meet saturated entries of every table (pattern entry 255
-                    among them)
-``lane_reset``      each lane reset alone in mid-traffic, status read in reset aborts,  46 us     2.8 s
-                    read at release returns its own result, set restored and used by
-                    the first window, stopped lane clock aborts and its late answer is
-                    discarded, read 6 ns after a reset ends waits for the flush, read
-                    opened while a late answer is owed, second reset three cycles
-                    after release with no record lost afterwards, flags kept by every
-                    lane reset, index 0x87 answered while the named lane is in reset
-                    and as its reset ends
-``core_ring_reset`` 3 ns core reset during a clear aborts it, reads across a core reset 49 us     3.0 s
-                    return their own result, set restored after a core reset, ring
-                    reset during a clear, first request after it answered by its own
-                    result, ring registers and lane sets back to reset values, every
-                    flag set by a core reset in mid-traffic and in the first read
-                    after it, saturated entries kept, flags of a clear cut by a ring
-                    reset cleared, flags kept by a ring reset in mid-traffic and read
-                    as the first request after it
-``level_change``    shadow writes and APPLY during back-to-back windows, every window   45 us     2.7 s
-                    decoded wholly with set A or set B, no set B before APPLY, two
-                    sets pushed back to back with a 20 ns core clock, no flag
-``broken_windows``  parity errors at beats 0, 5 and 11, missing beats, early starts,    36 us     2.1 s
-                    stray beats, a detector freed and taken in one cycle, unconfigured
-                    and disabled lanes, every counter of section 3.1, every flag set
-                    by a core reset
-``fifo_full``       16 bursts a window while clears hold three table engines, records   22 us     1.3 s
-                    taken plus lost equal records formed, none doubled, flags of the
-                    three lanes cleared in traffic clear and a pattern flag kept
-``snapshot_alarm``  holding registers over three intervals, shadow and active           21 us     1.2 s
-                    thresholds, alarm at and above the error threshold and at the
-                    length threshold, alarm low in the cycle after a snapshot, every
-                    flag set with no clear since power-up
-``ring``            reset values, read-write and read-only registers, ID 0x4550_4D02,   25 us     1.4 s
-                    unmapped addresses, other quads' hop counts, a cut packet, REQUEST
-                    while busy rejected, counter indexes outside the map (0x88 among
-                    them), flags after power-up and after a clear of lane 0
-``vectors``         nine cases of tests/cases back to back against the vector files,    82 us     4.8 s
-                    flags of ``saturation_flags`` added to those before it
-total                                                                                   527 us    30.3 s
-=================== =================================================================== ========= ======
+build ran on the same machine. The last four runs were timed on the release
+1.4 RTL, while a layout build ran. Wall times vary by up to 0.7 s with the load
+of the machine.
+
+===================== =================================================================== ========= ======
+Run                   Checks                                                              Simulated Wall
+===================== =================================================================== ========= ======
+``workload``          800 back-to-back windows a lane with DFE error propagation, all     50 us     2.7 s
+                      counters, length entries, sampled spacing and pattern entries,
+                      summary, no drop for want of a detector, throughput figure, no flag
+``table_rate``        16 records in 36 lane cycles on every lane, none lost, every record 35 us     1.9 s
+                      counted once, table writes and reads among waiting records, no
+                      flag, then overload where records taken and lost add up
+``window_edges``      errors at decisions 8 and 39 and across windows, gap G and G + 1,   45 us     2.4 s
+                      16 bursts at G = 0, errors outside the checked 32, tied metrics,
+                      no flag
+``tables``            table write and read, single and full clears, two records after a   71 us     3.9 s
+                      clear read back 2, histogram saturation, pattern words stopping
+                      together from either word, table writes of all ones and one below
+                      setting no flag, flags kept by a write below saturation, each of
+                      the twelve flags set alone by one record and cleared by a clear of
+                      its table, a pattern clear and a clear of all three tables while
+                      records meet saturated entries of every table (pattern entry 255
+                      among them)
+``lane_reset``        each lane reset alone in mid-traffic, status read in reset aborts,  46 us     2.8 s
+                      read at release returns its own result, set restored and used by
+                      the first window, stopped lane clock aborts and its late answer is
+                      discarded, read 6 ns after a reset ends waits for the flush, read
+                      opened while a late answer is owed, second reset three cycles
+                      after release with no record lost afterwards, flags kept by every
+                      lane reset, index 0x87 answered while the named lane is in reset
+                      and as its reset ends
+``core_ring_reset``   3 ns core reset during a clear aborts it, reads across a core reset 133 us    9.9 s
+                      return their own result, set restored after a core reset, ring
+                      reset during a clear, first request after it answered by its own
+                      result, ring registers and lane sets back to reset values, every
+                      flag set by a core reset in mid-traffic and in the first read
+                      after it, saturated entries kept, flags of a clear cut by a ring
+                      reset cleared, flags kept by a ring reset in mid-traffic and read
+                      as the first request after it; then APPLY of lane 2 and APPLY
+                      0x10 swept over 9 ring cycles across their resend after a 10 ns
+                      core reset, and a shadow write and APPLY swept over 9 ring
+                      cycles across the resend to lane 3 and to the thresholds after a
+                      ring reset, each judged by the alarm after one record of length 1
+                      and by the errors of two windows clean with the new set
+``level_change``      shadow writes and APPLY during back-to-back windows, every window   90 us     5.4 s
+                      decoded wholly with set A or set B, no set B before APPLY, two
+                      sets pushed back to back with a 20 ns core clock, no flag; then
+                      APPLY 0x10 swept over 9 ring cycles across the queued send of the
+                      thresholds behind four lanes, and lane 2's APPLY across its
+                      queued send behind lane 3 at a 26 ns core clock, judged as above
+``broken_windows``    parity errors at beats 0, 5 and 11, missing beats, early starts,    36 us     2.1 s
+                      stray beats, a detector freed and taken in one cycle, unconfigured
+                      and disabled lanes, every counter of section 3.1, every flag set
+                      by a core reset
+``fifo_full``         16 bursts a window while clears hold three table engines, records   61 us     3.5 s
+                      taken plus lost equal records formed, none doubled, flags of the
+                      three lanes cleared in traffic clear and a pattern flag kept; then
+                      640 windows of 16 bursts back to back on every lane with each
+                      lane's spacing table cleared in the traffic, length entry 1 equal
+                      to the summary, and records reached plus status word 8 equal to
+                      the records formed
+``snapshot_alarm``    holding registers over three intervals, shadow and active           21 us     1.2 s
+                      thresholds, alarm at and above the error threshold and at the
+                      length threshold, alarm low in the cycle after a snapshot, every
+                      flag set with no clear since power-up
+``ring``              reset values, read-write and read-only registers, ID 0x4550_4D02,   25 us     1.4 s
+                      unmapped addresses, other quads' hop counts, a cut packet, REQUEST
+                      while busy rejected, counter indexes outside the map (0x88 among
+                      them), flags after power-up and after a clear of lane 0
+``vectors``           nine cases of tests/cases back to back against the vector files,    82 us     4.8 s
+                      flags of ``saturation_flags`` added to those before it
+total                                                                                     695 us    42.0 s
+===================== =================================================================== ========= ======
 
 The workload prints ``FIGURE lane_checked_per_cycle``, the least over the four
 lanes of the symbols checked after the tenth window, divided by the lane cycles
@@ -142,14 +156,29 @@
   leaves them as they are.
 * near misses of saturation one or two counts short, outside the
   ``saturation_flags`` case of the vectors run
+* an APPLY that meets the resend to lanes 0 to 2 after a ring reset, because
+  the shadow write and the APPLY cannot both be executed before those sends
+  start
+* an APPLY that meets a queued lane send at the 1.0 ns core clock without a
+  reset. A send then lasts 4 ring cycles, less than the shadow write that must
+  come between the two APPLYs, so ``level_change`` slows the core clock.
+* other phases of the core clock against the ring clock. Each sweep runs at
+  the one phase that the bench sets. On the release 1.3 RTL the failing
+  offset lies 2 to 6 cycles inside the 9 swept, and where it lies 2 or 3
+  cycles in, the sweep starts with the earliest APPLY that the packets allow.
+* the APPLY sweeps of lanes 0, 1 and 3 without a reset and after a core
+  reset, and of the error threshold, which travels in the thresholds' send.
+  They are left out to keep the runs within their time.
 
 4. Broken copies
 ================
 
 Each check was seen to fail on a copy of the RTL with one change, built under
 ``build/tb/broken``. The changes and the first failing check are listed below.
-The last five copies were made of the release 1.2 RTL (the frozen RTL with the
-patches of ``eco/``) and built outside the repository.
+The five copies before the last two were made of the release 1.2 RTL (the
+frozen RTL with the patches of ``eco/``) and built outside the repository. The
+last two are the release 1.3 RTL itself, which differs from release 1.4 only
+in those two places.
 
 ============= ==================================================================== ====================== ======================================================
 Copy          Change                                                               Run                    First failing check
@@ -183,6 +212,10 @@
               (``table_engine``)                                                                          0x0, expected 0x28
 flag_early    a length entry read at 2\ :sup:`32` - 4 sets the flag                vectors                flags after the vector cases is 0xacf, expected 0x88f
               (``table_engine``)
+apply_take    an APPLY in the cycle that starts its target's queued send is        level_change,          alarm low after a record of length 1, ALARM_LEN 1,
+              dropped (``ring_bridge``)                                            core_ring_reset        APPLY 0x10 17 ring cycles after APPLY 0x1F
+lost_backlog  at most one lost record counted a lane cycle, the rest held in a     fifo_full              lane 0 records reached plus status word 8 is 0x27c2,
+              backlog of 63 (``error_event``)                                                             expected 0x2800
 ============= ==================================================================== ====================== ======================================================
 
 5. Mutants
--- a/tb/batting_epm_tb.sv
+++ b/tb/batting_epm_tb.sv
@@ -2917,24 +2917,404 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // APPLY against its own target's queued send
+    // -------------------------------------------------------------------------
+
+    // The two sets differ in level word 1 only, so one shadow write fits
+    // between the APPLY that queues a send and the APPLY that meets it.
+    localparam int SWEEP_WORD   = 1;
+    localparam int SWEEP_STEPS  = 9;
+    localparam int TARGET_ALARM = 4;
+
+    levels_t    sweep_set_a;
+    levels_t    sweep_set_b;
+    samples_t   clean_sample [2];
+    decisions_t clean_live   [2];
+    int         errors_with_a;
+
+    // Two windows clean with set B that decode with errors under set A
+    task automatic sweep_setup();
+        int        errors;
+        bit        aborted;
+        bit [31:0] value;
+        watchdog_ns = 300000.0;
+        alarm_watch = 1'b0;
+        for (int n = 0; n < 4; n++)
+            score_records[n] = 1'b0;
+        sweep_set_a = reference_model::reset_levels();
+        sweep_set_b = sweep_set_a;
+        for (int c = 0; c < 4; c++)
+            sweep_set_b[4 * SWEEP_WORD + c] = sweep_set_a[4 * SWEEP_WORD + c] + 7'd12;
+
+        // Set A, G = 2 and no thresholds on every target, whatever the run
+        // before left
+        configure_all('{sweep_set_a, sweep_set_a, sweep_set_a, sweep_set_a}, '{2, 2, 2, 2});
+        ring_write(REG_ALARM_ERR, 32'h0);
+        ring_write(REG_ALARM_LEN, 32'h0);
+        ring_write(REG_APPLY, 32'h10);
+        #100;
+        pulse_snapshot();
+
+        // Records lost to an earlier reset may or may not be counted, so
+        // word 8 is taken as it stands.
+        for (int n = 0; n < 4; n++) begin
+            read_counter(n, COUNT_LOST, aborted, value);
+            if (aborted)
+                fail($sformatf("word 8 of lane %0d aborted", n));
+            expect_count[n][COUNT_LOST] = value;
+        end
+        errors_with_a = 0;
+        for (int i = 0; i < 2; i++) begin
+            do begin
+                reference_model::masked_window(sweep_set_b, 32'h0, clean_sample[i], clean_live[i]);
+                errors = $countones(reference_model::error_mask(
+                             reference_model::decode(clean_sample[i], sweep_set_a), clean_live[i]));
+            end while (errors < 3);
+            errors_with_a += errors;
+        end
+        $display("BENCH sweep windows: no error with set B, %0d with set A", errors_with_a);
+    endtask
+
+    function automatic bit [7:0] sweep_address(input int lane);
+        return REG_LEVELS + 8'(8 * lane + SWEEP_WORD);
+    endfunction
+
+    // Bytes queued on return are driven from the next ring clock edge on.
+    // The last byte of a packet is executed 18 ns after it is driven.
+    task automatic ring_align();
+        while (ring_queue.size() > 0)
+            @(posedge ring_clk);
+        @(posedge ring_clk);
+        #3;
+    endtask
+
+    // ACT_LEVELS and the delivered bit read the new set even when the lane
+    // was sent the old one, so the lane's own error count decides.
+    task automatic check_decode(input int lane, input string when);
+        bit        aborted;
+        bit [31:0] value;
+        check_register(REG_ACT_LEVELS + 8'(8 * lane + SWEEP_WORD), level_word(sweep_set_b, SWEEP_WORD));
+        lane_levels[lane] = sweep_set_b;
+        for (int i = 0; i < 2; i++)
+            send_window(lane, clean_sample[i], clean_live[i]);
+        wait_records(lane);
+        read_counter(lane, COUNT_ERRORS, aborted, value);
+        if (aborted) begin
+            fail($sformatf("error count of lane %0d aborted", lane));
+        end else if (value != expect_count[lane][COUNT_ERRORS]) begin
+            fail($sformatf("lane %0d, APPLY %s: %0d errors in windows clean with the new set (%0d with the old)",
+                           lane, when, value - expect_count[lane][COUNT_ERRORS], errors_with_a));
+            expect_count[lane][COUNT_ERRORS] = value;
+        end
+    endtask
+
+    // One record of length 1 on lane 0 against ALARM_LEN 1
+    task automatic check_length_alarm(input string when);
+        bit [31:0] value;
+        ring_read(REG_ACT_LEN, value);
+        expect_equal($sformatf("ACT_LEN, APPLY %s", when), value, 32'h1);
+        if (alarm)
+            fail($sformatf("alarm high before the record, APPLY %s", when));
+        send_masked(0, 32'h0000_0100);
+        wait_records(0);
+        #100;
+        if (!alarm)
+            fail($sformatf("alarm low after a record of length 1, ALARM_LEN 1, APPLY %s", when));
+    endtask
+
+    task automatic sweep_counters();
+        for (int n = 0; n < 4; n++)
+            check_counters(n);
+        check_flags("after the APPLY sweep");
+    endtask
+
+    // -------------------------------------------------------------------------
+    // APPLY sweep without a reset, in run level_change
+    // -------------------------------------------------------------------------
+
+    // APPLY 0x1F queues the four lanes and then the thresholds, whose send
+    // starts 17 ring cycles after it. The second APPLY comes 14 to 22
+    // cycles after it, behind the write of ALARM_LEN.
+    task automatic sweep_alarm_queued();
+        bit [55:0] packet;
+        int        serial;
+        for (int d = 0; d < SWEEP_STEPS; d++) begin
+            ring_write(REG_ALARM_LEN, 32'h0);
+            ring_write(REG_APPLY, 32'h10);
+            #100;
+            pulse_snapshot();
+
+            ring_align();
+            void'(ring_send(8'd1, 1'b1, REG_APPLY, 32'h1F));
+            void'(ring_send(8'd1, 1'b1, REG_ALARM_LEN, 32'h1));
+            ring_idle(d);
+            serial = ring_send(8'd1, 1'b1, REG_APPLY, 32'h10);
+            ring_wait(serial, packet);
+            wait_delivered(4'hF);
+            check_length_alarm($sformatf("0x10 %0d ring cycles after APPLY 0x1F", 14 + d));
+            pulse_snapshot();
+        end
+        $display("BENCH swept the thresholds queued behind four lanes, APPLY 14 to %0d ring cycles after",
+                 14 + SWEEP_STEPS - 1);
+    endtask
+
+    // A lane's send lasts 4 ring cycles at a 1 ns core clock, less than the
+    // shadow write between the two APPLYs. The core clock is therefore set
+    // to 26 ns, in a fixed phase to the ring clock, so that the lane ahead
+    // takes about 26 cycles and the target starts 20 cycles after it was
+    // queued.
+    real slow_core_period_ns = 26.0;
+
+    task automatic sweep_lane_queued(input int lane);
+        bit [55:0] packet;
+        int        serial;
+        int        ahead;
+        ahead = (lane + 1) % 4;
+        for (int d = 0; d < SWEEP_STEPS; d++) begin
+            @(posedge ring_clk);
+            #0.25;
+            @(posedge core_clk);
+            core_period_ns = slow_core_period_ns;
+            #100;
+
+            ring_align();
+            void'(ring_send(8'd1, 1'b1, sweep_address(lane), level_word(sweep_set_a, SWEEP_WORD)));
+            void'(ring_send(8'd1, 1'b1, REG_APPLY, 32'(1 << ahead)));
+            void'(ring_send(8'd1, 1'b1, REG_APPLY, 32'(1 << lane)));
+            void'(ring_send(8'd1, 1'b1, sweep_address(lane), level_word(sweep_set_b, SWEEP_WORD)));
+            ring_idle(d);
+            serial = ring_send(8'd1, 1'b1, REG_APPLY, 32'(1 << lane));
+            ring_wait(serial, packet);
+            wait_delivered(4'hF);
+            core_period_ns = 1.0;
+            #100;
+
+            check_decode(lane, $sformatf("%0d ring cycles after the APPLY that queued it", 14 + d));
+        end
+        $display("BENCH swept lane %0d queued behind lane %0d, APPLY 14 to %0d ring cycles after",
+                 lane, ahead, 14 + SWEEP_STEPS - 1);
+    endtask
+
+    task automatic sweep_queued();
+        sweep_setup();
+        sweep_alarm_queued();
+        sweep_lane_queued(2);
+        sweep_counters();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // APPLY sweep in the resend after a core reset, in run core_ring_reset
+    // -------------------------------------------------------------------------
+
+    // core_rst_n is low for 10 ns. The resend to lane 0 starts about 110 ns
+    // after it rises and each later target 40 ns after the one before, which
+    // puts the APPLY of target t on its start near k = 7 + 4t idle bytes.
+    task automatic sweep_core_reset(input int target);
+        bit [55:0] packet;
+        int        serial;
+        real       rise_ns;
+        real       last_ns;
+        int        first;
+        first = 1 + 4 * target;
+        for (int k = first; k < first + SWEEP_STEPS; k++) begin
+            // shadow set B or ALARM_LEN 1 over an active A or 0
+            if (target == TARGET_ALARM) begin
+                ring_write(REG_ALARM_LEN, 32'h0);
+                ring_write(REG_APPLY, 32'h10);
+                ring_write(REG_ALARM_LEN, 32'h1);
+            end else begin
+                ring_write(sweep_address(target), level_word(sweep_set_a, SWEEP_WORD));
+                ring_write(REG_APPLY, 32'(1 << target));
+                ring_write(sweep_address(target), level_word(sweep_set_b, SWEEP_WORD));
+                wait_delivered(4'(1 << target));
+                lane_levels[target] = sweep_set_a;
+            end
+
+            // APPLY and core reset
+            ring_align();
+            ring_idle(k);
+            serial  = ring_send(8'd1, 1'b1, REG_APPLY, 32'(1 << target));
+            last_ns = $realtime + 9.0 + 10.0 * (k + 6);
+            #40;
+            core_rst_n = 1'b0;
+            flags_core_reset();
+            #10;
+            core_rst_n = 1'b1;
+            rise_ns = $realtime;
+            for (int i = 0; i < 7; i++)
+                expect_summary[i] = '0;
+            ring_wait(serial, packet);
+            wait_delivered(4'hF);
+
+            if (target == TARGET_ALARM) begin
+                #200;
+                check_length_alarm($sformatf("0x10 last byte %0.1f ns after core_rst_n rises", last_ns - rise_ns));
+                pulse_snapshot();
+            end else begin
+                check_decode(target, $sformatf("last byte %0.1f ns after core_rst_n rises", last_ns - rise_ns));
+            end
+        end
+        $display("BENCH swept target %0d after a core reset, APPLY last byte %0.1f to %0.1f ns after the rise",
+                 target, 19.0 + 10.0 * first, 19.0 + 10.0 * (first + SWEEP_STEPS - 1));
+    endtask
+
+    task automatic sweep_core_resend();
+        sweep_setup();
+        sweep_core_reset(2);
+        sweep_core_reset(TARGET_ALARM);
+        sweep_counters();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // APPLY sweep in the resend after a ring reset, in run core_ring_reset
+    // -------------------------------------------------------------------------
+
+    // A ring reset returns the shadow sets to reset, so a shadow write must
+    // come before the APPLY. The two packets are executed in time only for
+    // the resend to lane 3 (about 228 ns after ring_rst_n rises) and to the
+    // thresholds (about 268 ns). Lanes 0 to 2 are sent their sets earlier.
+    task automatic ring_pulse();
+        ring_armed = 1'b0;
+        @(posedge ring_clk);
+        #2;
+        ring_rst_n = 1'b0;
+        repeat (4) @(posedge ring_clk);
+        ring_release();
+        for (int n = 0; n < 4; n++) begin
+            lane_levels[n]  = reference_model::reset_levels();
+            lane_gap[n]     = 2;
+            lane_enabled[n] = 1'b1;
+        end
+    endtask
+
+    task automatic sweep_ring_reset(input int target);
+        bit [55:0] packet;
+        int        serial;
+        for (int d = 0; d < SWEEP_STEPS; d++) begin
+            if (target == TARGET_ALARM)
+                pulse_snapshot();
+            ring_pulse();
+
+            #3;
+            if (target == TARGET_ALARM)
+                void'(ring_send(8'd1, 1'b1, REG_ALARM_LEN, 32'h1));
+            else
+                void'(ring_send(8'd1, 1'b1, sweep_address(target), level_word(sweep_set_b, SWEEP_WORD)));
+            ring_idle(d);
+            serial = ring_send(8'd1, 1'b1, REG_APPLY, 32'(1 << target));
+            ring_wait(serial, packet);
+            wait_delivered(4'hF);
+
+            if (target == TARGET_ALARM) begin
+                #200;
+                check_length_alarm($sformatf("0x10 executed %0d ns after ring_rst_n rises", 208 + 10 * d));
+            end else begin
+                check_decode(target, $sformatf("executed %0d ns after ring_rst_n rises", 208 + 10 * d));
+            end
+        end
+        $display("BENCH swept target %0d after a ring reset, APPLY executed 208 to %0d ns after the rise",
+                 target, 208 + 10 * (SWEEP_STEPS - 1));
+    endtask
+
+    task automatic sweep_ring_resend();
+        sweep_setup();
+        sweep_ring_reset(3);
+        sweep_ring_reset(TARGET_ALARM);
+        sweep_counters();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Records lost under overload, in run fifo_full
+    // -------------------------------------------------------------------------
+
+    // Sixteen one-error bursts a window, back to back, keep every event FIFO
+    // full at the table rate. A clear of each spacing table in turn halves
+    // that lane's drain for about 1 us, so that more than one record a lane
+    // cycle is lost. Every record has length 1, so length entry 1 counts
+    // the records that reached the tables.
+    task automatic lost_overload();
+        int        windows;
+        bit [31:0] count [9];
+        bit [31:0] start [4][9];
+        bit [31:0] start_holding [4];
+        bit [63:0] taken;
+        bit [31:0] holding;
+        bit [31:0] formed;
+        bit [31:0] lost;
+        bit        aborted;
+        windows = 640;
+        watchdog_ns = 300000.0;
+
+        configure_all(tilted_sets, '{0, 0, 0, 0});
+        for (int n = 0; n < 4; n++)
+            score_records[n] = 1'b0;
+        clear_all_lanes();
+
+        // counts of the run before, as they stand
+        pulse_snapshot();
+        for (int n = 0; n < 4; n++) begin
+            read_counters(n, start[n]);
+            read_counter(0, 8'h80 + n, aborted, start_holding[n]);
+        end
+
+        for (int n = 0; n < 4; n++)
+            for (int w = 0; w < windows; w++)
+                send_masked(n, w % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA);
+        #300;
+        for (int n = 0; n < 4; n++)
+            clear_tables(n, TABLE_SPACING);
+        if (beat_queue[3].size() == 0)
+            fail("the clear of lane 3 ended after the traffic");
+        wait_lanes_idle();
+        pulse_snapshot();
+
+        for (int n = 0; n < 4; n++) begin
+            read_counters(n, count);
+            for (int i = 0; i < 8; i++)
+                expect_equal($sformatf("lane %0d counter %0d", n, i), count[i], expect_count[n][i]);
+            read_entry(n, TABLE_LENGTH, 1, taken);
+            read_counter(0, 8'h80 + n, aborted, holding);
+            holding -= start_holding[n];
+            formed = 16 * (count[COUNT_ACCEPTED] - start[n][COUNT_ACCEPTED]);
+            lost = count[COUNT_LOST] - start[n][COUNT_LOST];
+            $display("BENCH lane %0d: %0d records formed, %0d reached the tables, %0d more in status word 8",
+                     n, formed, taken, lost);
+            expect_equal($sformatf("lane %0d records in length entry 1 and in the summary", n), taken, holding);
+            expect_equal($sformatf("lane %0d records reached plus status word 8", n), taken + lost, formed);
+            if (lost <= 4 * (count[COUNT_ACCEPTED] - start[n][COUNT_ACCEPTED]))
+                fail($sformatf("lane %0d lost no record to a full FIFO", n));
+        end
+    endtask
+
+    // -------------------------------------------------------------------------
     // Run selection
     // -------------------------------------------------------------------------
 
     task automatic run_test(input string name);
         case (name)
-            "workload":        run_workload();
-            "table_rate":      run_table_rate();
-            "window_edges":    run_window_edges();
-            "tables":          run_tables();
-            "lane_reset":      run_lane_reset();
-            "core_ring_reset": run_core_ring_reset();
-            "level_change":    run_level_change();
-            "broken_windows":  run_broken_windows();
-            "fifo_full":       run_fifo_full();
-            "snapshot_alarm":  run_snapshot_alarm();
-            "ring":            run_ring();
-            "vectors":         run_vectors();
-            default:           fail($sformatf("no run named %s", name));
+            "workload":         run_workload();
+            "table_rate":       run_table_rate();
+            "window_edges":     run_window_edges();
+            "tables":           run_tables();
+            "lane_reset":       run_lane_reset();
+            "core_ring_reset":  begin
+                                    run_core_ring_reset();
+                                    sweep_core_resend();
+                                    sweep_ring_resend();
+                                end
+            "level_change":     begin
+                                    run_level_change();
+                                    sweep_queued();
+                                end
+            "broken_windows":   run_broken_windows();
+            "fifo_full":        begin
+                                    run_fifo_full();
+                                    lost_overload();
+                                end
+            "snapshot_alarm":   run_snapshot_alarm();
+            "ring":             run_ring();
+            "vectors":          run_vectors();
+            default:            fail($sformatf("no run named %s", name));
         endcase
     endtask
 
@@ -2947,6 +3327,7 @@
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         void'($value$plusargs("gap=%d", request_gap));
+        void'($value$plusargs("slow_core_ns=%f", slow_core_period_ns));
         if (!$value$plusargs("seed=%d", seed))
             seed = 1;
         void'($urandom(seed));
