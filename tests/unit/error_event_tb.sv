// =============================================================================
// error_event_tb.sv   Unit bench of the burst and record unit
// =============================================================================

`timescale 1ns/1ps

module error_event_tb;

    // -------------------------------------------------------------------------
    // Clock, reset and device
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        win_valid = 1'b0;
    logic [31:0] win_mask = '0;
    logic [69:0] win_decisions = '0;
    logic [2:0]  win_gap = '0;
    logic        wr_valid;
    logic [25:0] wr_data;
    logic        wr_full = 1'b0;
    logic        cnt_checked;
    logic [5:0]  cnt_errors;
    logic        cnt_lost;

    always #0.4517 clk = !clk;

    error_event dut (.*);

    // -------------------------------------------------------------------------
    // Burst model
    // -------------------------------------------------------------------------

    logic [25:0] expected [$];
    int          expected_lost = 0;
    int          expected_errors = 0;
    int          windows_sent = 0;

    task automatic model(input logic [31:0] mask, input logic [69:0] decisions, input logic [2:0] gap);
        int first;
        int last;
        int count;
        int previous;
        int bursts;
        first    = -1;
        last     = -1;
        count    = 0;
        previous = -1;
        bursts   = 0;
        for (int i = 0; i <= 32; i++) begin
            bit closes;
            closes = (i == 32) || (mask[i] && first >= 0 && i - last - 1 > int'(gap));
            if (closes && first >= 0) begin
                bursts++;
                if (bursts <= 12) begin
                    logic [7:0] pattern;
                    int spacing;
                    pattern = {decisions[2 * first +: 2], decisions[2 * first + 2 +: 2],
                               decisions[2 * first + 4 +: 2], decisions[2 * first + 6 +: 2]};
                    spacing = previous < 0 ? 0 : first - previous;
                    expected.push_back({6'(count), pattern, 6'(spacing), 6'(last - first + 1)});
                end else begin
                    expected_lost++;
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
        expected_errors += $countones(mask);
    endtask

    // -------------------------------------------------------------------------
    // Checker
    // -------------------------------------------------------------------------

    int errors = 0;
    int records_seen = 0;
    int records_skipped = 0;
    int lost_seen = 0;
    int checked_seen = 0;
    int errors_seen = 0;
    bit exact = 1'b1;

    // Records that meet a full FIFO drop out of the sequence, so the written
    // ones must be the expected list with some entries skipped.
    always @(posedge clk) begin
        if (rst_n) begin
            if (wr_valid) begin
                while (expected.size() > 0 && expected[0] !== wr_data && !exact) begin
                    void'(expected.pop_front());
                    records_skipped++;
                end
                if (expected.size() == 0 || expected[0] !== wr_data) begin
                    $display("record %0d: %h not expected (next %h)", records_seen, wr_data,
                             expected.size() > 0 ? expected[0] : 26'h0);
                    errors++;
                end else begin
                    void'(expected.pop_front());
                end
                records_seen++;
            end
            if (cnt_lost) lost_seen++;
            if (cnt_checked) begin
                checked_seen++;
                errors_seen += int'(cnt_errors);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    int full_mode = 0;

    always @(negedge clk) begin
        case (full_mode)
            1:       wr_full = $urandom_range(2, 0) == 0;
            2:       wr_full = 1'b1;
            default: wr_full = 1'b0;
        endcase
    end

    task automatic send(input logic [31:0] mask, input logic [2:0] gap, input int spacing);
        logic [69:0] decisions;
        for (int i = 0; i < 70; i += 10) decisions[i +: 10] = 10'($urandom);
        model(mask, decisions, gap);
        windows_sent++;
        win_valid     = 1'b1;
        win_mask      = mask;
        win_decisions = decisions;
        win_gap       = gap;
        @(negedge clk);
        win_valid     = 1'b0;
        win_mask      = 32'($urandom);
        win_decisions = '1;
        repeat (spacing - 1) @(negedge clk);
    endtask

    function automatic logic [31:0] random_mask(input int density);
        logic [31:0] mask;
        for (int i = 0; i < 32; i++) mask[i] = $urandom_range(99, 0) < density;
        return mask;
    endfunction

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // edges of the window, then the G rule, then more than twelve bursts
        send(32'h0000_0000, 3'd2, 12);
        send(32'h8000_0001, 3'd2, 12);
        send(32'hffff_ffff, 3'd0, 12);
        send(32'h0000_0005, 3'd0, 12);
        send(32'h0000_0005, 3'd1, 12);
        send(32'h0000_0201, 3'd7, 12);
        send(32'h0000_0401, 3'd7, 12);
        send(32'h5555_5555, 3'd0, 12);
        send(32'haaaa_aaaa, 3'd0, 12);
        send(32'h5555_5555, 3'd1, 12);
        send(32'h9249_2492, 3'd1, 12);
        for (int w = 0; w < 300; w++) begin
            send(random_mask($urandom_range(60, 1)), 3'($urandom_range(7, 0)), 12 + (w % 3 == 0 ? $urandom_range(5, 0) : 0));
        end
        repeat (20) @(negedge clk);

        // full FIFO at random cycles, then held full across windows of sixteen bursts
        exact     = 1'b0;
        full_mode = 1;
        for (int w = 0; w < 200; w++) begin
            send(random_mask($urandom_range(60, 1)), 3'($urandom_range(3, 0)), 12);
        end
        full_mode = 2;
        for (int w = 0; w < 6; w++) send(32'h5555_5555, 3'd0, 12);
        repeat (10) @(negedge clk);
        full_mode = 0;
        repeat (100) @(negedge clk);

        records_skipped += expected.size();
        if (records_skipped + expected_lost != lost_seen) begin
            $display("lost pulses %0d, want %0d", lost_seen, records_skipped + expected_lost);
            errors++;
        end
        if (checked_seen != windows_sent || errors_seen != expected_errors) begin
            $display("windows checked %0d of %0d, errors %0d of %0d", checked_seen, windows_sent,
                     errors_seen, expected_errors);
            errors++;
        end
        $display("windows %0d, records written %0d, lost %0d, errors %0d", windows_sent, records_seen, lost_seen, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #30000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
