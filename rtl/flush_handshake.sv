// =============================================================================
// flush_handshake.sv   Four-phase flush of both sides of a crossing
// =============================================================================

module flush_handshake (
    input  logic a_clk,
    input  logic a_rst_n,
    input  logic b_clk,
    input  logic b_rst_n,
    output logic a_flush_n,
    output logic a_ready,
    output logic b_flush_n,
    output logic b_ready
);

    // A side's crossing logic is cleared by a_flush_n and may issue or take a
    // transfer only while a_ready is 1. Between its own reset and the other
    // side's acknowledge it is frozen rather than cleared, because a cleared
    // toggle or pointer that the other side saw before it was held would read
    // there as a new transfer.

    logic a_pending;
    logic a_request;
    logic a_acknowledge;
    logic a_cleared;
    logic a_idle;
    logic a_sees_request;
    logic a_sees_acknowledge;

    logic b_pending;
    logic b_request;
    logic b_acknowledge;
    logic b_cleared;
    logic b_idle;
    logic b_sees_request;
    logic b_sees_acknowledge;

    // =========================================================================
    // Side A
    // =========================================================================

    // Own flush request
    always_ff @(posedge a_clk) begin
        if (!a_rst_n) begin
            a_pending <= 1'b1;
        end else if (a_request && a_sees_acknowledge && a_cleared) begin
            a_pending <= 1'b0;
        end
    end

    // The request is raised only while the acknowledge is low and is kept up
    // through the whole reset. An acknowledge still high from an earlier
    // flush therefore cannot end a new one.
    always_ff @(posedge a_clk) begin
        if (!a_rst_n) begin
            a_request <= a_request || !a_sees_acknowledge;
        end else if (a_request) begin
            a_request <= !(a_sees_acknowledge && a_cleared);
        end else begin
            a_request <= a_pending && !a_sees_acknowledge;
        end
    end

    // Answer to side B, given once this side's crossing logic is cleared
    always_ff @(posedge a_clk) begin
        if (!a_rst_n) begin
            a_acknowledge <= 1'b0;
        end else begin
            a_acknowledge <= a_sees_request && a_cleared;
        end
    end

    // Clear and ready
    always_ff @(posedge a_clk) begin
        a_flush_n <= !(a_sees_acknowledge || a_sees_request || a_acknowledge);
        a_cleared <= !a_flush_n;
    end

    always_ff @(posedge a_clk) begin
        if (!a_rst_n) begin
            a_idle <= 1'b0;
        end else begin
            a_idle <= !(a_pending || a_sees_acknowledge || a_sees_request || a_acknowledge);
        end
    end

    assign a_ready = a_idle && a_rst_n;

    sync_2ff u_request_to_a (
        .clk (a_clk),
        .d   (b_request),
        .q   (a_sees_request)
    );

    sync_2ff u_acknowledge_to_a (
        .clk (a_clk),
        .d   (b_acknowledge),
        .q   (a_sees_acknowledge)
    );

    // =========================================================================
    // Side B
    // =========================================================================

    // Own flush request
    always_ff @(posedge b_clk) begin
        if (!b_rst_n) begin
            b_pending <= 1'b1;
        end else if (b_request && b_sees_acknowledge && b_cleared) begin
            b_pending <= 1'b0;
        end
    end

    // The request is raised only while the acknowledge is low and is kept up
    // through the whole reset. An acknowledge still high from an earlier
    // flush therefore cannot end a new one.
    always_ff @(posedge b_clk) begin
        if (!b_rst_n) begin
            b_request <= b_request || !b_sees_acknowledge;
        end else if (b_request) begin
            b_request <= !(b_sees_acknowledge && b_cleared);
        end else begin
            b_request <= b_pending && !b_sees_acknowledge;
        end
    end

    // Answer to side A, given once this side's crossing logic is cleared
    always_ff @(posedge b_clk) begin
        if (!b_rst_n) begin
            b_acknowledge <= 1'b0;
        end else begin
            b_acknowledge <= b_sees_request && b_cleared;
        end
    end

    // Clear and ready
    always_ff @(posedge b_clk) begin
        b_flush_n <= !(b_sees_acknowledge || b_sees_request || b_acknowledge);
        b_cleared <= !b_flush_n;
    end

    always_ff @(posedge b_clk) begin
        if (!b_rst_n) begin
            b_idle <= 1'b0;
        end else begin
            b_idle <= !(b_pending || b_sees_acknowledge || b_sees_request || b_acknowledge);
        end
    end

    assign b_ready = b_idle && b_rst_n;

    sync_2ff u_request_to_b (
        .clk (b_clk),
        .d   (a_request),
        .q   (b_sees_request)
    );

    sync_2ff u_acknowledge_to_b (
        .clk (b_clk),
        .d   (a_acknowledge),
        .q   (b_sees_acknowledge)
    );

endmodule
