// =============================================================================
// ring_bridge.sv   Register ring to core clock requests and pushes
// =============================================================================

module ring_bridge (
    input  logic              ring_clk,
    input  logic              ring_rst_n,
    input  logic              core_clk,
    input  logic              core_rst_n,

    // ring clock: indirect requests
    input  logic              req_valid,
    input  logic [15:0]       req_word,
    input  logic [63:0]       req_wdata,
    output logic              req_ready,
    output logic              done,
    output logic              done_abort,
    output logic [63:0]       done_data,

    // ring clock: active sets and pushes
    input  logic [3:0][111:0] act_levels,
    input  logic [3:0][3:0]   act_ctrl,
    input  logic [31:0]       act_err,
    input  logic [5:0]        act_len,
    input  logic [4:0]        push_pending,
    output logic [4:0]        push_take,
    output logic [3:0]        push_done,
    output logic              push_resend,

    // core clock: table engines
    output logic [3:0]        op_valid,
    output logic [3:0][1:0]   op_kind,
    output logic [3:0][1:0]   op_table,
    output logic [3:0][7:0]   op_entry,
    output logic [3:0][63:0]  op_wdata,
    input  logic [3:0]        op_done,
    input  logic [3:0][63:0]  op_data,

    // core clock: lane ports
    output logic [3:0]        cfg_valid,
    output logic [3:0][2:0]   cfg_addr,
    output logic [3:0][31:0]  cfg_data,
    output logic [3:0]        stat_req,
    output logic [3:0][3:0]   stat_addr,
    input  logic [3:0]        stat_valid,
    input  logic [3:0]        stat_abort,
    input  logic [3:0][31:0]  stat_data,

    // core clock: merge unit
    output logic              thr_valid,
    output logic [31:0]       thr_err,
    output logic [5:0]        thr_len,
    output logic [2:0]        hold_index,
    input  logic [31:0]       hold_data
);

    localparam int REQUEST_TIMEOUT = 60;

    logic ring_flush_n;
    logic ring_ready;
    logic core_flush_n;
    logic core_ready;

    flush_handshake u_flush (
        .a_clk     (ring_clk),
        .a_rst_n   (ring_rst_n),
        .b_clk     (core_clk),
        .b_rst_n   (core_rst_n),
        .a_flush_n (ring_flush_n),
        .a_ready   (ring_ready),
        .b_flush_n (core_flush_n),
        .b_ready   (core_ready)
    );

    // Signals that cross
    logic         request_toggle;
    logic [13:0]  request_word;
    logic [63:0]  request_wdata;
    logic         answer_toggle;
    logic         result_abort;
    logic [63:0]  result_data;
    logic         push_toggle;
    logic [2:0]   push_target;
    logic [115:0] push_set;
    logic         push_ack;

    // =========================================================================
    // Ring clock: request
    // =========================================================================

    logic       request_open;
    logic       request_issued;
    logic [5:0] request_timer;
    logic       answer_seen;
    logic       request_in_step;
    logic       request_issue;
    logic       request_answer;
    logic       request_fail;

    sync_2ff u_answer_sync (
        .clk (ring_clk),
        .d   (answer_toggle),
        .q   (answer_seen)
    );

    assign req_ready = ring_rst_n && !request_open;

    // The request word and data are held for the core side until the next
    // request is taken.
    always_ff @(posedge ring_clk) begin
        if (req_valid && req_ready) begin
            request_word  <= {req_word[15:8], req_word[5:0]};
            request_wdata <= req_wdata;
        end
    end

    // A request goes out only while the answer matches the toggle. Once out,
    // it waits for the core side however long the table operation takes,
    // and it aborts if the crossing is flushed. A request that cannot go out
    // because the core side is in reset aborts after 60 cycles.
    assign request_in_step = (answer_seen == request_toggle);
    assign request_issue   = request_open && !request_issued && ring_ready && request_in_step;
    assign request_answer  = request_open && request_issued && ring_ready && request_in_step;
    assign request_fail    = request_open && !request_answer
                             && ((request_issued && !ring_ready) || (request_timer == 6'(REQUEST_TIMEOUT)));

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request_open   <= 1'b0;
            request_issued <= 1'b0;
            request_timer  <= 6'd0;
        end else if (req_valid && req_ready) begin
            request_open   <= 1'b1;
            request_issued <= 1'b0;
            request_timer  <= 6'd0;
        end else if (request_answer || request_fail) begin
            request_open   <= 1'b0;
            request_issued <= 1'b0;
        end else if (request_open) begin
            request_issued <= request_issued || request_issue;
            if (!request_issued) begin
                request_timer <= request_timer + 6'd1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_flush_n) begin
            request_toggle <= 1'b0;
        end else if (request_issue) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Completion
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            done       <= 1'b0;
            done_abort <= 1'b0;
        end else begin
            done       <= request_answer || request_fail;
            done_abort <= request_fail || (request_answer && result_abort);
        end
    end

    always_ff @(posedge ring_clk) begin
        if (request_answer) begin
            done_data <= result_abort ? 64'd0 : result_data;
        end else if (request_fail) begin
            done_data <= 64'd0;
        end
    end

    // =========================================================================
    // Ring clock: configuration pushes
    // =========================================================================

    logic       push_open;
    logic       push_ack_seen;
    logic       push_start;
    logic [2:0] push_next;
    logic       ring_was_ready;

    sync_2ff u_push_ack_sync (
        .clk (ring_clk),
        .d   (push_ack),
        .q   (push_ack_seen)
    );

    always_comb begin
        push_next = 3'd4;
        for (int target = 3; target >= 0; target--) begin
            if (push_pending[target]) begin
                push_next = 3'(target);
            end
        end
    end

    assign push_start = ring_ready && !push_open && (push_ack_seen == push_toggle) && (push_pending != 5'd0);

    always_ff @(posedge ring_clk) begin
        if (!ring_flush_n) begin
            push_toggle <= 1'b0;
            push_open   <= 1'b0;
        end else if (push_start) begin
            push_toggle <= ~push_toggle;
            push_open   <= 1'b1;
        end else if (push_open && ring_ready && (push_ack_seen == push_toggle)) begin
            push_open   <= 1'b0;
        end
    end

    // The set is captured when its push is taken, so a later apply waits for
    // the next push instead of changing the words on their way.
    always_ff @(posedge ring_clk) begin
        if (push_start) begin
            push_target <= push_next;
            if (push_next == 3'd4) begin
                push_set <= {78'd0, act_len, act_err};
            end else begin
                push_set <= {act_ctrl[push_next[1:0]], act_levels[push_next[1:0]]};
            end
        end
    end

    // Flag pulses
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            push_take      <= 5'd0;
            push_done      <= 4'd0;
            push_resend    <= 1'b0;
            ring_was_ready <= 1'b0;
        end else begin
            push_take      <= push_start ? (5'd1 << push_next) : 5'd0;
            push_done      <= (push_open && ring_ready && (push_ack_seen == push_toggle) && !push_target[2])
                              ? (4'd1 << push_target[1:0]) : 4'd0;
            push_resend    <= ring_ready && !ring_was_ready;
            ring_was_ready <= ring_ready;
        end
    end

    // =========================================================================
    // Core clock: request execution
    // =========================================================================

    typedef enum logic [2:0] {
        IDLE,
        ENGINE,
        LANE,
        HOLD_WAIT,
        HOLD_READ
    } state_t;

    state_t       state;
    logic         request_seen;
    logic         request_toggle_seen;
    logic         take;
    logic [1:0]   operation;
    logic [1:0]   lane;
    logic [1:0]   table_index;
    logic [7:0]   index;
    logic         op_busy;
    logic         op_live;
    logic         finish;
    logic         finish_abort;
    logic [63:0]  finish_data;
    logic [3:0]   op_done_in;
    logic [63:0]  op_data_in;
    logic [3:0]   stat_valid_in;
    logic         stat_abort_in;
    logic [31:0]  stat_data_in;
    logic [31:0]  hold_data_in;
    logic [1:0]   active_lane;
    logic         active_pattern;
    logic [1:0]   op_kind_out;
    logic [1:0]   op_table_out;
    logic [7:0]   op_entry_out;
    logic [63:0]  op_wdata_out;
    logic [3:0]   stat_addr_out;

    sync_2ff u_request_sync (
        .clk (core_clk),
        .d   (request_toggle),
        .q   (request_toggle_seen)
    );

    assign operation   = request_word[1:0];
    assign lane        = request_word[3:2];
    assign table_index = request_word[5:4];
    assign index       = request_word[13:6];

    // A new request waits until the last table operation has ended, even one
    // started before a ring reset, so that its completion answers nothing.
    assign take = core_ready && (request_toggle_seen != request_seen) && !op_busy;

    always_ff @(posedge core_clk) begin
        if (!core_flush_n) begin
            request_seen <= 1'b0;
        end else if (take) begin
            request_seen <= request_toggle_seen;
        end
    end

    // Returned words, selected by the lane of the running operation
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            op_done_in    <= 4'd0;
            stat_valid_in <= 4'd0;
        end else begin
            op_done_in    <= op_done;
            stat_valid_in <= stat_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        op_data_in    <= op_data[active_lane];
        stat_abort_in <= stat_abort[active_lane];
        stat_data_in  <= stat_data[active_lane];
        hold_data_in  <= hold_data;
    end

    // Dispatch and wait
    logic       op_fire;
    logic [1:0] op_kind_next;
    logic       stat_fire;
    logic       hold_fire;
    logic       at_once;

    assign op_kind_next = (operation == 2'd3) ? 2'd2 : operation;
    assign op_fire      = take && (operation != 2'd2) && (table_index != 2'd3 || operation == 2'd1);
    assign stat_fire    = take && (operation == 2'd2) && (index[7:4] == 4'd0);
    assign hold_fire    = take && (operation == 2'd2) && (index[7:3] == 5'b10000) && (index[2:0] != 3'd7);
    assign at_once      = take && !op_fire && !stat_fire && !hold_fire;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            state   <= IDLE;
            op_busy <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (op_fire) begin
                        state   <= ENGINE;
                        op_busy <= 1'b1;
                    end else if (stat_fire) begin
                        state   <= LANE;
                        op_busy <= 1'b1;
                    end else if (hold_fire) begin
                        state   <= HOLD_WAIT;
                        op_busy <= 1'b1;
                    end
                end
                ENGINE: begin
                    if (op_done_in[active_lane]) begin
                        state   <= IDLE;
                        op_busy <= 1'b0;
                    end
                end
                LANE: begin
                    if (stat_valid_in[active_lane]) begin
                        state   <= IDLE;
                        op_busy <= 1'b0;
                    end
                end
                HOLD_WAIT: begin
                    state <= HOLD_READ;
                end
                default: begin
                    state   <= IDLE;
                    op_busy <= 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge core_clk) begin
        if (take) begin
            active_lane    <= lane;
            active_pattern <= (operation == 2'd0) && (table_index == 2'd2);
        end
    end

    // A flush of the crossing marks the running operation as orphaned, and
    // its result is then dropped.
    always_ff @(posedge core_clk) begin
        if (!core_flush_n) begin
            op_live <= 1'b0;
        end else if (take) begin
            op_live <= 1'b1;
        end else if (finish) begin
            op_live <= 1'b0;
        end
    end

    always_comb begin
        finish       = 1'b0;
        finish_abort = 1'b0;
        finish_data  = 64'd0;
        case (state)
            ENGINE: begin
                finish = op_done_in[active_lane];
                if (op_kind_out == 2'd0) begin
                    finish_data = {active_pattern ? op_data_in[63:32] : 32'd0, op_data_in[31:0]};
                end
            end
            LANE: begin
                finish       = stat_valid_in[active_lane];
                finish_abort = stat_abort_in;
                finish_data  = {32'd0, stat_abort_in ? 32'd0 : stat_data_in};
            end
            HOLD_READ: begin
                finish      = 1'b1;
                finish_data = {32'd0, hold_data_in};
            end
            default: begin
                finish = at_once;
            end
        endcase
    end

    // Result and answer
    always_ff @(posedge core_clk) begin
        if (finish && (op_live || at_once)) begin
            result_abort <= finish_abort;
            result_data  <= finish_data;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_flush_n) begin
            answer_toggle <= 1'b0;
        end else if (finish && (op_live || at_once)) begin
            answer_toggle <= (state == IDLE) ? request_toggle_seen : request_seen;
        end
    end

    // Operation ports
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            op_valid   <= 4'd0;
            stat_req   <= 4'd0;
        end else begin
            op_valid   <= op_fire ? (4'd1 << lane) : 4'd0;
            stat_req   <= stat_fire ? (4'd1 << lane) : 4'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (take) begin
            op_kind_out   <= op_kind_next;
            op_table_out  <= table_index;
            op_entry_out  <= index;
            op_wdata_out  <= request_wdata;
            stat_addr_out <= index[3:0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            hold_index <= 3'd0;
        end else if (hold_fire) begin
            hold_index <= index[2:0];
        end
    end

    // One register drives every engine and lane, and the valid bits select.
    assign op_kind   = {4{op_kind_out}};
    assign op_table  = {4{op_table_out}};
    assign op_entry  = {4{op_entry_out}};
    assign op_wdata  = {4{op_wdata_out}};
    assign stat_addr = {4{stat_addr_out}};

    // =========================================================================
    // Core clock: configuration pushes
    // =========================================================================

    logic        push_toggle_seen;
    logic        push_busy;
    logic        push_go;
    logic [2:0]  push_step;
    logic [1:0]  push_lane;
    logic        push_lane_set;
    logic [2:0]  cfg_addr_out;
    logic [31:0] cfg_data_out;
    logic [31:0] push_word;

    sync_2ff u_push_sync (
        .clk (core_clk),
        .d   (push_toggle),
        .q   (push_toggle_seen)
    );

    assign push_go = core_ready && !push_busy && (push_toggle_seen != push_ack);

    always_ff @(posedge core_clk) begin
        if (!core_flush_n) begin
            push_busy <= 1'b0;
            push_ack  <= 1'b0;
            push_step <= 3'd0;
        end else if (push_go) begin
            push_busy <= 1'b1;
            push_step <= 3'd0;
        end else if (push_busy) begin
            if (!push_lane_set || push_step == 3'd5) begin
                push_busy <= 1'b0;
                push_ack  <= push_toggle_seen;
            end
            push_step <= push_step + 3'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (push_go) begin
            push_lane     <= push_target[1:0];
            push_lane_set <= !push_target[2];
        end
    end

    // Words 0 to 3 carry four levels each, word 4 the control fields, and
    // word 5 applies the set.
    always_comb begin
        case (push_step)
            3'd0:    push_word = {1'b0, push_set[27:21], 1'b0, push_set[20:14], 1'b0, push_set[13:7], 1'b0, push_set[6:0]};
            3'd1:    push_word = {1'b0, push_set[55:49], 1'b0, push_set[48:42], 1'b0, push_set[41:35], 1'b0, push_set[34:28]};
            3'd2:    push_word = {1'b0, push_set[83:77], 1'b0, push_set[76:70], 1'b0, push_set[69:63], 1'b0, push_set[62:56]};
            3'd3:    push_word = {1'b0, push_set[111:105], 1'b0, push_set[104:98], 1'b0, push_set[97:91], 1'b0, push_set[90:84]};
            3'd4:    push_word = {25'd0, push_set[115:113], 3'd0, push_set[112]};
            default: push_word = 32'd0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_valid <= 4'd0;
            thr_valid <= 1'b0;
        end else begin
            cfg_valid <= (push_busy && push_lane_set) ? (4'd1 << push_lane) : 4'd0;
            thr_valid <= push_busy && !push_lane_set;
        end
    end

    always_ff @(posedge core_clk) begin
        if (push_busy) begin
            cfg_addr_out <= push_step;
            cfg_data_out <= push_word;
        end
    end

    always_ff @(posedge core_clk) begin
        if (push_busy && !push_lane_set) begin
            thr_err <= push_set[31:0];
            thr_len <= push_set[37:32];
        end
    end

    assign cfg_addr = {4{cfg_addr_out}};
    assign cfg_data = {4{cfg_data_out}};

endmodule
