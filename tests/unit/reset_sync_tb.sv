// =============================================================================
// reset_sync_tb.sv   Unit bench for the reset synchronizer
// =============================================================================

module reset_sync_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int PERIOD = 1000;
    localparam int TRIALS = 400;

    logic clk = 1'b0;
    logic rst_n_pin = 1'b0;
    logic rst_n;
    int   failures = 0;

    always #(PERIOD / 2) clk = ~clk;

    reset_sync u_dut (
        .clk       (clk),
        .rst_n_in  (rst_n_pin),
        .rst_n_out (rst_n)
    );

    // =========================================================================
    // Output moves only on a clock edge
    // =========================================================================

    // A table engine's address and write-enable flops reset synchronously
    // from rst_n. An output edge away from the clock edge is the fault that
    // lets one of them see the reset a cycle before the other.
    time last_edge = 0;
    int  edge_count = 0;

    always @(posedge clk) begin
        last_edge = $time;
        edge_count++;
    end

    always @(rst_n) begin
        if ($time > 0 && $time != last_edge) begin
            $display("FAIL rst_n moved at %0t ps, last clock edge at %0t ps", $time, last_edge);
            failures++;
        end
    end

    // =========================================================================
    // Latency and length of the internal reset
    // =========================================================================

    // A pin held low for two cycles gives at least three cycles of rst_n low.
    // Any shorter pulse gives at least two.
    int fall_edge = 0;
    int rise_edge = 0;

    always @(negedge rst_n) fall_edge = edge_count;

    always @(posedge rst_n) rise_edge = edge_count;

    task automatic pulse(input int offset, input int width);
        int pin_fall_edge;
        int pin_rise_edge;
        int low_edges;

        @(posedge clk);
        #(offset);
        pin_fall_edge = edge_count;
        rst_n_pin = 1'b0;
        #(width);
        pin_rise_edge = edge_count;
        rst_n_pin = 1'b1;

        // A pulse shorter than a cycle must still reach rst_n.
        wait (rst_n == 1'b0 || edge_count > pin_fall_edge + 3);
        wait (rst_n == 1'b1 || edge_count > pin_fall_edge + 3);
        #1;
        if (fall_edge <= pin_fall_edge) begin
            $display("FAIL pulse of %0d ps at offset %0d ps never reached rst_n", width, offset);
            failures++;
            return;
        end
        if (fall_edge - pin_fall_edge > 2) begin
            $display("FAIL assertion took %0d edges", fall_edge - pin_fall_edge);
            failures++;
        end

        wait (rst_n == 1'b1);
        #1;
        low_edges = rise_edge - fall_edge;
        if (low_edges < 2) begin
            $display("FAIL reset of %0d ps held for %0d cycles", width, low_edges);
            failures++;
        end
        if (width >= 2 * PERIOD && low_edges < 3) begin
            $display("FAIL reset of %0d ps held for %0d cycles, expected at least 3", width, low_edges);
            failures++;
        end
        if (rise_edge - pin_rise_edge > 4) begin
            $display("FAIL release took %0d edges", rise_edge - pin_rise_edge);
            failures++;
        end

        repeat (3) @(posedge clk);
    endtask

    // =========================================================================
    // Pulses at every phase of the clock
    // =========================================================================

    initial begin
        int offset;
        int width;

        #(3 * PERIOD + 100);
        rst_n_pin = 1'b1;
        wait (rst_n == 1'b1);
        repeat (2) @(posedge clk);

        // just before and just after the edge
        pulse(PERIOD - 1, 2 * PERIOD);
        pulse(0, 2 * PERIOD);
        pulse(PERIOD - 1, 3);
        pulse(1, 1);

        for (int trial = 0; trial < TRIALS; trial++) begin
            offset = $urandom_range(PERIOD - 1, 0);
            width  = (trial % 2 == 0) ? $urandom_range(PERIOD, 1) : $urandom_range(6 * PERIOD, 2 * PERIOD);
            pulse(offset, width);
        end

        if (failures == 0) begin
            $display("PASS reset_sync_tb");
        end else begin
            $display("FAIL reset_sync_tb with %0d errors", failures);
        end
        $finish;
    end

    initial begin
        #(50_000 * PERIOD);
        $display("FAIL reset_sync_tb watchdog");
        $finish;
    end

endmodule
