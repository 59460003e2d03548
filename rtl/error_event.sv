// =============================================================================
// error_event.sv   Bursts, spacing and pattern records of one lane
// =============================================================================

module error_event
    import epm_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        win_valid,
    input  logic [31:0] win_mask,
    input  logic [69:0] win_decisions,
    input  logic [2:0]  win_gap,

    output logic        wr_valid,
    output logic [25:0] wr_data,
    input  logic        wr_full,

    output logic        cnt_checked,
    output logic [5:0]  cnt_errors,
    output logic        cnt_lost
);

    // balanced adder tree of the set bits
    function automatic logic [5:0] count_ones(input logic [31:0] bits);
        logic [15:0][1:0] pairs;
        logic [7:0][2:0]  nibbles;
        logic [3:0][3:0]  bytes;
        logic [1:0][4:0]  halves;
        for (int i = 0; i < 16; i++) pairs[i]   = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
        for (int i = 0; i < 8; i++)  nibbles[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
        for (int i = 0; i < 4; i++)  bytes[i]   = 4'(nibbles[2 * i]) + 4'(nibbles[2 * i + 1]);
        for (int i = 0; i < 2; i++)  halves[i]  = 5'(bytes[2 * i]) + 5'(bytes[2 * i + 1]);
        return 6'(halves[0]) + 6'(halves[1]);
    endfunction

    function automatic logic [4:0] position(input logic [31:0] one_hot);
        logic [4:0] index;
        index = '0;
        for (int i = 0; i < 32; i++) begin
            index = index | (5'(i) & {5{one_hot[i]}});
        end
        return index;
    endfunction

    // -------------------------------------------------------------------------
    // Window register
    // -------------------------------------------------------------------------

    logic        window_valid;
    logic [31:0] window_mask;
    logic [69:0] window_decisions;
    logic [2:0]  window_gap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= win_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (win_valid) begin
            window_mask      <= win_mask;
            window_decisions <= win_decisions;
            window_gap       <= win_gap;
        end
    end

    // -------------------------------------------------------------------------
    // Burst edges
    // -------------------------------------------------------------------------

    // An error opens a burst when none of the G + 1 symbols before it is an
    // error, and closes it when none of the G + 1 symbols after it is one.
    logic [31:0] error_before;
    logic [31:0] error_after;
    logic [31:0] burst_first;
    logic [31:0] burst_last;

    always_comb begin
        error_before = '0;
        error_after  = '0;
        for (int distance = 1; distance <= 8; distance++) begin
            if (distance <= int'(window_gap) + 1) begin
                error_before = error_before | (window_mask << distance);
                error_after  = error_after  | (window_mask >> distance);
            end
        end
    end

    assign burst_first = window_mask & ~error_before;
    assign burst_last  = window_mask & ~error_after;

    // -------------------------------------------------------------------------
    // Burst scan, one burst a cycle
    // -------------------------------------------------------------------------

    // Kept windows arrive at least 12 cycles apart, so twelve bursts are
    // scanned before the next window is loaded over the remaining ones.
    logic [31:0] first_left;
    logic [31:0] last_left;
    logic [31:0] errors_left;
    logic [69:0] scan_decisions;
    logic [3:0]  scan_records;
    logic        scan_opened;
    logic [4:0]  previous_last;

    logic        step;
    logic [31:0] first_next;
    logic [31:0] last_next;
    logic [31:0] first_bit;
    logic [31:0] up_to_last;
    logic [4:0]  first_position;
    logic [4:0]  last_position;
    logic [7:0]  pattern;

    assign step       = first_left != '0 && scan_records != 4'(RECORDS_PER_WINDOW);
    assign first_next = first_left & (first_left - 32'd1);
    assign last_next  = last_left & (last_left - 32'd1);
    assign first_bit  = first_left & ~first_next;
    assign up_to_last = last_left ^ (last_left - 32'd1);

    assign first_position = position(first_bit);
    assign last_position  = position(last_left & ~last_next);

    // {r[k-3], r[k-2], r[k-1], r[k]} of the first error at k = i + 8
    always_comb begin
        pattern = '0;
        for (int i = 0; i < 32; i++) begin
            pattern = pattern | ({scan_decisions[2 * i +: 2], scan_decisions[2 * i + 2 +: 2],
                                  scan_decisions[2 * i + 4 +: 2], scan_decisions[2 * i + 6 +: 2]}
                                 & {8{first_bit[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_left   <= '0;
            scan_records <= '0;
        end else if (window_valid) begin
            first_left   <= burst_first;
            scan_records <= '0;
        end else if (step) begin
            first_left   <= first_next;
            scan_records <= scan_records + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (window_valid) begin
            last_left      <= burst_last;
            errors_left    <= window_mask;
            scan_decisions <= window_decisions;
            scan_opened    <= 1'b0;
        end else if (step) begin
            last_left      <= last_next;
            errors_left    <= errors_left & ~up_to_last;
            scan_opened    <= 1'b1;
            previous_last  <= last_position;
        end
    end

    // -------------------------------------------------------------------------
    // Record fields
    // -------------------------------------------------------------------------

    logic        burst_valid;
    logic [31:0] burst_errors;
    logic [4:0]  burst_start;
    logic [4:0]  burst_end;
    logic [4:0]  burst_spacing;
    logic [7:0]  burst_pattern;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_valid <= 1'b0;
        end else begin
            burst_valid <= step;
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            burst_errors  <= errors_left & up_to_last;
            burst_start   <= first_position;
            burst_end     <= last_position;
            burst_spacing <= scan_opened ? first_position - previous_last : 5'd0;
            burst_pattern <= pattern;
        end
    end

    logic       record_valid;
    logic [5:0] record_length;
    logic [5:0] record_spacing;
    logic [7:0] record_pattern;
    logic [5:0] record_errors;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= burst_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (burst_valid) begin
            record_length  <= 6'(burst_end - burst_start) + 6'd1;
            record_spacing <= 6'(burst_spacing);
            record_pattern <= burst_pattern;
            record_errors  <= count_ones(burst_errors);
        end
    end

    assign wr_valid = record_valid && !wr_full;
    assign wr_data  = {record_errors, record_pattern, record_spacing, record_length};

    // -------------------------------------------------------------------------
    // Lane counters
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cnt_checked <= 1'b0;
        end else begin
            cnt_checked <= window_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (window_valid) begin
            cnt_errors <= count_ones(window_mask);
        end
    end

    // Lost records leave as one pulse a cycle. Bursts beyond the twelfth of a
    // window (at most four, all at G = 0) are counted from the scan register
    // in the cycle after it is loaded, and wait in lost_waiting. It saturates
    // at 63, which takes a FIFO kept full across 16 such windows in a row.
    logic       scan_loaded;
    logic [5:0] burst_count;
    logic [2:0] lost_beyond;
    logic [5:0] lost_waiting;
    logic [6:0] lost_total;

    assign burst_count = count_ones(first_left);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_loaded <= 1'b0;
            lost_beyond <= '0;
        end else begin
            scan_loaded <= window_valid;
            lost_beyond <= scan_loaded && burst_count > 6'(RECORDS_PER_WINDOW)
                         ? 3'(burst_count - 6'(RECORDS_PER_WINDOW)) : 3'd0;
        end
    end

    assign lost_total = 7'(lost_waiting) + 7'(record_valid && wr_full) + 7'(lost_beyond);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lost_waiting <= '0;
            cnt_lost     <= 1'b0;
        end else begin
            lost_waiting <= lost_total > 7'd64 ? 6'd63 : (lost_total == '0 ? 6'd0 : 6'(lost_total - 7'd1));
            cnt_lost     <= lost_total != '0;
        end
    end

endmodule
