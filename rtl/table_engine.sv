// =============================================================================
// table_engine.sv   Read-modify-write of one lane's three tables
// =============================================================================

module table_engine
    import epm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    // lane event port
    input  logic                   evt_valid,
    input  logic [RECORD_BITS-1:0] evt_data,
    output logic                   evt_credit,

    // firmware operations
    input  logic                   op_valid,
    input  logic [1:0]             op_kind,
    input  logic [1:0]             op_table,
    input  logic [7:0]             op_entry,
    input  logic [63:0]            op_wdata,
    output logic                   op_done,
    output logic [63:0]            op_data,

    // record tap
    output logic                   rec_taken,
    output logic [RECORD_BITS-1:0] rec_data
);

    localparam logic [1:0] KIND_READ  = 2'd0;
    localparam logic [1:0] KIND_CLEAR = 2'd1;
    localparam logic [1:0] KIND_WRITE = 2'd2;

    localparam logic [1:0] TABLE_BURST   = 2'd0;
    localparam logic [1:0] TABLE_SPACING = 2'd1;
    localparam logic [1:0] TABLE_PATTERN = 2'd2;
    localparam logic [1:0] TABLE_ALL     = 2'd3;

    localparam int QUEUE_DEPTH   = 4;
    localparam int CREDIT_DELAY  = 8;
    localparam int CREDIT_COUNT  = 4;

    // =========================================================================
    // Fast increment
    // =========================================================================

    // Bit i of the result is the AND of word bits i-1 to 0, formed in five
    // Kogge-Stone steps so that the SRAM-to-SRAM path stays short.
    function automatic logic [31:0] ones_below(input logic [30:0] word);
        logic [31:0] prefix;
        prefix = {word, 1'b1};
        for (int span = 1; span < 32; span = span * 2)
            prefix = prefix & ((prefix << span) | ((32'd1 << span) - 32'd1));
        return prefix;
    endfunction

    // =========================================================================
    // Event input and receive queue
    // =========================================================================

    logic                   event_valid;
    logic [RECORD_BITS-1:0] event_data;

    always_ff @(posedge clk) begin
        if (!rst_n)
            event_valid <= 1'b0;
        else
            event_valid <= evt_valid;
    end

    always_ff @(posedge clk) begin
        event_data <= evt_data;
    end

    logic [RECORD_BITS-1:0] queue [QUEUE_DEPTH];
    logic [1:0]             queue_write;
    logic [1:0]             queue_read;
    logic [2:0]             queue_count;
    logic                   start_record;

    always_ff @(posedge clk) begin
        if (event_valid)
            queue[queue_write] <= event_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (event_valid)
                queue_write <= queue_write + 2'd1;
            if (start_record)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + 3'(event_valid) - 3'(start_record);
        end
    end

    logic [RECORD_BITS-1:0] head;
    logic                   record_ready;

    assign head         = queue[queue_read];
    assign record_ready = (queue_count != 3'd0);

    // =========================================================================
    // Credits
    // =========================================================================

    // The four initial credits leave on cycles 8 to 11 after reset release.
    logic [3:0] credit_timer;
    logic       initial_credit;

    assign initial_credit = (credit_timer >= 4'(CREDIT_DELAY - 1))
                         && (credit_timer <  4'(CREDIT_DELAY - 1 + CREDIT_COUNT));

    always_ff @(posedge clk) begin
        if (!rst_n)
            credit_timer <= 4'd0;
        else if (credit_timer != 4'(CREDIT_DELAY + CREDIT_COUNT))
            credit_timer <= credit_timer + 4'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            evt_credit <= 1'b0;
        else
            evt_credit <= initial_credit || start_record;
    end

    // =========================================================================
    // Firmware operation
    // =========================================================================

    logic        op_busy;
    logic        op_issued;
    logic [1:0]  op_kind_held;
    logic [1:0]  op_table_held;
    logic [7:0]  op_entry_held;
    logic [63:0] op_wdata_held;
    logic        op_accept;
    logic        op_immediate;
    logic        start_firmware;
    logic        last_step;
    logic        slot_complete;

    assign op_accept    = op_valid && !op_busy;
    assign op_immediate = (op_kind == 2'd3)
                       || (op_table == TABLE_ALL && op_kind != KIND_CLEAR);
    assign last_step    = (op_kind_held != KIND_CLEAR) || (op_entry_held == 8'hff);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            op_busy   <= 1'b0;
            op_issued <= 1'b0;
        end else if (op_accept) begin
            op_busy   <= !op_immediate;
            op_issued <= 1'b0;
        end else begin
            if (start_firmware && last_step)
                op_issued <= 1'b1;
            if (slot_complete)
                op_busy <= 1'b0;
        end
    end

    // A clear writes zeros through the same path as a firmware write.
    always_ff @(posedge clk) begin
        if (op_accept) begin
            op_kind_held  <= op_kind;
            op_table_held <= op_table;
            op_entry_held <= (op_kind == KIND_CLEAR) ? 8'd0 : op_entry;
            op_wdata_held <= (op_kind == KIND_WRITE) ? op_wdata : 64'd0;
        end else if (start_firmware && op_kind_held == KIND_CLEAR) begin
            op_entry_held <= op_entry_held + 8'd1;
        end
    end

    // =========================================================================
    // Slot scheduler
    // =========================================================================

    // A slot is a read cycle and a write cycle. When a record and a firmware
    // step wait together they alternate, and the firmware step goes first.
    logic slot_read;
    logic slot_write;
    logic firmware_ready;
    logic firmware_last;
    logic slot_free;

    assign slot_free      = !slot_read;
    assign firmware_ready = op_busy && !op_issued;
    assign start_firmware = slot_free && firmware_ready && !(record_ready && firmware_last);
    assign start_record   = slot_free && record_ready && !(firmware_ready && !firmware_last);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_read     <= 1'b0;
            slot_write    <= 1'b0;
            firmware_last <= 1'b0;
        end else begin
            slot_read  <= start_firmware || start_record;
            slot_write <= slot_read;
            if (start_firmware || start_record)
                firmware_last <= start_firmware;
            else if (slot_free)
                firmware_last <= 1'b0;
        end
    end

    // slot contents
    logic [2:0] table_mask;
    logic [2:0] write_mask;
    logic       slot_record;
    logic       slot_fetch;
    logic       slot_last;
    logic [1:0] slot_table;
    logic [4:0] slot_addend;

    always_comb begin
        case (op_table_held)
            TABLE_BURST:   table_mask = 3'b001;
            TABLE_SPACING: table_mask = 3'b010;
            TABLE_PATTERN: table_mask = 3'b100;
            default:       table_mask = 3'b111;
        endcase
    end

    always_ff @(posedge clk) begin
        if (start_record) begin
            slot_record <= 1'b1;
            slot_fetch  <= 1'b0;
            slot_last   <= 1'b0;
            slot_addend <= 5'(head[REC_ERRORS_LSB +: 6] - 6'd1);
        end else if (start_firmware) begin
            slot_record <= 1'b0;
            slot_fetch  <= (op_kind_held == KIND_READ);
            slot_last   <= last_step;
            slot_table  <= op_table_held;
        end
    end

    always_ff @(posedge clk) begin
        if (start_record)
            write_mask <= 3'b111;
        else if (start_firmware)
            write_mask <= (op_kind_held == KIND_READ) ? 3'b000 : table_mask;
    end

    assign slot_complete = slot_write && !slot_record && slot_last;

    // =========================================================================
    // SRAM pins
    // =========================================================================

    // Enables and addresses come straight from flops. A reset clears the
    // enables at the next edge, so a write in progress finishes and none
    // starts.
    logic [2:0]  sram_ce;
    logic [2:0]  sram_we;
    logic [7:0]  burst_addr;
    logic [7:0]  spacing_addr;
    logic [7:0]  pattern_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_ce <= 3'b000;
            sram_we <= 3'b000;
        end else if (start_record || start_firmware) begin
            sram_ce <= start_record ? 3'b111 : ((op_kind_held == KIND_READ) ? table_mask : 3'b000);
            sram_we <= 3'b000;
        end else if (slot_read) begin
            sram_ce <= write_mask;
            sram_we <= write_mask;
        end else begin
            sram_ce <= 3'b000;
            sram_we <= 3'b000;
        end
    end

    always_ff @(posedge clk) begin
        if (start_record) begin
            burst_addr   <= 8'(head[REC_LENGTH_LSB  +: 6]);
            spacing_addr <= 8'(head[REC_SPACING_LSB +: 6]);
            pattern_addr <= head[REC_PATTERN_LSB +: 8];
        end else if (start_firmware) begin
            burst_addr   <= op_entry_held;
            spacing_addr <= op_entry_held;
            pattern_addr <= op_entry_held;
        end
    end

    // =========================================================================
    // Tables
    // =========================================================================

    logic [31:0] burst_rdata;
    logic [31:0] burst_wdata;
    logic [31:0] spacing_rdata;
    logic [31:0] spacing_wdata;
    logic [63:0] pattern_rdata;
    logic [63:0] pattern_wdata;

    sram_256x32 u_burst (
        .clk   (clk),
        .ce    (sram_ce[0]),
        .we    (sram_we[0]),
        .addr  (burst_addr),
        .wdata (burst_wdata),
        .rdata (burst_rdata)
    );

    sram_256x32 u_spacing (
        .clk   (clk),
        .ce    (sram_ce[1]),
        .we    (sram_we[1]),
        .addr  (spacing_addr),
        .wdata (spacing_wdata),
        .rdata (spacing_rdata)
    );

    sram_256x64 u_pattern (
        .clk   (clk),
        .ce    (sram_ce[2]),
        .we    (sram_we[2]),
        .addr  (pattern_addr),
        .wdata (pattern_wdata),
        .rdata (pattern_rdata)
    );

    // =========================================================================
    // Update words
    // =========================================================================

    // histograms
    logic [31:0] burst_carry;
    logic [31:0] burst_next;
    logic [31:0] spacing_carry;
    logic [31:0] spacing_next;

    assign burst_carry   = ones_below(burst_rdata[30:0]);
    assign burst_next    = (burst_rdata ^ burst_carry) | {32{burst_carry[31] & burst_rdata[31]}};
    assign spacing_carry = ones_below(spacing_rdata[30:0]);
    assign spacing_next  = (spacing_rdata ^ spacing_carry) | {32{spacing_carry[31] & spacing_rdata[31]}};

    // pattern low word
    logic [31:0] first_word;
    logic [31:0] first_carry;
    logic [31:0] first_next;
    logic        first_full;

    assign first_word  = pattern_rdata[31:0];
    assign first_carry = ones_below(first_word[30:0]);
    assign first_next  = first_word ^ first_carry;
    assign first_full  = first_carry[31] & first_word[31];

    // pattern high word
    // The addend is five bits wide, so only the low five bits need an adder
    // and the upper bits are a carry-in increment.
    logic [31:0] spread_word;
    logic [5:0]  spread_low;
    logic [31:0] spread_carry;
    logic [31:0] spread_next;
    logic        spread_overflow;
    logic        spread_full;

    assign spread_word     = pattern_rdata[63:32];
    assign spread_low      = {1'b0, spread_word[4:0]} + {1'b0, slot_addend};
    assign spread_carry    = ones_below({spread_word[30:5], 5'b11111});
    assign spread_overflow = spread_low[5] & spread_carry[31] & spread_word[31];
    assign spread_next     = {spread_word[31:5] ^ (spread_carry[31:5] & {27{spread_low[5]}}), spread_low[4:0]}
                           | {32{spread_overflow}};
    assign spread_full     = &spread_word;

    // write data
    logic pattern_stop;

    assign pattern_stop  = first_full | spread_full;
    assign burst_wdata   = slot_record ? burst_next   : op_wdata_held[31:0];
    assign spacing_wdata = slot_record ? spacing_next : op_wdata_held[31:0];
    assign pattern_wdata = !slot_record  ? op_wdata_held
                         : pattern_stop  ? pattern_rdata
                         :                 {spread_next, first_next};

    // =========================================================================
    // Outputs
    // =========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n)
            op_done <= 1'b0;
        else
            op_done <= slot_complete || (op_accept && op_immediate);
    end

    always_ff @(posedge clk) begin
        if (op_accept) begin
            op_data <= 64'd0;
        end else if (slot_complete && slot_fetch) begin
            case (slot_table)
                TABLE_BURST:   op_data <= {32'd0, burst_rdata};
                TABLE_SPACING: op_data <= {32'd0, spacing_rdata};
                default:       op_data <= pattern_rdata;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            rec_taken <= 1'b0;
        else
            rec_taken <= start_record;
    end

    always_ff @(posedge clk) begin
        if (start_record)
            rec_data <= head;
    end

endmodule
