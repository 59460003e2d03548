// =============================================================================
// epm_lane.sv   Lane partition: capture, detectors, error events
// =============================================================================

module epm_lane #(
    parameter int DETECTORS = 4
) (
    // south edge, lane clock
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [39:0] lane_data,
    input  logic [3:0]  lane_scan_in,
    output logic [3:0]  lane_scan_out,

    // north edge, core clock
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    output logic        evt_valid,
    output logic [25:0] evt_data,
    input  logic        evt_credit,

    input  logic        cfg_valid,
    input  logic [2:0]  cfg_addr,
    input  logic [31:0] cfg_data,

    input  logic        stat_req,
    input  logic [3:0]  stat_addr,
    output logic        stat_valid,
    output logic        stat_abort,
    output logic [31:0] stat_data,

    input  logic        core_scan_in,
    output logic        core_scan_out
);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    logic lane_rst_n_sync;
    logic core_rst_n_sync;

    reset_sync u_lane_reset (
        .clk       (lane_clk),
        .rst_n_in  (lane_rst_n),
        .rst_n_out (lane_rst_n_sync)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_n_sync)
    );

    // -------------------------------------------------------------------------
    // Lane control
    // -------------------------------------------------------------------------

    logic [111:0] act_levels;
    logic [2:0]   act_gap;
    logic         act_enable;
    logic         act_valid;
    logic         cnt_accepted;
    logic         cnt_drop_parity;
    logic         cnt_drop_missing;
    logic         cnt_drop_early;
    logic         cnt_drop_busy;
    logic         cnt_drop_unconf;
    logic         cnt_checked;
    logic [5:0]   cnt_errors;
    logic         cnt_lost;

    lane_ctrl u_ctrl (
        .lane_clk         (lane_clk),
        .lane_rst_n       (lane_rst_n_sync),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_sync),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_addr         (cfg_addr),
        .cfg_data         (cfg_data),
        .stat_req         (stat_req),
        .stat_addr        (stat_addr),
        .stat_valid       (stat_valid),
        .stat_abort       (stat_abort),
        .stat_data        (stat_data),
        .act_levels       (act_levels),
        .act_gap          (act_gap),
        .act_enable       (act_enable),
        .act_valid        (act_valid),
        .cnt_accepted     (cnt_accepted),
        .cnt_drop_parity  (cnt_drop_parity),
        .cnt_drop_missing (cnt_drop_missing),
        .cnt_drop_early   (cnt_drop_early),
        .cnt_drop_busy    (cnt_drop_busy),
        .cnt_drop_unconf  (cnt_drop_unconf),
        .cnt_checked      (cnt_checked),
        .cnt_errors       (cnt_errors),
        .cnt_lost         (cnt_lost)
    );

    // -------------------------------------------------------------------------
    // Capture and framing
    // -------------------------------------------------------------------------

    logic [35:0] beat_symbols;
    logic [3:0]  beat_index;
    logic        beat_write;
    logic        take;
    logic        drop;
    logic        any_free;

    lane_capture u_capture (
        .clk              (lane_clk),
        .rst_n            (lane_rst_n_sync),
        .lane_data        (lane_data),
        .act_valid        (act_valid),
        .act_enable       (act_enable),
        .any_free         (any_free),
        .beat_symbols     (beat_symbols),
        .beat_index       (beat_index),
        .beat_write       (beat_write),
        .take             (take),
        .drop             (drop),
        .cnt_accepted     (cnt_accepted),
        .cnt_drop_parity  (cnt_drop_parity),
        .cnt_drop_missing (cnt_drop_missing),
        .cnt_drop_early   (cnt_drop_early),
        .cnt_drop_busy    (cnt_drop_busy),
        .cnt_drop_unconf  (cnt_drop_unconf)
    );

    // -------------------------------------------------------------------------
    // Window slots
    // -------------------------------------------------------------------------

    logic [DETECTORS-1:0]      det_take;
    logic [DETECTORS-1:0]      det_first;
    logic [DETECTORS-1:0]      det_last;
    logic [DETECTORS-1:0][6:0] det_sample;
    logic [DETECTORS-1:0][1:0] det_decision;

    window_buffer #(
        .DETECTORS (DETECTORS)
    ) u_buffer (
        .clk          (lane_clk),
        .rst_n        (lane_rst_n_sync),
        .scan_en      (scan_en),
        .beat_symbols (beat_symbols),
        .beat_index   (beat_index),
        .beat_write   (beat_write),
        .take         (take),
        .drop         (drop),
        .any_free     (any_free),
        .det_take     (det_take),
        .det_first    (det_first),
        .det_last     (det_last),
        .det_sample   (det_sample),
        .det_decision (det_decision)
    );

    // -------------------------------------------------------------------------
    // Reference detectors
    // -------------------------------------------------------------------------

    logic [DETECTORS-1:0]       done;
    logic [DETECTORS-1:0][31:0] done_mask;
    logic [DETECTORS-1:0][69:0] done_decisions;
    logic [DETECTORS-1:0][2:0]  done_gap;

    for (genvar d = 0; d < DETECTORS; d++) begin : g_detector
        ref_detector u_detector (
            .clk            (lane_clk),
            .rst_n          (lane_rst_n_sync),
            .scan_en        (scan_en),
            .take           (det_take[d]),
            .act_levels     (act_levels),
            .act_gap        (act_gap),
            .rd_first       (det_first[d]),
            .rd_last        (det_last[d]),
            .rd_sample      (det_sample[d]),
            .rd_decision    (det_decision[d]),
            .done           (done[d]),
            .done_mask      (done_mask[d]),
            .done_decisions (done_decisions[d]),
            .done_gap       (done_gap[d])
        );
    end

    // Kept windows start on different cycles and every detector takes the
    // same number of cycles, so at most one reports in any cycle.
    logic        win_valid;
    logic [31:0] win_mask;
    logic [69:0] win_decisions;
    logic [2:0]  win_gap;

    always_comb begin
        win_mask      = '0;
        win_decisions = '0;
        win_gap       = '0;
        for (int d = 0; d < DETECTORS; d++) begin
            win_mask      = win_mask      | (done_mask[d]      & {32{done[d]}});
            win_decisions = win_decisions | (done_decisions[d] & {70{done[d]}});
            win_gap       = win_gap       | (done_gap[d]       & {3{done[d]}});
        end
    end

    assign win_valid = |done;

    // -------------------------------------------------------------------------
    // Error events
    // -------------------------------------------------------------------------

    logic        wr_valid;
    logic [25:0] wr_data;
    logic        wr_full;

    error_event u_events (
        .clk           (lane_clk),
        .rst_n         (lane_rst_n_sync),
        .win_valid     (win_valid),
        .win_mask      (win_mask),
        .win_decisions (win_decisions),
        .win_gap       (win_gap),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .wr_full       (wr_full),
        .cnt_checked   (cnt_checked),
        .cnt_errors    (cnt_errors),
        .cnt_lost      (cnt_lost)
    );

    event_fifo u_fifo (
        .wr_clk     (lane_clk),
        .wr_rst_n   (lane_rst_n_sync),
        .wr_valid   (wr_valid),
        .wr_data    (wr_data),
        .wr_full    (wr_full),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_rst_n_sync),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_credit (evt_credit)
    );

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // The flow stitches the chains and drives these ports.
    assign lane_scan_out = '0;
    assign core_scan_out = 1'b0;

endmodule
