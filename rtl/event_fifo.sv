// =============================================================================
// event_fifo.sv   Event record FIFO from lane clock to core clock
// =============================================================================

module event_fifo (
    // lane clock side
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [25:0] wr_data,
    output logic        wr_full,

    // core clock side
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        evt_valid,
    output logic [25:0] evt_data,
    input  logic        evt_credit
);

    logic wr_flush_n;
    logic wr_ready;
    logic rd_flush_n;
    logic rd_ready;

    flush_handshake u_flush (
        .a_clk     (wr_clk),
        .a_rst_n   (wr_rst_n),
        .b_clk     (rd_clk),
        .b_rst_n   (rd_rst_n),
        .a_flush_n (wr_flush_n),
        .a_ready   (wr_ready),
        .b_flush_n (rd_flush_n),
        .b_ready   (rd_ready)
    );

    // =========================================================================
    // Write side
    // =========================================================================

    logic [25:0] words [16];
    logic [4:0]  wr_binary;
    logic [4:0]  wr_gray;
    logic [4:0]  wr_binary_next;
    logic [4:0]  wr_gray_next;
    logic [4:0]  rd_gray_seen;
    logic [4:0]  rd_gray;
    logic        wr_take;
    logic        ring_full;

    assign wr_full = ring_full || !wr_ready;
    assign wr_take = wr_valid && !wr_full;

    // Storage
    always_ff @(posedge wr_clk) begin
        if (wr_take) begin
            words[wr_binary[3:0]] <= wr_data;
        end
    end

    // Write pointer
    assign wr_binary_next = wr_binary + 5'(wr_take);
    assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

    always_ff @(posedge wr_clk) begin
        if (!wr_flush_n) begin
            wr_binary <= 5'd0;
            wr_gray   <= 5'd0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_gray_next;
        end
    end

    // Full flag
    sync_2ff #(
        .WIDTH (5)
    ) u_rd_pointer_sync (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_seen)
    );

    always_ff @(posedge wr_clk) begin
        if (!wr_flush_n) begin
            ring_full <= 1'b0;
        end else begin
            ring_full <= (wr_gray_next == {~rd_gray_seen[4:3], rd_gray_seen[2:0]});
        end
    end

    // =========================================================================
    // Read side
    // =========================================================================

    logic [4:0] rd_binary;
    logic [4:0] rd_binary_next;
    logic [4:0] wr_gray_seen;
    logic       empty;
    logic       send;
    logic       credit_in;
    logic [2:0] credits;

    sync_2ff #(
        .WIDTH (5)
    ) u_wr_pointer_sync (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_seen)
    );

    assign empty = (rd_gray == wr_gray_seen);
    assign send  = rd_ready && !empty && (credits != 3'd0);

    // Read pointer
    assign rd_binary_next = rd_binary + 5'd1;

    always_ff @(posedge rd_clk) begin
        if (!rd_flush_n) begin
            rd_binary <= 5'd0;
            rd_gray   <= 5'd0;
        end else if (send) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Credits
    // Credits stand for free places in the top's receive queue, which only
    // the core reset empties. A flush from the lane side therefore keeps them.
    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            credit_in <= 1'b0;
            credits   <= 3'd0;
        end else begin
            credit_in <= evt_credit;
            credits   <= credits + 3'(credit_in) - 3'(send);
        end
    end

    // Event port
    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            evt_valid <= 1'b0;
        end else begin
            evt_valid <= send;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (send) begin
            evt_data <= words[rd_binary[3:0]];
        end
    end

endmodule
