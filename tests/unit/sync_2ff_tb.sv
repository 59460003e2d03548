// =============================================================================
// sync_2ff_tb.sv   Unit bench for the two-flop synchronizer
// =============================================================================

module sync_2ff_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int WIDTH = 5;

    logic             clk = 1'b0;
    logic [WIDTH-1:0] d = '0;
    logic [WIDTH-1:0] q;
    logic [WIDTH-1:0] history [0:2];
    int               failures = 0;

    always #500 clk = ~clk;

    sync_2ff #(
        .WIDTH (WIDTH)
    ) u_dut (
        .clk (clk),
        .d   (d),
        .q   (q)
    );

    // Two edges from input to output
    always @(posedge clk) begin
        history[2] <= history[1];
        history[1] <= history[0];
        history[0] <= d;
    end

    always @(negedge clk) begin
        if ($time > 3000 && q !== history[1]) begin
            $display("FAIL %0t: q %h, expected %h", $time, q, history[1]);
            failures++;
        end
    end

    initial begin
        for (int step = 0; step < 500; step++) begin
            @(negedge clk);
            d = WIDTH'($urandom);
        end
        if (failures == 0) begin
            $display("PASS sync_2ff_tb");
        end else begin
            $display("FAIL sync_2ff_tb with %0d errors", failures);
        end
        $finish;
    end

endmodule
