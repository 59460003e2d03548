// =============================================================================
// ref_detector.sv   Four-state reference trellis and middle-32 compare
// =============================================================================

module ref_detector
    import epm_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         take,
    input  logic [111:0] act_levels,
    input  logic [2:0]   act_gap,

    input  logic         rd_first,
    input  logic         rd_last,
    input  logic [6:0]   rd_sample,
    input  logic [1:0]   rd_decision,

    output logic         done,
    output logic [31:0]  done_mask,
    output logic [69:0]  done_decisions,
    output logic [2:0]   done_gap
);

    // -------------------------------------------------------------------------
    // Arithmetic helpers
    // -------------------------------------------------------------------------

    // Kogge-Stone carries, so that synthesis starts from a log-depth form
    function automatic logic [7:0] prefix_carries(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] generate_bits;
        logic [7:0] propagate_bits;
        logic [7:0] next_generate;
        logic [7:0] next_propagate;
        generate_bits  = a & b;
        propagate_bits = a ^ b;
        for (int distance = 1; distance < 8; distance = distance * 2) begin
            for (int i = 0; i < 8; i++) begin
                if (i >= distance) begin
                    next_generate[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
                    next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
                end else begin
                    next_generate[i]  = generate_bits[i];
                    next_propagate[i] = propagate_bits[i];
                end
            end
            generate_bits  = next_generate;
            propagate_bits = next_propagate;
        end
        return generate_bits;
    endfunction

    // Carry out of bit 7 by a binary tree of group generates
    function automatic logic carry_out(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] generate_bits;
        logic [7:0] propagate_bits;
        generate_bits  = a & b;
        propagate_bits = a ^ b;
        for (int width = 1; width < 8; width = width * 2) begin
            for (int i = 2 * width - 1; i < 8; i = i + 2 * width) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - width]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - width];
            end
        end
        return generate_bits[7];
    endfunction

    function automatic logic [8:0] add9(input logic [8:0] a, input logic [8:0] b);
        logic [7:0] carries;
        carries = prefix_carries(a[7:0], b[7:0]);
        return a ^ b ^ {carries, 1'b0};
    endfunction

    // Sign of (plus_metric + plus_branch) - (minus_metric + minus_branch), mod 512.
    // Two carry-save rows absorb the two's-complement +2 as injected carries.
    function automatic logic sum_is_smaller(
        input logic [8:0] plus_metric,
        input logic [6:0] plus_branch,
        input logic [8:0] minus_metric,
        input logic [6:0] minus_branch
    );
        logic [8:0] row_a;
        logic [8:0] row_b;
        logic [8:0] row_c;
        logic [8:0] row_d;
        logic [8:0] sum_1;
        logic [8:0] carry_1;
        logic [8:0] sum_2;
        logic [8:0] carry_2;
        row_a   = plus_metric;
        row_b   = {2'b00, plus_branch};
        row_c   = ~minus_metric;
        row_d   = {2'b11, ~minus_branch};
        sum_1   = row_a ^ row_b ^ row_c;
        carry_1 = {(row_a[7:0] & row_b[7:0]) | (row_a[7:0] & row_c[7:0]) | (row_b[7:0] & row_c[7:0]), 1'b1};
        sum_2   = sum_1 ^ carry_1 ^ row_d;
        carry_2 = {(sum_1[7:0] & carry_1[7:0]) | (sum_1[7:0] & row_d[7:0]) | (carry_1[7:0] & row_d[7:0]), 1'b1};
        return sum_2[8] ^ carry_2[8] ^ carry_out(sum_2[7:0], carry_2[7:0]);
    endfunction

    // -------------------------------------------------------------------------
    // Window set, loaded when the window is taken
    // -------------------------------------------------------------------------

    // A clock gate loads the 115 bits, so take drives one cell.
    logic [111:0] levels;
    logic [2:0]   gap_taken;
    logic         set_clk;

    clock_gate u_set_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
        levels    <= act_levels;
        gap_taken <= act_gap;
    end

    // The next window can be taken while this one is still in the pipeline,
    // so the gap is copied again at the last read.
    always_ff @(posedge clk) begin
        if (rd_last) begin
            done_gap <= gap_taken;
        end
    end

    // -------------------------------------------------------------------------
    // Branch metrics
    // -------------------------------------------------------------------------

    logic [3:0][3:0][6:0] branch;
    logic [3:0][3:0][6:0] branch_next;

    for (genvar p = 0; p < 4; p++) begin : g_branch_state
        for (genvar c = 0; c < 4; c++) begin : g_branch_level
            logic [6:0] level;
            logic [7:0] difference;

            assign level      = levels[LEVEL_BITS * (4 * p + c) +: LEVEL_BITS];
            assign difference = {rd_sample[6], rd_sample} - {level[6], level};
            assign branch_next[p][c] = difference[7] ? 7'(-difference) : difference[6:0];
        end
    end

    always_ff @(posedge clk) begin
        branch <= branch_next;
    end

    // -------------------------------------------------------------------------
    // Add-compare-select
    // -------------------------------------------------------------------------

    logic [3:0][8:0]  metric;
    logic [3:0][15:0] survivor;
    logic [3:0][8:0]  metric_next;
    logic [3:0][15:0] survivor_next;
    logic [3:0][3:0]  winner;

    for (genvar c = 0; c < 4; c++) begin : g_state
        logic [3:0][8:0] candidate;
        logic [2:0][3:0] beats;
        logic [3:0]      load;

        for (genvar p = 0; p < 4; p++) begin : g_candidate
            assign candidate[p] = add9(metric[p], {2'b00, branch[p][c]});
        end

        // beats[p][q]: the sum through q is strictly below the sum through p
        for (genvar p = 0; p < 3; p++) begin : g_compare_low
            for (genvar q = p + 1; q < 4; q++) begin : g_compare_high
                assign beats[p][q] = sum_is_smaller(metric[q], branch[q][c], metric[p], branch[p][c]);
            end
        end

        // lower state wins a tie
        assign winner[c][0] = !beats[0][1] && !beats[0][2] && !beats[0][3];
        assign winner[c][1] =  beats[0][1] && !beats[1][2] && !beats[1][3];
        assign winner[c][2] =  beats[0][2] &&  beats[1][2] && !beats[2][3];
        assign winner[c][3] =  beats[0][3] &&  beats[1][3] &&  beats[2][3];

        // Metrics restart at zero while slot symbol 0 is read.
        assign load = winner[c] & {4{!rd_first}};

        assign metric_next[c] = (candidate[0] & {9{load[0]}})
                              | (candidate[1] & {9{load[1]}})
                              | (candidate[2] & {9{load[2]}})
                              | (candidate[3] & {9{load[3]}});

        assign survivor_next[c] = ({survivor[0][13:0], 2'(c)} & {16{winner[c][0]}})
                                | ({survivor[1][13:0], 2'(c)} & {16{winner[c][1]}})
                                | ({survivor[2][13:0], 2'(c)} & {16{winner[c][2]}})
                                | ({survivor[3][13:0], 2'(c)} & {16{winner[c][3]}});
    end

    // oldest entry of the path that state 0 keeps
    logic [1:0] decision_next;

    assign decision_next = (survivor[0][15:14] & {2{winner[0][0]}})
                         | (survivor[1][15:14] & {2{winner[0][1]}})
                         | (survivor[2][15:14] & {2{winner[0][2]}})
                         | (survivor[3][15:14] & {2{winner[0][3]}});

    always_ff @(posedge clk) begin
        metric   <= metric_next;
        survivor <= survivor_next;
    end

    // -------------------------------------------------------------------------
    // Compare with the live decisions
    // -------------------------------------------------------------------------

    // Live decision of symbol k waits for r[k], eight steps plus two stages on.
    logic [9:0][1:0] live;
    logic [1:0]  reference;
    logic [31:0] mask;
    logic [69:0] decisions;

    always_ff @(posedge clk) begin
        live[0] <= rd_decision;
        for (int i = 1; i < 10; i++) begin
            live[i] <= live[i - 1];
        end
        reference <= decision_next;
    end

    // Both rows shift every cycle. A window's steps are contiguous, so the last
    // 32 and 35 entries before done are always symbols 8 to 39 and 5 to 39.
    always_ff @(posedge clk) begin
        mask      <= {reference != live[9], mask[31:1]};
        decisions <= {reference, decisions[69:2]};
    end

    assign done_mask      = mask;
    assign done_decisions = decisions;

    // -------------------------------------------------------------------------
    // Window end
    // -------------------------------------------------------------------------

    logic last_branch;
    logic last_reference;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_branch    <= 1'b0;
            last_reference <= 1'b0;
            done           <= 1'b0;
        end else begin
            last_branch    <= rd_last;
            last_reference <= last_branch;
            done           <= last_reference;
        end
    end

endmodule
