// =============================================================================
// ring_bridge_tb.sv   Unit bench for the ring to core bridge
// =============================================================================

module ring_bridge_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int RING_HALF = 5000;
    localparam int CORE_HALF = 500;
    localparam int CLEAR_CYCLES = 512;

    logic              ring_clk = 1'b0;
    logic              core_clk = 1'b0;
    logic              ring_pin = 1'b0;
    logic              core_pin = 1'b0;
    logic              ring_rst_n;
    logic              core_rst_n;
    logic              req_valid = 1'b0;
    logic [15:0]       req_word = '0;
    logic [63:0]       req_wdata = '0;
    logic              req_ready;
    logic              done;
    logic              done_abort;
    logic [63:0]       done_data;
    logic [3:0][111:0] act_levels;
    logic [3:0][3:0]   act_ctrl;
    logic [31:0]       act_err;
    logic [5:0]        act_len;
    logic [4:0]        push_pending = '0;
    logic [4:0]        push_take;
    logic [3:0]        push_done;
    logic              push_resend;
    logic [3:0]        op_valid;
    logic [3:0][1:0]   op_kind;
    logic [3:0][1:0]   op_table;
    logic [3:0][7:0]   op_entry;
    logic [3:0][63:0]  op_wdata;
    logic [3:0]        op_done = '0;
    logic [3:0][63:0]  op_data = '0;
    logic [3:0]        cfg_valid;
    logic [3:0][2:0]   cfg_addr;
    logic [3:0][31:0]  cfg_data;
    logic [3:0]        stat_req;
    logic [3:0][3:0]   stat_addr;
    logic [3:0]        stat_valid = '0;
    logic [3:0]        stat_abort = '0;
    logic [3:0][31:0]  stat_data = '0;
    logic              thr_valid;
    logic [31:0]       thr_err;
    logic [5:0]        thr_len;
    logic [2:0]        hold_index;
    logic [31:0]       hold_data;
    int                failures = 0;

    always #(RING_HALF) ring_clk = ~ring_clk;

    always #(CORE_HALF) core_clk = ~core_clk;

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_pin),
        .rst_n_out (ring_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_pin),
        .rst_n_out (core_rst_n)
    );

    ring_bridge u_dut (.*);

    // =========================================================================
    // Expected values
    // =========================================================================

    function automatic logic [63:0] entry_value(input int lane, input int table_index, input int entry);
        return {8'(lane), 8'(table_index), 8'(entry), 8'hC3, 8'(entry), 8'(table_index), 8'(lane), 8'h3C};
    endfunction

    function automatic logic [31:0] status_value(input int lane, input int address);
        return {16'hA500, 4'(lane), 8'd0, 4'(address)};
    endfunction

    assign hold_data = 32'h4800_0000 + 32'(hold_index) * 32'd7;

    // =========================================================================
    // Ring node model: requests
    // =========================================================================

    // Every engine operation must belong to the request now open, so a
    // replayed request shows as an operation outside its window.
    logic        request_open = 1'b0;
    logic [15:0] open_word;
    logic [63:0] open_wdata;
    time         window_end = 0;

    always @(posedge ring_clk) begin
        if (done === 1'b1) begin
            if (!request_open) begin
                $display("FAIL %0t: done with no request open", $time);
                failures++;
            end
            request_open = 1'b0;
            window_end = $time + 4 * RING_HALF;
        end
        if (ring_rst_n !== 1'b1) begin
            request_open = 1'b0;
        end
    end

    task automatic request(input logic [15:0] word, input logic [63:0] wdata,
                           output logic aborted, output logic [63:0] data, output int cycles);
        @(posedge ring_clk);
        #1;
        while (req_ready !== 1'b1) begin
            @(posedge ring_clk);
            #1;
        end
        req_valid  = 1'b1;
        req_word   = word;
        req_wdata  = wdata;
        open_word  = word;
        open_wdata = wdata;
        request_open = 1'b1;
        @(posedge ring_clk);
        #1;
        req_valid = 1'b0;
        req_word  = $urandom;
        req_wdata = {$urandom, $urandom};
        cycles = 1;
        while (done !== 1'b1 && ring_rst_n === 1'b1 && cycles < 2000) begin
            @(posedge ring_clk);
            #1;
            cycles++;
        end
        aborted = done_abort || (ring_rst_n !== 1'b1);
        data    = done_data;
        if (cycles >= 2000) begin
            $display("FAIL %0t: request %h never completed", $time, word);
            failures++;
        end
    endtask

    task automatic expect_result(input logic [15:0] word, input logic [63:0] wdata,
                                 input logic [63:0] expected, input string label);
        logic        aborted;
        logic [63:0] data;
        int          cycles;

        request(word, wdata, aborted, data, cycles);
        if (aborted || data !== expected) begin
            $display("FAIL %s: request %h gave %h abort %b, expected %h", label, word, data, aborted, expected);
            failures++;
        end
    endtask

    // =========================================================================
    // Ring node model: active sets and push flags
    // =========================================================================

    logic [117:0] taken_sets [$];
    logic [37:0]  taken_thresholds [$];
    logic [3:0]   delivered = '0;
    logic         ring_apply = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_rst_n !== 1'b1) begin
            push_pending <= 5'b11111;
            delivered    <= 4'd0;
        end else begin
            for (int target = 0; target < 5; target++) begin
                if (target < 4 && push_take[target]) begin
                    delivered[target] <= 1'b0;
                end
                if (target < 4 && push_done[target]) begin
                    delivered[target] <= 1'b1;
                end
            end
            push_pending <= (push_resend || ring_apply) ? 5'b11111 : (push_pending & ~push_take);
            ring_apply = 1'b0;
        end
    end

    // Every set the ring presents is listed, and a lane may apply only one
    // of them, never a mix.
    task automatic new_sets;
        for (int lane = 0; lane < 4; lane++) begin
            act_levels[lane] = {$urandom, $urandom, $urandom, $urandom};
            act_ctrl[lane]   = 4'($urandom);
            taken_sets.push_back({2'(lane), act_ctrl[lane], act_levels[lane]});
        end
        act_err = $urandom;
        act_len = 6'($urandom);
        taken_thresholds.push_back({act_len, act_err});
    endtask

    // =========================================================================
    // Lane models: configuration words and status reads
    // =========================================================================

    logic [115:0] lane_applied [4];
    logic [3:0]   lane_in_reset = '0;
    int           applies = 0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_config
        logic [115:0] shadow;

        // A core reset returns the lane's core side to its reset set.
        always @(posedge core_clk) begin
            if (core_rst_n !== 1'b1) begin
                lane_applied[lane] = 'x;
            end else if (cfg_valid[lane]) begin
                case (cfg_addr[lane])
                    3'd0, 3'd1, 3'd2, 3'd3: begin
                        for (int slot = 0; slot < 4; slot++) begin
                            shadow[28*cfg_addr[lane] + 7*slot +: 7] = cfg_data[lane][8*slot +: 7];
                        end
                    end
                    3'd4: shadow[115:112] = {cfg_data[lane][6:4], cfg_data[lane][0]};
                    3'd5: begin
                        logic known;
                        known = 1'b0;
                        foreach (taken_sets[index]) begin
                            known = known || (taken_sets[index] == {2'(lane), shadow});
                        end
                        if (!known) begin
                            $display("FAIL %0t: lane %0d applied a set that the ring never presented", $time, lane);
                            failures++;
                        end
                        lane_applied[lane] = shadow;
                        applies++;
                    end
                    default: begin
                        $display("FAIL %0t: configuration word %0d written", $time, cfg_addr[lane]);
                        failures++;
                    end
                endcase
            end
        end
    end

    logic [37:0] merge_thresholds;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            merge_thresholds = 'x;
        end else if (thr_valid) begin
            logic known;
            known = 1'b0;
            foreach (taken_thresholds[index]) begin
                known = known || (taken_thresholds[index] == {thr_len, thr_err});
            end
            if (!known) begin
                $display("FAIL %0t: thresholds that the ring never presented", $time);
                failures++;
            end
            merge_thresholds = {thr_len, thr_err};
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        int   wait_cycles = 0;
        logic open = 1'b0;
        logic [3:0] address;

        always @(posedge core_clk) begin
            stat_valid[lane] <= 1'b0;
            if (core_rst_n !== 1'b1) begin
                open = 1'b0;
            end else begin
                if (stat_req[lane]) begin
                    if (open) begin
                        $display("FAIL %0t: second status read of lane %0d while one is open", $time, lane);
                        failures++;
                    end
                    open = 1'b1;
                    address = stat_addr[lane];
                    wait_cycles = lane_in_reset[lane] ? 2 : $urandom_range(12, 4);
                end else if (open) begin
                    wait_cycles--;
                    if (wait_cycles == 0) begin
                        open = 1'b0;
                        stat_valid[lane] <= 1'b1;
                        stat_abort[lane] <= lane_in_reset[lane];
                        stat_data[lane]  <= lane_in_reset[lane] ? 32'd0 : status_value(lane, int'(address));
                    end
                end
            end
        end
    end

    // =========================================================================
    // Engine models
    // =========================================================================

    int engine_ops = 0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_engine
        int   busy_cycles = 0;
        logic [63:0] answer;

        always @(posedge core_clk) begin
            op_done[lane] <= 1'b0;
            if (core_rst_n !== 1'b1) begin
                busy_cycles = 0;
            end else begin
                if (op_valid[lane]) begin
                    engine_ops++;
                    if (busy_cycles != 0) begin
                        $display("FAIL %0t: engine %0d given an operation while busy", $time, lane);
                        failures++;
                    end
                    if (!request_open && $time > window_end) begin
                        $display("FAIL %0t: engine %0d operation with no request open (replay)", $time, lane);
                        failures++;
                    end else if (op_entry[lane] !== open_word[15:8] || op_table[lane] !== open_word[5:4]
                                 || open_word[3:2] !== 2'(lane)) begin
                        $display("FAIL %0t: engine %0d operation does not match the open request", $time, lane);
                        failures++;
                    end
                    if (op_kind[lane] == 2'd2 && op_wdata[lane] !== open_wdata) begin
                        $display("FAIL %0t: engine %0d write data %h", $time, lane, op_wdata[lane]);
                        failures++;
                    end
                    busy_cycles = (op_kind[lane] == 2'd1) ? CLEAR_CYCLES : 3;
                    answer = (op_kind[lane] == 2'd0) ? entry_value(lane, int'(op_table[lane]), int'(op_entry[lane]))
                                                     : {$urandom, $urandom};
                end else if (busy_cycles != 0) begin
                    busy_cycles--;
                    if (busy_cycles == 0) begin
                        op_done[lane] <= 1'b1;
                        op_data[lane] <= answer;
                    end
                end
            end
        end
    end

    // =========================================================================
    // Helpers
    // =========================================================================

    function automatic logic [15:0] word_of(input int operation, input int lane, input int table_index, input int index);
        return {8'(index), 2'b00, 2'(table_index), 2'(lane), 2'(operation)};
    endfunction

    function automatic logic [63:0] read_result(input int lane, input int table_index, input int entry);
        logic [63:0] value;
        value = entry_value(lane, table_index, entry);
        return (table_index == 2) ? value : {32'd0, value[31:0]};
    endfunction

    task automatic check_delivered(input string label);
        repeat (60) @(posedge ring_clk);
        if (delivered !== 4'hF || push_pending !== 5'd0) begin
            $display("FAIL %s: delivered %b, pending %b", label, delivered, push_pending);
            failures++;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_applied[lane] !== {act_ctrl[lane], act_levels[lane]}) begin
                $display("FAIL %s: lane %0d holds a stale set", label, lane);
                failures++;
            end
        end
        if (merge_thresholds !== {act_len, act_err}) begin
            $display("FAIL %s: merge unit holds stale thresholds", label);
            failures++;
        end
    endtask

    // =========================================================================
    // Tests
    // =========================================================================

    initial begin
        logic        aborted;
        logic [63:0] data;
        int          cycles;
        int          ops_before;
        int          lane;
        int          table_index;
        int          entry;

        // Both resets overlap at power-up, so that the flush logic of each
        // side leaves reset with the other side's flops already defined.
        new_sets();
        #(16 * RING_HALF);
        ring_pin = 1'b1;
        core_pin = 1'b1;

        // Power-up: every set and the thresholds are pushed
        check_delivered("power-up");

        // Each kind of request
        for (int trial = 0; trial < 24; trial++) begin
            lane = trial % 4;
            table_index = trial % 3;
            entry = $urandom_range(255, 0);
            expect_result(word_of(0, lane, table_index, entry), 64'd0, read_result(lane, table_index, entry), "table read");
        end
        expect_result(word_of(3, 1, 2, 9), 64'hDEAD_BEEF_0123_4567, 64'd0, "table write");
        expect_result(word_of(3, 2, 3, 9), 64'h1, 64'd0, "table write to table 3");
        expect_result(word_of(0, 2, 3, 9), 64'h0, 64'd0, "table read of table 3");
        expect_result(word_of(1, 3, 3, 0), 64'h0, 64'd0, "clear");
        for (int index = 0; index < 16; index++) begin
            expect_result(word_of(2, index % 4, 0, index), 64'd0, {32'd0, status_value(index % 4, index)}, "counter read");
        end
        for (int index = 0; index < 7; index++) begin
            expect_result(word_of(2, 0, 0, 8'h80 + index), 64'd0, {32'd0, 32'h4800_0000 + 32'(index) * 32'd7}, "holding read");
        end
        expect_result(word_of(2, 0, 0, 8'h87), 64'd0, 64'd0, "unknown counter");
        expect_result(word_of(2, 0, 0, 8'h20), 64'd0, 64'd0, "unknown counter");

        // Counter read of a lane in reset aborts
        lane_in_reset[2] = 1'b1;
        request(word_of(2, 2, 0, 3), 64'd0, aborted, data, cycles);
        if (!aborted || data !== 64'd0) begin
            $display("FAIL counter read of a lane in reset: abort %b data %h", aborted, data);
            failures++;
        end
        lane_in_reset[2] = 1'b0;

        // Pushes while the ring changes the sets
        for (int trial = 0; trial < 10; trial++) begin
            new_sets();
            ring_apply = 1'b1;
            repeat ($urandom_range(8, 1)) @(posedge ring_clk);
        end
        check_delivered("pushes with changing sets");

        // Ring reset during a clear: the next request waits for the clear and
        // gets its own answer
        for (int delay = 0; delay < 4; delay++) begin
            fork
                request(word_of(1, 1, 3, 0), 64'd0, aborted, data, cycles);
                begin
                    repeat (8 + 10 * delay) @(posedge ring_clk);
                    ring_pin = 1'b0;
                    #(2 * 2 * RING_HALF);
                    ring_pin = 1'b1;
                end
            join
            wait (ring_rst_n === 1'b1);
            expect_result(word_of(0, 1, 2, 77), 64'd0, read_result(1, 2, 77), "read after ring reset during clear");
            check_delivered("after ring reset");
        end

        // Short core reset after a completed request: no replay
        for (int trial = 0; trial < 6; trial++) begin
            expect_result(word_of(1, trial % 4, 0, 0), 64'd0, 64'd0, "clear before short core reset");
            ops_before = engine_ops;
            #($urandom_range(2 * RING_HALF, 0));
            core_pin = 1'b0;
            #(3000);
            core_pin = 1'b1;
            repeat (60) @(posedge ring_clk);
            if (engine_ops != ops_before) begin
                $display("FAIL short core reset replayed a request");
                failures++;
            end
            check_delivered("after short core reset");
        end

        // Core reset with a request out, and a core held in reset
        fork
            request(word_of(1, 0, 3, 0), 64'd0, aborted, data, cycles);
            begin
                repeat (10) @(posedge ring_clk);
                core_pin = 1'b0;
                #(3000);
                core_pin = 1'b1;
            end
        join
        if (!aborted) begin
            $display("FAIL core reset during a clear did not abort it");
            failures++;
        end
        core_pin = 1'b0;
        repeat (3) @(posedge ring_clk);
        request(word_of(0, 0, 0, 5), 64'd0, aborted, data, cycles);
        if (!aborted || cycles > 64) begin
            $display("FAIL request with the core in reset: abort %b after %0d cycles", aborted, cycles);
            failures++;
        end
        core_pin = 1'b1;
        check_delivered("after core held in reset");
        expect_result(word_of(0, 3, 1, 200), 64'd0, read_result(3, 1, 200), "first read after core reset");

        // Random requests and resets of both domains
        for (int trial = 0; trial < 40; trial++) begin
            fork
                begin
                    int operation;
                    operation = $urandom_range(3, 0);
                    request(word_of(operation, $urandom_range(3, 0), $urandom_range(3, 0),
                                    (operation == 2) ? $urandom_range(15, 0) : $urandom_range(255, 0)),
                            {$urandom, $urandom}, aborted, data, cycles);
                end
                begin
                    #($urandom_range(400_000, 0));
                    case (trial % 4)
                        0: ring_pin = 1'b0;
                        1: core_pin = 1'b0;
                        2: begin ring_pin = 1'b0; core_pin = 1'b0; end
                        default: ;
                    endcase
                    #($urandom_range(30_000, 1000));
                    ring_pin = 1'b1;
                    core_pin = 1'b1;
                end
            join
            if (trial % 8 == 0) begin
                new_sets();
                ring_apply = 1'b1;
            end
        end
        repeat (600) @(posedge ring_clk);
        check_delivered("random");
        expect_result(word_of(0, 0, 2, 1), 64'd0, read_result(0, 2, 1), "read after random resets");

        if (applies < 20) begin
            $display("FAIL only %0d sets applied", applies);
            failures++;
        end
        if (failures == 0) begin
            $display("PASS ring_bridge_tb");
        end else begin
            $display("FAIL ring_bridge_tb with %0d errors", failures);
        end
        $finish;
    end

    initial begin
        #(300_000_000);
        $display("FAIL ring_bridge_tb watchdog");
        $finish;
    end

endmodule
