// =============================================================================
// clock_gate_tb.sv   Unit bench for the clock-gate wrapper
// =============================================================================

module clock_gate_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int PERIOD = 1000;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;
    int   failures = 0;
    int   pulses = 0;

    always #(PERIOD / 2) clk = ~clk;

    clock_gate u_dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // =========================================================================
    // Whole pulses only
    // =========================================================================

    // Each gated pulse must start with a rising clk edge and last the whole
    // high phase, whatever the enable does while clk is high.
    time rise_time;
    logic enable_at_edge;

    always @(posedge clk) enable_at_edge = enable || test_enable;

    always @(posedge gated_clk) begin
        rise_time = $time;
        pulses++;
        if (clk !== 1'b1) begin
            $display("FAIL %0t: gated clock rose while clk is low", $time);
            failures++;
        end
    end

    always @(negedge gated_clk) begin
        if ($time - rise_time != time'(PERIOD / 2)) begin
            $display("FAIL %0t: gated pulse of %0t ps", $time, $time - rise_time);
            failures++;
        end
    end

    always @(negedge clk) begin
        if ($time > 0 && enable_at_edge !== (pulses > 0 && rise_time == $time - time'(PERIOD / 2))) begin
            $display("FAIL %0t: pulse %b with enable %b at the edge", $time, rise_time == $time - time'(PERIOD / 2), enable_at_edge);
            failures++;
        end
    end

    // =========================================================================
    // Enable changes at every phase
    // =========================================================================

    initial begin
        int offset;

        repeat (2) @(posedge clk);
        for (int trial = 0; trial < 2000; trial++) begin
            offset = $urandom_range(PERIOD - 2, 1);
            #(offset);
            if (trial % 4 == 3) begin
                test_enable = 1'($urandom_range(1, 0));
            end else begin
                enable = 1'($urandom_range(1, 0));
            end
            @(posedge clk);
        end
        #1;
        enable = 1'b0;
        test_enable = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        test_enable = 1'b0;
        repeat (4) @(posedge clk);

        if (pulses < 500) begin
            $display("FAIL only %0d gated pulses", pulses);
            failures++;
        end
        if (failures == 0) begin
            $display("PASS clock_gate_tb");
        end else begin
            $display("FAIL clock_gate_tb with %0d errors", failures);
        end
        $finish;
    end

endmodule
