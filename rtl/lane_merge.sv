// =============================================================================
// lane_merge.sv   Cross-lane summary counters, snapshot and alarm
// =============================================================================

module lane_merge
    import epm_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,

    // record taps
    input  logic [3:0]                  rec_taken,
    input  logic [3:0][RECORD_BITS-1:0] rec_data,

    // snapshot and alarm
    input  logic                        snapshot,
    output logic                        alarm,

    // thresholds
    input  logic                        thr_valid,
    input  logic [31:0]                 thr_err,
    input  logic [5:0]                  thr_len,

    // holding registers
    input  logic [2:0]                  hold_index,
    output logic [31:0]                 hold_data
);

    // =========================================================================
    // Input registers
    // =========================================================================

    logic       snapshot_seen;
    logic [3:0] taken;
    logic [5:0] errors [4];
    logic [5:0] length [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_seen <= 1'b0;
            taken         <= 4'd0;
        end else begin
            snapshot_seen <= snapshot;
            taken         <= rec_taken;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        always_ff @(posedge clk) begin
            errors[lane] <= rec_data[lane][REC_ERRORS_LSB +: 6];
            length[lane] <= rec_data[lane][REC_LENGTH_LSB +: 6];
        end
    end

    // =========================================================================
    // Increments
    // =========================================================================

    logic [5:0] errors_taken [4];
    logic [5:0] length_taken [4];
    logic [6:0] errors_pair  [2];
    logic [5:0] length_pair  [2];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            errors_taken[lane] = taken[lane] ? errors[lane] : 6'd0;
            length_taken[lane] = taken[lane] ? length[lane] : 6'd0;
        end
    end

    assign errors_pair[0] = {1'b0, errors_taken[0]} + {1'b0, errors_taken[1]};
    assign errors_pair[1] = {1'b0, errors_taken[2]} + {1'b0, errors_taken[3]};
    assign length_pair[0] = (length_taken[0] > length_taken[1]) ? length_taken[0] : length_taken[1];
    assign length_pair[1] = (length_taken[2] > length_taken[3]) ? length_taken[2] : length_taken[3];

    // The sums get their own stage, and the snapshot is delayed to match.
    logic       snapshot_late;
    logic [3:0] taken_late;
    logic [7:0] errors_sum;
    logic [5:0] length_most;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_late <= 1'b0;
            taken_late    <= 4'd0;
            errors_sum    <= 8'd0;
            length_most   <= 6'd0;
        end else begin
            snapshot_late <= snapshot_seen;
            taken_late    <= taken;
            errors_sum    <= {1'b0, errors_pair[0]} + {1'b0, errors_pair[1]};
            length_most   <= (length_pair[0] > length_pair[1]) ? length_pair[0] : length_pair[1];
        end
    end

    // =========================================================================
    // Counters
    // =========================================================================

    logic [31:0] records      [4];
    logic [31:0] records_next [4];
    logic [31:0] errors_total;
    logic [31:0] errors_total_next;
    logic [31:0] errors_interval;
    logic [31:0] errors_interval_next;
    logic [5:0]  longest;
    logic [5:0]  longest_next;

    always_comb begin
        for (int lane = 0; lane < 4; lane++)
            records_next[lane] = records[lane] + 32'(taken_late[lane]);
    end

    assign errors_total_next    = errors_total + 32'(errors_sum);
    assign errors_interval_next = errors_interval + 32'(errors_sum);
    assign longest_next         = (length_most > longest) ? length_most : longest;

    // The holding registers take the values that include this cycle's
    // records, and the interval counters then start again from zero, so
    // every record falls in exactly one interval.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++)
                records[lane] <= 32'd0;
            errors_total    <= 32'd0;
            errors_interval <= 32'd0;
            longest         <= 6'd0;
        end else begin
            for (int lane = 0; lane < 4; lane++)
                records[lane] <= records_next[lane];
            errors_total <= errors_total_next;
            if (snapshot_late) begin
                errors_interval <= 32'd0;
                longest         <= 6'd0;
            end else begin
                errors_interval <= errors_interval_next;
                longest         <= longest_next;
            end
        end
    end

    // =========================================================================
    // Holding registers
    // =========================================================================

    logic [31:0] holding [7];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 7; index++)
                holding[index] <= 32'd0;
        end else if (snapshot_late) begin
            for (int lane = 0; lane < 4; lane++)
                holding[lane] <= records_next[lane];
            holding[4] <= errors_total_next;
            holding[5] <= errors_interval_next;
            holding[6] <= 32'(longest_next);
        end
    end

    assign hold_data = (hold_index == 3'd7) ? 32'd0 : holding[hold_index];

    // =========================================================================
    // Alarm
    // =========================================================================

    logic [31:0] threshold_errors;
    logic [5:0]  threshold_length;
    logic        errors_over;
    logic        length_over;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            threshold_errors <= 32'd0;
            threshold_length <= 6'd0;
        end else if (thr_valid) begin
            threshold_errors <= thr_err;
            threshold_length <= thr_len;
        end
    end

    assign errors_over = (threshold_errors != 32'd0) && (errors_interval > threshold_errors);
    assign length_over = (threshold_length != 6'd0) && (longest >= threshold_length);

    // Force the alarm low while the snapshot moves down the pipeline, so that
    // it falls two cycles after the snapshot pin at the latest.
    always_ff @(posedge clk) begin
        if (!rst_n)
            alarm <= 1'b0;
        else
            alarm <= (errors_over || length_over) && !snapshot_seen && !snapshot_late;
    end

endmodule
