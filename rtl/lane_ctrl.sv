// =============================================================================
// lane_ctrl.sv   Lane configuration, status port and counters
// =============================================================================

module lane_ctrl
    import epm_pkg::*;
(
    input  logic         lane_clk,
    input  logic         lane_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    // configuration and status ports, core clock
    input  logic         cfg_valid,
    input  logic [2:0]   cfg_addr,
    input  logic [31:0]  cfg_data,
    input  logic         stat_req,
    input  logic [3:0]   stat_addr,
    output logic         stat_valid,
    output logic         stat_abort,
    output logic [31:0]  stat_data,

    // active set, lane clock
    output logic [111:0] act_levels,
    output logic [2:0]   act_gap,
    output logic         act_enable,
    output logic         act_valid,

    // counter events, lane clock
    input  logic         cnt_accepted,
    input  logic         cnt_drop_parity,
    input  logic         cnt_drop_missing,
    input  logic         cnt_drop_early,
    input  logic         cnt_drop_busy,
    input  logic         cnt_drop_unconf,
    input  logic         cnt_checked,
    input  logic [5:0]   cnt_errors,
    input  logic         cnt_lost
);

    // A set is {enable, gap, levels}.
    localparam int SET_BITS = 116;

    function automatic logic [SET_BITS-1:0] reset_set();
        logic [SET_BITS-1:0] set;
        for (int index = 0; index < LEVELS; index++) begin
            set[LEVEL_BITS*index +: LEVEL_BITS] = level_reset(index);
        end
        set[114:112] = GAP_RESET;
        set[115]     = ENABLE_RESET;
        return set;
    endfunction

    localparam logic [SET_BITS-1:0] RESET_SET = reset_set();
    localparam int STAT_TIMEOUT = 60;

    logic core_flush_n;
    logic core_ready;
    logic lane_flush_n;
    logic lane_ready;

    flush_handshake u_flush (
        .a_clk     (core_clk),
        .a_rst_n   (core_rst_n),
        .b_clk     (lane_clk),
        .b_rst_n   (lane_rst_n),
        .a_flush_n (core_flush_n),
        .a_ready   (core_ready),
        .b_flush_n (lane_flush_n),
        .b_ready   (lane_ready)
    );

    // Signals that cross
    logic                cfg_toggle;
    logic                cfg_seen;
    logic [SET_BITS-1:0] held_set;
    logic                stat_toggle;
    logic                stat_seen;
    logic [3:0]          stat_addr_in;
    logic [31:0]         stat_result;

    // =========================================================================
    // Core clock: port registers
    // =========================================================================

    logic        cfg_valid_in;
    logic [2:0]  cfg_addr_in;
    logic [27:0] cfg_data_in;
    logic        stat_req_in;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_valid_in <= 1'b0;
            stat_req_in  <= 1'b0;
        end else begin
            cfg_valid_in <= cfg_valid;
            stat_req_in  <= stat_req;
        end
    end

    // Only the level fields are kept, and they hold the control fields too.
    always_ff @(posedge core_clk) begin
        cfg_addr_in <= cfg_addr;
        cfg_data_in <= {cfg_data[30:24], cfg_data[22:16], cfg_data[14:8], cfg_data[6:0]};
    end

    // The address is held for the lane clock side until the next request.
    always_ff @(posedge core_clk) begin
        if (stat_req) begin
            stat_addr_in <= stat_addr;
        end
    end

    // =========================================================================
    // Core clock: shadow and active sets
    // =========================================================================

    logic [SET_BITS-1:0] shadow_set;
    logic [SET_BITS-1:0] core_set;
    logic [3:0]          level_write;
    logic                control_write;
    logic                apply;

    assign control_write = cfg_valid_in && (cfg_addr_in == CFG_CONTROL);
    assign apply         = cfg_valid_in && (cfg_addr_in == CFG_APPLY);

    // Shadow level words
    for (genvar word = 0; word < 4; word++) begin : g_shadow
        logic        word_clk;
        logic [27:0] levels;

        assign level_write[word] = cfg_valid_in && (cfg_addr_in == CFG_LEVELS0 + 3'(word));

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (level_write[word] || !core_rst_n),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (!core_rst_n) begin
                levels <= RESET_SET[28*word +: 28];
            end else begin
                levels <= cfg_data_in;
            end
        end

        assign shadow_set[28*word +: 28] = levels;
    end

    // Shadow control word
    logic [3:0] shadow_control;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            shadow_control <= RESET_SET[115:112];
        end else if (control_write) begin
            shadow_control <= {cfg_data_in[0], cfg_data_in[6:4]};
        end
    end

    assign shadow_set[115:112] = shadow_control;

    // Active set
    logic core_set_clk;

    clock_gate u_core_set_gate (
        .clk         (core_clk),
        .enable      (apply || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (core_set_clk)
    );

    always_ff @(posedge core_set_clk) begin
        if (!core_rst_n) begin
            core_set <= RESET_SET;
        end else begin
            core_set <= shadow_set;
        end
    end

    // =========================================================================
    // Core clock: lane reset tracking
    // =========================================================================

    logic lane_running;
    logic sticky_reset;
    logic clear_sticky;

    sync_2ff u_lane_reset_sync (
        .clk (core_clk),
        .d   (lane_rst_n),
        .q   (lane_running)
    );

    // The core side cannot tell whether the lane was reset while it was in
    // reset itself, so the bit restarts at 1. A completed read of the flags
    // word clears it, after it has been returned.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sticky_reset <= 1'b1;
        end else if (!lane_running) begin
            sticky_reset <= 1'b1;
        end else if (clear_sticky) begin
            sticky_reset <= 1'b0;
        end
    end

    // =========================================================================
    // Core clock: configuration transfer
    // =========================================================================

    logic send_pending;
    logic cfg_ack_seen;
    logic lane_configured;
    logic send;

    sync_2ff u_cfg_ack_sync (
        .clk (core_clk),
        .d   (cfg_seen),
        .q   (cfg_ack_seen)
    );

    sync_2ff u_configured_sync (
        .clk (core_clk),
        .d   (act_valid),
        .q   (lane_configured)
    );

    // The whole active set goes over on an apply, and whenever the lane clock
    // side has lost its copy, which covers every lane reset including the
    // one at power-up. A core reset alone leaves the lane's copy in use.
    assign send = (send_pending || !lane_configured) && core_ready && (cfg_ack_seen == cfg_toggle);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            send_pending <= 1'b0;
        end else if (apply) begin
            send_pending <= 1'b1;
        end else if (send) begin
            send_pending <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_flush_n) begin
            cfg_toggle <= 1'b0;
        end else if (send) begin
            cfg_toggle <= ~cfg_toggle;
        end
    end

    // Held set, stable while a transfer is open
    logic held_clk;

    clock_gate u_held_gate (
        .clk         (core_clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_set <= core_set;
    end

    // =========================================================================
    // Core clock: status read
    // =========================================================================

    logic       stat_open;
    logic       stat_issued;
    logic [5:0] stat_timer;
    logic       stat_ack_seen;
    logic       stat_in_step;
    logic       stat_issue;
    logic       stat_answer;
    logic       stat_fail;

    sync_2ff u_stat_ack_sync (
        .clk (core_clk),
        .d   (stat_seen),
        .q   (stat_ack_seen)
    );

    // A request is issued only while the acknowledge matches the toggle, so
    // a late answer to an aborted request only brings the two back in step.
    assign stat_in_step = (stat_ack_seen == stat_toggle);
    assign stat_issue   = stat_open && !stat_issued && core_ready && stat_in_step && lane_running;
    assign stat_answer  = stat_open && stat_issued && core_ready && stat_in_step;
    assign clear_sticky = stat_answer && (stat_addr_in == STAT_FLAGS);
    assign stat_fail    = stat_open && !stat_answer
                          && (!lane_running || (stat_issued && !core_ready) || (stat_timer == 6'(STAT_TIMEOUT)));

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            stat_open   <= 1'b0;
            stat_issued <= 1'b0;
            stat_timer  <= 6'd0;
        end else if (stat_req_in) begin
            stat_open   <= 1'b1;
            stat_issued <= 1'b0;
            stat_timer  <= 6'd0;
        end else if (stat_answer || stat_fail) begin
            stat_open   <= 1'b0;
            stat_issued <= 1'b0;
        end else if (stat_open) begin
            stat_issued <= stat_issued || stat_issue;
            stat_timer  <= stat_timer + 6'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_flush_n) begin
            stat_toggle <= 1'b0;
        end else if (stat_issue) begin
            stat_toggle <= ~stat_toggle;
        end
    end

    // Completion
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            stat_valid <= 1'b0;
            stat_abort <= 1'b0;
        end else begin
            stat_valid <= stat_answer || stat_fail;
            stat_abort <= stat_fail;
        end
    end

    always_ff @(posedge core_clk) begin
        if (stat_answer) begin
            stat_data <= stat_result | {31'd0, sticky_reset && (stat_addr_in == STAT_FLAGS)};
        end else if (stat_fail) begin
            stat_data <= 32'd0;
        end
    end

    // =========================================================================
    // Lane clock: active set
    // =========================================================================

    logic                cfg_toggle_seen;
    logic                load;
    logic                lane_set_clk;
    logic [SET_BITS-1:0] lane_set;

    sync_2ff u_cfg_toggle_sync (
        .clk (lane_clk),
        .d   (cfg_toggle),
        .q   (cfg_toggle_seen)
    );

    assign load = lane_ready && (cfg_toggle_seen != cfg_seen);

    always_ff @(posedge lane_clk) begin
        if (!lane_flush_n) begin
            cfg_seen <= 1'b0;
        end else if (load) begin
            cfg_seen <= cfg_toggle_seen;
        end
    end

    clock_gate u_lane_set_gate (
        .clk         (lane_clk),
        .enable      (load || !lane_rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_set_clk)
    );

    always_ff @(posedge lane_set_clk) begin
        if (!lane_rst_n) begin
            lane_set <= RESET_SET;
        end else begin
            lane_set <= held_set;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            act_valid <= 1'b0;
        end else if (load) begin
            act_valid <= 1'b1;
        end
    end

    assign act_levels = lane_set[111:0];
    assign act_gap    = lane_set[114:112];
    assign act_enable = lane_set[115];

    // =========================================================================
    // Lane clock: counters
    // =========================================================================

    logic        accepted_in;
    logic        drop_parity_in;
    logic        drop_missing_in;
    logic        drop_early_in;
    logic        drop_busy_in;
    logic        drop_unconf_in;
    logic        checked_in;
    logic [5:0]  errors_in;
    logic        lost_in;
    logic [31:0] counters [9];

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            accepted_in     <= 1'b0;
            drop_parity_in  <= 1'b0;
            drop_missing_in <= 1'b0;
            drop_early_in   <= 1'b0;
            drop_busy_in    <= 1'b0;
            drop_unconf_in  <= 1'b0;
            checked_in      <= 1'b0;
            lost_in         <= 1'b0;
        end else begin
            accepted_in     <= cnt_accepted;
            drop_parity_in  <= cnt_drop_parity;
            drop_missing_in <= cnt_drop_missing;
            drop_early_in   <= cnt_drop_early;
            drop_busy_in    <= cnt_drop_busy;
            drop_unconf_in  <= cnt_drop_unconf;
            checked_in      <= cnt_checked;
            lost_in         <= cnt_lost;
        end
    end

    always_ff @(posedge lane_clk) begin
        errors_in <= cnt_errors;
    end

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            for (int index = 0; index < 9; index++) begin
                counters[index] <= 32'd0;
            end
        end else begin
            counters[STAT_ACCEPTED]     <= counters[STAT_ACCEPTED]     + 32'(accepted_in);
            counters[STAT_DROP_PARITY]  <= counters[STAT_DROP_PARITY]  + 32'(drop_parity_in);
            counters[STAT_DROP_MISSING] <= counters[STAT_DROP_MISSING] + 32'(drop_missing_in);
            counters[STAT_DROP_EARLY]   <= counters[STAT_DROP_EARLY]   + 32'(drop_early_in);
            counters[STAT_DROP_BUSY]    <= counters[STAT_DROP_BUSY]    + 32'(drop_busy_in);
            counters[STAT_DROP_UNCONF]  <= counters[STAT_DROP_UNCONF]  + 32'(drop_unconf_in);
            counters[STAT_CHECKED]      <= counters[STAT_CHECKED]      + (checked_in ? 32'd32 : 32'd0);
            counters[STAT_ERRORS]       <= counters[STAT_ERRORS]       + (checked_in ? 32'(errors_in) : 32'd0);
            counters[STAT_LOST]         <= counters[STAT_LOST]         + 32'(lost_in);
        end
    end

    // =========================================================================
    // Lane clock: status answer
    // =========================================================================

    logic        stat_toggle_seen;
    logic        answer;
    logic [31:0] word;

    sync_2ff u_stat_toggle_sync (
        .clk (lane_clk),
        .d   (stat_toggle),
        .q   (stat_toggle_seen)
    );

    assign answer = lane_ready && (stat_toggle_seen != stat_seen);

    always_comb begin
        if (stat_addr_in < 4'd9) begin
            word = counters[stat_addr_in];
        end else if (stat_addr_in == STAT_FLAGS) begin
            word = {29'd0, act_enable, act_valid, 1'b0};
        end else begin
            word = 32'd0;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (!lane_flush_n) begin
            stat_seen <= 1'b0;
        end else if (answer) begin
            stat_seen <= stat_toggle_seen;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (answer) begin
            stat_result <= word;
        end
    end

endmodule
