// =============================================================================
// event_fifo_tb.sv   Unit bench for the event record FIFO
// =============================================================================

module event_fifo_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int LANE_HALF = 452;
    localparam int CORE_HALF = 500;

    logic        lane_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        lane_pin = 1'b0;
    logic        core_pin = 1'b0;
    logic        lane_rst_n;
    logic        core_rst_n;
    logic        wr_valid = 1'b0;
    logic [25:0] wr_data = '0;
    logic        wr_full;
    logic        evt_valid;
    logic [25:0] evt_data;
    logic        evt_credit;
    int          failures = 0;

    always #(LANE_HALF) lane_clk = ~lane_clk;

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

    event_fifo u_dut (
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

    // =========================================================================
    // Writer: numbered records
    // =========================================================================

    // Records carry a running number, so that a duplicate, a reordering or a
    // record from before a flush shows at the reader.
    int   offer_percent = 100;
    int   written = 0;
    int   lost = 0;
    bit   written_map [0:(1 << 20) - 1];

    always @(posedge lane_clk) begin
        logic accepted;

        accepted = wr_valid && !wr_full;
        if (lane_rst_n && wr_valid && wr_full) begin
            lost++;
        end
        if (accepted) begin
            written++;
            written_map[int'(wr_data)] = 1'b1;
        end
        #1;
        if (accepted) begin
            wr_data = wr_data + 26'd1;
        end
        wr_valid = ($urandom_range(99, 0) < offer_percent);
    end

    // =========================================================================
    // Reader: the table engine's receive queue and credits
    // =========================================================================

    logic        credit_out = 1'b0;
    logic        valid_in;
    logic [25:0] data_in;
    int          queue [$];
    int          outstanding = 0;
    int          since_reset = 0;
    int          granted = 0;
    int          taken = 0;
    int          last_number = -1;
    logic        take_slot = 1'b0;
    logic        hold_queue = 1'b0;

    assign evt_credit = credit_out;

    // Records in the FIFO when either reset starts are lost. Once the flush
    // has had 20 ns to act, every record received must be a later one.
    int  floor_number = 0;
    time floor_time = 0;

    always @(negedge lane_pin or negedge core_pin) begin
        floor_number = int'(wr_data);
        floor_time = $time + 20_000;
    end

    always @(posedge core_clk) begin
        if (valid_in && $time > floor_time && int'(data_in) < floor_number) begin
            $display("FAIL %0t: record %0d was in the FIFO before the reset", $time, data_in);
            failures++;
        end
    end

    always @(posedge core_clk) begin
        valid_in <= evt_valid;
        data_in  <= evt_data;
    end

    always @(posedge core_clk) begin
        credit_out <= 1'b0;
        if (!core_rst_n) begin
            queue.delete();
            outstanding = 0;
            since_reset = 0;
            granted = 0;
            take_slot <= 1'b0;
        end else begin
            since_reset++;

            // receive
            if (valid_in) begin
                if (outstanding == 0) begin
                    $display("FAIL %0t: record %0d sent without a credit", $time, data_in);
                    failures++;
                end
                outstanding--;
                if (queue.size() == 4) begin
                    $display("FAIL %0t: receive queue overflow", $time);
                    failures++;
                end
                queue.push_back(int'(data_in));
            end

            // four credits after reset, then one per record taken
            if (since_reset >= 8 && granted < 4) begin
                credit_out <= 1'b1;
                granted++;
                outstanding++;
            end else if (take_slot && !hold_queue && queue.size() > 0) begin
                check_record(queue.pop_front());
                credit_out <= 1'b1;
                outstanding++;
            end
            take_slot <= !take_slot;
        end
    end

    task automatic check_record(input int number);
        taken++;
        if (number >= (1 << 20) || !written_map[number]) begin
            $display("FAIL %0t: record %0d was never written", $time, number);
            failures++;
        end
        if (number <= last_number) begin
            $display("FAIL %0t: record %0d after %0d", $time, number, last_number);
            failures++;
        end
        last_number = number;
    endtask

    // =========================================================================
    // Phases
    // =========================================================================

    task automatic settle(input string label);
        int taken_before;

        offer_percent = 0;
        #(200 * 2 * CORE_HALF);
        if (written - taken != 0 && label != "") begin
            $display("FAIL %s: %0d records written but %0d taken since the start", label, written, taken);
            failures++;
        end
        offer_percent = 100;
        taken_before = taken;
        #(100 * 2 * CORE_HALF);
        if (taken < taken_before + 40) begin
            $display("FAIL %s: only %0d records taken in 100 cycles", label, taken - taken_before);
            failures++;
        end
    endtask

    // After a reset, records caught in the FIFO are lost. The running totals
    // restart so that the next quiet check counts only later records.
    task automatic restart_totals;
        offer_percent = 0;
        #(200 * 2 * CORE_HALF);
        written = taken;
        offer_percent = 100;
    endtask

    initial begin
        int kind;
        int start;

        #(10 * CORE_HALF);
        lane_pin = 1'b1;
        core_pin = 1'b1;
        settle("");
        restart_totals();

        // Full rate: one record per two core cycles, none lost below that
        start = taken;
        #(1000 * 2 * CORE_HALF);
        if (taken - start < 495) begin
            $display("FAIL only %0d records in 1000 core cycles at full rate", taken - start);
            failures++;
        end
        restart_totals();
        offer_percent = 40;
        lost = 0;
        #(1000 * 2 * CORE_HALF);
        if (lost != 0) begin
            $display("FAIL %0d records lost at 0.44 records per core cycle", lost);
            failures++;
        end
        restart_totals();
        settle("no reset");

        // Lane reset with a full FIFO and a moved read pointer
        hold_queue = 1'b1;
        #(100 * 2 * CORE_HALF);
        lane_pin = 1'b0;
        #(2 * 2 * LANE_HALF);
        lane_pin = 1'b1;
        #(100 * 2 * CORE_HALF);
        hold_queue = 1'b0;
        restart_totals();
        settle("lane reset with a full FIFO");

        // Core reset with a full FIFO: exactly the four new credits are used
        hold_queue = 1'b1;
        #(100 * 2 * CORE_HALF);
        core_pin = 1'b0;
        #(3000);
        core_pin = 1'b1;
        #(100 * 2 * CORE_HALF);
        if (queue.size() != 4) begin
            $display("FAIL %0d records received after a core reset, expected 4", queue.size());
            failures++;
        end
        hold_queue = 1'b0;
        restart_totals();
        settle("core reset with a full FIFO");

        // Resets of each side alone and together, in mid-traffic
        for (int trial = 0; trial < 60; trial++) begin
            kind = trial % 3;
            #($urandom_range(20_000, 0));
            if (kind != 1) lane_pin = 1'b0;
            if (kind != 0) core_pin = 1'b0;
            #($urandom_range(6000, 300));
            lane_pin = 1'b1;
            #($urandom_range(3000, 0));
            core_pin = 1'b1;
            #(300 * 2 * CORE_HALF);
            restart_totals();
            settle("after reset");
        end

        if (failures == 0) begin
            $display("PASS event_fifo_tb");
        end else begin
            $display("FAIL event_fifo_tb with %0d errors", failures);
        end
        $finish;
    end

    initial begin
        #(100_000_000);
        $display("FAIL event_fifo_tb watchdog");
        $finish;
    end

endmodule
