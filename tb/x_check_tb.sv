// =============================================================================
// x_check_tb.sv   Four-state check of the control outputs
// =============================================================================

`timescale 1ns / 1ps

module x_check_tb;

    logic [3:0]  lane_clk   = 4'b0;
    logic [3:0]  lane_rst_n = 4'b0;
    logic [39:0] lane_data  = 40'h0;
    logic        core_clk   = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        snapshot   = 1'b0;
    logic [7:0]  ring_in_data  = 8'h0;
    logic        ring_in_frame = 1'b0;

    wire        alarm;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire [3:0]  lane0_scan_out;
    wire [3:0]  lane1_scan_out;
    wire [3:0]  lane2_scan_out;
    wire [3:0]  lane3_scan_out;
    wire [7:0]  scan_out;

    bit checking = 1'b0;
    int failures = 0;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    always #0.452 lane_clk[0] = ~lane_clk[0];
    always #0.451 lane_clk[1] = ~lane_clk[1];
    always #0.453 lane_clk[2] = ~lane_clk[2];
    always #0.450 lane_clk[3] = ~lane_clk[3];
    always #0.5   core_clk    = ~core_clk;
    always #5.0   ring_clk    = ~ring_clk;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    batting_epm dut (
        .lane0_clk      (lane_clk[0]),
        .lane0_rst_n    (lane_rst_n[0]),
        .lane0_data     (lane_data),
        .lane0_scan_in  (4'b0),
        .lane0_scan_out (lane0_scan_out),
        .lane1_clk      (lane_clk[1]),
        .lane1_rst_n    (lane_rst_n[1]),
        .lane1_data     (lane_data),
        .lane1_scan_in  (4'b0),
        .lane1_scan_out (lane1_scan_out),
        .lane2_clk      (lane_clk[2]),
        .lane2_rst_n    (lane_rst_n[2]),
        .lane2_data     (lane_data),
        .lane2_scan_in  (4'b0),
        .lane2_scan_out (lane2_scan_out),
        .lane3_clk      (lane_clk[3]),
        .lane3_rst_n    (lane_rst_n[3]),
        .lane3_data     (lane_data),
        .lane3_scan_in  (4'b0),
        .lane3_scan_out (lane3_scan_out),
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
        .scan_in        (8'b0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    task automatic known(input string name, input logic [7:0] value);
        if (^value === 1'bx) begin
            failures++;
            if (failures < 10)
                $display("XCHECK FAIL %0.1f ns: %s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge core_clk)
        if (checking) begin
            known("alarm", {7'b0, alarm});
            known("scan_out", scan_out);
            known("lane scan outputs", {lane1_scan_out, lane0_scan_out});
            known("lane scan outputs", {lane3_scan_out, lane2_scan_out});
        end

    // Data bytes of a table read may carry unknown SRAM contents, so only
    // the frame and the hop count byte are judged.
    bit frame_seen = 1'b0;

    always @(negedge ring_clk)
        if (checking) begin
            known("ring_out_frame", {7'b0, ring_out_frame});
            if (ring_out_frame === 1'b1)
                known("ring_out_data with frame", ring_out_data);
            if (ring_out_frame === 1'b1)
                frame_seen = 1'b1;
        end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    function automatic logic [39:0] beat(input int index, input bit start);
        logic [39:0] word;
        word = {4'b0, 36'h0};
        word[35:0] = {9{4'(index)}};
        word[36] = 1'b1;
        word[37] = start;
        word[38] = ^word[17:0];
        word[39] = ^word[37:18];
        return word;
    endfunction

    task automatic ring_packet(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address);
        logic [7:0] bytes [7];
        bytes = '{hop, command, address, 8'h00, 8'h00, 8'h00, 8'h00};
        for (int i = 0; i < 7; i++) begin
            @(posedge ring_clk);
            #2;
            ring_in_frame = (i == 0);
            ring_in_data  = bytes[i];
        end
        @(posedge ring_clk);
        #2;
        ring_in_frame = 1'b0;
        ring_in_data  = 8'h00;
    endtask

    initial begin
        // resets held across several cycles of every clock
        #40;
        lane_rst_n = 4'hF;
        core_rst_n = 1'b1;
        #20;
        ring_rst_n = 1'b1;
        #100;
        checking = 1'b1;

        // a read, a write and a packet for another quad
        ring_packet(8'd1, 8'h00, 8'h00);
        ring_packet(8'd1, 8'h80, 8'h08);
        ring_packet(8'd3, 8'h00, 8'h02);

        // windows on every lane
        for (int w = 0; w < 8; w++)
            for (int b = 0; b < 12; b++) begin
                @(negedge lane_clk[0]);
                lane_data = beat(b + w, b == 0);
            end
        @(negedge lane_clk[0]);
        lane_data = 40'h0;

        // a snapshot and a table read of unknown contents
        @(posedge core_clk);
        #0.3;
        snapshot = 1'b1;
        @(posedge core_clk);
        #0.3;
        snapshot = 1'b0;
        ring_packet(8'd1, 8'h80, 8'h03);
        ring_packet(8'd1, 8'h00, 8'h04);
        repeat (20)
            @(posedge ring_clk);

        if (!frame_seen)
            $display("XCHECK FAIL no packet came out of the ring");
        else if (failures == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d unknown control outputs", failures);
        $finish;
    end

endmodule
