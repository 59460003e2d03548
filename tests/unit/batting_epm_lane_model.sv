// =============================================================================
// batting_epm_lane_model.sv   Core-side model of a lane for top benches
// =============================================================================

// Stands in for the lane partition in unit benches of the top. It sends the
// records that the bench queues, with credits, keeps the configuration words
// it receives and answers status reads after a fixed delay.
module epm_lane #(
    parameter int DETECTORS = 4
) (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [39:0] lane_data,
    input  logic [3:0]  lane_scan_in,
    output logic [3:0]  lane_scan_out,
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

    assign lane_scan_out = 4'd0;
    assign core_scan_out = 1'b0;

    logic [25:0] backlog [$];
    logic        credit_seen;
    int          credits;
    int          sent;
    logic [31:0] shadow [5];
    logic [31:0] active [5];
    int          applies = 0;
    int          stat_timer;
    logic [3:0]  stat_word;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            credit_seen <= 1'b0;
            credits     = 0;
            evt_valid   <= 1'b0;
            stat_valid  <= 1'b0;
            stat_timer  = 0;
        end else begin
            credit_seen <= evt_credit;
            if (credit_seen)
                credits++;
            if (credits > 0 && backlog.size() > 0) begin
                evt_valid <= 1'b1;
                evt_data  <= backlog.pop_front();
                credits--;
                sent++;
            end else begin
                evt_valid <= 1'b0;
            end

            if (cfg_valid && cfg_addr < 3'd5)
                shadow[cfg_addr] = cfg_data;
            if (cfg_valid && cfg_addr == 3'd5) begin
                for (int word = 0; word < 5; word++)
                    active[word] = shadow[word];
                applies++;
            end

            stat_valid <= 1'b0;
            if (stat_req) begin
                stat_timer = 6;
                stat_word  = stat_addr;
            end else if (stat_timer > 1) begin
                stat_timer--;
            end else if (stat_timer == 1) begin
                stat_timer = 0;
                stat_valid <= 1'b1;
                stat_abort <= 1'b0;
                stat_data  <= 32'h5000_0000 + stat_word;
            end
        end
    end

endmodule
