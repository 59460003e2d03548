// =============================================================================
// flush_handshake_tb.sv   Unit bench for the crossing flush
// =============================================================================

module flush_handshake_tb;

    timeunit 1ps;
    timeprecision 1ps;

    int a_half = 500;
    int b_half = 5000;

    logic a_clk = 1'b0;
    logic b_clk = 1'b0;
    logic a_pin = 1'b0;
    logic b_pin = 1'b0;
    logic a_rst_n;
    logic b_rst_n;
    logic a_flush_n;
    logic a_ready;
    logic b_flush_n;
    logic b_ready;
    int   failures = 0;

    always #(a_half) a_clk = ~a_clk;

    always #(b_half) b_clk = ~b_clk;

    reset_sync u_a_reset (
        .clk       (a_clk),
        .rst_n_in  (a_pin),
        .rst_n_out (a_rst_n)
    );

    reset_sync u_b_reset (
        .clk       (b_clk),
        .rst_n_in  (b_pin),
        .rst_n_out (b_rst_n)
    );

    flush_handshake u_dut (
        .a_clk     (a_clk),
        .a_rst_n   (a_rst_n),
        .b_clk     (b_clk),
        .b_rst_n   (b_rst_n),
        .a_flush_n (a_flush_n),
        .a_ready   (a_ready),
        .b_flush_n (b_flush_n),
        .b_ready   (b_ready)
    );

    // =========================================================================
    // Each side is held after the other side's reset
    // =========================================================================

    // When a side becomes ready, the other side must have been held at one of
    // its own edges after this side's last reset cycle. A side may become
    // ready while the other is still in reset, when that reset began before
    // the acknowledge of an earlier flush fell. The other side then stays
    // held, and the check from its side covers the case.
    time a_last_reset = 0;
    time b_last_reset = 0;
    time a_last_hold = 0;
    time b_last_hold = 0;
    logic a_ready_seen = 1'b0;
    logic b_ready_seen = 1'b0;
    int   a_releases = 0;
    int   b_releases = 0;

    always @(posedge a_clk) begin
        if (a_rst_n === 1'b0) begin
            a_last_reset = $time;
        end
        if (a_ready === 1'b0) begin
            a_last_hold = $time;
        end
        if (a_ready_seen === 1'b0 && a_ready === 1'b1) begin
            a_releases++;
            if (b_last_hold <= a_last_reset) begin
                $display("FAIL %0t: side A became ready, side B not held since A's reset at %0t", $time, a_last_reset);
                failures++;
            end
        end
        a_ready_seen = a_ready;
    end

    always @(posedge b_clk) begin
        if (b_rst_n === 1'b0) begin
            b_last_reset = $time;
        end
        if (b_ready === 1'b0) begin
            b_last_hold = $time;
        end
        if (b_ready_seen === 1'b0 && b_ready === 1'b1) begin
            b_releases++;
            if (a_last_hold <= b_last_reset) begin
                $display("FAIL %0t: side B became ready, side A not held since B's reset at %0t", $time, b_last_reset);
                failures++;
            end
        end
        b_ready_seen = b_ready;
    end

    // =========================================================================
    // Request toggles in both directions, as in the ring bridge
    // =========================================================================

    // B numbers its requests and A checks that every number arrives at most
    // once. A side that restarts its toggle alone would take the old level as
    // a new request and replay it.
    logic b_toggle;
    logic b_ack_seen;
    int   b_number = 0;
    logic a_seen;
    logic a_toggle_seen;
    int   a_last_number = 0;
    int   a_taken = 0;

    always @(posedge b_clk) begin
        if (!b_flush_n) begin
            b_toggle <= 1'b0;
        end else if (b_ready && b_ack_seen == b_toggle) begin
            b_toggle <= ~b_toggle;
            b_number <= b_number + 1;
        end
    end

    sync_2ff u_toggle_to_a (
        .clk (a_clk),
        .d   (b_toggle),
        .q   (a_toggle_seen)
    );

    always @(posedge a_clk) begin
        if (!a_flush_n) begin
            a_seen <= 1'b0;
        end else if (a_ready && a_toggle_seen != a_seen) begin
            a_seen <= a_toggle_seen;
            a_taken <= a_taken + 1;
            a_last_number <= b_number;
            if (b_number <= a_last_number) begin
                $display("FAIL %0t: request %0d taken again after %0d", $time, b_number, a_last_number);
                failures++;
            end
        end
    end

    sync_2ff u_ack_to_b (
        .clk (b_clk),
        .d   (a_seen),
        .q   (b_ack_seen)
    );

    // Request toggle from A to B
    logic a_toggle;
    logic a_ack_seen;
    int   a_number = 0;
    logic b_seen;
    logic b_toggle_seen;
    int   b_last_number = 0;
    int   b_taken = 0;

    always @(posedge a_clk) begin
        if (!a_flush_n) begin
            a_toggle <= 1'b0;
        end else if (a_ready && a_ack_seen == a_toggle) begin
            a_toggle <= ~a_toggle;
            a_number <= a_number + 1;
        end
    end

    sync_2ff u_toggle_to_b (
        .clk (b_clk),
        .d   (a_toggle),
        .q   (b_toggle_seen)
    );

    always @(posedge b_clk) begin
        if (!b_flush_n) begin
            b_seen <= 1'b0;
        end else if (b_ready && b_toggle_seen != b_seen) begin
            b_seen <= b_toggle_seen;
            b_taken <= b_taken + 1;
            b_last_number <= a_number;
            if (a_number <= b_last_number) begin
                $display("FAIL %0t: request %0d taken again after %0d", $time, a_number, b_last_number);
                failures++;
            end
        end
    end

    sync_2ff u_ack_to_a (
        .clk (a_clk),
        .d   (b_seen),
        .q   (a_ack_seen)
    );

    // =========================================================================
    // Reset patterns
    // =========================================================================

    task automatic pulse_a(input int width);
        a_pin = 1'b0;
        #(width);
        a_pin = 1'b1;
    endtask

    task automatic pulse_b(input int width);
        b_pin = 1'b0;
        #(width);
        b_pin = 1'b1;
    endtask

    task automatic settle_and_check(input string label);
        int taken_before;

        #(60 * (a_half + b_half));
        if (a_ready !== 1'b1 || b_ready !== 1'b1 || a_flush_n !== 1'b1 || b_flush_n !== 1'b1) begin
            $display("FAIL %s: flush still held (A %b %b, B %b %b)", label, a_ready, a_flush_n, b_ready, b_flush_n);
            failures++;
        end
        taken_before = a_taken + b_taken;
        #(20 * (a_half + b_half));
        if (a_taken == 0 || b_taken == 0 || a_taken + b_taken < taken_before + 4) begin
            $display("FAIL %s: no request taken after the flush", label);
            failures++;
        end
    endtask

    task automatic run_config(input int a_half_ps, input int b_half_ps, input string label);
        int slow;
        int width;
        int gap;
        int choice;

        a_pin = 1'b0;
        b_pin = 1'b0;
        a_half = a_half_ps;
        b_half = b_half_ps;
        slow = (a_half > b_half) ? 2 * a_half : 2 * b_half;
        #(4 * slow);
        a_pin = 1'b1;
        b_pin = 1'b1;
        settle_and_check({label, " power-up"});

        // Reset of one side shorter than a cycle of the other
        pulse_a(3000);
        settle_and_check({label, " short A"});
        pulse_b(3000);
        settle_and_check({label, " short B"});

        // Random pulses, alone, together and overlapping
        for (int trial = 0; trial < 200; trial++) begin
            choice = $urandom_range(3, 0);
            width  = $urandom_range(4 * slow, 200);
            gap    = $urandom_range(12 * slow, 0);
            case (choice)
                0: pulse_a(width);
                1: pulse_b(width);
                2: fork
                       pulse_a(width);
                       pulse_b($urandom_range(4 * slow, 200));
                   join
                default: begin
                    pulse_a(width);
                    #($urandom_range(slow, 0));
                    pulse_b($urandom_range(slow, 200));
                end
            endcase
            #(gap);
        end
        settle_and_check({label, " random"});
    endtask

    initial begin
        run_config(500, 5000, "A 1 ns, B 10 ns");
        run_config(452, 500, "A 903 ps, B 1 ns");
        run_config(5000, 500, "A 10 ns, B 1 ns");

        if (a_releases < 250 || b_releases < 250) begin
            $display("FAIL only %0d and %0d flushes ran", a_releases, b_releases);
            failures++;
        end
        if (failures == 0) begin
            $display("PASS flush_handshake_tb");
        end else begin
            $display("FAIL flush_handshake_tb with %0d errors", failures);
        end
        $finish;
    end

    initial begin
        #(200_000_000);
        $display("FAIL flush_handshake_tb watchdog");
        $finish;
    end

endmodule
