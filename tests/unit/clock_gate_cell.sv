// =============================================================================
// clock_gate_cell.sv   Bench model of the kit's ICGx1 clock-gate cell
// =============================================================================

module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    timeunit 1ps;
    timeprecision 1ps;

    logic open_gate;

    always_latch begin
        if (!CLK) begin
            open_gate = ENA || SE;
        end
    end

    assign GCLK = CLK && open_gate;

endmodule
