// =============================================================================
// lane_ctrl_tb.sv   Unit bench for the lane configuration and status port
// =============================================================================

module lane_ctrl_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int LANE_HALF = 452;
    localparam int CORE_HALF = 500;

    logic         lane_clk = 1'b0;
    logic         core_clk = 1'b0;
    logic         lane_pin = 1'b0;
    logic         core_pin = 1'b0;
    logic         lane_stopped = 1'b0;
    logic         lane_rst_n;
    logic         core_rst_n;
    logic         cfg_valid = 1'b0;
    logic [2:0]   cfg_addr = '0;
    logic [31:0]  cfg_data = '0;
    logic         stat_req = 1'b0;
    logic [3:0]   stat_addr = '0;
    logic         stat_valid;
    logic         stat_abort;
    logic [31:0]  stat_data;
    logic [111:0] act_levels;
    logic [2:0]   act_gap;
    logic         act_enable;
    logic         act_valid;
    logic [8:0]   pulses = '0;
    logic [5:0]   cnt_errors = '0;
    int           failures = 0;

    always #(LANE_HALF) lane_clk = lane_stopped ? lane_clk : ~lane_clk;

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

    lane_ctrl u_dut (
        .lane_clk         (lane_clk),
        .lane_rst_n       (lane_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .cfg_valid        (cfg_valid),
        .cfg_addr         (cfg_addr),
        .cfg_data         (cfg_data),
        .stat_req         (stat_req),
        .stat_addr        (stat_addr),
        .stat_valid       (stat_valid),
        .stat_abort       (stat_abort),
        .stat_data        (stat_data),
        .act_levels       (act_levels),
        .act_gap          (act_gap),
        .act_enable       (act_enable),
        .act_valid        (act_valid),
        .cnt_accepted     (pulses[0]),
        .cnt_drop_parity  (pulses[1]),
        .cnt_drop_missing (pulses[2]),
        .cnt_drop_early   (pulses[3]),
        .cnt_drop_busy    (pulses[4]),
        .cnt_drop_unconf  (pulses[5]),
        .cnt_checked      (pulses[6]),
        .cnt_errors       (cnt_errors),
        .cnt_lost         (pulses[8])
    );

    // =========================================================================
    // Sets
    // =========================================================================

    typedef logic [115:0] set_t;

    function automatic set_t reset_value();
        set_t set;
        for (int index = 0; index < 16; index++) begin
            set[7*index +: 7] = epm_pkg::level_reset(index);
        end
        set[114:112] = epm_pkg::GAP_RESET;
        set[115]     = epm_pkg::ENABLE_RESET;
        return set;
    endfunction

    function automatic set_t random_set();
        set_t set;
        for (int part = 0; part < 4; part++) begin
            set[32*part +: 32] = $urandom;
        end
        return set;
    endfunction

    // Every set the lane clock side shows must be one that was applied whole.
    set_t applied [$];
    set_t last_applied;
    logic relaxed = 1'b0;

    always @(posedge lane_clk) begin
        set_t shown;
        logic known;

        shown = {act_enable, act_gap, act_levels};
        known = (shown == reset_value());
        foreach (applied[index]) begin
            known = known || (shown == applied[index]);
        end
        if (!relaxed && lane_rst_n === 1'b1 && act_valid === 1'b1 && !known) begin
            $display("FAIL %0t: lane shows a set that was never applied whole", $time);
            failures++;
        end
    end

    // =========================================================================
    // Core clock port helpers
    // =========================================================================

    task automatic cfg_write(input logic [2:0] address, input logic [31:0] data);
        @(posedge core_clk);
        #1;
        cfg_valid = 1'b1;
        cfg_addr  = address;
        cfg_data  = data;
        @(posedge core_clk);
        #1;
        cfg_valid = 1'b0;
    endtask

    task automatic write_set(input set_t set, input logic do_apply);
        for (int word = 0; word < 4; word++) begin
            cfg_write(3'(word), {1'b0, set[28*word + 21 +: 7], 1'b0, set[28*word + 14 +: 7],
                                 1'b0, set[28*word + 7 +: 7], 1'b0, set[28*word +: 7]});
        end
        cfg_write(epm_pkg::CFG_CONTROL, {25'd0, set[114:112], 3'd0, set[115]});
        if (do_apply) begin
            applied.push_back(set);
            last_applied = set;
            cfg_write(epm_pkg::CFG_APPLY, $urandom);
        end
    endtask

    // A read completes with one stat_valid pulse within 64 core cycles. A
    // core reset ends the read on both sides, so it is then not checked.
    int completions = 0;
    int core_resets = 0;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1 || core_pin !== 1'b1) begin
            core_resets++;
        end
    end

    always @(posedge core_clk) begin
        if (stat_valid === 1'b1) begin
            completions++;
        end
    end

    task automatic stat_read(input logic [3:0] address, output logic aborted, output logic [31:0] data);
        int cycles;
        int count_before;
        int resets_before;

        @(posedge core_clk);
        #1;
        count_before = completions;
        resets_before = core_resets;
        stat_req  = 1'b1;
        stat_addr = address;
        @(posedge core_clk);
        #1;
        stat_req  = 1'b0;
        stat_addr = $urandom;
        cycles = 1;
        while (stat_valid !== 1'b1 && cycles < 200) begin
            @(posedge core_clk);
            #1;
            cycles++;
        end
        aborted = stat_abort;
        data    = stat_data;
        if (core_resets != resets_before || core_rst_n !== 1'b1) begin
            aborted = 1'b1;
            repeat (70) @(posedge core_clk);
            return;
        end
        if (cycles > 64) begin
            $display("FAIL %0t: status read of word %0d took %0d cycles", $time, address, cycles);
            failures++;
        end
        if (aborted && data !== 32'd0) begin
            $display("FAIL %0t: abort with data %h", $time, data);
            failures++;
        end
        repeat (70) @(posedge core_clk);
        if (completions != count_before + 1) begin
            $display("FAIL %0t: %0d completions for one read", $time, completions - count_before);
            failures++;
        end
    endtask

    // =========================================================================
    // Lane counters
    // =========================================================================

    logic        traffic = 1'b0;
    logic [31:0] expected [9];

    always @(posedge lane_clk) begin
        if (lane_rst_n !== 1'b1) begin
            for (int index = 0; index < 9; index++) begin
                expected[index] = 32'd0;
            end
        end else begin
            for (int index = 0; index < 9; index++) begin
                if (pulses[index]) begin
                    expected[index] = expected[index] + ((index == 6) ? 32'd32 : 32'd1);
                end
            end
            if (pulses[6]) begin
                expected[7] = expected[7] + 32'(cnt_errors);
            end
        end
        #1;
        if (traffic) begin
            pulses     = 9'($urandom) & 9'b1_0111_1111;
            cnt_errors = 6'($urandom_range(32, 0));
        end else begin
            pulses = '0;
        end
    end

    task automatic check_counters(input string label);
        logic        aborted;
        logic [31:0] data;

        traffic = 1'b0;
        repeat (8) @(posedge lane_clk);
        for (int index = 0; index < 9; index++) begin
            stat_read(4'(index), aborted, data);
            if (aborted || data !== expected[index]) begin
                $display("FAIL %s: word %0d read %h abort %b, expected %h", label, index, data, aborted, expected[index]);
                failures++;
            end
        end
    endtask

    task automatic check_flags(input logic [2:0] flags, input string label);
        logic        aborted;
        logic [31:0] data;

        stat_read(epm_pkg::STAT_FLAGS, aborted, data);
        if (aborted || data !== {29'd0, flags}) begin
            $display("FAIL %s: flags %h abort %b, expected %h", label, data, aborted, flags);
            failures++;
        end
    endtask

    task automatic wait_set(input set_t set, input string label);
        int cycles;

        cycles = 0;
        while (!(act_valid === 1'b1 && {act_enable, act_gap, act_levels} == set) && cycles < 100) begin
            @(posedge lane_clk);
            cycles++;
        end
        if (cycles >= 100) begin
            $display("FAIL %s: set not delivered (valid %b)", label, act_valid);
            failures++;
        end
    endtask

    // =========================================================================
    // Tests
    // =========================================================================

    initial begin
        logic        aborted;
        logic [31:0] data;
        set_t        set;

        #(10 * CORE_HALF);
        lane_pin = 1'b1;
        core_pin = 1'b1;

        // Power-up: the reset set is sent without any write
        wait_set(reset_value(), "power-up");
        repeat (20) @(posedge core_clk);
        check_flags(3'b111, "power-up");
        check_flags(3'b110, "sticky cleared by the read");

        // Counters under traffic
        traffic = 1'b1;
        repeat (300) @(posedge lane_clk);
        check_counters("traffic");
        for (int index = 10; index < 16; index++) begin
            stat_read(4'(index), aborted, data);
            if (aborted || data !== 32'd0) begin
                $display("FAIL word %0d reads %h", index, data);
                failures++;
            end
        end

        // Apply a set and switch sets in mid-transfer
        set = random_set();
        write_set(set, 1'b1);
        wait_set(set, "first apply");
        for (int trial = 0; trial < 40; trial++) begin
            write_set(random_set(), 1'b1);
            repeat ($urandom_range(6, 0)) @(posedge core_clk);
        end
        wait_set(last_applied, "set switching");

        // Shadow writes without apply do not reach the lane
        write_set(random_set(), 1'b0);
        repeat (40) @(posedge core_clk);
        wait_set(last_applied, "shadow only");

        // Lane reset in mid-traffic: set resent, counters cleared, sticky set
        traffic = 1'b1;
        repeat (50) @(posedge lane_clk);
        #(137);
        lane_pin = 1'b0;
        #(2 * 2 * LANE_HALF);
        lane_pin = 1'b1;
        wait (lane_rst_n === 1'b1);
        #1;
        if (act_valid !== 1'b0) begin
            $display("FAIL lane reset did not clear the configured flag");
            failures++;
        end
        wait_set(last_applied, "resend after lane reset");
        repeat (100) @(posedge lane_clk);
        check_counters("after lane reset");
        check_flags({last_applied[115], 2'b11}, "after lane reset");
        check_flags({last_applied[115], 2'b10}, "sticky bit cleared by the read");

        // Read of a lane held in reset aborts
        lane_pin = 1'b0;
        repeat (10) @(posedge core_clk);
        stat_read(epm_pkg::STAT_ACCEPTED, aborted, data);
        if (!aborted) begin
            $display("FAIL read of a lane in reset was not aborted");
            failures++;
        end
        lane_pin = 1'b1;
        wait_set(last_applied, "release after held reset");

        // Lane reset with a read open
        for (int delay = 0; delay < 12; delay++) begin
            fork
                stat_read(epm_pkg::STAT_FLAGS, aborted, data);
                begin
                    repeat (delay) @(posedge core_clk);
                    #(77);
                    lane_pin = 1'b0;
                    #(3000);
                    lane_pin = 1'b1;
                end
            join
            if (!aborted && data[2:1] !== {last_applied[115], 1'b1}) begin
                $display("FAIL read answered %h across a lane reset", data);
                failures++;
            end
            wait_set(last_applied, "reset with a read open");
        end

        // Read in the first cycles after a lane reset ends
        for (int delay = 0; delay < 8; delay++) begin
            traffic = 1'b1;
            repeat (100) @(posedge lane_clk);
            traffic = 1'b0;
            lane_pin = 1'b0;
            #(3000);
            lane_pin = 1'b1;
            wait (lane_rst_n === 1'b1);
            repeat (delay) @(posedge core_clk);
            stat_read(epm_pkg::STAT_ACCEPTED, aborted, data);
            if (!aborted && data !== expected[epm_pkg::STAT_ACCEPTED]) begin
                $display("FAIL first read after a lane reset returned %h", data);
                failures++;
            end
        end

        // Stopped lane clock: abort, then the late answer is discarded
        traffic = 1'b1;
        repeat (200) @(posedge lane_clk);
        traffic = 1'b0;
        repeat (8) @(posedge lane_clk);
        check_counters("before stop");
        @(posedge lane_clk);
        lane_stopped = 1'b1;
        stat_read(epm_pkg::STAT_CHECKED, aborted, data);
        if (!aborted) begin
            $display("FAIL read with a stopped lane clock was not aborted");
            failures++;
        end
        fork
            stat_read(epm_pkg::STAT_ERRORS, aborted, data);
            begin
                #(20_000);
                lane_stopped = 1'b0;
            end
        join
        if (!aborted && data !== expected[epm_pkg::STAT_ERRORS]) begin
            $display("FAIL read after a stopped clock returned %h, expected %h", data, expected[epm_pkg::STAT_ERRORS]);
            failures++;
        end
        check_counters("after the clock restarts");

        // Core reset: lane keeps its set, the ring side applies again
        set = {{{act_enable, act_gap, act_levels}}};
        fork
            stat_read(epm_pkg::STAT_FLAGS, aborted, data);
            begin
                repeat (2) @(posedge core_clk);
                core_pin = 1'b0;
                #(3000);
                core_pin = 1'b1;
            end
        join
        if (act_valid !== 1'b1 || {act_enable, act_gap, act_levels} != set) begin
            $display("FAIL core reset changed the lane's set");
            failures++;
        end
        repeat (20) @(posedge core_clk);
        check_flags({set[115], 2'b11}, "after core reset");
        write_set(set, 1'b1);
        wait_set(set, "apply after core reset");

        // Random resets of both domains with traffic and set changes
        // A core reset in the middle of a set write leaves a shadow that mixes
        // reset and new words, so only the final set is checked here.
        traffic = 1'b1;
        relaxed = 1'b1;
        for (int trial = 0; trial < 30; trial++) begin
            fork
                begin
                    #($urandom_range(30_000, 0));
                    if (trial % 3 != 1) lane_pin = 1'b0;
                    if (trial % 3 != 0) core_pin = 1'b0;
                    #($urandom_range(6000, 300));
                    lane_pin = 1'b1;
                    #($urandom_range(2000, 0));
                    core_pin = 1'b1;
                end
                begin
                    write_set(random_set(), 1'b1);
                    stat_read(4'($urandom_range(9, 0)), aborted, data);
                end
            join
            wait (core_rst_n === 1'b1 && lane_rst_n === 1'b1);
            repeat (30) @(posedge core_clk);
            write_set(random_set(), 1'b1);
            wait_set(last_applied, "random resets");
        end
        relaxed = 1'b0;
        check_counters("random resets");

        if (failures == 0) begin
            $display("PASS lane_ctrl_tb");
        end else begin
            $display("FAIL lane_ctrl_tb with %0d errors", failures);
        end
        $finish;
    end

    initial begin
        #(50_000_000);
        $display("FAIL lane_ctrl_tb watchdog");
        $finish;
    end

endmodule
