// =============================================================================
// window_buffer.sv   Window slots, detector allocation and slot reads
// =============================================================================

module window_buffer
    import epm_pkg::*;
#(
    parameter int DETECTORS = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [35:0]             beat_symbols,
    input  logic [3:0]              beat_index,
    input  logic                    beat_write,
    input  logic                    take,
    input  logic                    drop,
    output logic                    any_free,

    output logic [DETECTORS-1:0]    det_take,
    output logic [DETECTORS-1:0]    det_first,
    output logic [DETECTORS-1:0]    det_last,
    output logic [DETECTORS-1:0][6:0] det_sample,
    output logic [DETECTORS-1:0][1:0] det_decision
);

    // -------------------------------------------------------------------------
    // Allocation
    // -------------------------------------------------------------------------

    logic [DETECTORS-1:0] busy;
    logic [DETECTORS-1:0] owner;
    logic [DETECTORS-1:0] reading_last;
    logic [DETECTORS-1:0] free;
    logic [DETECTORS-1:0] lowest_free;

    // A detector is free in the cycle of its 48th read, and in the cycle in
    // which its window is dropped. The first part is registered a cycle
    // ahead, because take and the slot clock gates wait on this result.
    logic [DETECTORS-1:0] free_ahead;

    assign free = free_ahead | (owner & {DETECTORS{drop}});

    always_comb begin
        lowest_free = '0;
        for (int d = DETECTORS - 1; d >= 0; d--) begin
            if (free[d]) begin
                lowest_free = '0;
                lowest_free[d] = 1'b1;
            end
        end
    end

    assign any_free = |free;
    assign det_take = lowest_free & {DETECTORS{take}};

    // The owner is the detector of the window being written. It is cleared
    // when that window ends, completed or dropped.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owner <= '0;
        end else if (take) begin
            owner <= det_take;
        end else if (drop || (beat_write && beat_index == 4'(BEATS_PER_WINDOW - 1))) begin
            owner <= '0;
        end
    end

    // -------------------------------------------------------------------------
    // Read pointers
    // -------------------------------------------------------------------------

    logic [DETECTORS-1:0][5:0] read_index;

    for (genvar d = 0; d < DETECTORS; d++) begin : g_reader
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                busy[d]       <= 1'b0;
                free_ahead[d] <= 1'b1;
                read_index[d] <= '0;
            end else if (det_take[d]) begin
                busy[d]       <= 1'b1;
                free_ahead[d] <= 1'b0;
                read_index[d] <= '0;
            end else if (reading_last[d] || (owner[d] && drop)) begin
                busy[d]       <= 1'b0;
                free_ahead[d] <= 1'b1;
            end else if (busy[d]) begin
                free_ahead[d] <= read_index[d] == 6'(SYMBOLS_PER_WINDOW - 2);
                read_index[d] <= read_index[d] + 6'd1;
            end
        end

        assign reading_last[d] = busy[d] && read_index[d] == 6'(SYMBOLS_PER_WINDOW - 1);
        assign det_first[d]    = busy[d] && read_index[d] == 6'd0;
        assign det_last[d]     = reading_last[d];
    end

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------

    logic [DETECTORS-1:0] write_target;

    assign write_target = take ? det_take : owner;

    for (genvar d = 0; d < DETECTORS; d++) begin : g_slot
        logic [BEATS_PER_WINDOW-1:0][35:0] slot;

        // one clock gate for each beat of the slot
        for (genvar b = 0; b < BEATS_PER_WINDOW; b++) begin : g_beat
            logic write_enable;
            logic beat_clk;

            assign write_enable = beat_write && write_target[d] && beat_index == 4'(b);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            logic [35:0] stored;

            always_ff @(posedge beat_clk) begin
                stored <= beat_symbols;
            end

            assign slot[b] = stored;
        end

        // symbol read_index of the slot
        logic [35:0] read_beat;
        logic [8:0]  read_symbol;

        assign read_beat   = slot[read_index[d][5:2]];
        assign read_symbol = read_beat[SYMBOL_BITS * read_index[d][1:0] +: SYMBOL_BITS];

        assign det_sample[d]   = read_symbol[6:0];
        assign det_decision[d] = read_symbol[8:7];
    end

endmodule
