// =============================================================================
// batting_epm_tb.sv   Self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module batting_epm_tb;

    // -------------------------------------------------------------------------
    // Register map and request codes
    // -------------------------------------------------------------------------

    localparam bit [7:0] REG_ID        = 8'h00;
    localparam bit [7:0] REG_APPLY     = 8'h01;
    localparam bit [7:0] REG_STATUS    = 8'h02;
    localparam bit [7:0] REG_REQUEST   = 8'h03;
    localparam bit [7:0] REG_RESULT_LO = 8'h04;
    localparam bit [7:0] REG_RESULT_HI = 8'h05;
    localparam bit [7:0] REG_ALARM_ERR = 8'h06;
    localparam bit [7:0] REG_ALARM_LEN = 8'h07;
    localparam bit [7:0] REG_WDATA_LO  = 8'h08;
    localparam bit [7:0] REG_WDATA_HI  = 8'h09;
    localparam bit [7:0] REG_LEVELS    = 8'h10;
    localparam bit [7:0] REG_CONTROL   = 8'h14;
    localparam bit [7:0] REG_ACT_LEVELS = 8'h40;
    localparam bit [7:0] REG_ACT_CTRL  = 8'h44;
    localparam bit [7:0] REG_ACT_ERR   = 8'h60;
    localparam bit [7:0] REG_ACT_LEN   = 8'h61;

    localparam bit [31:0] ID_VALUE     = 32'h4550_4D01;

    localparam bit [1:0] OP_TABLE_READ  = 2'd0;
    localparam bit [1:0] OP_TABLE_CLEAR = 2'd1;
    localparam bit [1:0] OP_COUNTER     = 2'd2;
    localparam bit [1:0] OP_TABLE_WRITE = 2'd3;

    localparam int TABLE_LENGTH  = 0;
    localparam int TABLE_SPACING = 1;
    localparam int TABLE_PATTERN = 2;
    localparam int TABLE_ALL     = 3;

    localparam int COUNT_ACCEPTED = 0;
    localparam int COUNT_PARITY   = 1;
    localparam int COUNT_MISSING  = 2;
    localparam int COUNT_EARLY    = 3;
    localparam int COUNT_NO_FREE  = 4;
    localparam int COUNT_UNCONF   = 5;
    localparam int COUNT_CHECKED  = 6;
    localparam int COUNT_ERRORS   = 7;
    localparam int COUNT_LOST     = 8;
    localparam int COUNT_FLAGS    = 9;

    localparam bit [31:0] SATURATED = 32'hFFFF_FFFF;

    typedef bit [15:0][6:0] levels_t;
    typedef bit [47:0][6:0] samples_t;
    typedef bit [47:0][1:0] decisions_t;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    real lane_period_ns = 0.90334;
    real core_period_ns = 1.0;
    real ring_period_ns = 10.0;

    logic [3:0]  lane_clk   = '0;
    logic [3:0]  lane_rst_n = '0;
    logic [39:0] lane_data [4];
    logic        core_clk   = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        snapshot   = 1'b0;
    logic [7:0]  ring_in_data  = '0;
    logic        ring_in_frame = 1'b0;

    bit [3:0] lane_clock_run = '1;

    // The four lanes are asynchronous, so each starts at its own phase.
    for (genvar n = 0; n < 4; n++) begin : lane_clock
        initial begin
            real edge_ns;
            edge_ns = 0.17 + 0.211 * n;
            forever begin
                #(edge_ns - $realtime);
                if (lane_clock_run[n])
                    lane_clk[n] = ~lane_clk[n];
                edge_ns = edge_ns + lane_period_ns / 2.0;
            end
        end
    end

    initial begin
        real edge_ns;
        edge_ns = 0.5;
        forever begin
            #(edge_ns - $realtime);
            core_clk = ~core_clk;
            edge_ns = edge_ns + core_period_ns / 2.0;
        end
    end

    initial begin
        real edge_ns;
        edge_ns = 5.0;
        forever begin
            #(edge_ns - $realtime);
            ring_clk = ~ring_clk;
            edge_ns = edge_ns + ring_period_ns / 2.0;
        end
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    wire        alarm;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire [3:0]  lane_scan_out [4];
    wire [7:0]  scan_out;

    batting_epm dut (
        .lane0_clk      (lane_clk[0]),
        .lane0_rst_n    (lane_rst_n[0]),
        .lane0_data     (lane_data[0]),
        .lane0_scan_in  (4'b0),
        .lane0_scan_out (lane_scan_out[0]),
        .lane1_clk      (lane_clk[1]),
        .lane1_rst_n    (lane_rst_n[1]),
        .lane1_data     (lane_data[1]),
        .lane1_scan_in  (4'b0),
        .lane1_scan_out (lane_scan_out[1]),
        .lane2_clk      (lane_clk[2]),
        .lane2_rst_n    (lane_rst_n[2]),
        .lane2_data     (lane_data[2]),
        .lane2_scan_in  (4'b0),
        .lane2_scan_out (lane_scan_out[2]),
        .lane3_clk      (lane_clk[3]),
        .lane3_rst_n    (lane_rst_n[3]),
        .lane3_data     (lane_data[3]),
        .lane3_scan_in  (4'b0),
        .lane3_scan_out (lane_scan_out[3]),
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
    // Reporting
    // -------------------------------------------------------------------------

    string test_name = "workload";
    int    failures  = 0;

    task automatic fail(input string message);
        failures++;
        $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
        if (failures >= 8) begin
            $display("BENCH FAIL %s stopped after %0d failures", test_name, failures);
            $finish;
        end
    endtask

    task automatic expect_equal(input string what, input longint unsigned seen, input longint unsigned wanted);
        if (seen != wanted)
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    endtask

    // The watchdog limit is set by each run before it starts.
    real watchdog_ns = 200000.0;

    initial begin
        do
            #1000;
        while ($realtime < watchdog_ns);
        $display("BENCH FAIL %s watchdog at %0t ns", test_name, $realtime);
        $finish;
    end

    // -------------------------------------------------------------------------
    // Reference model: beats, trellis, events and line windows
    // -------------------------------------------------------------------------

    // A class keeps the simulator from copying the trellis into every caller.
    class reference_model;

        static function levels_t reset_levels();
            levels_t levels;
            for (int p = 0; p < 4; p++)
                for (int c = 0; c < 4; c++)
                    levels[4 * p + c] = 7'(16 * (2 * c - 3) + 4 * (2 * p - 3));
            return levels;
        endfunction

        static function bit [39:0] make_beat(input samples_t sample, input decisions_t live,
                                             input int beat, input bit valid, input bit start);
            bit [39:0] word;
            word = '0;
            for (int s = 0; s < 4; s++) begin
                word[9 * s +: 7]     = sample[4 * beat + s];
                word[9 * s + 7 +: 2] = live[4 * beat + s];
            end
            word[36] = valid;
            word[37] = start;
            word[38] = ^word[17:0];
            word[39] = ^word[37:18];
            return word;
        endfunction

        static function bit parity_good(input bit [39:0] word);
            return (^word[17:0] == word[38]) && (^word[37:18] == word[39]);
        endfunction

        static function bit [7:0] branch_metric(input bit [6:0] sample, input bit [6:0] level);
            int difference;
            difference = int'($signed(sample)) - int'($signed(level));
            return 8'(difference < 0 ? -difference : difference);
        endfunction

        // Trellis of section 4, bit for bit, with 9-bit metrics, a sign compare and the lower p on a tie.
        // Steps from switch_step on use the second level set, to model a mixed decode.
        static function bit [39:0][1:0] decode_switched(input samples_t sample, input levels_t first,
                                                        input levels_t second, input int switch_step);
            levels_t            levels;
            bit [3:0][8:0]      metric;
            bit [3:0][8:0]      next_metric;
            bit [3:0][7:0][1:0] survivor;
            bit [3:0][7:0][1:0] next_survivor;
            bit [39:0][1:0]     reference;
            metric    = '0;
            survivor  = '0;
            reference = '0;
            for (int j = 0; j < 48; j++) begin
                levels = j < switch_step ? first : second;
                for (int c = 0; c < 4; c++) begin
                    int       winner;
                    bit [8:0] best;
                    bit [8:0] sum;
                    winner = 0;
                    best   = metric[0] + 9'(branch_metric(sample[j], levels[c]));
                    for (int p = 1; p < 4; p++) begin
                        sum = metric[p] + 9'(branch_metric(sample[j], levels[4 * p + c]));
                        if (9'(sum - best) >= 9'd256) begin
                            winner = p;
                            best   = sum;
                        end
                    end
                    next_metric[c] = best;
                    next_survivor[c] = {survivor[winner][6:0], 2'(c)};
                    if (c == 0 && j >= 8)
                        reference[j - 8] = survivor[winner][7];
                end
                metric   = next_metric;
                survivor = next_survivor;
            end
            return reference;
        endfunction

        static function bit [39:0][1:0] decode(input samples_t sample, input levels_t levels);
            return decode_switched(sample, levels, levels, 48);
        endfunction

        static function bit [31:0] error_mask(input bit [39:0][1:0] reference, input decisions_t live);
            bit [31:0] mask;
            for (int i = 0; i < 32; i++)
                mask[i] = (reference[i + 8] != live[i + 8]);
            return mask;
        endfunction

        // Bursts of section 5.1, all of them. The caller keeps the first twelve.
        static function int make_records(input bit [31:0] mask, input bit [39:0][1:0] reference,
                                         input int gap, output bit [15:0][25:0] record);
            int count;
            int first;
            int last;
            int previous_last;
            int errors;
            count         = 0;
            first         = -1;
            last          = -1;
            previous_last = -1;
            errors        = 0;
            record        = '0;
            for (int i = 0; i <= 32; i++) begin
                if (i == 32 || (mask[i] && first >= 0 && i - last - 1 > gap)) begin
                    if (first >= 0) begin
                        bit [5:0] length;
                        bit [5:0] spacing;
                        bit [7:0] pattern;
                        length  = 6'(last - first + 1);
                        spacing = previous_last < 0 ? 6'd0 : 6'(first - previous_last);
                        pattern = {reference[first + 5], reference[first + 6],
                                   reference[first + 7], reference[first + 8]};
                        record[count] = {6'(errors), pattern, spacing, length};
                        count++;
                        previous_last = last;
                        first = -1;
                    end
                end
                if (i < 32 && mask[i]) begin
                    if (first < 0) begin
                        first  = i;
                        errors = 0;
                    end
                    last = i;
                    errors++;
                end
            end
            return count;
        endfunction

        // Noise on a PAM4 line with one symbol of ISI, decided by a DFE slicer
        // that feeds back its own last decision, so errors propagate.
        static function void line_window(input levels_t levels, input int noise_amplitude,
                                         output samples_t sample, output decisions_t live);
            int previous;
            int live_previous;
            previous      = $urandom_range(3);
            live_previous = previous;
            for (int k = 0; k < 48; k++) begin
                int symbol;
                int value;
                int best;
                int best_distance;
                symbol = $urandom_range(3);
                value  = int'($signed(levels[4 * previous + symbol]));
                for (int i = 0; i < 3; i++)
                    value += int'($urandom_range(2 * noise_amplitude)) - noise_amplitude;
                value = value > 63 ? 63 : (value < -64 ? -64 : value);
                sample[k] = 7'(value);
                best = 0;
                best_distance = 1000;
                for (int c = 0; c < 4; c++) begin
                    int distance;
                    distance = value - int'($signed(levels[4 * live_previous + c]));
                    distance = distance < 0 ? -distance : distance;
                    if (distance < best_distance) begin
                        best = c;
                        best_distance = distance;
                    end
                end
                live[k] = 2'(best);
                live_previous = best;
                previous = symbol;
            end
        endfunction

        // A window whose live decisions differ from the reference exactly where mask is set.
        static function void masked_window(input levels_t levels, input bit [31:0] mask,
                                           output samples_t sample, output decisions_t live);
            bit [39:0][1:0] reference;
            line_window(levels, 6, sample, live);
            reference = decode(sample, levels);
            for (int k = 0; k < 40; k++)
                live[k] = reference[k];
            for (int i = 0; i < 32; i++)
                if (mask[i])
                    live[i + 8] = reference[i + 8] + 2'(1 + $urandom_range(2));
        endfunction

        // A mask of exactly count bursts, each up to three errors long, under gap.
        static function bit [31:0] burst_mask(input int count, input int gap);
            bit [31:0] mask;
            int position;
            int room;
            mask = '0;
            position = 0;
            for (int b = 0; b < count; b++) begin
                int length;
                room = 32 - position - (count - b - 1) * (gap + 2);
                length = 1 + $urandom_range(room > 3 ? 2 : (room > 1 ? room - 1 : 0));
                for (int i = 0; i < length; i++)
                    if (i == 0 || i == length - 1 || $urandom_range(1))
                        mask[position + i] = 1'b1;
                position += length + gap + 1;
                if (b < count - 1 && position < 32 - (count - b - 1) * (gap + 2))
                    position += $urandom_range(1);
            end
            return mask;
        endfunction

    endclass

    // -------------------------------------------------------------------------
    // Expected state
    // -------------------------------------------------------------------------

    // Lane clock side, as the bench believes it to be
    levels_t    lane_levels     [4];
    int         lane_gap        [4];
    bit         lane_enabled    [4];
    bit         lane_configured [4];

    // Lane counters 0 to 8 and the tables
    bit [31:0]  expect_count [4][9];
    bit [31:0]  expect_length  [4][256];
    bit [31:0]  expect_spacing [4][256];
    bit [31:0]  expect_low     [4][256];
    bit [31:0]  expect_high    [4][256];
    bit         tables_known [4];

    // Summary counters and their holding registers
    bit [31:0]  expect_summary [7];
    bit [31:0]  expect_holding [7];

    // Per-lane scoring switches
    // With scoring off, framing is still counted but records are not, for
    // runs whose records depend on the moment of a reset or a level change.
    bit         score_records [4];
    bit         lane_in_reset [4];
    int         records_made  [4];

    function automatic void table_update(input int lane, input bit [25:0] record);
        bit [5:0] length;
        bit [5:0] spacing;
        bit [7:0] pattern;
        bit [5:0] errors;
        length  = record[5:0];
        spacing = record[11:6];
        pattern = record[19:12];
        errors  = record[25:20];
        if (expect_length[lane][length] != SATURATED)
            expect_length[lane][length]++;
        if (expect_spacing[lane][spacing] != SATURATED)
            expect_spacing[lane][spacing]++;
        if (expect_low[lane][pattern] != SATURATED && expect_high[lane][pattern] != SATURATED) begin
            expect_low[lane][pattern]++;
            if (SATURATED - expect_high[lane][pattern] < 32'(errors - 1))
                expect_high[lane][pattern] = SATURATED;
            else
                expect_high[lane][pattern] += 32'(errors - 1);
        end
        expect_summary[lane]++;
        expect_summary[4] += 32'(errors);
        expect_summary[5] += 32'(errors);
        if (32'(length) > expect_summary[6])
            expect_summary[6] = 32'(length);
    endfunction

    // Scores one accepted window against the lane's active set.
    function automatic void score_window(input int lane, input samples_t sample, input decisions_t live,
                                         input levels_t levels, input int gap);
        bit [39:0][1:0]  reference;
        bit [31:0]       mask;
        bit [15:0][25:0] record;
        int              count;
        reference = reference_model::decode(sample, levels);
        mask      = reference_model::error_mask(reference, live);
        count     = reference_model::make_records(mask, reference, gap, record);
        expect_count[lane][COUNT_ACCEPTED]++;
        expect_count[lane][COUNT_CHECKED] += 32;
        expect_count[lane][COUNT_ERRORS]  += 32'($countones(mask));
        records_made[lane] += count > 12 ? 12 : count;
        if (count > 12)
            expect_count[lane][COUNT_LOST] += 32'(count - 12);
        if (score_records[lane])
            for (int i = 0; i < count && i < 12; i++)
                table_update(lane, record[i]);
    endfunction

    // -------------------------------------------------------------------------
    // Lane drivers and framing model
    // -------------------------------------------------------------------------

    bit [39:0]   beat_queue [4][$];
    longint      lane_cycle [4];
    longint      last_beat_cycle [4];

    // Framing state of section 3.1
    bit          frame_open     [4];
    int          frame_beat     [4];
    int          frame_detector [4];
    longint      detector_free  [4][4];
    samples_t    frame_sample   [4];
    decisions_t  frame_live     [4];
    levels_t     frame_levels   [4];
    int          frame_gap      [4];

    function automatic void frame_reset(input int lane);
        frame_open[lane] = 1'b0;
        frame_beat[lane] = 0;
        for (int d = 0; d < 4; d++)
            detector_free[lane][d] = 0;
        for (int i = 0; i < 9; i++)
            expect_count[lane][i] = '0;
    endfunction

    function automatic void frame_drop(input int lane, input int counter);
        expect_count[lane][counter]++;
        detector_free[lane][frame_detector[lane]] = lane_cycle[lane];
        frame_open[lane] = 1'b0;
    endfunction

    function automatic void frame_step(input int lane, input bit [39:0] word);
        bit valid;
        bit start;
        bit good;
        valid = word[36];
        start = word[37];
        good  = reference_model::parity_good(word);

        // beats 1 to 11 of an open window
        if (frame_open[lane]) begin
            // A start beat begins a window even with a parity error, and
            // every start is counted once, so it drops the old one as early.
            if (!valid) begin
                frame_drop(lane, COUNT_MISSING);
                return;
            end else if (start) begin
                frame_drop(lane, COUNT_EARLY);
            end else if (!good) begin
                frame_drop(lane, COUNT_PARITY);
                return;
            end else begin
                for (int s = 0; s < 4; s++) begin
                    frame_sample[lane][4 * frame_beat[lane] + s] = word[9 * s +: 7];
                    frame_live[lane][4 * frame_beat[lane] + s]   = word[9 * s + 7 +: 2];
                end
                frame_beat[lane]++;
                if (frame_beat[lane] == 12) begin
                    frame_open[lane] = 1'b0;
                    score_window(lane, frame_sample[lane], frame_live[lane],
                                 frame_levels[lane], frame_gap[lane]);
                end
                return;
            end
        end

        // beat 0
        if (!(valid && start))
            return;
        if (!good) begin
            expect_count[lane][COUNT_PARITY]++;
            return;
        end
        if (!lane_configured[lane] || !lane_enabled[lane]) begin
            expect_count[lane][COUNT_UNCONF]++;
            return;
        end
        frame_detector[lane] = -1;
        for (int d = 3; d >= 0; d--)
            if (detector_free[lane][d] <= lane_cycle[lane])
                frame_detector[lane] = d;
        if (frame_detector[lane] < 0) begin
            expect_count[lane][COUNT_NO_FREE]++;
            return;
        end
        detector_free[lane][frame_detector[lane]] = lane_cycle[lane] + 48;
        frame_open[lane]   = 1'b1;
        frame_beat[lane]   = 1;
        frame_levels[lane] = lane_levels[lane];
        frame_gap[lane]    = lane_gap[lane];
        for (int s = 0; s < 4; s++) begin
            frame_sample[lane][s] = word[9 * s +: 7];
            frame_live[lane][s]   = word[9 * s + 7 +: 2];
        end
    endfunction

    // Data changes on the falling lane clock edge, which adds no time step
    // of its own and keeps half a cycle of margin at the sampling edge.
    for (genvar n = 0; n < 4; n++) begin : lane_drive
        initial begin
            bit [39:0] word;
            lane_data[n]  = '0;
            lane_cycle[n] = 0;
            last_beat_cycle[n] = 0;
            forever begin
                @(negedge lane_clk[n]);
                word = 40'h0;
                lane_cycle[n]++;
                if (beat_queue[n].size() > 0) begin
                    word = beat_queue[n].pop_front();
                    last_beat_cycle[n] = lane_cycle[n];
                end
                lane_data[n] = word;
                if (!lane_in_reset[n])
                    frame_step(n, word);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Window senders
    // -------------------------------------------------------------------------

    int noise_amplitude = 7;

    task automatic send_window(input int lane, input samples_t sample, input decisions_t live);
        for (int b = 0; b < 12; b++)
            beat_queue[lane].push_back(reference_model::make_beat(sample, live, b, 1'b1, b == 0));
    endtask

    task automatic send_idle(input int lane, input int cycles);
        for (int i = 0; i < cycles; i++)
            beat_queue[lane].push_back(40'h0);
    endtask

    task automatic wait_lanes_idle();
        while (beat_queue[0].size() + beat_queue[1].size() + beat_queue[2].size() + beat_queue[3].size() > 0)
            @(posedge ring_clk);
        #600;
    endtask

    // -------------------------------------------------------------------------
    // Ring driver and monitor
    // -------------------------------------------------------------------------

    typedef struct {
        bit       frame;
        bit [7:0] data;
        int       serial;
        int       position;
        bit       checked;
    } ring_byte_t;

    ring_byte_t ring_queue [$];
    ring_byte_t ring_history [$];
    ring_byte_t ring_driven;
    bit [55:0]  ring_result [int];
    int         ring_serial = 0;
    int         ring_done   = 0;
    bit         ring_armed  = 1'b0;
    bit [7:0]   idle_byte   = 8'h5A;
    int         ring_packets_checked = 0;

    // Inputs change 2 ns after the ring clock edge.
    initial begin
        ring_driven = '{1'b0, 8'h00, 0, -1, 1'b1};
        forever begin
            @(posedge ring_clk);
            #2;
            if (ring_queue.size() > 0) begin
                ring_driven = ring_queue.pop_front();
            end else begin
                idle_byte = {idle_byte[6:0], idle_byte[7] ^ idle_byte[5] ^ idle_byte[4] ^ idle_byte[3]};
                ring_driven = '{1'b0, idle_byte, 0, -1, 1'b1};
            end
            ring_in_frame = ring_driven.frame;
            ring_in_data  = ring_driven.data;
        end
    end

    // A byte driven in cycle c leaves the quad in cycle c + 4.
    bit [55:0] ring_packet_in;
    bit [55:0] ring_packet_out;

    initial begin
        forever begin
            @(negedge ring_clk);
            if (!ring_armed) begin
                ring_history.delete();
                continue;
            end
            ring_history.push_back(ring_driven);
            if (ring_history.size() > 4) begin
                ring_byte_t sent;
                bit [7:0]   wanted;
                bit         check_data;
                sent = ring_history.pop_front();
                check_data = sent.checked;
                wanted = sent.data;
                if (sent.position >= 0) begin
                    ring_packet_in[8 * (6 - sent.position) +: 8]  = sent.data;
                    ring_packet_out[8 * (6 - sent.position) +: 8] = ring_out_data;
                end
                if (sent.position == 0) begin
                    wanted = sent.data > 1 ? sent.data - 8'd1 : 8'd0;
                    check_data = 1'b1;
                end else if (sent.position == 1 && ring_packet_in[55:48] == 8'd1) begin
                    wanted = sent.data | 8'h40;
                end else if (sent.position >= 3 && ring_packet_in[55:48] == 8'd1 && !ring_packet_in[47]) begin
                    check_data = 1'b0;
                end
                if (ring_out_frame != sent.frame)
                    fail($sformatf("ring frame out %0d, expected %0d (packet %0d byte %0d)",
                                   ring_out_frame, sent.frame, sent.serial, sent.position));
                else if (check_data && ring_out_data != wanted)
                    fail($sformatf("ring byte out 0x%02h, expected 0x%02h (packet %0d byte %0d)",
                                   ring_out_data, wanted, sent.serial, sent.position));
                if (sent.position == 6) begin
                    ring_result[sent.serial] = ring_packet_out;
                    ring_done = sent.serial;
                    ring_packets_checked++;
                end
            end
        end
    end

    function automatic int ring_send(input bit [7:0] hop, input bit write, input bit [7:0] address,
                                     input bit [31:0] data);
        bit [55:0] packet;
        ring_serial++;
        packet = {hop, write, 7'b0, address, data};
        for (int i = 0; i < 7; i++)
            ring_queue.push_back('{i == 0, packet[8 * (6 - i) +: 8], ring_serial, i, 1'b1});
        return ring_serial;
    endfunction

    task automatic ring_idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            idle_byte = idle_byte + 8'd37;
            ring_queue.push_back('{1'b0, idle_byte, 0, -1, 1'b1});
        end
    endtask

    task automatic ring_wait(input int serial, output bit [55:0] packet);
        int cycles;
        int limit;
        cycles = 0;
        limit  = ring_queue.size() + 40;
        while (ring_done < serial && cycles < limit) begin
            @(negedge ring_clk);
            cycles++;
        end
        if (ring_done < serial)
            fail($sformatf("ring packet %0d never came out", serial));
        packet = ring_result.exists(serial) ? ring_result[serial] : '0;
        if (ring_result.exists(serial))
            ring_result.delete(serial);
    endtask

    task automatic packet_write(input bit [7:0] address, input bit [31:0] data);
        bit [55:0] packet;
        ring_wait(ring_send(8'd1, 1'b1, address, data), packet);
    endtask

    task automatic packet_read(input bit [7:0] address, output bit [31:0] data);
        bit [55:0] packet;
        ring_wait(ring_send(8'd1, 1'b0, address, 32'h0), packet);
        data = packet[31:0];
    endtask

    task automatic check_register(input bit [7:0] address, input bit [31:0] wanted,
                                  input bit [31:0] mask = SATURATED);
        bit [31:0] data;
        ring_read(address, data);
        expect_equal($sformatf("register 0x%02h", address), data & mask, wanted & mask);
    endtask

    // -------------------------------------------------------------------------
    // Indirect requests
    // -------------------------------------------------------------------------

    int request_gap = 6;
    int status_polls = 0;
    int requests_made = 0;

    function automatic bit [15:0] request_word(input bit [1:0] operation, input int lane,
                                               input int table_id, input bit [7:0] index);
        return {index, 2'b00, 2'(table_id), 2'(lane), operation};
    endfunction

    // Writes REQUEST and reads STATUS and the result behind it until the request completes.
    task automatic packet_request(input bit [15:0] word, input bit want_high, output bit aborted,
                                  output bit [63:0] result);
        bit [55:0] packet;
        bit [31:0] status;
        int        status_serial;
        int        low_serial;
        int        high_serial;
        int        last_serial;
        requests_made++;
        last_serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(word));
        ring_idle(request_gap);
        for (int tries = 0; tries < 400; tries++) begin
            status_serial = ring_send(8'd1, 1'b0, REG_STATUS, 32'h0);
            low_serial    = ring_send(8'd1, 1'b0, REG_RESULT_LO, 32'h0);
            if (want_high)
                high_serial = ring_send(8'd1, 1'b0, REG_RESULT_HI, 32'h0);
            ring_wait(status_serial, packet);
            status = packet[31:0];
            ring_wait(low_serial, packet);
            result = {32'h0, packet[31:0]};
            if (want_high) begin
                ring_wait(high_serial, packet);
                result[63:32] = packet[31:0];
            end
            status_polls++;
            if (status[3]) begin
                fail($sformatf("request 0x%04h rejected", word));
                break;
            end
            if (!status[0]) begin
                if (status[1] == status[2])
                    fail($sformatf("request 0x%04h completed with status 0x%0h", word, status));
                aborted = status[2];
                if (aborted && result != 0)
                    fail($sformatf("aborted request 0x%04h left result 0x%0h", word, result));
                return;
            end
        end
        fail($sformatf("request 0x%04h never completed", word));
        aborted = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Ring access server
    // -------------------------------------------------------------------------

    // Every access goes through one process, so that its code exists once
    // and not in each of the many places that read a register or a table.
    typedef struct {
        int        kind;
        bit [7:0]  address;
        bit [31:0] data;
        bit [15:0] word;
    } command_t;

    localparam int ACCESS_WRITE   = 0;
    localparam int ACCESS_READ    = 1;
    localparam int ACCESS_REQUEST = 2;
    localparam int ACCESS_POST    = 3;
    localparam int ACCESS_REQUEST_LOW = 4;

    command_t  command_queue [$];
    int        command_sent = 0;
    int        command_done   = 0;
    bit [63:0] command_result;
    bit        command_aborted;

    initial begin
        command_t command;
        forever begin
            while (command_queue.size() == 0)
                @(posedge ring_clk);
            command = command_queue.pop_front();
            command_result  = '0;
            command_aborted = 1'b0;
            case (command.kind)
                ACCESS_WRITE:       packet_write(command.address, command.data);
                ACCESS_READ:        packet_read(command.address, command_result[31:0]);
                ACCESS_POST:        void'(ring_send(8'd1, 1'b1, command.address, command.data));
                ACCESS_REQUEST_LOW: packet_request(command.word, 1'b0, command_aborted, command_result);
                default:            packet_request(command.word, 1'b1, command_aborted, command_result);
            endcase
            command_done++;
        end
    end

    task automatic ring_access(input int kind, input bit [7:0] address, input bit [31:0] data,
                               input bit [15:0] word, output bit aborted, output bit [63:0] result);
        int ticket;
        command_queue.push_back('{kind, address, data, word});
        command_sent++;
        ticket = command_sent;
        while (command_done < ticket)
            @(posedge ring_clk);
        aborted = command_aborted;
        result  = command_result;
    endtask

    task automatic ring_write(input bit [7:0] address, input bit [31:0] data);
        bit        aborted;
        bit [63:0] result;
        ring_access(ACCESS_WRITE, address, data, 16'h0, aborted, result);
    endtask

    task automatic ring_read(input bit [7:0] address, output bit [31:0] data);
        bit        aborted;
        bit [63:0] result;
        ring_access(ACCESS_READ, address, 32'h0, 16'h0, aborted, result);
        data = result[31:0];
    endtask

    // A write whose packet is not waited for
    task automatic ring_post(input bit [7:0] address, input bit [31:0] data);
        bit        aborted;
        bit [63:0] result;
        ring_access(ACCESS_POST, address, data, 16'h0, aborted, result);
    endtask

    task automatic request(input bit [15:0] word, output bit aborted, output bit [63:0] result);
        ring_access(ACCESS_REQUEST, 8'h0, 32'h0, word, aborted, result);
    endtask

    // Counter reads and 32-bit tables leave RESULT_HI unread.
    task automatic request_low(input bit [15:0] word, output bit aborted, output bit [31:0] result);
        bit [63:0] both;
        ring_access(ACCESS_REQUEST_LOW, 8'h0, 32'h0, word, aborted, both);
        result = both[31:0];
    endtask

    task automatic read_counter(input int lane, input int index, output bit aborted,
                                output bit [31:0] value);
        request_low(request_word(OP_COUNTER, lane, 0, 8'(index)), aborted, value);
    endtask

    task automatic read_entry(input int lane, input int table_id, input int entry,
                              output bit [63:0] value);
        bit aborted;
        value = '0;
        if (table_id == TABLE_PATTERN || entry % 16 == 0)
            request(request_word(OP_TABLE_READ, lane, table_id, 8'(entry)), aborted, value);
        else
            request_low(request_word(OP_TABLE_READ, lane, table_id, 8'(entry)), aborted, value[31:0]);
        if (aborted)
            fail($sformatf("read of lane %0d table %0d entry %0d aborted", lane, table_id, entry));
    endtask

    task automatic write_entry(input int lane, input int table_id, input int entry,
                               input bit [31:0] low, input bit [31:0] high);
        bit        aborted;
        bit [63:0] result;
        ring_write(REG_WDATA_LO, low);
        ring_write(REG_WDATA_HI, high);
        request(request_word(OP_TABLE_WRITE, lane, table_id, 8'(entry)), aborted, result);
        if (aborted || result != 0)
            fail($sformatf("write of lane %0d table %0d entry %0d gave %0d/0x%0h",
                           lane, table_id, entry, aborted, result));
        case (table_id)
            TABLE_LENGTH:  expect_length[lane][entry] = low;
            TABLE_SPACING: expect_spacing[lane][entry] = low;
            TABLE_PATTERN: begin
                expect_low[lane][entry]  = low;
                expect_high[lane][entry] = high;
            end
            default: ;
        endcase
    endtask

    task automatic clear_tables(input int lane, input int table_id = TABLE_ALL);
        bit        aborted;
        bit [63:0] result;
        request(request_word(OP_TABLE_CLEAR, lane, table_id, 8'h0), aborted, result);
        if (aborted || result != 0)
            fail($sformatf("clear of lane %0d table %0d gave %0d/0x%0h", lane, table_id, aborted, result));
        for (int e = 0; e < 256; e++) begin
            if (table_id == TABLE_LENGTH || table_id == TABLE_ALL)
                expect_length[lane][e] = '0;
            if (table_id == TABLE_SPACING || table_id == TABLE_ALL)
                expect_spacing[lane][e] = '0;
            if (table_id == TABLE_PATTERN || table_id == TABLE_ALL) begin
                expect_low[lane][e]  = '0;
                expect_high[lane][e] = '0;
            end
        end
        if (table_id == TABLE_ALL)
            tables_known[lane] = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    function automatic bit [31:0] level_word(input levels_t levels, input int w);
        return {1'b0, levels[4 * w + 3], 1'b0, levels[4 * w + 2], 1'b0, levels[4 * w + 1], 1'b0, levels[4 * w]};
    endfunction

    task automatic write_shadow(input int lane, input levels_t levels, input int gap, input bit enable);
        for (int w = 0; w < 4; w++)
            ring_post(REG_LEVELS + 8'(8 * lane + w), level_word(levels, w));
        ring_write(REG_CONTROL + 8'(8 * lane), {25'b0, 3'(gap), 3'b0, enable});
    endtask

    // Waits for the delivered bits, then long enough for the lane clock handshake.
    task automatic wait_delivered(input bit [3:0] lanes);
        bit [31:0] status;
        for (int tries = 0; tries < 50; tries++) begin
            ring_read(REG_STATUS, status);
            if ((status[11:8] & lanes) == lanes) begin
                #200;
                return;
            end
        end
        fail($sformatf("configuration not delivered to lanes 0x%0h", lanes));
    endtask

    task automatic apply_lanes(input bit [3:0] lanes);
        ring_write(REG_APPLY, {28'b0, lanes});
    endtask

    task automatic configure_lane(input int lane, input levels_t levels, input int gap, input bit enable);
        write_shadow(lane, levels, gap, enable);
        apply_lanes(4'(1 << lane));
        wait_delivered(4'(1 << lane));
        for (int w = 0; w < 4; w++)
            check_register(REG_ACT_LEVELS + 8'(8 * lane + w), level_word(levels, w));
        check_register(REG_ACT_CTRL + 8'(8 * lane), {25'b0, 3'(gap), 3'b0, enable}, 32'h71);
        lane_levels[lane]  = levels;
        lane_gap[lane]     = gap;
        lane_enabled[lane] = enable;
    endtask

    // All four lanes take one APPLY. The active set is read back in the ring run.
    task automatic configure_all(input levels_t levels [4], input int gap [4]);
        for (int n = 0; n < 4; n++)
            write_shadow(n, levels[n], gap[n], 1'b1);
        apply_lanes(4'hF);
        #300;
        wait_delivered(4'hF);
        for (int n = 0; n < 4; n++) begin
            lane_levels[n]  = levels[n];
            lane_gap[n]     = gap[n];
            lane_enabled[n] = 1'b1;
        end
        check_register(REG_ACT_CTRL + 8'(24), {25'b0, 3'(gap[3]), 4'b1}, 32'h71);
    endtask

    // -------------------------------------------------------------------------
    // Checks against the expected state
    // -------------------------------------------------------------------------

    task automatic check_counters(input int lane, input bit [8:0] words = '1);
        bit        aborted;
        bit [31:0] value;
        for (int i = 0; i < 9; i++) begin
            if (!words[i])
                continue;
            read_counter(lane, i, aborted, value);
            if (aborted)
                fail($sformatf("counter %0d of lane %0d aborted", i, lane));
            else
                expect_equal($sformatf("lane %0d counter %0d", lane, i), value, expect_count[lane][i]);
        end
    endtask

    task automatic read_counters(input int lane, output bit [31:0] value [9]);
        bit aborted;
        for (int i = 0; i < 9; i++) begin
            read_counter(lane, i, aborted, value[i]);
            if (aborted)
                fail($sformatf("counter %0d of lane %0d aborted", i, lane));
        end
    endtask

    task automatic check_entry(input int lane, input int table_id, input int entry);
        bit [63:0] value;
        bit [63:0] wanted;
        read_entry(lane, table_id, entry, value);
        case (table_id)
            TABLE_LENGTH:  wanted = {32'h0, expect_length[lane][entry]};
            TABLE_SPACING: wanted = {32'h0, expect_spacing[lane][entry]};
            default:       wanted = {expect_high[lane][entry], expect_low[lane][entry]};
        endcase
        expect_equal($sformatf("lane %0d table %0d entry %0d", lane, table_id, entry), value, wanted);
    endtask

    // Every length entry that should be nonzero, and random samples of the
    // spacing and pattern entries, nonzero and zero, to bound the ring time.
    task automatic check_tables(input int lane, input int samples);
        int nonzero [$];
        if (!tables_known[lane])
            fail($sformatf("tables of lane %0d checked before a clear", lane));
        for (int e = 0; e < 34; e++)
            if (expect_length[lane][e] != 0 || e == 0 || e == 33)
                check_entry(lane, TABLE_LENGTH, e);
        for (int table_id = TABLE_SPACING; table_id <= TABLE_PATTERN; table_id++) begin
            nonzero.delete();
            for (int e = 0; e < 256; e++)
                if (table_id == TABLE_SPACING ? expect_spacing[lane][e] != 0 : expect_low[lane][e] != 0)
                    nonzero.push_back(e);
            nonzero.shuffle();
            for (int i = 0; i < nonzero.size() && i < samples; i++)
                check_entry(lane, table_id, nonzero[i]);
            check_entry(lane, table_id, table_id == TABLE_SPACING ? 32 + $urandom_range(31) : $urandom_range(255));
        end
    endtask

    // The alarm may fall one cycle after the edge that takes the snapshot,
    // so the watch pauses until then.
    task automatic pulse_snapshot();
        bit watch;
        watch = alarm_watch;
        alarm_watch = 1'b0;
        @(posedge core_clk);
        #0.3;
        snapshot = 1'b1;
        @(posedge core_clk);
        #0.3;
        snapshot = 1'b0;
        expect_holding = expect_summary;
        expect_summary[5] = '0;
        expect_summary[6] = '0;
        @(posedge core_clk);
        #0.2;
        alarm_watch = watch;
    endtask

    task automatic check_holding();
        bit        aborted;
        bit [31:0] value;
        for (int i = 0; i < 7; i++) begin
            read_counter(0, 8'h80 + i, aborted, value);
            if (aborted)
                fail($sformatf("holding register %0d aborted", i));
            else
                expect_equal($sformatf("holding register %0d", i), value, expect_holding[i]);
        end
    endtask

    // -------------------------------------------------------------------------
    // Alarm watch
    // -------------------------------------------------------------------------

    // The model counts a record when its window completes, before the design
    // can, so a model below both thresholds means that alarm must be low.
    bit [31:0] alarm_error_limit  = '0;
    bit [5:0]  alarm_length_limit = '0;
    bit        alarm_watch = 1'b0;

    function automatic bit alarm_expected();
        return (alarm_error_limit != 0 && expect_summary[5] > alarm_error_limit) ||
               (alarm_length_limit != 0 && expect_summary[6] >= 32'(alarm_length_limit));
    endfunction

    initial begin
        forever begin
            @(negedge core_clk);
            if (alarm_watch && alarm && !alarm_expected())
                fail($sformatf("alarm high while the interval counters (%0d errors, longest %0d) are below their thresholds",
                               expect_summary[5], expect_summary[6]));
        end
    end

    // -------------------------------------------------------------------------
    // Bring-up
    // -------------------------------------------------------------------------

    task automatic model_reset();
        for (int n = 0; n < 4; n++) begin
            lane_levels[n]     = reference_model::reset_levels();
            lane_gap[n]        = 2;
            lane_enabled[n]    = 1'b1;
            lane_configured[n] = 1'b0;
            score_records[n]   = 1'b1;
            lane_in_reset[n]   = 1'b1;
            tables_known[n]    = 1'b0;
            records_made[n]    = 0;
            frame_reset(n);
        end
        for (int i = 0; i < 7; i++) begin
            expect_summary[i] = '0;
            expect_holding[i] = '0;
        end
    endtask

    task automatic power_up();
        model_reset();
        lane_rst_n = '0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #40;
        lane_rst_n = '1;
        core_rst_n = 1'b1;
        for (int n = 0; n < 4; n++)
            lane_in_reset[n] = 1'b0;
        #20;
        ring_release();
        wait_delivered(4'hF);
        for (int n = 0; n < 4; n++)
            lane_configured[n] = 1'b1;
        alarm_watch = 1'b1;
        check_register(REG_ID, ID_VALUE);
    endtask

    // The ring logic leaves reset four clock edges after the pin rises.
    task automatic ring_release();
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
        repeat (5) @(posedge ring_clk);
        ring_armed = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    // -------------------------------------------------------------------------
    // Common run steps
    // -------------------------------------------------------------------------

    // Levels with a different tilt per lane, still a usable PAM4 eye
    function automatic levels_t tilted_levels(input int tilt);
        levels_t levels;
        for (int p = 0; p < 4; p++)
            for (int c = 0; c < 4; c++) begin
                int level;
                level = 14 * (2 * c - 3) + (3 + tilt) * (2 * p - 3) + tilt;
                levels[4 * p + c] = 7'(level > 63 ? 63 : level);
            end
        return levels;
    endfunction

    // Assignment patterns of function results lose their values in Verilator
    // 5.046, so the sets passed to configure_all are built here.
    levels_t tilted_sets [4];
    levels_t reset_sets  [4];

    initial
        for (int n = 0; n < 4; n++) begin
            tilted_sets[n] = tilted_levels(n);
            reset_sets[n]  = reference_model::reset_levels();
        end

    task automatic clear_all_lanes();
        for (int n = 0; n < 4; n++)
            clear_tables(n);
    endtask

    task automatic check_summary();
        wait_lanes_idle();
        pulse_snapshot();
        check_holding();
    endtask

    // Windows that decode with the given levels to exactly the mask given.
    task automatic send_masked(input int lane, input bit [31:0] mask);
        samples_t   sample;
        decisions_t live;
        reference_model::masked_window(lane_levels[lane], mask, sample, live);
        send_window(lane, sample, live);
    endtask

    task automatic send_line(input int lane);
        samples_t   sample;
        decisions_t live;
        reference_model::line_window(lane_levels[lane], noise_amplitude, sample, live);
        send_window(lane, sample, live);
    endtask

    // One window, kept, for runs that count by signature
    samples_t   fixed_sample;
    decisions_t fixed_live;

    function automatic int window_errors(input levels_t levels);
        return $countones(reference_model::error_mask(reference_model::decode(fixed_sample, levels), fixed_live));
    endfunction

    task automatic send_fixed(input int lane, input int count);
        for (int i = 0; i < count; i++)
            send_window(lane, fixed_sample, fixed_live);
    endtask

    // Checks a lane whose split between unconfigured and accepted windows
    // depends on when its set arrived, and resynchronises the model.
    task automatic check_split(input int lane, input int windows, input int errors_each);
        bit [31:0] value [9];
        read_counters(lane, value);
        expect_equal($sformatf("lane %0d accepted plus unconfigured", lane),
                     value[COUNT_ACCEPTED] + value[COUNT_UNCONF], 32'(windows));
        expect_equal($sformatf("lane %0d errors", lane), value[COUNT_ERRORS],
                     value[COUNT_ACCEPTED] * 32'(errors_each));
        expect_equal($sformatf("lane %0d symbols checked", lane), value[COUNT_CHECKED],
                     32 * value[COUNT_ACCEPTED]);
        if (value[COUNT_ACCEPTED] == 0)
            fail($sformatf("lane %0d accepted no window", lane));
        for (int i = 0; i < 9; i++)
            expect_count[lane][i] = value[i];
    endtask

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------

    task automatic run_workload();
        int        windows;
        longint    first_cycle [4];
        longint    last_cycle  [4];
        real       least;
        bit [31:0] value [9];
        windows = 800;
        watchdog_ns = 400000.0;

        // levels and tables
        configure_all(tilted_sets, '{2, 2, 2, 2});
        clear_all_lanes();

        // back-to-back windows on all lanes
        // The traffic's start and end bound the activity window for power.
        noise_amplitude = 6;
        $display("FIGURE traffic_start_ns %0.1f", $realtime);
        for (int n = 0; n < 4; n++) begin
            for (int w = 0; w < windows; w++)
                send_line(n);
            first_cycle[n] = lane_cycle[n];
        end
        while (beat_queue[0].size() + beat_queue[1].size() + beat_queue[2].size() + beat_queue[3].size() > 0)
            @(posedge ring_clk);
        $display("FIGURE traffic_end_ns %0.1f", $realtime);
        wait_lanes_idle();
        for (int n = 0; n < 4; n++)
            last_cycle[n] = last_beat_cycle[n];

        // steady-state throughput from the tenth window on
        least = 100.0;
        for (int n = 0; n < 4; n++) begin
            real rate;
            longint cycles;
            read_counters(n, value);
            for (int i = 0; i < 9; i++)
                expect_equal($sformatf("lane %0d counter %0d", n, i), value[i], expect_count[n][i]);
            if (value[COUNT_NO_FREE] != 0)
                fail($sformatf("lane %0d dropped %0d windows for want of a detector", n, value[COUNT_NO_FREE]));
            cycles = last_cycle[n] - first_cycle[n] - 10 * 12;
            rate = real'(longint'(value[COUNT_CHECKED]) - 320) / real'(cycles);
            $display("BENCH lane %0d checked %0d symbols, %0d errors, %0d records, %0.5f a cycle",
                     n, value[COUNT_CHECKED], value[COUNT_ERRORS], records_made[n], rate);
            if (rate < least)
                least = rate;
        end
        $display("FIGURE lane_checked_per_cycle %0.5f", least);

        // tables and summary
        for (int n = 0; n < 4; n++)
            check_tables(n, n == 0 ? 10 : 0);
        check_summary();
    endtask

    // -------------------------------------------------------------------------
    // Run: table rate
    // -------------------------------------------------------------------------

    // Five, five and six records per three back-to-back windows offer
    // 16 records in 36 lane cycles, 98% of one record per two core cycles.
    task automatic run_table_rate();
        int        windows;
        bit [31:0] value [9];
        bit [31:0] taken_before [4];
        bit [31:0] lost;
        int        made_before [4];
        bit        aborted;
        bit [63:0] result;
        windows = 240;
        watchdog_ns = 300000.0;

        configure_all(reset_sets, '{1, 1, 1, 1});
        clear_all_lanes();

        // just below the table rate
        for (int n = 0; n < 4; n++)
            for (int w = 0; w < windows; w++)
                send_masked(n, reference_model::burst_mask(w % 3 == 2 ? 6 : 5, 1));

        // firmware slots among waiting records
        // Length entries above 32 take no record, so each write and read here
        // meets records in the queue but must leave and return its own value.
        ring_write(REG_WDATA_LO, 32'h0000_5A5A);
        for (int n = 3; n >= 0; n--) begin
            request(request_word(OP_TABLE_WRITE, n, TABLE_LENGTH, 8'(40 + n)), aborted, result);
            expect_equal($sformatf("lane %0d table write among records", n), {aborted, result}, 0);
            expect_length[n][40 + n] = 32'h0000_5A5A;
        end
        for (int n = 3; n >= 2; n--)
            check_entry(n, TABLE_LENGTH, 40 + n);
        if (beat_queue[0].size() == 0)
            fail("firmware slots ended after the record traffic");
        wait_lanes_idle();
        for (int n = 1; n >= 0; n--)
            check_entry(n, TABLE_LENGTH, 40 + n);
        for (int n = 0; n < 4; n++) begin
            check_counters(n, 9'h181);
            check_tables(n, n == 1 ? 10 : 0);
        end
        check_summary();

        // above it, where records may be lost but never doubled
        for (int n = 0; n < 4; n++) begin
            score_records[n] = 1'b0;
            taken_before[n]  = expect_holding[n];
            made_before[n]   = records_made[n];
            for (int w = 0; w < 60; w++)
                send_masked(n, reference_model::burst_mask(9, 1));
        end
        wait_lanes_idle();
        pulse_snapshot();
        for (int n = 0; n < 4; n++) begin
            bit        aborted;
            bit [31:0] taken;
            read_counter(n, COUNT_LOST, aborted, lost);
            read_counter(0, 8'h80 + n, aborted, taken);
            $display("BENCH lane %0d overload: %0d records taken, %0d lost",
                     n, taken - taken_before[n], lost);
            expect_equal($sformatf("lane %0d records taken plus lost", n),
                         taken - taken_before[n] + lost, 32'(records_made[n] - made_before[n]));
            if (lost == 0)
                fail($sformatf("lane %0d lost no record above the table rate", n));
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: window edges
    // -------------------------------------------------------------------------

    task automatic run_window_edges();
        int         gap [4];
        samples_t   sample;
        decisions_t live;
        watchdog_ns = 300000.0;
        gap = '{0, 2, 7, 3};

        configure_all(tilted_sets, gap);
        clear_all_lanes();

        for (int n = 0; n < 4; n++) begin
            // first and last checked decision, alone and across windows
            send_masked(n, 32'h0000_0001);
            send_masked(n, 32'h8000_0000);
            send_masked(n, 32'h8000_0001);
            send_masked(n, 32'h8000_0000);
            send_masked(n, 32'h0000_0001);
            send_idle(n, 5);
            send_masked(n, 32'hF000_0000);
            send_masked(n, 32'h0000_000F);

            // exactly the gap apart, and one more
            send_masked(n, 32'h1 | (32'h1 << (gap[n] + 1)));
            send_masked(n, 32'h1 | (32'h1 << (gap[n] + 2)));
            send_masked(n, 32'h8000_0000 | (32'h8000_0000 >> (gap[n] + 2)));

            // live errors outside the checked decisions count nothing
            reference_model::masked_window(lane_levels[n], 32'h0000_0010, sample, live);
            for (int k = 0; k < 8; k++)
                live[k] = live[k] + 2'd1;
            for (int k = 40; k < 48; k++)
                live[k] = live[k] + 2'd2;
            send_window(n, sample, live);

            // every other decision wrong: sixteen bursts when the gap is 0,
            // with idle cycles after each so that the event FIFO never fills
            send_masked(n, 32'h5555_5555);
            send_idle(n, 40);
            send_masked(n, 32'hAAAA_AAAA);
            send_idle(n, 40);
            send_masked(n, 32'hFFFF_FFFF);

            // random masks and noisy line windows
            for (int w = 0; w < 12; w++)
                send_masked(n, $urandom() & $urandom() & $urandom());
            noise_amplitude = 9;
            for (int w = 0; w < 6; w++) begin
                send_line(n);
                send_idle(n, 12);
            end
        end

        // samples halfway between levels, where the metrics tie
        for (int n = 0; n < 4; n++) begin
            for (int w = 0; w < 10; w++) begin
                reference_model::line_window(lane_levels[n], noise_amplitude, sample, live);
                for (int k = 0; k < 48; k++) begin
                    int a;
                    int b;
                    a = int'($signed(lane_levels[n][$urandom_range(15)]));
                    b = int'($signed(lane_levels[n][$urandom_range(15)]));
                    sample[k] = 7'((a + b) / 2);
                end
                live = reference_model::decode(sample, lane_levels[n]);
                for (int i = 0; i < 2; i++)
                    live[8 + $urandom_range(31)] += 2'd1;
                send_window(n, sample, live);
            end
        end
        wait_lanes_idle();

        for (int n = 0; n < 4; n++) begin
            check_counters(n, n == 0 ? 9'h1FF : 9'h181);
            check_tables(n, n == 2 ? 12 : 2);
        end
        check_summary();
    endtask

    // -------------------------------------------------------------------------
    // Run: tables
    // -------------------------------------------------------------------------

    task automatic run_tables();
        bit [63:0]       value;
        samples_t        sample [2];
        decisions_t      live   [2];
        bit [15:0][25:0] record;
        bit [25:0]       first  [2];
        watchdog_ns = 200000.0;

        // write and read back through WDATA
        check_register(REG_WDATA_LO, 32'h0);
        check_register(REG_WDATA_HI, 32'h0);
        write_entry(2, TABLE_LENGTH, 100, 32'hA5A5_0001, 32'h0);
        write_entry(2, TABLE_SPACING, 200, 32'h0000_BEEF, 32'h0);
        write_entry(2, TABLE_PATTERN, 77, 32'h1234_5678, 32'h9ABC_DEF0);
        write_entry(2, TABLE_PATTERN, 78, 32'h0000_0003, 32'h0000_0004);
        check_register(REG_WDATA_LO, 32'h0000_0003);
        check_register(REG_WDATA_HI, 32'h0000_0004);
        check_entry(2, TABLE_LENGTH, 100);
        check_entry(2, TABLE_SPACING, 200);
        check_entry(2, TABLE_PATTERN, 77);
        check_entry(2, TABLE_PATTERN, 78);

        // a table write to table 3 writes nothing
        begin
            bit        aborted;
            bit [63:0] result;
            ring_write(REG_WDATA_LO, 32'h5555_5555);
            request(request_word(OP_TABLE_WRITE, 2, TABLE_ALL, 8'd100), aborted, result);
            expect_equal("table write to table 3", {aborted, result}, 0);
            check_entry(2, TABLE_LENGTH, 100);
        end

        // one table cleared, then all three
        clear_tables(2, TABLE_SPACING);
        check_entry(2, TABLE_SPACING, 200);
        check_entry(2, TABLE_LENGTH, 100);
        check_entry(2, TABLE_PATTERN, 77);
        clear_tables(2, TABLE_PATTERN);
        check_entry(2, TABLE_PATTERN, 77);
        check_entry(2, TABLE_LENGTH, 100);
        write_entry(2, TABLE_SPACING, 3, 32'h77, 32'h0);
        write_entry(2, TABLE_PATTERN, 255, 32'h1, 32'h2);
        clear_tables(2);
        for (int e = 0; e < 256; e += 51)
            check_entry(2, TABLE_LENGTH, e);
        check_entry(2, TABLE_LENGTH, 100);
        check_entry(2, TABLE_SPACING, 3);
        check_entry(2, TABLE_PATTERN, 255);
        check_entry(2, TABLE_PATTERN, 77);

        // clear, then two records on one address read back 2
        clear_all_lanes();
        for (int n = 0; n < 4; n++) begin
            send_masked(n, 32'h0000_0500);
            send_idle(n, 30);
            send_masked(n, 32'h0000_0500);
        end
        wait_lanes_idle();
        for (int n = 0; n < 4; n++) begin
            read_entry(n, TABLE_LENGTH, 3, value);
            expect_equal($sformatf("lane %0d length entry 3 after two records", n), value, 2);
            if (n == 0)
                check_tables(n, 1);
        end

        // saturation with two one-burst windows on presets near the top
        for (int i = 0; i < 2; i++) begin
            do begin
                reference_model::masked_window(lane_levels[1], i == 0 ? 32'h0000_1D00 : 32'h001F_0000, sample[i], live[i]);
                void'(reference_model::make_records(reference_model::error_mask(reference_model::decode(sample[i], lane_levels[1]), live[i]),
                                   reference_model::decode(sample[i], lane_levels[1]), 2, record));
                first[i] = record[0];
            end while (i == 1 && first[1][19:12] == first[0][19:12]);
        end
        write_entry(1, TABLE_LENGTH, first[0][5:0], 32'hFFFF_FFFE, 32'h0);
        write_entry(1, TABLE_SPACING, 0, 32'hFFFF_FFFF, 32'h0);
        write_entry(1, TABLE_PATTERN, first[0][19:12], 32'hFFFF_FFFE, 32'h0000_0005);
        write_entry(1, TABLE_PATTERN, first[1][19:12], 32'h0000_0010, 32'hFFFF_FFFD);
        for (int r = 0; r < 3; r++) begin
            send_window(1, sample[0], live[0]);
            send_window(1, sample[1], live[1]);
        end
        wait_lanes_idle();
        expect_equal("saturated length entry", expect_length[1][first[0][5:0]], SATURATED);
        expect_equal("pattern entry stopped by its low word", expect_low[1][first[0][19:12]], SATURATED);
        expect_equal("pattern entry stopped by its high word", expect_high[1][first[1][19:12]], SATURATED);
        check_entry(1, TABLE_LENGTH, first[0][5:0]);
        check_entry(1, TABLE_LENGTH, first[1][5:0]);
        check_entry(1, TABLE_SPACING, 0);
        check_entry(1, TABLE_PATTERN, first[0][19:12]);
        check_entry(1, TABLE_PATTERN, first[1][19:12]);
        check_tables(1, 4);
        check_counters(1);
        check_summary();
    endtask

    // -------------------------------------------------------------------------
    // Run: lane resets
    // -------------------------------------------------------------------------

    // Picks a window whose error count under the programmed levels differs
    // from that under the reset levels, so counters tell the two apart.
    task automatic pick_signature(input levels_t programmed, output int errors_programmed,
                                  output int errors_reset);
        do begin
            reference_model::masked_window(programmed, reference_model::burst_mask(2, 2), fixed_sample, fixed_live);
            errors_programmed = window_errors(programmed);
            errors_reset      = window_errors(reference_model::reset_levels());
        end while (errors_reset == errors_programmed || errors_programmed == 0);
    endtask

    task automatic run_lane_reset();
        levels_t   programmed;
        int        errors_programmed;
        int        errors_reset;
        bit        aborted;
        bit [31:0] value;
        bit [63:0] result;
        watchdog_ns = 300000.0;

        programmed = tilted_levels(5);
        configure_all('{programmed, programmed, programmed, programmed}, '{2, 2, 2, 2});
        pick_signature(programmed, errors_programmed, errors_reset);
        $display("BENCH signature: %0d errors with the programmed levels, %0d with the reset levels",
                 errors_programmed, errors_reset);

        for (int n = 0; n < 4; n++) begin
            int offset_ns;

            // reset in mid-window, with the other lanes running
            for (int m = 0; m < 4; m++)
                send_fixed(m, 30);
            #($urandom_range(150, 250));
            lane_rst_n[n] = 1'b0;
            lane_in_reset[n] = 1'b1;
            beat_queue[n].delete();
            frame_reset(n);
            lane_configured[n] = 1'b0;

            // a status read of the lane in reset aborts
            read_counter(n, COUNT_FLAGS, aborted, value);
            if (!aborted)
                fail($sformatf("status read of lane %0d in reset returned 0x%0h", n, value));

            // release around the moment the next request arrives
            offset_ns = 10 * n - 20;
            fork
                begin
                    #(70 + offset_ns);
                    lane_rst_n[n] = 1'b1;
                end
                read_counter(n, COUNT_ACCEPTED, aborted, value);
            join
            if (!aborted && value != 0)
                fail($sformatf("first read of lane %0d after reset returned 0x%0h", n, value));
            lane_in_reset[n] = 1'b0;
            read_counter(n, COUNT_FLAGS, aborted, value);
            if (aborted)
                fail($sformatf("read of lane %0d after reset aborted", n));
            expect_equal($sformatf("lane %0d sticky reset and enable", n), value & 32'h5, 32'h5);

            // set restored without firmware, first windows decoded with it
            wait_delivered(4'hF);
            lane_configured[n] = 1'b1;
            // the earlier read of the flags cleared the sticky bit
            read_counter(n, COUNT_FLAGS, aborted, value);
            expect_equal($sformatf("lane %0d flags after the set returned", n), value & 32'h7, 32'h6);
            send_fixed(n, 12);
            wait_lanes_idle();
            check_split(n, 12, errors_programmed);
        end

        // stopped lane clock, then its late answer discarded
        wait_lanes_idle();
        lane_clock_run[3] = 1'b0;
        read_counter(3, COUNT_ERRORS, aborted, value);
        if (!aborted)
            fail("status read of lane 3 with its clock stopped did not abort");
        lane_clock_run[3] = 1'b1;
        read_counter(3, COUNT_ACCEPTED, aborted, value);
        if (aborted)
            fail("read of lane 3 after its clock restarted aborted");
        expect_equal("lane 3 accepted after the clock restarted", value, expect_count[3][COUNT_ACCEPTED]);

        // a read that opens while the answer to an aborted one is owed
        // The clock restarts about 40 core cycles after the second read
        // opens, inside the 64 allowed, so that read must complete with its
        // own word and not with the late answer to the first.
        lane_clock_run[0] = 1'b0;
        read_counter(0, COUNT_CHECKED, aborted, value);
        if (!aborted)
            fail("status read of lane 0 with its clock stopped did not abort");
        fork
            begin
                #150;
                lane_clock_run[0] = 1'b1;
            end
            read_counter(0, COUNT_ACCEPTED, aborted, value);
        join
        if (aborted)
            fail("read of lane 0 answered 40 cycles late aborted");
        expect_equal("lane 0 accepted, read while a late answer was owed", value, expect_count[0][COUNT_ACCEPTED]);

        // a read that reaches the lane 6 ns after its reset pin rises
        // The lane logic has left reset by then but its crossings are still
        // flushing, so the read must wait for them and return 0, not abort.
        for (int n = 0; n < 4; n++) begin
            lane_rst_n[n] = 1'b0;
            lane_in_reset[n] = 1'b1;
            frame_reset(n);
            lane_configured[n] = 1'b0;
            fork
                begin
                    #108;
                    lane_rst_n[n] = 1'b1;
                    lane_in_reset[n] = 1'b0;
                end
                read_counter(n, COUNT_ACCEPTED, aborted, value);
            join
            if (aborted)
                fail($sformatf("read of lane %0d 6 ns after its reset ended aborted", n));
            expect_equal($sformatf("lane %0d accepted, read 6 ns after its reset ended", n), value, 0);
        end

        // a second reset three cycles after release
        // The pin is high for three cycles and low for two, so the lane side
        // is in reset again while it still sees the acknowledge of the first
        // flush. The event FIFO must flush once more and then take records.
        for (int n = 0; n < 4; n++) begin
            lane_rst_n[n] = 1'b0;
            lane_in_reset[n] = 1'b1;
            frame_reset(n);
            lane_configured[n] = 1'b0;
            #40;
            @(negedge lane_clk[n]);
            lane_rst_n[n] = 1'b1;
            repeat (3) @(negedge lane_clk[n]);
            lane_rst_n[n] = 1'b0;
            repeat (2) @(negedge lane_clk[n]);
            lane_rst_n[n] = 1'b1;
            lane_in_reset[n] = 1'b0;
        end
        wait_delivered(4'hF);
        for (int n = 0; n < 4; n++)
            lane_configured[n] = 1'b1;

        // every lane exact at the end, no record lost
        for (int n = 0; n < 4; n++)
            send_fixed(n, 8);
        wait_lanes_idle();
        for (int n = 0; n < 4; n++)
            check_counters(n, 9'h1E1);
    endtask

    // -------------------------------------------------------------------------
    // Run: core and ring resets
    // -------------------------------------------------------------------------

    task automatic core_pulse(input real width_ns);
        core_rst_n = 1'b0;
        #(width_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic run_core_ring_reset();
        levels_t   programmed;
        int        errors_programmed;
        int        errors_reset;
        int        sent [4];
        bit        aborted;
        bit [31:0] status;
        bit [31:0] value;
        bit [63:0] result;
        bit [55:0] packet;
        int        serial;
        watchdog_ns = 300000.0;

        programmed = tilted_levels(5);
        configure_all('{programmed, programmed, programmed, programmed}, '{2, 2, 2, 2});
        for (int n = 0; n < 4; n++) begin
            score_records[n] = 1'b0;
            sent[n] = 0;
        end
        pick_signature(programmed, errors_programmed, errors_reset);
        write_entry(2, TABLE_LENGTH, 40, 32'h0000_1234, 32'h0);

        // short core reset during an open clear, in mid-traffic
        for (int n = 0; n < 4; n++) begin
            send_fixed(n, 60);
            sent[n] += 60;
        end
        serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_CLEAR, 1, TABLE_ALL, 8'h0)));
        ring_wait(serial, packet);
        #150;
        core_pulse(3.0);
        for (int tries = 0; tries < 7; tries++) begin
            ring_read(REG_STATUS, status);
            if (!status[0])
                break;
        end
        expect_equal("STATUS after a core reset during a clear", status[3:0], 4'b0100);

        // requests right after the core reset ends return their own results
        for (int offset = 0; offset < 3; offset++) begin
            fork
                begin
                    #(60 + 4 * offset);
                    core_pulse(3.0);
                end
                request(request_word(OP_TABLE_READ, 2, TABLE_LENGTH, 8'd40), aborted, result);
            join
            if (!aborted)
                expect_equal("length entry 40 of lane 2, read across a core reset", result, 64'h1234);
            read_entry(2, TABLE_LENGTH, 40, result);
            expect_equal("length entry 40 of lane 2 after a core reset", result, 64'h1234);
        end
        wait_delivered(4'hF);
        for (int n = 0; n < 4; n++) begin
            send_fixed(n, 20);
            sent[n] += 20;
        end
        wait_lanes_idle();
        for (int n = 0; n < 4; n++)
            check_split(n, sent[n], errors_programmed);

        // ring reset during a clear
        serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_CLEAR, 1, TABLE_ALL, 8'h0)));
        ring_wait(serial, packet);
        #100;
        ring_armed = 1'b0;
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_release();
        for (int tries = 0; tries < 100; tries++) begin
            bit [31:0] check;
            serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_READ, 2, TABLE_LENGTH, 8'd40)));
            ring_idle(request_gap);
            ring_read(REG_STATUS, check);
            if (!check[3])
                break;
        end
        for (int tries = 0; tries < 200; tries++) begin
            ring_read(REG_STATUS, status);
            if (!status[0])
                break;
        end
        ring_read(REG_RESULT_LO, value);
        expect_equal("STATUS of the first request after a ring reset", status[3:0], 4'b0010);
        expect_equal("result of the first request after a ring reset", value, 32'h1234);

        // ring registers back to reset, and the reset set sent to the lanes
        for (int n = 0; n < 4; n++) begin
            for (int w = 0; w < 4; w++) begin
                check_register(REG_LEVELS + 8'(8 * n + w), level_word(reference_model::reset_levels(), w));
                check_register(REG_ACT_LEVELS + 8'(8 * n + w), level_word(reference_model::reset_levels(), w));
            end
            check_register(REG_CONTROL + 8'(8 * n), 32'h21, 32'h71);
        end
        check_register(REG_WDATA_LO, 32'h0);
        check_register(REG_ACT_ERR, 32'h0);
        wait_delivered(4'hF);
        for (int n = 0; n < 4; n++) begin
            lane_levels[n] = reference_model::reset_levels();
            send_fixed(n, 20);
        end
        $display("BENCH signature after the ring reset: %0d errors a window", errors_reset);
        wait_lanes_idle();
        for (int n = 0; n < 4; n++) begin
            bit [31:0] count [9];
            read_counters(n, count);
            for (int i = 0; i < 8; i++)
                expect_equal($sformatf("lane %0d counter %0d after the reset set returned", n, i),
                             count[i], expect_count[n][i]);
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: level change
    // -------------------------------------------------------------------------

    // Decodes with the first set up to step switch_step and the second after it.
    function automatic bit [31:0] mixed_mask(input levels_t first, input levels_t second, input int switch_step);
        return reference_model::error_mask(reference_model::decode_switched(fixed_sample, first, second, switch_step), fixed_live);
    endfunction

    // Entries that a mixed decode would reach, so that the readout looks there
    bit [63:0]  mixed_length;
    bit [63:0]  mixed_spacing;
    bit [255:0] mixed_pattern;

    function automatic void mark_entries(input levels_t first, input levels_t second, input int switch_step);
        bit [15:0][25:0] record;
        int              count;
        count = reference_model::make_records(mixed_mask(first, second, switch_step),
                    reference_model::decode_switched(fixed_sample, first, second, switch_step), 2, record);
        for (int i = 0; i < count && i < 12; i++) begin
            mixed_length[record[i][5:0]]     = 1'b1;
            mixed_spacing[record[i][11:6]]   = 1'b1;
            mixed_pattern[record[i][19:12]]  = 1'b1;
        end
    endfunction

    task automatic run_level_change();
        levels_t         set_a;
        levels_t         set_b;
        bit [31:0]       mask_b;
        bit [15:0][25:0] record;
        int              count_b;
        int              errors_b;
        bit              distinct;
        int              switch_seen;
        bit [31:0]       value [9];
        int              remaining [4];
        bit              aborted;
        bit [31:0]       flags;
        watchdog_ns = 300000.0;

        // a window clean with set A, whose every mix of A and B shows
        set_a = tilted_levels(0);
        for (int attempt = 0; ; attempt++) begin
            if (attempt == 200) begin
                fail("no window tells every mix of the two level sets apart");
                return;
            end
            for (int i = 0; i < 16; i++) begin
                int level;
                level = int'($signed(set_a[i])) + int'($urandom_range(24)) - 12;
                set_b[i] = 7'(level > 63 ? 63 : (level < -64 ? -64 : level));
            end
            reference_model::masked_window(set_a, 32'h0, fixed_sample, fixed_live);
            mask_b = mixed_mask(set_b, set_b, 48);
            count_b = reference_model::make_records(mask_b, reference_model::decode(fixed_sample, set_b), 2, record);
            if (count_b < 1 || count_b > 5)
                continue;
            distinct = 1'b1;
            mixed_length  = '0;
            mixed_spacing = '0;
            mixed_pattern = '0;
            for (int subset = 1; subset < 15; subset++) begin
                levels_t part;
                for (int i = 0; i < 16; i++)
                    part[i] = subset[i / 4] ? set_b[i] : set_a[i];
                if (mixed_mask(part, part, 48) inside {32'h0, mask_b})
                    distinct = 1'b0;
                mark_entries(part, part, 48);
            end
            switch_seen = 0;
            for (int step = 1; step < 48; step++) begin
                if (!(mixed_mask(set_a, set_b, step) inside {32'h0, mask_b}))
                    switch_seen++;
                mark_entries(set_a, set_b, step);
            end
            if (distinct && switch_seen >= 24)
                break;
        end
        errors_b = $countones(mask_b);
        $display("BENCH level change: set B gives %0d errors in %0d bursts, %0d of 47 switch steps show",
                 errors_b, count_b, switch_seen);

        configure_all('{set_a, set_a, set_a, set_a}, '{2, 2, 2, 2});
        for (int n = 0; n < 4; n++)
            score_records[n] = 1'b0;
        clear_all_lanes();

        // shadow writes and APPLY during back-to-back windows
        for (int n = 0; n < 4; n++)
            send_fixed(n, 300);
        #700;
        for (int n = 0; n < 4; n++)
            write_shadow(n, set_b, 2, 1'b1);
        for (int n = 0; n < 4; n++)
            remaining[n] = beat_queue[n].size() / 12;
        apply_lanes(4'hF);
        wait_lanes_idle();
        for (int n = 0; n < 4; n++)
            lane_levels[n] = set_b;

        for (int n = 0; n < 4; n++) begin
            int windows_b;
            read_counters(n, value);
            expect_equal($sformatf("lane %0d accepted", n), value[COUNT_ACCEPTED], expect_count[n][COUNT_ACCEPTED]);
            if (value[COUNT_ERRORS] % errors_b != 0)
                fail($sformatf("lane %0d has %0d errors, not a multiple of %0d", n, value[COUNT_ERRORS], errors_b));
            windows_b = value[COUNT_ERRORS] / errors_b;
            $display("BENCH lane %0d: %0d windows with set A, %0d with set B",
                     n, value[COUNT_ACCEPTED] - windows_b, windows_b);
            if (windows_b == 0 || windows_b == value[COUNT_ACCEPTED])
                fail($sformatf("lane %0d did not change sets during the traffic", n));
            if (windows_b > remaining[n] + 1)
                fail($sformatf("lane %0d used set B for %0d windows, but only %0d were left at APPLY",
                               n, windows_b, remaining[n]));

            // tables hold exactly windows_b copies of the set B records
            for (int e = 0; e < 256; e++) begin
                expect_length[n][e]  = '0;
                expect_spacing[n][e] = '0;
                expect_low[n][e]     = '0;
                expect_high[n][e]    = '0;
            end
            score_records[n] = 1'b1;
            for (int w = 0; w < windows_b; w++)
                for (int i = 0; i < count_b; i++)
                    table_update(n, record[i]);
            score_records[n] = 1'b0;
            // entries of the mixed decodes on lanes 0 and 2, those of set B elsewhere
            for (int e = 0; e < 64; e++) begin
                if ((n % 2 == 0 && mixed_length[e]) || expect_length[n][e] != 0)
                    check_entry(n, TABLE_LENGTH, e);
                if ((n % 2 == 0 && mixed_spacing[e]) || expect_spacing[n][e] != 0)
                    check_entry(n, TABLE_SPACING, e);
            end
            for (int e = 0; e < 256; e++)
                if ((n % 2 == 0 && mixed_pattern[e]) || expect_low[n][e] != 0)
                    check_entry(n, TABLE_PATTERN, e);
            for (int i = 0; i < 9; i++)
                expect_count[n][i] = value[i];
        end

        // two sets pushed back to back with the core clock at 20 ns
        // A push then takes the core side 120 ns, far longer than the ring
        // needs to see an acknowledge, so a set taken early would carry lane
        // 1's words (levels of set B, lane disabled) into lane 0.
        write_shadow(0, set_a, 2, 1'b1);
        write_shadow(1, set_b, 2, 1'b0);
        core_period_ns = 20.0;
        apply_lanes(4'h3);
        #400;
        wait_delivered(4'h3);
        core_period_ns = 1.0;
        #100;
        lane_levels[0]  = set_a;
        lane_levels[1]  = set_b;
        lane_enabled[1] = 1'b0;
        read_counter(0, COUNT_FLAGS, aborted, flags);
        expect_equal("lane 0 flags after pushes at a slow core clock", flags & 32'h6, 32'h6);
        read_counter(1, COUNT_FLAGS, aborted, flags);
        expect_equal("lane 1 flags after pushes at a slow core clock", flags & 32'h6, 32'h2);
        send_fixed(0, 6);
        wait_lanes_idle();
        check_counters(0, 9'h081);
    endtask

    // -------------------------------------------------------------------------
    // Run: broken windows
    // -------------------------------------------------------------------------

    task automatic send_broken(input int lane, input int kind);
        samples_t   sample;
        decisions_t live;
        bit [39:0]  word;
        reference_model::masked_window(lane_levels[lane], reference_model::burst_mask(1 + $urandom_range(2), lane_gap[lane]), sample, live);
        for (int b = 0; b < 12; b++) begin
            word = reference_model::make_beat(sample, live, b, 1'b1, b == 0);
            case (kind)
                0: ;
                1: if (b == 0) word[38] = ~word[38];
                2: if (b == 5) word[20] = ~word[20];
                3: if (b == 11) word[3] = ~word[3];
                4: if (b == 1) word = 40'h0;
                5: if (b == 11) word[36] = 1'b0;
                6: if (b == 4) break;
                7: if (b == 11) break;
                default: ;
            endcase
            beat_queue[lane].push_back(word);
        end
        if (kind == 6 || kind == 7) begin
            reference_model::masked_window(lane_levels[lane], reference_model::burst_mask(1, lane_gap[lane]), sample, live);
            send_window(lane, sample, live);
        end
    endtask

    task automatic run_broken_windows();
        bit        aborted;
        bit [31:0] value;
        watchdog_ns = 300000.0;

        configure_all(tilted_sets, '{0, 1, 2, 3});
        clear_all_lanes();

        // unconfigured: a lane reset while the core side cannot resend the set
        core_rst_n = 1'b0;
        #5;
        lane_rst_n[0] = 1'b0;
        lane_in_reset[0] = 1'b1;
        #20;
        lane_rst_n[0] = 1'b1;
        #10;
        frame_reset(0);
        lane_in_reset[0] = 1'b0;
        lane_configured[0] = 1'b0;
        for (int w = 0; w < 5; w++)
            send_masked(0, 32'h1);
        wait_lanes_idle();
        core_rst_n = 1'b1;
        expect_summary = '{default: 0};
        wait_delivered(4'hF);
        lane_configured[0] = 1'b1;
        read_counter(0, COUNT_UNCONF, aborted, value);
        expect_equal("lane 0 windows dropped while unconfigured", value, 5);

        // each framing fault, alone and next to good windows
        for (int round = 0; round < 3; round++) begin
            for (int n = 0; n < 4; n++) begin
                for (int kind = 0; kind < 8; kind++) begin
                    send_broken(n, (kind + n + round) % 8);
                    if ((kind + round) % 3 == 0)
                        send_idle(n, 1 + $urandom_range(3));
                end
                // stray beats outside a window
                beat_queue[n].push_back(reference_model::make_beat('0, '0, 0, 1'b1, 1'b0));
                beat_queue[n].push_back(reference_model::make_beat('0, '0, 0, 1'b0, 1'b1));
                send_idle(n, 2);
            end
        end

        // three windows, then one cut short whose detector serves the next
        for (int n = 0; n < 4; n++) begin
            send_broken(n, 0);
            send_broken(n, 0);
            send_broken(n, 0);
            send_broken(n, 6);
            send_broken(n, 0);
        end
        wait_lanes_idle();

        // a disabled lane
        configure_lane(3, lane_levels[3], lane_gap[3], 1'b0);
        read_counter(3, COUNT_FLAGS, aborted, value);
        expect_equal("lane 3 flags while disabled", value & 32'h6, 32'h2);
        for (int w = 0; w < 4; w++)
            send_broken(3, 0);
        wait_lanes_idle();
        configure_lane(3, lane_levels[3], lane_gap[3], 1'b1);
        send_broken(3, 0);
        wait_lanes_idle();

        for (int n = 0; n < 4; n++)
            check_counters(n);
        check_tables(0, 3);
        check_tables(3, 3);
        check_summary();
    endtask

    // -------------------------------------------------------------------------
    // Run: event FIFO full
    // -------------------------------------------------------------------------

    task automatic run_fifo_full();
        bit        aborted;
        bit [31:0] lost;
        bit [31:0] taken;
        bit [63:0] value;
        int        serial;
        bit [63:0] result;
        bit [55:0] packet;
        watchdog_ns = 300000.0;

        configure_all(tilted_sets, '{0, 0, 0, 0});
        for (int n = 0; n < 4; n++)
            score_records[n] = 1'b0;
        clear_tables(3);

        // sixteen bursts a window, while clears hold the tables
        for (int n = 0; n < 4; n++)
            for (int w = 0; w < 80; w++)
                send_masked(n, w % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA);
        #300;
        for (int n = 0; n < 3; n++) begin
            bit [31:0] status;
            serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_CLEAR, n, TABLE_ALL, 8'h0)));
            ring_wait(serial, packet);
            do
                ring_read(REG_STATUS, status);
            while (status[0]);
        end
        wait_lanes_idle();
        pulse_snapshot();

        for (int n = 0; n < 4; n++) begin
            bit [31:0] count [9];
            read_counters(n, count);
            for (int i = 0; i < 8; i++)
                expect_equal($sformatf("lane %0d counter %0d", n, i), count[i], expect_count[n][i]);
            read_counter(0, 8'h80 + n, aborted, taken);
            lost = count[COUNT_LOST];
            $display("BENCH lane %0d: %0d records taken, %0d lost", n, taken, lost);
            expect_equal($sformatf("lane %0d records taken plus lost", n), taken + lost, 32'(80 * 16));
            if (taken > 80 * 12)
                fail($sformatf("lane %0d took more than twelve records a window", n));
            if (lost <= 80 * 4)
                fail($sformatf("lane %0d lost no record to a full FIFO", n));
            if (n == 3) begin
                read_entry(3, TABLE_LENGTH, 1, value);
                expect_equal("lane 3 length entry 1", value, taken);
                read_entry(3, TABLE_SPACING, 0, value);
                result = value;
                read_entry(3, TABLE_SPACING, 2, value);
                expect_equal("lane 3 spacing entries 0 and 2", result + value, taken);
                if (result > 80)
                    fail("lane 3 counted more first bursts than windows");
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: snapshot and alarm
    // -------------------------------------------------------------------------

    task automatic check_alarm(input bit wanted, input string when);
        wait_lanes_idle();
        if (alarm != wanted)
            fail($sformatf("alarm is %0d %s", alarm, when));
    endtask

    task automatic snapshot_alarm_fall();
        pulse_snapshot();
        #0.3;
        if (alarm)
            fail("alarm still high in the cycle after a snapshot");
    endtask

    task automatic run_snapshot_alarm();
        watchdog_ns = 300000.0;
        configure_all(tilted_sets, '{2, 2, 2, 2});

        // two intervals
        for (int n = 0; n < 4; n++)
            for (int w = 0; w < 10 + 5 * n; w++)
                send_masked(n, reference_model::burst_mask(1 + w % 4, 2));
        check_summary();
        for (int n = 0; n < 4; n++)
            for (int w = 0; w < 6; w++)
                send_masked(n, 32'h0000_0F00 >> n);
        check_summary();
        check_summary();
        check_alarm(1'b0, "with both thresholds 0");
        $display("BENCH %0t ns: error threshold", $realtime);

        // error threshold: shadow first, then APPLY
        ring_write(REG_ALARM_ERR, 32'd40);
        check_register(REG_ALARM_ERR, 32'd40);
        check_register(REG_ACT_ERR, 32'd0);
        for (int w = 0; w < 12; w++)
            send_masked(0, 32'h0000_000F);
        check_alarm(1'b0, "before APPLY of the error threshold");
        pulse_snapshot();
        ring_write(REG_APPLY, 32'h10);
        check_register(REG_ACT_ERR, 32'd40);
        #200;
        alarm_error_limit = 32'd40;
        for (int w = 0; w < 10; w++)
            send_masked(1, 32'h0000_000F);
        check_alarm(1'b0, "at exactly the error threshold");
        send_masked(2, 32'h0000_0001);
        check_alarm(1'b1, "above the error threshold");
        snapshot_alarm_fall();
        check_alarm(1'b0, "after a snapshot");

        // length threshold
        $display("BENCH %0t ns: length threshold", $realtime);
        ring_write(REG_ALARM_ERR, 32'd0);
        ring_write(REG_ALARM_LEN, 32'd5);
        ring_write(REG_APPLY, 32'h10);
        check_register(REG_ACT_LEN, 32'd5, 32'h3F);
        check_register(REG_ACT_ERR, 32'd0);
        #200;
        alarm_error_limit  = '0;
        alarm_length_limit = 6'd5;
        for (int n = 0; n < 4; n++)
            send_masked(n, 32'h0000_0F00);
        check_alarm(1'b0, "below the length threshold");
        send_masked(3, 32'h0001_F000);
        check_alarm(1'b1, "at the length threshold");
        snapshot_alarm_fall();
        check_alarm(1'b0, "after a snapshot");
        check_holding();
    endtask

    // -------------------------------------------------------------------------
    // Run: ring
    // -------------------------------------------------------------------------

    task automatic run_ring();
        bit [31:0] value;
        bit [31:0] status;
        bit [55:0] packet;
        bit        aborted;
        bit [63:0] result;
        int        serial;
        bit [7:0]  unmapped [$];
        watchdog_ns = 200000.0;

        // state after reset
        ring_read(REG_STATUS, status);
        expect_equal("STATUS after reset", status & 32'hF0F, 32'h0000_0F00);
        check_register(REG_ACT_ERR, 32'h0);
        check_register(REG_ACT_LEN, 32'h0);
        check_register(REG_ALARM_ERR, 32'h0);
        check_register(REG_ALARM_LEN, 32'h0);
        for (int n = 0; n < 4; n++) begin
            for (int w = 0; w < 4; w++) begin
                check_register(REG_LEVELS + 8'(8 * n + w), level_word(reference_model::reset_levels(), w));
                check_register(REG_ACT_LEVELS + 8'(8 * n + w), level_word(reference_model::reset_levels(), w));
            end
            check_register(REG_CONTROL + 8'(8 * n), 32'h21, 32'h71);
            check_register(REG_ACT_CTRL + 8'(8 * n), 32'h21, 32'h71);
        end

        // read-write registers, and read-only ones ignoring writes
        for (int n = 0; n < 4; n++)
            for (int w = 0; w < 4; w++) begin
                value = $urandom();
                ring_write(REG_LEVELS + 8'(8 * n + w), value);
                check_register(REG_LEVELS + 8'(8 * n + w), value & 32'h7F7F_7F7F);
                check_register(REG_ACT_LEVELS + 8'(8 * n + w), level_word(reference_model::reset_levels(), w));
            end
        ring_write(REG_WDATA_LO, 32'hDEAD_BEEF);
        ring_write(REG_WDATA_HI, 32'h0123_4567);
        ring_write(REG_ALARM_ERR, 32'h0001_0000);
        ring_write(REG_ALARM_LEN, 32'h0000_0021);
        ring_write(REG_ID, 32'h0);
        ring_write(REG_ACT_ERR, 32'h55);
        ring_write(REG_RESULT_LO, 32'h55);
        check_register(REG_WDATA_LO, 32'hDEAD_BEEF);
        check_register(REG_WDATA_HI, 32'h0123_4567);
        check_register(REG_ALARM_ERR, 32'h0001_0000);
        check_register(REG_ALARM_LEN, 32'h21, 32'h3F);
        check_register(REG_ID, ID_VALUE);
        check_register(REG_ACT_ERR, 32'h0);
        check_register(REG_RESULT_LO, 32'h0);

        // unmapped addresses read 0 and ignore writes
        unmapped = '{8'h0A, 8'h0F, 8'h15, 8'h17, 8'h1D, 8'h3F, 8'h45, 8'h5F, 8'h62, 8'h7F, 8'h80, 8'hFF};
        foreach (unmapped[i]) begin
            ring_write(unmapped[i], 32'hFFFF_FFFF);
            check_register(unmapped[i], 32'h0);
        end
        check_register(REG_WDATA_LO, 32'hDEAD_BEEF);

        // packets for other quads pass with the hop count less one
        for (int i = 0; i < 6; i++) begin
            bit [7:0] hop;
            hop = i == 0 ? 8'd0 : (i == 5 ? 8'd255 : 8'(1 + i));
            serial = ring_send(hop, 1'b1, REG_WDATA_LO, 32'h1111_0000 + i);
            ring_wait(serial, packet);
            serial = ring_send(hop, 1'b0, REG_ID, 32'hCAFE_0000 + i);
            ring_wait(serial, packet);
            expect_equal("read data of a packet for another quad", packet[31:0], 32'hCAFE_0000 + i);
            expect_equal("command byte of a packet for another quad", packet[39:32], 8'h00);
        end
        check_register(REG_WDATA_LO, 32'hDEAD_BEEF);

        // a packet cut short by the next one
        ring_queue.push_back('{1'b1, 8'd1, -1, 0, 1'b0});
        ring_queue.push_back('{1'b0, 8'h80, -1, 1, 1'b0});
        ring_queue.push_back('{1'b0, REG_WDATA_HI, -1, 2, 1'b0});
        serial = ring_send(8'd1, 1'b0, REG_ID, 32'h0);
        ring_wait(serial, packet);
        expect_equal("ID read behind a cut packet", packet[31:0], ID_VALUE);
        check_register(REG_ID, ID_VALUE);

        // REQUEST while busy is rejected and the busy request still completes
        clear_tables(0);
        write_entry(0, TABLE_LENGTH, 9, 32'h99, 32'h0);
        serial = ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_CLEAR, 0, TABLE_ALL, 8'h0)));
        void'(ring_send(8'd1, 1'b1, REG_REQUEST, 32'(request_word(OP_TABLE_READ, 0, TABLE_LENGTH, 8'd9))));
        serial = ring_send(8'd1, 1'b0, REG_STATUS, 32'h0);
        ring_wait(serial, packet);
        expect_equal("STATUS after REQUEST while busy", packet[3:0], 4'b1001);
        do begin
            ring_read(REG_STATUS, status);
        end while (status[0]);
        expect_equal("STATUS after the busy clear", status[3:0], 4'b1010);
        expect_length[0][9] = '0;
        check_entry(0, TABLE_LENGTH, 9);
        ring_read(REG_STATUS, status);
        expect_equal("STATUS after an accepted request", status[3:0], 4'b0010);

        // counter indexes outside the map, and holding registers of any lane
        for (int i = 0; i < 4; i++) begin
            bit [7:0] indexes [4];
            indexes = '{8'h10, 8'h7F, 8'h87, 8'hFF};
            request(request_word(OP_COUNTER, 1, 0, indexes[i]), aborted, result);
            expect_equal($sformatf("counter index 0x%02h", indexes[i]), {aborted, result}, 0);
        end
        request(request_word(OP_COUNTER, 3, 0, 8'h80), aborted, result);
        expect_equal("holding register 0 read with lane 3", {aborted, result}, 0);
        for (int n = 0; n < 4; n++)
            for (int i = 10; i < 16; i += 5) begin
                read_counter(n, i, aborted, value);
                expect_equal($sformatf("lane %0d status word %0d", n, i), {aborted, value}, 0);
            end
    endtask

    // -------------------------------------------------------------------------
    // Run: reference model vectors
    // -------------------------------------------------------------------------

    // Cases are run back to back without a clear, so their counters, summary
    // and table counts add up. A preset overwrites its entry, so a preset
    // entry takes its value from the case's table file.
    bit [39:0] beat_file   [0:8191];
    bit [31:0] word_file   [0:63];
    bit [79:0] entry_file  [0:1023];
    bit [63:0] vector_table [4][bit [9:0]];
    bit [31:0] vector_count [4][9];
    bit [31:0] vector_summary [7];
    bit [31:0] current_config [4][5];

    task automatic read_vector_file(input string name, input int kind, output int count);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) begin
            fail($sformatf("vector file %s is missing", name));
            count = 0;
            return;
        end
        $fclose(handle);
        case (kind)
            0: begin
                beat_file[0] = '0;
                $readmemh(name, beat_file);
                count = int'(beat_file[0]);
            end
            1: begin
                word_file[0] = '0;
                $readmemh(name, word_file);
                count = int'(word_file[0]);
            end
            default: begin
                entry_file[0] = '0;
                $readmemh(name, entry_file);
                count = int'(entry_file[0]);
            end
        endcase
    endtask

    task automatic run_vector_case(input string name);
        string   folder;
        int      count;
        bit      changed;
        bit      preset [4][bit [9:0]];
        folder = {"tests/cases/", name, "/"};

        // configuration, written only where it changed
        changed = 1'b0;
        for (int n = 0; n < 4; n++) begin
            read_vector_file($sformatf("%slane%0d_config.hex", folder, n), 1, count);
            if (count != 5)
                fail($sformatf("%s lane %0d has %0d configuration words", name, n, count));
            for (int w = 0; w < 5; w++) begin
                if (word_file[w + 1] != current_config[n][w]) begin
                    ring_post(w < 4 ? REG_LEVELS + 8'(8 * n + w) : REG_CONTROL + 8'(8 * n), word_file[w + 1]);
                    current_config[n][w] = word_file[w + 1];
                    changed = 1'b1;
                end
                if (w < 4)
                    for (int i = 0; i < 4; i++)
                        lane_levels[n][4 * w + i] = word_file[w + 1][8 * i +: 7];
            end
            lane_gap[n]     = int'(word_file[5][6:4]);
            lane_enabled[n] = word_file[5][0];
        end
        if (changed) begin
            apply_lanes(4'hF);
            #300;
            wait_delivered(4'hF);
        end

        // presets
        for (int n = 0; n < 4; n++) begin
            read_vector_file($sformatf("%slane%0d_presets.hex", folder, n), 2, count);
            for (int i = 1; i <= count; i++) begin
                bit [9:0] key;
                key = {entry_file[i][73:72], entry_file[i][71:64]};
                write_entry(n, int'(entry_file[i][79:72]), int'(entry_file[i][71:64]),
                            entry_file[i][31:0], entry_file[i][63:32]);
                vector_table[n][key] = entry_file[i][63:0];
                preset[n][key] = 1'b1;
            end
        end

        // beats on all four lanes
        for (int n = 0; n < 4; n++) begin
            read_vector_file($sformatf("%slane%0d_beats.hex", folder, n), 0, count);
            for (int i = 1; i <= count; i++)
                beat_queue[n].push_back(beat_file[i]);
        end
        wait_lanes_idle();

        // expected results
        for (int n = 0; n < 4; n++) begin
            read_vector_file($sformatf("%slane%0d_counters.hex", folder, n), 1, count);
            for (int i = 0; i < 9; i++)
                vector_count[n][i] += word_file[i + 1];
            read_vector_file($sformatf("%slane%0d_tables.hex", folder, n), 2, count);
            for (int i = 1; i <= count; i++) begin
                bit [9:0] key;
                key = {entry_file[i][73:72], entry_file[i][71:64]};
                if (preset[n].exists(key) || !vector_table[n].exists(key))
                    vector_table[n][key] = entry_file[i][63:0];
                else
                    vector_table[n][key] = {vector_table[n][key][63:32] + entry_file[i][63:32],
                                            vector_table[n][key][31:0] + entry_file[i][31:0]};
            end
        end
        read_vector_file({folder, "summary.hex"}, 1, count);
        for (int i = 0; i < 6; i++)
            vector_summary[i] += word_file[i + 1];
        if (word_file[7] > vector_summary[6])
            vector_summary[6] = word_file[7];
        $display("BENCH vectors: case %s done", name);
    endtask

    task automatic run_vectors();
        string     cases [8];
        bit [31:0] value [9];
        watchdog_ns = 300000.0;
        cases = '{"noiseless", "channel_a", "channel_b", "edges", "many_bursts",
                  "framing", "framing_shared_beat", "saturation"};

        for (int n = 0; n < 4; n++) begin
            for (int w = 0; w < 4; w++)
                current_config[n][w] = level_word(lane_levels[n], w);
            current_config[n][4] = 32'h21;
            for (int i = 0; i < 9; i++)
                vector_count[n][i] = '0;
        end
        for (int i = 0; i < 7; i++)
            vector_summary[i] = '0;
        clear_all_lanes();
        foreach (cases[c])
            run_vector_case(cases[c]);

        // counters, against the design and against the bench model
        for (int n = 0; n < 4; n++) begin
            read_counters(n, value);
            for (int i = 0; i < 9; i++) begin
                expect_equal($sformatf("lane %0d counter %0d against the vectors", n, i),
                             value[i], vector_count[n][i]);
                expect_equal($sformatf("bench model lane %0d counter %0d against the vectors", n, i),
                             expect_count[n][i], vector_count[n][i]);
            end
        end

        // Every nonzero entry of the vectors is compared with the bench model,
        // and the design is read at every length and spacing entry and at
        // twelve pattern entries a lane, to bound the ring time.
        for (int n = 0; n < 4; n++) begin
            int pattern_reads;
            pattern_reads = 0;
            foreach (vector_table[n][key]) begin
                bit [63:0] entry;
                bit [63:0] model;
                if (key[9:8] != TABLE_PATTERN || (pattern_reads < 12 && $urandom_range(2) == 0)) begin
                    pattern_reads += key[9:8] == TABLE_PATTERN;
                    read_entry(n, int'(key[9:8]), int'(key[7:0]), entry);
                    expect_equal($sformatf("lane %0d table %0d entry %0d against the vectors", n, key[9:8], key[7:0]),
                                 entry, vector_table[n][key]);
                end
                case (int'(key[9:8]))
                    TABLE_LENGTH:  model = {32'h0, expect_length[n][key[7:0]]};
                    TABLE_SPACING: model = {32'h0, expect_spacing[n][key[7:0]]};
                    default:       model = {expect_high[n][key[7:0]], expect_low[n][key[7:0]]};
                endcase
                expect_equal($sformatf("bench model lane %0d table %0d entry %0d against the vectors",
                                       n, key[9:8], key[7:0]), model, vector_table[n][key]);
            end
        end

        // summary, one snapshot after all cases
        pulse_snapshot();
        for (int i = 0; i < 7; i++)
            expect_equal($sformatf("bench model summary counter %0d against the vectors", i),
                         expect_holding[i], vector_summary[i]);
        expect_holding = vector_summary;
        check_holding();
    endtask

    // -------------------------------------------------------------------------
    // Run selection
    // -------------------------------------------------------------------------

    task automatic run_test(input string name);
        case (name)
            "workload":        run_workload();
            "table_rate":      run_table_rate();
            "window_edges":    run_window_edges();
            "tables":          run_tables();
            "lane_reset":      run_lane_reset();
            "core_ring_reset": run_core_ring_reset();
            "level_change":    run_level_change();
            "broken_windows":  run_broken_windows();
            "fifo_full":       run_fifo_full();
            "snapshot_alarm":  run_snapshot_alarm();
            "ring":            run_ring();
            "vectors":         run_vectors();
            default:           fail($sformatf("no run named %s", name));
        endcase
    endtask

    // -------------------------------------------------------------------------
    // Main sequence
    // -------------------------------------------------------------------------

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("gap=%d", request_gap));
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if ($test$plusargs("period_ns="))
            void'($value$plusargs("period_ns=%f", lane_period_ns));
        $display("BENCH %s seed %0d", test_name, seed);

        power_up();
        run_test(test_name);
        if (failures == 0) begin
            $display("BENCH %s ring packets checked %0d, %0d requests, %0d status reads",
                     test_name, ring_packets_checked, requests_made, status_polls);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s with %0d failures", test_name, failures);
        end
        $finish;
    end

endmodule
