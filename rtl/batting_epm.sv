// =============================================================================
// batting_epm.sv   Quad monitor top: lanes, tables, merge, ring
// =============================================================================

module batting_epm (
    // lane 0
    input  logic        lane0_clk,
    input  logic        lane0_rst_n,
    input  logic [39:0] lane0_data,
    input  logic [3:0]  lane0_scan_in,
    output logic [3:0]  lane0_scan_out,

    // lane 1
    input  logic        lane1_clk,
    input  logic        lane1_rst_n,
    input  logic [39:0] lane1_data,
    input  logic [3:0]  lane1_scan_in,
    output logic [3:0]  lane1_scan_out,

    // lane 2
    input  logic        lane2_clk,
    input  logic        lane2_rst_n,
    input  logic [39:0] lane2_data,
    input  logic [3:0]  lane2_scan_in,
    output logic [3:0]  lane2_scan_out,

    // lane 3
    input  logic        lane3_clk,
    input  logic        lane3_rst_n,
    input  logic [39:0] lane3_data,
    input  logic [3:0]  lane3_scan_in,
    output logic [3:0]  lane3_scan_out,

    // core
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        snapshot,
    output logic        alarm,

    // register ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // test
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);


    import epm_pkg::*;

    // =========================================================================
    // Resets
    // =========================================================================

    // The lanes synchronize their own resets, so only the top's domains
    // get a synchronizer here.
    logic core_reset_n;
    logic ring_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_reset_n)
    );

    // =========================================================================
    // Lanes
    // =========================================================================

    logic [3:0]                  evt_valid;
    logic [3:0][RECORD_BITS-1:0] evt_data;
    logic [3:0]                  evt_credit;
    logic [3:0]                  cfg_valid;
    logic [3:0][2:0]             cfg_addr;
    logic [3:0][31:0]            cfg_data;
    logic [3:0]                  stat_req;
    logic [3:0][3:0]             stat_addr;
    logic [3:0]                  stat_valid;
    logic [3:0]                  stat_abort;
    logic [3:0][31:0]            stat_data;

    // Each lane's CCLK chain heads the top chain of the same number: the
    // RTL ties its scan input to that chain's port, and the flow stitches
    // the chain on from the lane's scan output.
    epm_lane u_lane0 (
        .lane_clk      (lane0_clk),
        .lane_rst_n    (lane0_rst_n),
        .lane_data     (lane0_data),
        .lane_scan_in  (lane0_scan_in),
        .lane_scan_out (lane0_scan_out),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .evt_valid     (evt_valid[0]),
        .evt_data      (evt_data[0]),
        .evt_credit    (evt_credit[0]),
        .cfg_valid     (cfg_valid[0]),
        .cfg_addr      (cfg_addr[0]),
        .cfg_data      (cfg_data[0]),
        .stat_req      (stat_req[0]),
        .stat_addr     (stat_addr[0]),
        .stat_valid    (stat_valid[0]),
        .stat_abort    (stat_abort[0]),
        .stat_data     (stat_data[0]),
        .core_scan_in  (scan_in[0]),
        .core_scan_out ()
    );

    epm_lane u_lane1 (
        .lane_clk      (lane1_clk),
        .lane_rst_n    (lane1_rst_n),
        .lane_data     (lane1_data),
        .lane_scan_in  (lane1_scan_in),
        .lane_scan_out (lane1_scan_out),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .evt_valid     (evt_valid[1]),
        .evt_data      (evt_data[1]),
        .evt_credit    (evt_credit[1]),
        .cfg_valid     (cfg_valid[1]),
        .cfg_addr      (cfg_addr[1]),
        .cfg_data      (cfg_data[1]),
        .stat_req      (stat_req[1]),
        .stat_addr     (stat_addr[1]),
        .stat_valid    (stat_valid[1]),
        .stat_abort    (stat_abort[1]),
        .stat_data     (stat_data[1]),
        .core_scan_in  (scan_in[1]),
        .core_scan_out ()
    );

    epm_lane u_lane2 (
        .lane_clk      (lane2_clk),
        .lane_rst_n    (lane2_rst_n),
        .lane_data     (lane2_data),
        .lane_scan_in  (lane2_scan_in),
        .lane_scan_out (lane2_scan_out),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .evt_valid     (evt_valid[2]),
        .evt_data      (evt_data[2]),
        .evt_credit    (evt_credit[2]),
        .cfg_valid     (cfg_valid[2]),
        .cfg_addr      (cfg_addr[2]),
        .cfg_data      (cfg_data[2]),
        .stat_req      (stat_req[2]),
        .stat_addr     (stat_addr[2]),
        .stat_valid    (stat_valid[2]),
        .stat_abort    (stat_abort[2]),
        .stat_data     (stat_data[2]),
        .core_scan_in  (scan_in[2]),
        .core_scan_out ()
    );

    epm_lane u_lane3 (
        .lane_clk      (lane3_clk),
        .lane_rst_n    (lane3_rst_n),
        .lane_data     (lane3_data),
        .lane_scan_in  (lane3_scan_in),
        .lane_scan_out (lane3_scan_out),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .evt_valid     (evt_valid[3]),
        .evt_data      (evt_data[3]),
        .evt_credit    (evt_credit[3]),
        .cfg_valid     (cfg_valid[3]),
        .cfg_addr      (cfg_addr[3]),
        .cfg_data      (cfg_data[3]),
        .stat_req      (stat_req[3]),
        .stat_addr     (stat_addr[3]),
        .stat_valid    (stat_valid[3]),
        .stat_abort    (stat_abort[3]),
        .stat_data     (stat_data[3]),
        .core_scan_in  (scan_in[3]),
        .core_scan_out ()
    );

    // =========================================================================
    // Table engines
    // =========================================================================

    logic [3:0]                  op_valid;
    logic [3:0][1:0]             op_kind;
    logic [3:0][1:0]             op_table;
    logic [3:0][7:0]             op_entry;
    logic [3:0][63:0]            op_wdata;
    logic [3:0]                  op_done;
    logic [3:0][63:0]            op_data;
    logic [3:0]                  rec_taken;
    logic [3:0][RECORD_BITS-1:0] rec_data;

    table_engine u_engine0 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .evt_valid  (evt_valid[0]),
        .evt_data   (evt_data[0]),
        .evt_credit (evt_credit[0]),
        .op_valid   (op_valid[0]),
        .op_kind    (op_kind[0]),
        .op_table   (op_table[0]),
        .op_entry   (op_entry[0]),
        .op_wdata   (op_wdata[0]),
        .op_done    (op_done[0]),
        .op_data    (op_data[0]),
        .rec_taken  (rec_taken[0]),
        .rec_data   (rec_data[0])
    );

    table_engine u_engine1 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .evt_valid  (evt_valid[1]),
        .evt_data   (evt_data[1]),
        .evt_credit (evt_credit[1]),
        .op_valid   (op_valid[1]),
        .op_kind    (op_kind[1]),
        .op_table   (op_table[1]),
        .op_entry   (op_entry[1]),
        .op_wdata   (op_wdata[1]),
        .op_done    (op_done[1]),
        .op_data    (op_data[1]),
        .rec_taken  (rec_taken[1]),
        .rec_data   (rec_data[1])
    );

    table_engine u_engine2 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .evt_valid  (evt_valid[2]),
        .evt_data   (evt_data[2]),
        .evt_credit (evt_credit[2]),
        .op_valid   (op_valid[2]),
        .op_kind    (op_kind[2]),
        .op_table   (op_table[2]),
        .op_entry   (op_entry[2]),
        .op_wdata   (op_wdata[2]),
        .op_done    (op_done[2]),
        .op_data    (op_data[2]),
        .rec_taken  (rec_taken[2]),
        .rec_data   (rec_data[2])
    );

    table_engine u_engine3 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .evt_valid  (evt_valid[3]),
        .evt_data   (evt_data[3]),
        .evt_credit (evt_credit[3]),
        .op_valid   (op_valid[3]),
        .op_kind    (op_kind[3]),
        .op_table   (op_table[3]),
        .op_entry   (op_entry[3]),
        .op_wdata   (op_wdata[3]),
        .op_done    (op_done[3]),
        .op_data    (op_data[3]),
        .rec_taken  (rec_taken[3]),
        .rec_data   (rec_data[3])
    );

    // =========================================================================
    // Lane merge
    // =========================================================================

    logic        thr_valid;
    logic [31:0] thr_err;
    logic [5:0]  thr_len;
    logic [2:0]  hold_index;
    logic [31:0] hold_data;

    lane_merge u_merge (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .rec_taken  (rec_taken),
        .rec_data   (rec_data),
        .snapshot   (snapshot),
        .alarm      (alarm),
        .thr_valid  (thr_valid),
        .thr_err    (thr_err),
        .thr_len    (thr_len),
        .hold_index (hold_index),
        .hold_data  (hold_data)
    );

    // =========================================================================
    // Register ring
    // =========================================================================

    logic              req_valid;
    logic [15:0]       req_word;
    logic [63:0]       req_wdata;
    logic              req_ready;
    logic              done;
    logic              done_abort;
    logic [63:0]       done_data;
    logic [3:0][111:0] act_levels;
    logic [3:0][3:0]   act_ctrl;
    logic [31:0]       act_err;
    logic [5:0]        act_len;
    logic [4:0]        push_pending;
    logic [4:0]        push_take;
    logic [3:0]        push_done;
    logic              push_resend;

    ring_node u_ring (
        .clk            (ring_clk),
        .rst_n          (ring_reset_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .req_valid      (req_valid),
        .req_word       (req_word),
        .req_wdata      (req_wdata),
        .req_ready      (req_ready),
        .done           (done),
        .done_abort     (done_abort),
        .done_data      (done_data),
        .act_levels     (act_levels),
        .act_ctrl       (act_ctrl),
        .act_err        (act_err),
        .act_len        (act_len),
        .push_pending   (push_pending),
        .push_take      (push_take),
        .push_done      (push_done),
        .push_resend    (push_resend)
    );

    ring_bridge u_bridge (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_reset_n),
        .core_clk     (core_clk),
        .core_rst_n   (core_reset_n),
        .req_valid    (req_valid),
        .req_word     (req_word),
        .req_wdata    (req_wdata),
        .req_ready    (req_ready),
        .done         (done),
        .done_abort   (done_abort),
        .done_data    (done_data),
        .act_levels   (act_levels),
        .act_ctrl     (act_ctrl),
        .act_err      (act_err),
        .act_len      (act_len),
        .push_pending (push_pending),
        .push_take    (push_take),
        .push_done    (push_done),
        .push_resend  (push_resend),
        .op_valid     (op_valid),
        .op_kind      (op_kind),
        .op_table     (op_table),
        .op_entry     (op_entry),
        .op_wdata     (op_wdata),
        .op_done      (op_done),
        .op_data      (op_data),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .stat_req     (stat_req),
        .stat_addr    (stat_addr),
        .stat_valid   (stat_valid),
        .stat_abort   (stat_abort),
        .stat_data    (stat_data),
        .thr_valid    (thr_valid),
        .thr_err      (thr_err),
        .thr_len      (thr_len),
        .hold_index   (hold_index),
        .hold_data    (hold_data)
    );

    // =========================================================================
    // Scan
    // =========================================================================

    // The flow stitches the chains, each lane's core-clock chain included.
    assign scan_out = 8'd0;

endmodule
