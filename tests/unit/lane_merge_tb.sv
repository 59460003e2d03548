// =============================================================================
// lane_merge_tb.sv   Unit bench for the summary counters and alarm
// =============================================================================

module lane_merge_tb;

    localparam int CYCLES = 6000;

    logic             clk;
    logic             rst_n;
    logic [3:0]       rec_taken;
    logic [3:0][25:0] rec_data;
    logic             snapshot;
    logic             alarm;
    logic             thr_valid;
    logic [31:0]      thr_err;
    logic [5:0]       thr_len;
    logic [2:0]       hold_index;
    logic [31:0]      hold_data;

    int failures = 0;
    int cycle    = 0;

    initial clk = 1'b0;

    always #500 clk = ~clk;

    lane_merge u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .rec_taken  (rec_taken),
        .rec_data   (rec_data),
        .snapshot   (snapshot),
        .alarm      (alarm),
        .thr_valid  (thr_valid),
        .thr_err    (thr_err),
        .thr_len    (thr_len),
        .hold_index (hold_index),
        .hold_data  (hold_data)
    );

    task automatic fail(input string text);
        if (failures < 10)
            $display("FAIL %0d: %s", cycle, text);
        failures++;
    endtask

    // =========================================================================
    // Reference
    // =========================================================================

    // Everything is kept per pin cycle. A record taken in the cycle of a
    // snapshot pulse belongs to the interval that the snapshot closes.
    int          error_sum [CYCLES];
    int          length_max [CYCLES];
    bit          snapped [CYCLES];
    bit          in_reset [CYCLES];
    int          active_err [CYCLES];
    int          active_len [CYCLES];
    logic [31:0] lane_total [4];
    logic [31:0] error_total;
    logic [31:0] interval_errors;
    int          interval_longest;
    logic [31:0] expected_hold [8];
    logic [31:0] pending_hold [CYCLES * 8];
    bit          pending [CYCLES];
    int          threshold_err;
    int          threshold_len;

    function automatic bit expected_alarm(input int now);
        longint errors;
        int     longest;
        int     earliest;
        if (now < 4 || snapped[now - 2] || snapped[now - 3] || in_reset[now - 1] || in_reset[now - 2] || in_reset[now - 3])
            return 1'b0;
        errors   = 0;
        longest  = 0;
        earliest = now - 4;
        while (earliest >= 0 && !snapped[earliest] && !in_reset[earliest]) begin
            errors  += error_sum[earliest];
            longest  = (length_max[earliest] > longest) ? length_max[earliest] : longest;
            earliest--;
        end
        return (active_err[now - 1] != 0 && errors > active_err[now - 1])
            || (active_len[now - 1] != 0 && longest >= active_len[now - 1]);
    endfunction

    task automatic reference_reset();
        for (int lane = 0; lane < 4; lane++)
            lane_total[lane] = 0;
        error_total      = 0;
        interval_errors  = 0;
        interval_longest = 0;
        threshold_err    = 0;
        threshold_len    = 0;
        for (int index = 0; index < 8; index++)
            expected_hold[index] = 0;
    endtask

    // =========================================================================
    // Stimulus and checks
    // =========================================================================

    logic [25:0]  record;
    logic [3:0]   next_taken;
    logic [103:0] next_data;
    int           reset_at;
    bit           fine;
    int  snapshot_gap;
    int  density;
    bit  threshold_now;

    initial begin
        rst_n      = 1'b0;
        rec_taken  = 4'd0;
        rec_data   = '0;
        snapshot   = 1'b0;
        thr_valid  = 1'b0;
        thr_err    = 32'd0;
        thr_len    = 6'd0;
        hold_index = 3'd0;
        reference_reset();
        reset_at = 3500;
    end

    always @(posedge clk) begin
        if (cycle >= 2 && cycle < CYCLES - 1) begin
            // hold registers and alarm seen in the cycle that ends now
            if (pending[cycle] && !in_reset[cycle - 1] && !in_reset[cycle - 2])
                for (int index = 0; index < 8; index++)
                    expected_hold[index] = pending_hold[cycle * 8 + index];
            if (!in_reset[cycle] && hold_data !== expected_hold[hold_index])
                fail($sformatf("holding register %0d reads %0d, expected %0d", hold_index, hold_data, expected_hold[hold_index]));
            if (!in_reset[cycle] && alarm !== expected_alarm(cycle))
                fail($sformatf("alarm %b, expected %b", alarm, expected_alarm(cycle)));
        end

        // reference for the inputs of the cycle that ends now
        in_reset[cycle] = !rst_n;
        snapped[cycle]  = snapshot && rst_n;
        if (!rst_n) begin
            reference_reset();
            error_sum[cycle]  = 0;
            length_max[cycle] = 0;
        end else begin
            error_sum[cycle]  = 0;
            length_max[cycle] = 0;
            for (int lane = 0; lane < 4; lane++) begin
                record = rec_data >> (26 * lane);
                if (rec_taken[lane]) begin
                    lane_total[lane]++;
                    error_sum[cycle] += record[25:20];
                    if (record[5:0] > length_max[cycle])
                        length_max[cycle] = record[5:0];
                end
            end
            error_total      += error_sum[cycle];
            interval_errors  += error_sum[cycle];
            interval_longest  = (length_max[cycle] > interval_longest) ? length_max[cycle] : interval_longest;
            if (snapshot) begin
                for (int lane = 0; lane < 4; lane++)
                    pending_hold[(cycle + 3) * 8 + lane] = lane_total[lane];
                pending_hold[(cycle + 3) * 8 + 4] = error_total;
                pending_hold[(cycle + 3) * 8 + 5] = interval_errors;
                pending_hold[(cycle + 3) * 8 + 6] = interval_longest;
                pending_hold[(cycle + 3) * 8 + 7] = 0;
                pending[cycle + 3] = 1'b1;
                interval_errors  = 0;
                interval_longest = 0;
            end
            if (thr_valid) begin
                threshold_err = thr_err;
                threshold_len = thr_len;
            end
        end
        active_err[cycle + 1] = threshold_err;
        active_len[cycle + 1] = threshold_len;

        // next inputs
        density = (cycle % 1500 < 500) ? 4 : ((cycle % 1500 < 1000) ? 2 : 1);
        // In the fine phase one error arrives at a time, so that the
        // interval count meets the threshold exactly.
        fine = (cycle % 1500 >= 1200);
        for (int lane = 0; lane < 4; lane++) begin
            next_taken[lane] = fine ? (lane == 0 && $urandom_range(0, 3) == 0) : ($urandom_range(0, 7) < density);
            next_data        = {next_data[77:0], fine ? 6'd1 : 6'($urandom_range(1, 32)), 8'($urandom),
                                6'($urandom_range(0, 31)), 6'($urandom_range(1, 32))};
        end
        rec_taken <= next_taken;
        rec_data  <= next_data;
        snapshot_gap  = fine ? 60 : ((cycle % 700 < 350) ? 40 : 7);
        snapshot     <= ($urandom_range(0, snapshot_gap - 1) == 0) || (cycle == reset_at + 6);
        threshold_now = ($urandom_range(0, 299) == 0) || (cycle == 10) || (cycle % 1500 == 1200);
        thr_valid    <= threshold_now;
        thr_err      <= ($urandom_range(0, 3) == 0) ? 32'd0 : (fine ? 32'($urandom_range(2, 9)) : 32'($urandom_range(20, 400)));
        thr_len      <= ($urandom_range(0, 3) == 0) ? 6'd0 : 6'($urandom_range(8, 33));
        hold_index   <= 3'($urandom);
        rst_n        <= !(cycle < 3 || (cycle >= reset_at && cycle < reset_at + 5));

        cycle <= cycle + 1;
        if (cycle == CYCLES - 1) begin
            if (failures == 0)
                $display("PASS lane_merge_tb");
            else
                $display("FAIL lane_merge_tb: %0d failures", failures);
            $finish;
        end
    end

endmodule
