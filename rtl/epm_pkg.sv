// =============================================================================
// epm_pkg.sv   Shared widths, field positions and reset values
// =============================================================================

package epm_pkg;

    // window geometry
    localparam int SYMBOLS_PER_BEAT   = 4;
    localparam int BEATS_PER_WINDOW   = 12;
    localparam int SYMBOLS_PER_WINDOW = 48;
    localparam int FIRST_CHECKED      = 8;
    localparam int CHECKED_SYMBOLS    = 32;
    localparam int LAST_CHECKED       = 39;

    // beat fields
    localparam int SAMPLE_BITS   = 7;
    localparam int DECISION_BITS = 2;
    localparam int SYMBOL_BITS   = 9;
    localparam int BEAT_VALID    = 36;
    localparam int BEAT_START    = 37;
    localparam int BEAT_PARITY0  = 38;
    localparam int BEAT_PARITY1  = 39;

    // trellis
    localparam int LEVELS        = 16;
    localparam int LEVEL_BITS    = 7;
    localparam int METRIC_BITS   = 9;
    localparam int BRANCH_BITS   = 8;
    localparam int SURVIVOR_DEPTH = 8;

    // event record
    localparam int RECORD_BITS   = 26;
    localparam int REC_LENGTH_LSB  = 0;
    localparam int REC_SPACING_LSB = 6;
    localparam int REC_PATTERN_LSB = 12;
    localparam int REC_ERRORS_LSB  = 20;
    localparam int RECORDS_PER_WINDOW = 12;

    // configuration port words
    localparam logic [2:0] CFG_LEVELS0  = 3'd0;
    localparam logic [2:0] CFG_CONTROL  = 3'd4;
    localparam logic [2:0] CFG_APPLY    = 3'd5;

    // status port words
    localparam logic [3:0] STAT_ACCEPTED     = 4'd0;
    localparam logic [3:0] STAT_DROP_PARITY  = 4'd1;
    localparam logic [3:0] STAT_DROP_MISSING = 4'd2;
    localparam logic [3:0] STAT_DROP_EARLY   = 4'd3;
    localparam logic [3:0] STAT_DROP_BUSY    = 4'd4;
    localparam logic [3:0] STAT_DROP_UNCONF  = 4'd5;
    localparam logic [3:0] STAT_CHECKED      = 4'd6;
    localparam logic [3:0] STAT_ERRORS       = 4'd7;
    localparam logic [3:0] STAT_LOST         = 4'd8;
    localparam logic [3:0] STAT_FLAGS        = 4'd9;

    // reset values of the active set
    localparam logic [2:0] GAP_RESET    = 3'd2;
    localparam logic       ENABLE_RESET = 1'b1;

    function automatic logic [LEVEL_BITS-1:0] level_reset(input int index);
        int p;
        int c;
        p = index / 4;
        c = index % 4;
        return LEVEL_BITS'(16 * (2 * c - 3) + 4 * (2 * p - 3));
    endfunction

endpackage
