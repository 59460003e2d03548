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

endmodule
