// =============================================================================
// ring_node_tb.sv   Unit bench for the ring node and register file
// =============================================================================

module ring_node_tb;

    import epm_pkg::*;

    localparam int HISTORY = 20000;

    logic             clk;
    logic             rst_n;
    logic [7:0]       ring_in_data;
    logic             ring_in_frame;
    logic [7:0]       ring_out_data;
    logic             ring_out_frame;
    logic             req_valid;
    logic [15:0]      req_word;
    logic [63:0]      req_wdata;
    logic             req_ready;
    logic             done;
    logic             done_abort;
    logic [63:0]      done_data;
    logic [3:0][111:0] act_levels;
    logic [3:0][3:0]  act_ctrl;
    logic [31:0]      act_err;
    logic [5:0]       act_len;
    logic [4:0]       push_pending;
    logic [4:0]       push_take;
    logic [3:0]       push_done;
    logic             push_resend;

    int failures = 0;
    int cycle    = 0;

    initial clk = 1'b0;

    always #5000 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    ring_node u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .req_valid      (req_valid),
        .req_word       (req_word),
        .req_wdata      (req_wdata),
        .req_ready      (req_ready),
        .done           (done),
        .done_abort     (done_abort),
        .done_data      (done_data),
        .act_levels     (act_levels),
        .act_ctrl       (act_ctrl),
        .act_err        (act_err),
        .act_len        (act_len),
        .push_pending   (push_pending),
        .push_take      (push_take),
        .push_done      (push_done),
        .push_resend    (push_resend)
    );

    task automatic fail(input string text);
        if (failures < 20)
            $display("FAIL %0d: %s", cycle, text);
        failures++;
    endtask

    // =========================================================================
    // Ring history
    // =========================================================================

    // Both pins are logged at the edge that samples them, so a byte that
    // enters at index i must leave at index i + 4.
    logic [8:0] seen_in  [HISTORY];
    logic [8:0] seen_out [HISTORY];
    bit         idle_at  [HISTORY];

    always @(posedge clk) begin
        seen_in[cycle]  <= {ring_in_frame, ring_in_data};
        seen_out[cycle] <= {ring_out_frame, ring_out_data};
    end

    task automatic idle(input int cycles);
        repeat (cycles) begin
            idle_at[cycle] = 1'b1;
            ring_in_frame <= 1'b0;
            ring_in_data  <= 8'($urandom);
            @(posedge clk);
            #1;
        end
    endtask

    // Sends one packet and checks the bytes that leave the node. A short
    // packet returns at once, so that the next packet cuts it.
    task automatic packet(input int hop, input bit write, input int address, input logic [31:0] data,
                          input logic [31:0] expected_read, input int length = 7, input bit check = 1'b1);
        logic [7:0] bytes    [7];
        logic [7:0] expected [7];
        int         start;
        bytes[0] = 8'(hop);
        bytes[1] = {write, 7'd0};
        bytes[2] = 8'(address);
        bytes[3] = data[31:24];
        bytes[4] = data[23:16];
        bytes[5] = data[15:8];
        bytes[6] = data[7:0];
        for (int index = 0; index < 7; index++)
            expected[index] = bytes[index];
        expected[0] = (hop == 0) ? 8'd0 : 8'(hop - 1);
        if (hop == 1) begin
            expected[1] = bytes[1] | 8'h40;
            if (!write) begin
                expected[3] = expected_read[31:24];
                expected[4] = expected_read[23:16];
                expected[5] = expected_read[15:8];
                expected[6] = expected_read[7:0];
            end
        end
        start = cycle;
        for (int index = 0; index < length; index++) begin
            ring_in_frame <= (index == 0);
            ring_in_data  <= bytes[index];
            @(posedge clk);
            #1;
        end
        if (length < 7 || !check)
            return;
        ring_in_frame <= 1'b0;
        repeat (6) @(posedge clk);
        #1;
        for (int index = 0; index < length; index++) begin
            if (seen_out[start + index + 4] !== {index == 0, expected[index]})
                fail($sformatf("packet to 0x%02h byte %0d left as %h, expected %h", address, index,
                               seen_out[start + index + 4], {index == 0, expected[index]}));
        end
    endtask

    task automatic read_register(input int address, input logic [31:0] expected);
        packet(1, 1'b0, address, 32'hdead_beef, expected);
    endtask

    task automatic write_register(input int address, input logic [31:0] value);
        packet(1, 1'b1, address, value, 32'd0);
    endtask

    // =========================================================================
    // Bridge model
    // =========================================================================

    int          requests_seen;
    logic [15:0] last_request;
    logic [63:0] last_wdata;

    always @(posedge clk) begin
        if (req_valid) begin
            requests_seen++;
            last_request = req_word;
            last_wdata   = req_wdata;
            if (!req_ready)
                fail("request issued while the bridge was not ready");
        end
    end

    task automatic complete(input bit aborted, input logic [63:0] value);
        done       <= 1'b1;
        done_abort <= aborted;
        done_data  <= value;
        @(posedge clk);
        #1;
        done       <= 1'b0;
        done_abort <= 1'b0;
        done_data  <= 64'hx;
    endtask

    task automatic pulse_take(input logic [4:0] bits);
        push_take <= bits;
        @(posedge clk);
        #1;
        push_take <= 5'd0;
    endtask

    task automatic pulse_done(input logic [3:0] bits);
        push_done <= bits;
        @(posedge clk);
        #1;
        push_done <= 4'd0;
    endtask

    // =========================================================================
    // Expected values
    // =========================================================================

    function automatic logic [31:0] reset_level_word(input int lane, input int word);
        logic [31:0] value;
        value = 32'd0;
        for (int slot = 0; slot < 4; slot++)
            value[8 * slot +: 7] = level_reset(4 * word + slot);
        return value;
    endfunction

    // =========================================================================
    // Sequence
    // =========================================================================

    logic [31:0]  words [4];
    logic [111:0] expected_levels;
    int           issued;
    int           reset_start;

    initial begin
        rst_n         = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data  = 8'd0;
        req_ready     = 1'b1;
        done          = 1'b0;
        done_abort    = 1'b0;
        push_take     = 5'd0;
        push_done     = 4'd0;
        push_resend   = 1'b0;
        requests_seen = 0;
        repeat (4) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        idle(3);

        // reset values and pass-through
        read_register(8'h00, 32'h4550_4D01);
        read_register(8'h02, 32'd0);
        for (int lane = 0; lane < 4; lane++) begin
            for (int word = 0; word < 4; word++) begin
                read_register(8'h10 + 8 * lane + word, reset_level_word(lane, word));
                read_register(8'h40 + 8 * lane + word, reset_level_word(lane, word));
            end
            read_register(8'h14 + 8 * lane, 32'h21);
            read_register(8'h44 + 8 * lane, 32'h21);
        end
        read_register(8'h06, 32'd0);
        read_register(8'h07, 32'd0);
        read_register(8'h60, 32'd0);
        read_register(8'h61, 32'd0);
        packet(0, 1'b0, 8'h00, 32'h0102_0304, 32'd0);
        packet(2, 1'b0, 8'h00, 32'h0102_0304, 32'd0);
        packet(9, 1'b1, 8'h06, 32'h0102_0304, 32'd0);
        read_register(8'h06, 32'd0);
        idle(20);

        // shadow writes, unknown addresses and masking
        write_register(8'h06, 32'd150);
        write_register(8'h07, 32'hffff_ff2a);
        write_register(8'h08, 32'h1111_2222);
        write_register(8'h09, 32'h3333_4444);
        write_register(8'h3f, 32'h1234_5678);
        write_register(8'h00, 32'h1234_5678);
        read_register(8'h06, 32'd150);
        read_register(8'h07, 32'h2a);
        read_register(8'h08, 32'h1111_2222);
        read_register(8'h09, 32'h3333_4444);
        read_register(8'h3f, 32'd0);
        read_register(8'h15, 32'd0);
        read_register(8'h01, 32'd0);
        read_register(8'h00, 32'h4550_4D01);
        for (int word = 0; word < 4; word++) begin
            words[word] = $urandom;
            write_register(8'h18 + word, words[word]);
            words[word] = words[word] & 32'h7f7f_7f7f;
            read_register(8'h18 + word, words[word]);
            read_register(8'h48 + word, reset_level_word(1, word));
        end
        write_register(8'h1c, 32'hffff_ff30);
        read_register(8'h1c, 32'h30);
        for (int index = 0; index < LEVELS; index++)
            expected_levels[7 * index +: 7] = level_reset(index);
        if (act_levels[1] !== expected_levels)
            fail("active set changed before apply");
        for (int word = 0; word < 4; word++)
            for (int slot = 0; slot < 4; slot++)
                expected_levels[7 * (4 * word + slot) +: 7] = words[word][8 * slot +: 7];

        // apply and push
        write_register(8'h01, 32'h0000_0012);
        if (act_levels[1] !== expected_levels || act_ctrl[1] !== 4'b0110 || act_levels[0] === expected_levels)
            fail("lane 1 active set not applied");
        if (act_err !== 32'd150 || act_len !== 6'h2a)
            fail("thresholds not applied");
        if (push_pending !== 5'b10010)
            fail($sformatf("pending pushes %b after apply", push_pending));
        for (int word = 0; word < 4; word++)
            read_register(8'h48 + word, words[word]);
        read_register(8'h4c, 32'h30);
        read_register(8'h60, 32'd150);
        read_register(8'h61, 32'h2a);
        pulse_take(5'b00010);
        pulse_done(4'b0010);
        pulse_take(5'b10000);
        if (push_pending !== 5'd0)
            fail($sformatf("pending pushes %b after take", push_pending));
        read_register(8'h02, 32'h0000_0200);

        // delivery of an older send while the set is pending again
        write_register(8'h01, 32'h0000_0002);
        pulse_take(5'b00010);
        write_register(8'h01, 32'h0000_0002);
        pulse_done(4'b0010);
        read_register(8'h02, 32'h0000_0000);
        pulse_take(5'b00010);
        pulse_done(4'b0010);
        read_register(8'h02, 32'h0000_0200);

        // apply in the cycle of a take, which captured the old set
        fork
            write_register(8'h01, 32'h0000_0002);
            begin
                repeat (7) @(posedge clk);
                #1;
                if (!u_dut.write_apply)
                    fail("bench lost the apply cycle");
                push_take <= 5'b00010;
                @(posedge clk);
                #1;
                push_take <= 5'd0;
            end
        join
        if (push_pending !== 5'b00010)
            fail("apply in the cycle of a take was lost");
        pulse_take(5'b00010);
        pulse_done(4'b0010);

        // resend
        push_resend <= 1'b1;
        @(posedge clk);
        #1;
        push_resend <= 1'b0;
        if (push_pending !== 5'b11111)
            fail("resend did not set every pending flag");
        read_register(8'h02, 32'h0000_0000);
        pulse_take(5'b11111);
        pulse_done(4'b1111);
        read_register(8'h02, 32'h0000_0f00);

        // request, rejection and completion
        write_register(8'h03, 32'h0000_1a26);
        if (requests_seen != 1 || last_request !== 16'h1a26 || last_wdata !== 64'h3333_4444_1111_2222)
            fail("request not passed to the bridge");
        read_register(8'h02, 32'h0000_0f01);
        write_register(8'h03, 32'h0000_0001);
        read_register(8'h02, 32'h0000_0f09);
        if (requests_seen != 1)
            fail("rejected request reached the bridge");
        complete(1'b0, 64'h0123_4567_89ab_cdef);
        read_register(8'h02, 32'h0000_0f0a);
        read_register(8'h04, 32'h89ab_cdef);
        read_register(8'h05, 32'h0123_4567);
        complete(1'b0, 64'h5555);
        read_register(8'h04, 32'h89ab_cdef);

        // request that waits for the bridge, then aborts
        req_ready <= 1'b0;
        write_register(8'h03, 32'h0000_0002);
        read_register(8'h02, 32'h0000_0f01);
        read_register(8'h04, 32'd0);
        if (requests_seen != 1)
            fail("request issued while the bridge was busy");
        issued    = requests_seen;
        req_ready <= 1'b1;
        idle(3);
        if (requests_seen != issued + 1 || last_request !== 16'h0002)
            fail("waiting request not issued");
        complete(1'b1, 64'hffff);
        read_register(8'h02, 32'h0000_0f04);
        read_register(8'h05, 32'd0);

        // truncated packets
        packet(1, 1'b1, 8'h06, 32'h0000_0077, 32'd0, 5);
        read_register(8'h06, 32'd150);
        packet(1, 1'b0, 8'h00, 32'd0, 32'h4550_4D01, 4);
        read_register(8'h00, 32'h4550_4D01);

        // ring reset in mid-packet
        reset_start = cycle;
        fork
            packet(3, 1'b0, 8'h00, 32'd0, 32'd0, 7, 1'b0);
            begin
                repeat (3) @(posedge clk);
                #1;
                rst_n <= 1'b0;
                repeat (4) @(posedge clk);
                #1;
                rst_n <= 1'b1;
            end
        join
        idle(12);
        for (int index = reset_start; index < reset_start + 12; index++)
            if (seen_out[index][8] !== 1'b0)
                fail("frame passed on through a ring reset");
        read_register(8'h06, 32'd0);
        read_register(8'h02, 32'd0);
        read_register(8'h48, reset_level_word(1, 0));
        if (push_pending !== 5'd0)
            fail("pushes pending after a ring reset");

        // access in the first cycle after reset
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        read_register(8'h00, 32'h4550_4D01);

        // idle bytes pass unchanged
        for (int index = 8; index < cycle - 8; index++) begin
            if (idle_at[index] && seen_in[index - 1][8] === 1'b0 && rst_n
                && seen_out[index + 4] !== seen_in[index])
                fail($sformatf("idle byte at %0d changed", index));
        end

        if (failures == 0)
            $display("PASS ring_node_tb");
        else
            $display("FAIL ring_node_tb: %0d failures", failures);
        $finish;
    end

    initial begin
        #(64'd10_000 * HISTORY);
        $display("FAIL ring_node_tb: watchdog");
        $finish;
    end

endmodule
