// =============================================================================
// ring_node.sv   Register ring node and ring-clock register file
// =============================================================================

module ring_node
    import epm_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // ring pins
    input  logic [7:0]       ring_in_data,
    input  logic             ring_in_frame,
    output logic [7:0]       ring_out_data,
    output logic             ring_out_frame,

    // indirect requests
    output logic             req_valid,
    output logic [15:0]      req_word,
    output logic [63:0]      req_wdata,
    input  logic             req_ready,
    input  logic             done,
    input  logic             done_abort,
    input  logic [63:0]      done_data,

    // active sets
    output logic [3:0][111:0] act_levels,
    output logic [3:0][3:0]   act_ctrl,
    output logic [31:0]       act_err,
    output logic [5:0]        act_len,

    // configuration pushes
    output logic [4:0]       push_pending,
    input  logic [4:0]       push_take,
    input  logic [3:0]       push_done,
    input  logic             push_resend
);

    localparam logic [31:0] ID_VALUE = 32'h4550_4D01;

    localparam logic [7:0] ADDR_ID        = 8'h00;
    localparam logic [7:0] ADDR_APPLY     = 8'h01;
    localparam logic [7:0] ADDR_STATUS    = 8'h02;
    localparam logic [7:0] ADDR_REQUEST   = 8'h03;
    localparam logic [7:0] ADDR_RESULT_LO = 8'h04;
    localparam logic [7:0] ADDR_RESULT_HI = 8'h05;
    localparam logic [7:0] ADDR_ALARM_ERR = 8'h06;
    localparam logic [7:0] ADDR_ALARM_LEN = 8'h07;
    localparam logic [7:0] ADDR_WDATA_LO  = 8'h08;
    localparam logic [7:0] ADDR_WDATA_HI  = 8'h09;
    localparam logic [7:0] ADDR_ACT_ERR   = 8'h60;
    localparam logic [7:0] ADDR_ACT_LEN   = 8'h61;

    localparam logic [4:0] SHADOW_LANE0 = 5'h02;
    localparam logic [4:0] ACTIVE_LANE0 = 5'h08;

    function automatic logic [111:0] levels_reset();
        logic [111:0] levels;
        for (int index = 0; index < LEVELS; index++)
            levels[LEVEL_BITS * index +: LEVEL_BITS] = level_reset(index);
        return levels;
    endfunction

    localparam logic [111:0] LEVELS_RESET  = levels_reset();
    localparam logic [3:0]   CONTROL_RESET = {GAP_RESET, ENABLE_RESET};

    // Level words carry four 7-bit levels on byte boundaries.
    function automatic logic [31:0] level_word(input logic [27:0] levels);
        return {1'b0, levels[27:21], 1'b0, levels[20:14], 1'b0, levels[13:7], 1'b0, levels[6:0]};
    endfunction

    function automatic logic [27:0] level_field(input logic [31:0] word);
        return {word[30:24], word[22:16], word[14:8], word[6:0]};
    endfunction

    function automatic logic [31:0] control_word(input logic [3:0] control);
        return {25'd0, control[3:1], 3'd0, control[0]};
    endfunction

    // =========================================================================
    // Ring input and packet position
    // =========================================================================

    logic [7:0] ring_byte;
    logic       ring_frame;

    always_ff @(posedge clk) begin
        ring_byte <= ring_in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            ring_frame <= 1'b0;
        else
            ring_frame <= ring_in_frame;
    end

    // A frame byte always starts a new packet, which ends any packet still
    // in flight.
    logic [2:0] position;
    logic       in_packet;
    logic [2:0] last_position;
    logic       last_in_packet;

    always_comb begin
        if (ring_frame) begin
            position  = 3'd0;
            in_packet = 1'b1;
        end else if (last_in_packet && last_position != 3'd6) begin
            position  = last_position + 3'd1;
            in_packet = 1'b1;
        end else begin
            position  = 3'd0;
            in_packet = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_position  <= 3'd0;
            last_in_packet <= 1'b0;
        end else begin
            last_position  <= position;
            last_in_packet <= in_packet;
        end
    end

    logic hop_byte;
    logic command_byte;
    logic address_byte;
    logic data_byte;

    assign hop_byte     = in_packet && (position == 3'd0);
    assign command_byte = in_packet && (position == 3'd1);
    assign address_byte = in_packet && (position == 3'd2);
    assign data_byte    = in_packet && (position >= 3'd3);

    // =========================================================================
    // Packet state
    // =========================================================================

    logic        execute;
    logic        write_packet;
    logic [7:0]  address;
    logic [23:0] write_bytes;
    logic [31:0] read_value;
    logic [31:0] read_word;
    logic        write_strobe;
    logic [31:0] write_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            execute      <= 1'b0;
            write_packet <= 1'b0;
        end else begin
            if (hop_byte)
                execute <= (ring_byte == 8'd1);
            if (command_byte)
                write_packet <= ring_byte[7];
        end
    end

    // The register is read once, at the address byte, so that the four data
    // bytes of a read always come from one value.
    always_ff @(posedge clk) begin
        if (address_byte) begin
            address   <= ring_byte;
            read_word <= read_value;
        end
        if (data_byte)
            write_bytes <= {write_bytes[15:0], ring_byte};
    end

    assign write_strobe = execute && write_packet && in_packet && (position == 3'd6);
    assign write_value  = {write_bytes, ring_byte};

    // =========================================================================
    // Ring output
    // =========================================================================

    logic [7:0] out_byte;
    logic [7:0] stage_byte  [2];
    logic       stage_frame [2];

    always_comb begin
        out_byte = ring_byte;
        if (hop_byte && ring_byte != 8'd0)
            out_byte = ring_byte - 8'd1;
        else if (command_byte && execute)
            out_byte = ring_byte | 8'h40;
        else if (data_byte && execute && !write_packet) begin
            case (position)
                3'd3:    out_byte = read_word[31:24];
                3'd4:    out_byte = read_word[23:16];
                3'd5:    out_byte = read_word[15:8];
                default: out_byte = read_word[7:0];
            endcase
        end
    end

    // Two plain stages make up the fixed latency of four ring cycles. A ring
    // reset drops the frames in flight, so that a packet is never passed on
    // with its hop count unchanged.
    always_ff @(posedge clk) begin
        stage_byte[0] <= out_byte;
        stage_byte[1] <= stage_byte[0];
        ring_out_data <= stage_byte[1];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_frame[0] <= 1'b0;
            stage_frame[1] <= 1'b0;
            ring_out_frame <= 1'b0;
        end else begin
            stage_frame[0] <= ring_frame;
            stage_frame[1] <= stage_frame[0];
            ring_out_frame <= stage_frame[1];
        end
    end

    // =========================================================================
    // Register writes
    // =========================================================================

    logic write_apply;
    logic write_request;

    assign write_apply   = write_strobe && (address == ADDR_APPLY);
    assign write_request = write_strobe && (address == ADDR_REQUEST);

    // thresholds and table write data
    logic [31:0] shadow_err;
    logic [5:0]  shadow_len;
    logic [31:0] wdata_low;
    logic [31:0] wdata_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shadow_err <= 32'd0;
            shadow_len <= 6'd0;
            act_err    <= 32'd0;
            act_len    <= 6'd0;
            wdata_low  <= 32'd0;
            wdata_high <= 32'd0;
        end else begin
            if (write_strobe && address == ADDR_ALARM_ERR)
                shadow_err <= write_value;
            if (write_strobe && address == ADDR_ALARM_LEN)
                shadow_len <= write_value[5:0];
            if (write_strobe && address == ADDR_WDATA_LO)
                wdata_low <= write_value;
            if (write_strobe && address == ADDR_WDATA_HI)
                wdata_high <= write_value;
            if (write_apply && write_value[4]) begin
                act_err <= shadow_err;
                act_len <= shadow_len;
            end
        end
    end

    // lane sets
    logic [111:0] shadow_levels [4];
    logic [3:0]   shadow_ctrl   [4];
    logic [111:0] active_levels [4];
    logic [3:0]   active_ctrl   [4];
    logic [31:0]  shadow_word   [4];
    logic [31:0]  active_word   [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic shadow_hit;

        // The shadow levels are a plain register of each lane's block, not
        // an element of an unpacked array: written a field at a time, the
        // array was inferred as a memory, whose flops lost their RTL names.
        logic [111:0] shadow_levels_q;
        assign shadow_levels[lane] = shadow_levels_q;

        assign shadow_hit = write_strobe && (address[7:3] == SHADOW_LANE0 + 5'(lane));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                shadow_levels_q     <= LEVELS_RESET;
                shadow_ctrl[lane]   <= CONTROL_RESET;
                active_levels[lane] <= LEVELS_RESET;
                active_ctrl[lane]   <= CONTROL_RESET;
            end else begin
                if (shadow_hit && address[2:0] == 3'd0)
                    shadow_levels_q[27:0] <= level_field(write_value);
                if (shadow_hit && address[2:0] == 3'd1)
                    shadow_levels_q[55:28] <= level_field(write_value);
                if (shadow_hit && address[2:0] == 3'd2)
                    shadow_levels_q[83:56] <= level_field(write_value);
                if (shadow_hit && address[2:0] == 3'd3)
                    shadow_levels_q[111:84] <= level_field(write_value);
                if (shadow_hit && address[2:0] == 3'd4)
                    shadow_ctrl[lane] <= {write_value[6:4], write_value[0]};
                if (write_apply && write_value[lane]) begin
                    active_levels[lane] <= shadow_levels_q;
                    active_ctrl[lane]   <= shadow_ctrl[lane];
                end
            end
        end

        assign act_levels[lane] = active_levels[lane];
        assign act_ctrl[lane]   = active_ctrl[lane];

        // register reads
        always_comb begin
            case (ring_byte[2:0])
                3'd0:    shadow_word[lane] = level_word(shadow_levels[lane][27:0]);
                3'd1:    shadow_word[lane] = level_word(shadow_levels[lane][55:28]);
                3'd2:    shadow_word[lane] = level_word(shadow_levels[lane][83:56]);
                3'd3:    shadow_word[lane] = level_word(shadow_levels[lane][111:84]);
                3'd4:    shadow_word[lane] = control_word(shadow_ctrl[lane]);
                default: shadow_word[lane] = 32'd0;
            endcase
        end

        always_comb begin
            case (ring_byte[2:0])
                3'd0:    active_word[lane] = level_word(active_levels[lane][27:0]);
                3'd1:    active_word[lane] = level_word(active_levels[lane][55:28]);
                3'd2:    active_word[lane] = level_word(active_levels[lane][83:56]);
                3'd3:    active_word[lane] = level_word(active_levels[lane][111:84]);
                3'd4:    active_word[lane] = control_word(active_ctrl[lane]);
                default: active_word[lane] = 32'd0;
            endcase
        end
    end

    // =========================================================================
    // Indirect requests
    // =========================================================================

    logic        busy;
    logic        ready;
    logic        abort;
    logic        rejected;
    logic        request_waiting;
    logic [63:0] result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            ready           <= 1'b0;
            abort           <= 1'b0;
            rejected        <= 1'b0;
            request_waiting <= 1'b0;
            req_valid       <= 1'b0;
            req_word        <= 16'd0;
            result          <= 64'd0;
        end else begin
            req_valid <= request_waiting && req_ready;
            if (request_waiting && req_ready)
                request_waiting <= 1'b0;

            if (write_request && busy) begin
                rejected <= 1'b1;
            end else if (write_request) begin
                busy            <= 1'b1;
                ready           <= 1'b0;
                abort           <= 1'b0;
                rejected        <= 1'b0;
                result          <= 64'd0;
                req_word        <= write_value[15:0];
                request_waiting <= 1'b1;
            end

            if (done && busy) begin
                busy   <= 1'b0;
                ready  <= !done_abort;
                abort  <= done_abort;
                result <= done_abort ? 64'd0 : done_data;
            end
        end
    end

    assign req_wdata = {wdata_high, wdata_low};

    // =========================================================================
    // Configuration pushes
    // =========================================================================

    // A delivery report that arrives while the same set is pending again
    // belongs to the older send, so it is ignored.
    logic [4:0] push_request;
    logic [3:0] delivered;

    assign push_request = {5{push_resend}} | (write_apply ? write_value[4:0] : 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_pending <= 5'd0;
            delivered    <= 4'd0;
        end else begin
            push_pending <= push_request | (push_pending & ~push_take);
            delivered    <= ~push_request[3:0] & (delivered | (push_done & ~push_pending[3:0]));
        end
    end

    // =========================================================================
    // Register read
    // =========================================================================

    always_comb begin
        read_value = 32'd0;
        case (ring_byte)
            ADDR_ID:        read_value = ID_VALUE;
            ADDR_STATUS:    read_value = {20'd0, delivered, 4'd0, rejected, abort, ready, busy};
            ADDR_RESULT_LO: read_value = result[31:0];
            ADDR_RESULT_HI: read_value = result[63:32];
            ADDR_ALARM_ERR: read_value = shadow_err;
            ADDR_ALARM_LEN: read_value = {26'd0, shadow_len};
            ADDR_WDATA_LO:  read_value = wdata_low;
            ADDR_WDATA_HI:  read_value = wdata_high;
            ADDR_ACT_ERR:   read_value = act_err;
            ADDR_ACT_LEN:   read_value = {26'd0, act_len};
            default:        read_value = 32'd0;
        endcase
        for (int lane = 0; lane < 4; lane++) begin
            if (ring_byte[7:3] == SHADOW_LANE0 + 5'(lane))
                read_value = shadow_word[lane];
            if (ring_byte[7:3] == ACTIVE_LANE0 + 5'(lane))
                read_value = active_word[lane];
        end
    end

endmodule
