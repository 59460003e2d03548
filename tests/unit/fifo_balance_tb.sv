// =============================================================================
// fifo_balance_tb.sv   Record balance of one lane's event path
// =============================================================================

module fifo_balance_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // The lane clock runs at 904 ps, just slower than the specified 903.34 ps,
    // because a slower lane offers fewer records a nanosecond and so can only
    // make a loss of balance harder to reach.
    localparam int CORE_HALF     = 500;
    localparam int WINDOW_CYCLES = 12;
    localparam int WINDOWS       = 100;
    localparam int CLEAR_AFTER   = 4;

    int          lane_half = 452;
    logic        lane_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        lane_pin = 1'b0;
    logic        core_pin = 1'b0;
    logic        lane_rst_n;
    logic        core_rst_n;

    logic        win_valid = 1'b0;
    logic [31:0] win_mask = '0;
    logic [69:0] win_decisions = '0;
    logic [2:0]  win_gap = 3'd0;
    logic        wr_valid;
    logic [25:0] wr_data;
    logic        wr_full;
    logic        cnt_checked;
    logic [5:0]  cnt_errors;
    logic        cnt_lost;

    logic        evt_valid;
    logic [25:0] evt_data;
    logic        evt_credit;

    logic        op_valid = 1'b0;
    logic [1:0]  op_kind = 2'd0;
    logic [1:0]  op_table = 2'd0;
    logic [7:0]  op_entry = 8'd0;
    logic [63:0] op_wdata = 64'd0;
    logic        op_done;
    logic [63:0] op_data;
    logic        rec_taken;
    logic [25:0] rec_data;

    int          failures = 0;

    always #(lane_half) lane_clk = ~lane_clk;

    always #(CORE_HALF) core_clk = ~core_clk;

    reset_sync u_lane_reset (
        .clk       (lane_clk),
        .rst_n_in  (lane_pin),
        .rst_n_out (lane_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_pin),
        .rst_n_out (core_rst_n)
    );

    // =========================================================================
    // Event path of one lane
    // =========================================================================

    error_event u_events (
        .clk           (lane_clk),
        .rst_n         (lane_rst_n),
        .win_valid     (win_valid),
        .win_mask      (win_mask),
        .win_decisions (win_decisions),
        .win_gap       (win_gap),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .wr_full       (wr_full),
        .cnt_checked   (cnt_checked),
        .cnt_errors    (cnt_errors),
        .cnt_lost      (cnt_lost)
    );

    event_fifo u_fifo (
        .wr_clk     (lane_clk),
        .wr_rst_n   (lane_rst_n),
        .wr_valid   (wr_valid),
        .wr_data    (wr_data),
        .wr_full    (wr_full),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_rst_n),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_credit (evt_credit)
    );

    // Release 1.2's saturation flags are left open, so that the bench also
    // builds on the release 1.1 engine.
    table_engine u_engine (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_credit (evt_credit),
        .op_valid   (op_valid),
        .op_kind    (op_kind),
        .op_table   (op_table),
        .op_entry   (op_entry),
        .op_wdata   (op_wdata),
        .op_done    (op_done),
        .op_data    (op_data),
        .rec_taken  (rec_taken),
        .rec_data   (rec_data)
    );

    // =========================================================================
    // Totals
    // =========================================================================

    // Lost pulses are summed as lane_ctrl sums status word 8, and records
    // taken as lane_merge counts them.
    int made = 0;
    int taken = 0;
    int lost = 0;
    int backlog_peak = 0;

    always @(posedge lane_clk) begin
        if (lane_rst_n === 1'b1 && cnt_lost === 1'b1)
            lost++;
        if (lane_rst_n === 1'b1 && int'(u_events.lost_waiting) > backlog_peak)
            backlog_peak = int'(u_events.lost_waiting);
    end

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b1 && rec_taken === 1'b1)
            taken++;
    end

    // Bursts of one window at gap G, every one of them, kept or not
    function automatic int bursts(input logic [31:0] mask, input int gap);
        int count;
        int last;
        count = 0;
        last = -100;
        for (int i = 0; i < 32; i++) begin
            if (mask[i]) begin
                if (i - last - 1 > gap)
                    count++;
                last = i;
            end
        end
        return count;
    endfunction

    // =========================================================================
    // Traffic and firmware
    // =========================================================================

    // Back-to-back windows of sixteen one-error bursts at gap 0, the most
    // that 32 checked decisions hold. Twelve records are scanned from each
    // window, and the four bursts beyond them are counted lost at once.
    task automatic send_windows(input int count);
        for (int w = 0; w < count; w++) begin
            @(posedge lane_clk);
            #1;
            win_valid = 1'b1;
            win_mask  = w % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA;
            win_decisions = {$urandom, $urandom, $urandom};
            made += bursts(win_mask, 0);
            @(posedge lane_clk);
            #1;
            win_valid = 1'b0;
            repeat (WINDOW_CYCLES - 2) @(posedge lane_clk);
        end
    endtask

    task automatic clear_all_tables();
        @(posedge core_clk);
        #1;
        op_valid = 1'b1;
        op_kind  = 2'd1;
        op_table = 2'd3;
        @(posedge core_clk);
        #1;
        op_valid = 1'b0;
        while (op_done !== 1'b1)
            @(posedge core_clk);
    endtask

    // The FIFO, the receive queue and the lost backlog all empty within
    // 200 core cycles of the last window.
    task automatic check_balance(input string label);
        #(200 * 2 * CORE_HALF);
        $display("CASE %s: %0d records made, %0d taken, %0d lost, lost backlog peak %0d",
                 label, made, taken, lost, backlog_peak);
        if (taken + lost != made) begin
            $display("FAIL %s: %0d records made, %0d taken, %0d lost, %0d neither taken nor counted lost",
                     label, made, taken, lost, made - taken - lost);
            failures++;
        end
        made = 0;
        taken = 0;
        lost = 0;
        backlog_peak = 0;
    endtask

    // =========================================================================
    // Cases
    // =========================================================================

    initial begin
        if ($value$plusargs("lane_half_ps=%d", lane_half))
            $display("lane clock period %0d ps", 2 * lane_half);

        #(20 * 2 * CORE_HALF);
        lane_pin = 1'b1;
        core_pin = 1'b1;
        #(100 * 2 * CORE_HALF);

        // Records drain at the table rate, 5.4 a window, above the four a
        // window that the backlog of lost pulses can grow by.
        send_windows(WINDOWS);
        check_balance("table rate");

        // A clear of all three tables alternates with records, which then
        // drain at 2.7 a window for 1,024 ns, and the backlog grows.
        fork
            send_windows(WINDOWS);
            begin
                repeat (CLEAR_AFTER * WINDOW_CYCLES) @(posedge lane_clk);
                clear_all_tables();
            end
        join
        check_balance("clear");

        if (failures == 0)
            $display("PASS fifo_balance_tb");
        else
            $display("FAIL fifo_balance_tb with %0d errors", failures);
        $finish;
    end

    initial begin
        #(10_000_000);
        $display("FAIL fifo_balance_tb watchdog");
        $finish;
    end

endmodule
