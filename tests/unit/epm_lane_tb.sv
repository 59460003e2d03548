// =============================================================================
// epm_lane_tb.sv   Lane partition bench through its ports
// =============================================================================

`timescale 1ns/1fs

module epm_lane_tb;

    // -------------------------------------------------------------------------
    // Clocks, resets and device
    // -------------------------------------------------------------------------

    logic        lane_clk = 1'b0;
    logic        lane_rst_n = 1'b0;
    logic [39:0] lane_data = '0;
    logic [3:0]  lane_scan_in = '0;
    logic [3:0]  lane_scan_out;
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        evt_valid;
    logic [25:0] evt_data;
    logic        evt_credit = 1'b0;
    logic        cfg_valid = 1'b0;
    logic [2:0]  cfg_addr = '0;
    logic [31:0] cfg_data = '0;
    logic        stat_req = 1'b0;
    logic [3:0]  stat_addr = '0;
    logic        stat_valid;
    logic        stat_abort;
    logic [31:0] stat_data;
    logic        core_scan_in = 1'b0;
    logic        core_scan_out;

    always #0.45167 lane_clk = !lane_clk;
    always #0.5     core_clk = !core_clk;

    epm_lane dut (.*);

    int lane_cycle = 0;

    always @(posedge lane_clk) lane_cycle++;

    int errors = 0;

    // -------------------------------------------------------------------------
    // Reference model
    // -------------------------------------------------------------------------

    logic [111:0] model_levels;
    logic [2:0]   model_gap;
    logic [25:0]  expected [$];
    int           expected_errors = 0;

    function automatic int to_signed7(input logic [6:0] value);
        return value[6] ? int'(value) - 128 : int'(value);
    endfunction

    task automatic model_window(input logic [6:0] samples [48], input logic [1:0] live [48]);
        int          metric [4];
        int          survivor [4][8];
        int          next_metric [4];
        int          next_survivor [4][8];
        int          reference [48];
        logic [31:0] mask;
        int          first;
        int          last;
        int          count;
        int          previous;
        int          bursts;

        for (int s = 0; s < 4; s++) begin
            metric[s] = 0;
            for (int e = 0; e < 8; e++) survivor[s][e] = 0;
        end
        for (int j = 0; j < 48; j++) begin
            for (int c = 0; c < 4; c++) begin
                int sums [4];
                int best;
                for (int p = 0; p < 4; p++) begin
                    int branch;
                    branch = to_signed7(samples[j]) - to_signed7(model_levels[7 * (4 * p + c) +: 7]);
                    if (branch < 0) branch = -branch;
                    sums[p] = (metric[p] + branch) & 511;
                end
                best = 0;
                for (int p = 1; p < 4; p++) begin
                    if (((sums[p] - sums[best]) & 511) >= 256) best = p;
                end
                next_metric[c] = sums[best];
                for (int e = 0; e < 7; e++) next_survivor[c][e] = survivor[best][e + 1];
                next_survivor[c][7] = c;
                if (c == 0 && j >= 8) reference[j - 8] = survivor[best][0];
            end
            metric   = next_metric;
            survivor = next_survivor;
        end
        for (int i = 0; i < 32; i++) mask[i] = reference[i + 8] != int'(live[i + 8]);
        expected_errors += $countones(mask);

        first    = -1;
        last     = -1;
        count    = 0;
        previous = -1;
        bursts   = 0;
        for (int i = 0; i <= 32; i++) begin
            if ((i == 32 || (mask[i] && first >= 0 && i - last - 1 > int'(model_gap))) && first >= 0) begin
                bursts++;
                if (bursts <= 12) begin
                    expected.push_back({6'(count),
                                        2'(reference[first + 5]), 2'(reference[first + 6]),
                                        2'(reference[first + 7]), 2'(reference[first + 8]),
                                        6'(previous < 0 ? 0 : first - previous), 6'(last - first + 1)});
                end
                previous = last;
                first    = -1;
                count    = 0;
            end
            if (i < 32 && mask[i]) begin
                if (first < 0) first = i;
                last = i;
                count++;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Core side: credits, records, configuration and status
    // -------------------------------------------------------------------------

    int records_seen = 0;
    int credit_delay [$];
    int core_cycles = 0;

    // Four credits from 8 cycles after the core reset, then one per record.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_cycles = 0;
            credit_delay.delete();
        end else begin
            core_cycles++;
            if (core_cycles >= 8 && core_cycles < 12) credit_delay.push_back(0);
            if (evt_valid) begin
                if (expected.size() == 0 || expected[0] !== evt_data) begin
                    $display("record %0d: %h, expected %h", records_seen, evt_data,
                             expected.size() > 0 ? expected[0] : 26'h0);
                    errors++;
                end
                if (expected.size() > 0) void'(expected.pop_front());
                records_seen++;
                credit_delay.push_back(core_cycles + 2);
            end
        end
    end

    always @(negedge core_clk) begin
        evt_credit = 1'b0;
        if (credit_delay.size() > 0 && credit_delay[0] <= core_cycles) begin
            void'(credit_delay.pop_front());
            evt_credit = 1'b1;
        end
    end

    task automatic write_config(input logic [2:0] address, input logic [31:0] data);
        @(negedge core_clk);
        cfg_valid = 1'b1;
        cfg_addr  = address;
        cfg_data  = data;
        @(negedge core_clk);
        cfg_valid = 1'b0;
        repeat (2) @(negedge core_clk);
    endtask

    task automatic read_status(input logic [3:0] address, output logic [31:0] data, output logic abort);
        @(negedge core_clk);
        stat_req  = 1'b1;
        stat_addr = address;
        @(negedge core_clk);
        stat_req  = 1'b0;
        while (!stat_valid) @(negedge core_clk);
        data  = stat_data;
        abort = stat_abort;
        @(negedge lane_clk);
    endtask

    task automatic apply_set(input logic [111:0] levels, input logic [2:0] gap, input logic enable);
        for (int w = 0; w < 4; w++) begin
            write_config(3'(w), {1'b0, levels[28 * w + 21 +: 7], 1'b0, levels[28 * w + 14 +: 7],
                                 1'b0, levels[28 * w + 7 +: 7], 1'b0, levels[28 * w +: 7]});
        end
        write_config(3'd4, {25'd0, gap, 3'd0, enable});
        write_config(3'd5, 32'd0);
        repeat (40) @(negedge core_clk);
        model_levels = levels;
        model_gap    = gap;
        @(negedge lane_clk);
    endtask

    // -------------------------------------------------------------------------
    // Lane side: windows
    // -------------------------------------------------------------------------

    localparam int NONE = 99;

    int sent_accepted = 0;
    int sent_parity = 0;
    int sent_missing = 0;
    int sent_early = 0;
    int sent_unconf = 0;

    function automatic logic [39:0] beat(input logic [6:0] samples [48], input logic [1:0] live [48],
                                         input int b, input bit start, input bit bad_parity);
        logic [39:0] word;
        for (int s = 0; s < 4; s++) word[9 * s +: 9] = {live[4 * b + s], samples[4 * b + s]};
        word[36] = 1'b1;
        word[37] = start;
        word[38] = ^word[17:0];
        word[39] = ^word[37:18] ^ bad_parity;
        return word;
    endfunction

    // Sends beats 0 to stop_after of one window. The caller counts what the
    // window should count, so only a clean window is modelled here.
    task automatic send_window(input int noise, input int error_percent, input int bad_beat,
                               input int missing_beat, input int stop_after, input bit kept);
        logic [6:0] samples [48];
        logic [1:0] live [48];
        for (int k = 0; k < 48; k++) begin
            int symbol;
            int value;
            symbol = $urandom_range(3, 0);
            value  = 16 * (2 * symbol - 3) + $urandom_range(2 * noise, 0) - noise;
            if (value > 63) value = 63;
            if (value < -64) value = -64;
            samples[k] = 7'(value);
            live[k]    = ($urandom_range(99, 0) < error_percent) ? 2'($urandom_range(3, 0)) : 2'(symbol);
        end
        if (kept) model_window(samples, live);
        for (int b = 0; b < 12 && b <= stop_after; b++) begin
            lane_data = beat(samples, live, b, b == 0, b == bad_beat);
            if (b == missing_beat) lane_data[36] = 1'b0;
            @(negedge lane_clk);
        end
    endtask

    task automatic idle(input int cycles);
        lane_data = '0;
        repeat (cycles) @(negedge lane_clk);
    endtask

    task automatic check_counters(input string phase, input int accepted, input int parity, input int missing,
                                  input int early, input int unconf);
        logic [31:0] value;
        logic        abort;
        int          want [9];
        want = '{accepted, parity, missing, early, 0, unconf, 32 * accepted, expected_errors, 0};
        repeat (150) @(negedge lane_clk);
        for (int a = 0; a < 9; a++) begin
            read_status(4'(a), value, abort);
            if (abort || value != 32'(want[a])) begin
                $display("%s: status word %0d is %0d (abort %0b), expected %0d", phase, a, value, abort, want[a]);
                errors++;
            end
        end
        if (expected.size() != 0) begin
            $display("%s: %0d records missing", phase, expected.size());
            errors++;
            expected.delete();
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    logic [111:0] levels;
    logic [31:0]  flags;
    logic         abort;
    int           start_cycle;
    real          lane_cycles;
    logic [31:0]  checked;

    initial begin
        repeat (6) @(negedge core_clk);
        lane_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (60) @(negedge core_clk);

        // disabled lane drops every window as unconfigured
        for (int i = 0; i < 16; i++) levels[7 * i +: 7] = 7'(16 * (2 * (i % 4) - 3) + 4 * (2 * (i / 4) - 3) + 3);
        apply_set(levels, 3'd2, 1'b0);
        for (int w = 0; w < 3; w++) send_window(10, 5, NONE, NONE, 11, 0);
        sent_unconf += 3;
        apply_set(levels, 3'd1, 1'b1);
        read_status(4'd9, flags, abort);
        if (flags[2:1] != 2'b11) begin
            $display("lane not configured and enabled: flags %b", flags[2:0]);
            errors++;
        end

        // back-to-back windows: nothing dropped, 32 symbols checked per 12 cycles
        start_cycle = lane_cycle;
        for (int w = 0; w < 120; w++) send_window(12, 3, NONE, NONE, 11, 1);
        sent_accepted += 120;
        lane_cycles = real'(lane_cycle - start_cycle);
        check_counters("back to back", sent_accepted, 0, 0, 0, sent_unconf);
        read_status(4'd6, checked, abort);
        $display("FIGURE lane_checked_per_cycle %0.3f", real'(checked) / lane_cycles);

        // framing faults
        send_window(12, 3, 0, NONE, 0, 0);
        sent_parity++;
        send_window(12, 3, 5, NONE, 5, 0);
        sent_parity++;
        send_window(12, 3, NONE, 7, 7, 0);
        sent_missing++;
        idle(3);
        send_window(12, 3, NONE, NONE, 4, 0);
        sent_early++;
        send_window(12, 3, NONE, NONE, 11, 1);
        sent_accepted++;
        idle(2);

        // a start with a parity error ends a kept window as an early start
        send_window(12, 3, NONE, NONE, 6, 0);
        send_window(12, 3, 0, NONE, 0, 0);
        sent_early++;
        sent_parity++;
        send_window(12, 3, NONE, NONE, 11, 1);
        sent_accepted++;

        // an early start while three detectors are busy takes the freed one
        for (int w = 0; w < 3; w++) send_window(12, 3, NONE, NONE, 11, 1);
        sent_accepted += 3;
        send_window(12, 3, NONE, NONE, 2, 0);
        sent_early++;
        for (int w = 0; w < 4; w++) send_window(12, 3, NONE, NONE, 11, 1);
        sent_accepted += 4;
        idle(10);
        check_counters("faults", sent_accepted, sent_parity, sent_missing, sent_early, sent_unconf);

        // heavy errors and a wide G, with idle gaps
        for (int i = 0; i < 16; i++) levels[7 * i +: 7] = 7'(16 * (2 * (i % 4) - 3) + 4 * (2 * (i / 4) - 3) + $urandom_range(6, 0) - 3);
        apply_set(levels, 3'd5, 1'b1);
        for (int w = 0; w < 40; w++) begin
            send_window(30, 8, NONE, NONE, 11, 1);
            idle($urandom_range(12, 0));
        end
        sent_accepted += 40;
        check_counters("noisy", sent_accepted, sent_parity, sent_missing, sent_early, sent_unconf);

        // lane reset in mid-window: counters restart, the set comes back
        send_window(12, 3, NONE, NONE, 6, 0);
        lane_rst_n = 1'b0;
        idle(4);
        lane_rst_n = 1'b1;
        idle(60);
        read_status(4'd9, flags, abort);
        if (abort || flags[2:0] != 3'b111) begin
            $display("after a lane reset: flags %b, abort %0b", flags[2:0], abort);
            errors++;
        end
        expected_errors = 0;
        for (int w = 0; w < 20; w++) send_window(12, 3, NONE, NONE, 11, 1);
        check_counters("after lane reset", 20, 0, 0, 0, 0);

        $display("records %0d, errors %0d", records_seen, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #60000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
