// =============================================================================
// lane_capture.sv   Beat capture, parity and window framing
// =============================================================================

module lane_capture
    import epm_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] lane_data,

    input  logic        act_valid,
    input  logic        act_enable,
    input  logic        any_free,

    output logic [35:0] beat_symbols,
    output logic [3:0]  beat_index,
    output logic        beat_write,
    output logic        take,
    output logic        drop,

    output logic        cnt_accepted,
    output logic        cnt_drop_parity,
    output logic        cnt_drop_missing,
    output logic        cnt_drop_early,
    output logic        cnt_drop_busy,
    output logic        cnt_drop_unconf
);

    // -------------------------------------------------------------------------
    // Capture row
    // -------------------------------------------------------------------------

    // These 40 flops take the pins with nothing in front of D, so they carry
    // no reset and the capture spread depends on the clock tree alone.
    logic [39:0] captured;

    always_ff @(posedge clk) begin
        captured <= lane_data;
    end

    // -------------------------------------------------------------------------
    // Beat register
    // -------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_start;
    logic        beat_parity_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= captured[BEAT_VALID];
        end
    end

    always_ff @(posedge clk) begin
        beat_start        <= captured[BEAT_START];
        beat_parity_error <= (^captured[17:0] ^ captured[BEAT_PARITY0])
                           | (^captured[37:18] ^ captured[BEAT_PARITY1]);
        beat_symbols      <= captured[35:0];
    end

    // -------------------------------------------------------------------------
    // Framing of windows that hold a detector
    // -------------------------------------------------------------------------

    // Windows dropped at beat 0 are not followed: nothing more is counted for
    // them, and a later start opens a new window whether or not they ended.
    logic       running;
    logic [3:0] running_beat;
    logic       opening;
    logic       bad_parity;
    logic       missing;
    logic       early;
    logic       good_beat;

    assign opening    = beat_valid && beat_start;
    // A start beat belongs to the window it opens, so its parity is judged
    // there and the window it interrupts counts as an early start.
    assign bad_parity = running && beat_valid && !beat_start && beat_parity_error;
    assign missing    = running && !beat_valid;
    assign early      = running && beat_valid && beat_start;
    assign good_beat  = running && beat_valid && !beat_start && !beat_parity_error;

    // beat 0 judgement
    logic start_parity;
    logic start_unconf;
    logic start_busy;

    assign start_parity = opening && beat_parity_error;
    assign start_unconf = opening && !beat_parity_error && !(act_valid && act_enable);
    assign start_busy   = opening && !beat_parity_error && act_valid && act_enable && !any_free;
    assign take         = opening && !beat_parity_error && act_valid && act_enable && any_free;
    assign drop         = bad_parity || missing || early;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running      <= 1'b0;
            running_beat <= '0;
        end else if (take) begin
            running      <= 1'b1;
            running_beat <= 4'd1;
        end else if (drop || (good_beat && running_beat == 4'(BEATS_PER_WINDOW - 1))) begin
            running      <= 1'b0;
        end else if (good_beat) begin
            running_beat <= running_beat + 4'd1;
        end
    end

    assign beat_write = take || good_beat;
    assign beat_index = take ? 4'd0 : running_beat;

    // -------------------------------------------------------------------------
    // Counter pulses
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cnt_accepted     <= 1'b0;
            cnt_drop_parity  <= 1'b0;
            cnt_drop_missing <= 1'b0;
            cnt_drop_early   <= 1'b0;
            cnt_drop_busy    <= 1'b0;
            cnt_drop_unconf  <= 1'b0;
        end else begin
            cnt_accepted     <= good_beat && running_beat == 4'(BEATS_PER_WINDOW - 1);
            cnt_drop_parity  <= bad_parity || start_parity;
            cnt_drop_missing <= missing;
            cnt_drop_early   <= early;
            cnt_drop_busy    <= start_busy;
            cnt_drop_unconf  <= start_unconf;
        end
    end

endmodule
