// =============================================================================
// ref_detector_tb.sv   Unit bench of the reference detector
// =============================================================================

`timescale 1ns/1ps

module ref_detector_tb;

    // -------------------------------------------------------------------------
    // Clock, reset and device
    // -------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         take = 1'b0;
    logic [111:0] act_levels = '0;
    logic [2:0]   act_gap = '0;
    logic         rd_first = 1'b0;
    logic         rd_last = 1'b0;
    logic [6:0]   rd_sample = '0;
    logic [1:0]   rd_decision = '0;
    logic         done;
    logic [31:0]  done_mask;
    logic [69:0]  done_decisions;
    logic [2:0]   done_gap;

    always #0.4517 clk = !clk;

    ref_detector dut (.*);

    // -------------------------------------------------------------------------
    // Trellis model
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [31:0] mask;
        logic [69:0] decisions;
        logic [2:0]  gap;
    } result_t;

    result_t expected [$];
    int      errors = 0;
    int      windows_checked = 0;

    function automatic int to_signed7(input logic [6:0] value);
        return value[6] ? int'(value) - 128 : int'(value);
    endfunction

    function automatic bit sum_beats(input int a, input int b);
        return ((a - b) & 511) >= 256;
    endfunction

    function automatic result_t model(
        input logic [6:0]   samples [48],
        input logic [1:0]   live [48],
        input logic [111:0] levels,
        input logic [2:0]   gap
    );
        int      metric [4];
        int      survivor [4][8];
        int      next_metric [4];
        int      next_survivor [4][8];
        int      reference [48];
        result_t result;

        for (int s = 0; s < 4; s++) begin
            metric[s] = 0;
            for (int e = 0; e < 8; e++) survivor[s][e] = 0;
        end

        for (int j = 0; j < 48; j++) begin
            for (int c = 0; c < 4; c++) begin
                int sums [4];
                int best;
                for (int p = 0; p < 4; p++) begin
                    int level;
                    int branch;
                    level  = to_signed7(levels[7 * (4 * p + c) +: 7]);
                    branch = to_signed7(samples[j]) - level;
                    if (branch < 0) branch = -branch;
                    sums[p] = (metric[p] + branch) & 511;
                end
                best = 0;
                for (int p = 1; p < 4; p++) begin
                    if (sum_beats(sums[p], sums[best])) best = p;
                end
                next_metric[c] = sums[best];
                for (int e = 0; e < 7; e++) next_survivor[c][e] = survivor[best][e + 1];
                next_survivor[c][7] = c;
                if (c == 0 && j >= 8) reference[j - 8] = survivor[best][0];
            end
            metric   = next_metric;
            survivor = next_survivor;
        end

        for (int i = 0; i < 32; i++) result.mask[i] = reference[i + 8] != int'(live[i + 8]);
        for (int m = 0; m < 35; m++) result.decisions[2 * m +: 2] = 2'(reference[m + 5]);
        result.gap = gap;
        return result;
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    function automatic logic [111:0] random_levels(input int spread);
        logic [111:0] levels;
        for (int i = 0; i < 16; i++) begin
            int p;
            int c;
            int value;
            p = i / 4;
            c = i % 4;
            value = 16 * (2 * c - 3) + 4 * (2 * p - 3) + $urandom_range(2 * spread, 0) - spread;
            if (value > 63) value = 63;
            if (value < -64) value = -64;
            levels[7 * i +: 7] = 7'(value);
        end
        return levels;
    endfunction

    // Small sample ranges force equal sums, so the tie rule is exercised.
    task automatic run_window(input int noise, input int spread, input int idle_after);
        logic [6:0]   samples [48];
        logic [1:0]   live [48];
        logic [111:0] levels;
        logic [2:0]   gap;

        levels = random_levels(spread);
        gap    = 3'($urandom_range(7, 0));
        for (int k = 0; k < 48; k++) begin
            int symbol;
            int value;
            symbol = $urandom_range(3, 0);
            value  = 16 * (2 * symbol - 3) + $urandom_range(2 * noise, 0) - noise;
            if (value > 63) value = 63;
            if (value < -64) value = -64;
            samples[k] = 7'(value);
            live[k]    = ($urandom_range(9, 0) == 0) ? 2'($urandom_range(3, 0)) : 2'(symbol);
        end
        expected.push_back(model(samples, live, levels, gap));

        // take shares the cycle of the previous window's last read
        take       = 1'b1;
        act_levels = levels;
        act_gap    = gap;
        @(negedge clk);
        take       = 1'b0;
        act_levels = random_levels(spread);
        act_gap    = 3'($urandom_range(7, 0));
        for (int k = 0; k < 48; k++) begin
            rd_first    = k == 0;
            rd_last     = k == 47;
            rd_sample   = samples[k];
            rd_decision = live[k];
            if (k == 47 && idle_after == 0) begin
                take       = 1'b1;
                act_levels = 'x;
            end
            @(negedge clk);
        end
        rd_first    = 1'b0;
        rd_last     = 1'b0;
        rd_sample   = 7'($urandom);
        rd_decision = 2'($urandom);
        repeat (idle_after) @(negedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Checker
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && done) begin
            result_t want;
            if (expected.size() == 0) begin
                $display("BENCH FAIL: done with no window outstanding");
                errors++;
            end else begin
                want = expected.pop_front();
                if (done_mask !== want.mask || done_decisions !== want.decisions || done_gap !== want.gap) begin
                    $display("window %0d: mask %h want %h, decisions %h want %h, gap %0d want %0d",
                             windows_checked, done_mask, want.mask, done_decisions, want.decisions,
                             done_gap, want.gap);
                    errors++;
                end
                windows_checked++;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // back to back, then with idle gaps, then with ties
        for (int w = 0; w < 20; w++) run_window(12, 4, 0);
        for (int w = 0; w < 20; w++) run_window(24, 8, $urandom_range(5, 0));
        for (int w = 0; w < 40; w++) run_window(2, 0, w % 2);
        for (int w = 0; w < 20; w++) run_window(60, 20, 0);
        repeat (10) @(posedge clk);

        if (expected.size() != 0) begin
            $display("BENCH FAIL: %0d windows never completed", expected.size());
            errors++;
        end
        $display("windows checked %0d, errors %0d", windows_checked, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #20000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
