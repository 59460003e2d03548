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

endmodule
