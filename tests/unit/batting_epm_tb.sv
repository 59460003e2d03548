// =============================================================================
// batting_epm_tb.sv   Unit bench of the top with lane models
// =============================================================================

module batting_epm_tb;

    logic        lane_clk;
    logic        core_clk;
    logic        ring_clk;
    logic        lane_rst_n;
    logic        core_rst_n;
    logic        ring_rst_n;
    logic        snapshot;
    logic        alarm;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;
    logic [3:0]  lane_scan_out [4];

    int failures = 0;

    initial begin
        lane_clk = 1'b0;
        core_clk = 1'b0;
        ring_clk = 1'b0;
    end

    always #452  lane_clk = ~lane_clk;
    always #500  core_clk = ~core_clk;
    always #5000 ring_clk = ~ring_clk;

    batting_epm u_dut (
        .lane0_clk (lane_clk), .lane0_rst_n (lane_rst_n), .lane0_data (40'd0), .lane0_scan_in (4'd0), .lane0_scan_out (lane_scan_out[0]),
        .lane1_clk (lane_clk), .lane1_rst_n (lane_rst_n), .lane1_data (40'd0), .lane1_scan_in (4'd0), .lane1_scan_out (lane_scan_out[1]),
        .lane2_clk (lane_clk), .lane2_rst_n (lane_rst_n), .lane2_data (40'd0), .lane2_scan_in (4'd0), .lane2_scan_out (lane_scan_out[2]),
        .lane3_clk (lane_clk), .lane3_rst_n (lane_rst_n), .lane3_data (40'd0), .lane3_scan_in (4'd0), .lane3_scan_out (lane_scan_out[3]),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .snapshot       (snapshot),
        .alarm          (alarm),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    task automatic fail(input string text);
        $display("FAIL %0t: %s", $time, text);
        failures++;
    endtask

    // =========================================================================
    // Ring access
    // =========================================================================

    // The node passes each byte on four ring cycles after it takes it.
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] value);
        logic [7:0] bytes [7];
        logic [7:0] seen  [7];
        bytes[0] = 8'd1;
        bytes[1] = {write, 7'd0};
        bytes[2] = address;
        bytes[3] = data[31:24];
        bytes[4] = data[23:16];
        bytes[5] = data[15:8];
        bytes[6] = data[7:0];
        fork
            for (int index = 0; index < 7; index++) begin
                ring_in_frame <= (index == 0);
                ring_in_data  <= bytes[index];
                @(posedge ring_clk);
                #1;
            end
            begin
                repeat (5) @(posedge ring_clk);
                for (int index = 0; index < 7; index++) begin
                    seen[index] = ring_out_data;
                    if (ring_out_frame !== (index == 0))
                        fail($sformatf("ring frame wrong on byte %0d", index));
                    @(posedge ring_clk);
                end
            end
        join
        ring_in_frame <= 1'b0;
        if (seen[0] !== 8'd0 || seen[1] !== (bytes[1] | 8'h40))
            fail($sformatf("packet to 0x%02h not executed", address));
        value = {seen[3], seen[4], seen[5], seen[6]};
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        ring_access(1'b1, address, data, ignored);
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
        ring_access(1'b0, address, 32'd0, value);
    endtask

    // Writes REQUEST and polls STATUS until the request completes.
    task automatic request(input int operation, input int lane, input int table_index, input int index,
                           output logic [63:0] result, output logic [31:0] status);
        logic [31:0] low;
        logic [31:0] high;
        int          polls;
        ring_write(8'h03, 32'(operation | (lane << 2) | (table_index << 4) | (index << 8)));
        polls = 0;
        status = 32'h1;
        while (status[0] && polls < 200) begin
            ring_read(8'h02, status);
            polls++;
        end
        if (status[0])
            fail("request did not complete");
        ring_read(8'h04, low);
        ring_read(8'h05, high);
        result = {high, low};
    endtask

    task automatic table_read(input int lane, input int table_index, input int entry, output logic [63:0] result);
        logic [31:0] status;
        request(0, lane, table_index, entry, result, status);
        if (status[2:1] !== 2'b01)
            fail($sformatf("table read of lane %0d table %0d entry %0d ended with status %h", lane, table_index, entry, status));
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] result;
    int          burst_count   [256];
    int          pattern_first [256];
    int          pattern_rest  [256];
    int          total_errors;
    logic [25:0] record;

    initial begin
        lane_rst_n    = 1'b0;
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        snapshot      = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data  = 8'd0;
        repeat (4) @(posedge ring_clk);
        #1;
        lane_rst_n = 1'b1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (40) @(posedge ring_clk);
        #1;

        // identity and configuration after reset
        ring_read(8'h00, value);
        if (value !== 32'h4550_4D01)
            fail($sformatf("ID reads %h", value));
        ring_read(8'h02, value);
        if (value !== 32'h0000_0f00)
            fail($sformatf("STATUS after reset reads %h", value));
        if (u_dut.u_lane0.applies != 1 || u_dut.u_lane3.applies != 1)
            fail("lanes did not receive their set once after reset");
        if (u_dut.u_lane2.active[0] !== 32'h2404_6444)
            fail($sformatf("lane 2 level word 0 after reset is %h", u_dut.u_lane2.active[0]));

        // apply a new level word to lane 2
        ring_write(8'h20, 32'hff7f_8001);
        ring_write(8'h01, 32'h0000_0004);
        repeat (20) @(posedge ring_clk);
        #1;
        if (u_dut.u_lane2.applies != 2 || u_dut.u_lane2.active[0] !== 32'h7f7f_0001)
            fail($sformatf("lane 2 received %h after apply", u_dut.u_lane2.active[0]));
        ring_read(8'h02, value);
        if (value[11:8] !== 4'hf)
            fail($sformatf("delivered bits %h after apply", value[11:8]));

        // clear lane 1, then records at the full rate
        request(1, 1, 3, 0, result, status);
        if (status[2:1] !== 2'b01)
            fail($sformatf("clear ended with status %h", status));
        total_errors = 0;
        for (int index = 0; index < 300; index++) begin
            record = {6'($urandom_range(1, 8)), 8'($urandom_range(0, 15)), 6'($urandom_range(0, 31)), 6'($urandom_range(1, 8))};
            burst_count[record[5:0]]++;
            pattern_first[record[19:12]]++;
            pattern_rest[record[19:12]] += record[25:20] - 1;
            total_errors += record[25:20];
            u_dut.u_lane1.backlog.push_back(record);
        end
        repeat (10) @(posedge ring_clk);
        for (int entry = 0; entry < 9; entry++) begin
            table_read(1, 0, entry, result);
            if (result !== 64'(burst_count[entry]))
                fail($sformatf("burst entry %0d reads %0d, expected %0d", entry, result, burst_count[entry]));
        end
        for (int entry = 0; entry < 16; entry++) begin
            table_read(1, 2, entry, result);
            if (result !== {32'(pattern_rest[entry]), 32'(pattern_first[entry])})
                fail($sformatf("pattern entry %0d reads %h", entry, result));
        end

        // table write and read back through the ring
        ring_write(8'h08, 32'h89ab_cdef);
        ring_write(8'h09, 32'h0123_4567);
        request(3, 1, 2, 200, result, status);
        table_read(1, 2, 200, result);
        if (result !== 64'h0123_4567_89ab_cdef)
            fail($sformatf("written pattern entry reads %h", result));

        // lane status and summary counters
        request(2, 3, 0, 7, result, status);
        if (status[2:1] !== 2'b01 || result !== 64'h5000_0007)
            fail($sformatf("lane status read gave %h, status %h", result, status));
        @(posedge core_clk);
        #1;
        snapshot = 1'b1;
        @(posedge core_clk);
        #1;
        snapshot = 1'b0;
        request(2, 0, 0, 8'h81, result, status);
        if (result !== 64'd300)
            fail($sformatf("lane 1 record count %0d", result));
        request(2, 0, 0, 8'h84, result, status);
        if (result !== 64'(total_errors))
            fail($sformatf("error total %0d, expected %0d", result, total_errors));
        request(2, 0, 0, 8'h80, result, status);
        if (result !== 64'd0)
            fail($sformatf("lane 0 record count %0d", result));

        // alarm from the interval error threshold
        ring_write(8'h06, 32'd50);
        ring_write(8'h01, 32'h0000_0010);
        repeat (10) @(posedge ring_clk);
        if (alarm !== 1'b0)
            fail("alarm raised with an empty interval");
        for (int index = 0; index < 20; index++)
            u_dut.u_lane0.backlog.push_back({6'd4, 8'd1, 6'd1, 6'd4});
        repeat (10) @(posedge ring_clk);
        if (alarm !== 1'b1)
            fail("alarm not raised above the threshold");
        @(posedge core_clk);
        #1;
        snapshot = 1'b1;
        @(posedge core_clk);
        #1;
        snapshot = 1'b0;
        repeat (2) @(posedge core_clk);
        #1;
        if (alarm !== 1'b0)
            fail("alarm still raised after a snapshot");

        // core reset alone in mid-traffic keeps the tables
        for (int index = 0; index < 200; index++)
            u_dut.u_lane3.backlog.push_back({6'd1, 8'd2, 6'd3, 6'd4});
        repeat (150) @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (5) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        repeat (30) @(posedge ring_clk);
        if (u_dut.u_lane0.applies != 2 || u_dut.u_lane2.applies != 3)
            fail("active sets not sent again after a core reset");
        for (int entry = 1; entry < 9; entry++) begin
            table_read(1, 0, entry, result);
            if (result !== 64'(burst_count[entry]))
                fail($sformatf("burst entry %0d changed by a core reset", entry));
        end
        if (u_dut.u_lane3.backlog.size() != 0)
            fail("records not taken after a core reset");

        // ring reset during a clear, then a read that waits for it
        ring_write(8'h03, 32'h0000_0035);
        repeat (5) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;

        // The node drops packets until its internal reset ends.
        while (u_dut.ring_reset_n !== 1'b1)
            @(posedge ring_clk);
        #1;
        table_read(1, 0, 3, result);
        if (result !== 64'd0)
            fail($sformatf("read after a ring reset during a clear gave %h", result));
        repeat (30) @(posedge ring_clk);
        if (u_dut.u_lane2.applies != 4 || u_dut.u_lane2.active[0] !== 32'h2404_6444)
            fail("reset active set not sent after a ring reset");

        if (failures == 0)
            $display("PASS batting_epm_tb");
        else
            $display("FAIL batting_epm_tb: %0d failures", failures);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL batting_epm_tb: watchdog");
        $finish;
    end

endmodule
