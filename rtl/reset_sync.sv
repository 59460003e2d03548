// =============================================================================
// reset_sync.sv   Reset synchronizer with timed assertion and release
// =============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    // ---------------------------------------------------------------------
    // Asynchronous-clear stages
    // ---------------------------------------------------------------------

    logic cleared1;
    logic cleared2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            cleared1 <= 1'b0;
            cleared2 <= 1'b0;
        end else begin
            cleared1 <= 1'b1;
            cleared2 <= cleared1;
        end
    end

    // ---------------------------------------------------------------------
    // Timed stages
    // ---------------------------------------------------------------------

    // The pin clears cleared2 at any moment, while the logic behind this
    // block resets synchronously. The two plain flops make assertion as well
    // as release a timed edge of clk, so that no register sees the reset one
    // cycle before another. They must not be merged, retimed or removed.
    logic timed1;
    logic timed2;

    always_ff @(posedge clk) begin
        timed1 <= cleared2;
        timed2 <= timed1;
    end

    assign rst_n_out = timed2;

endmodule
