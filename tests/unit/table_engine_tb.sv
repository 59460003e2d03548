// =============================================================================
// table_engine_tb.sv   Unit bench for one table engine
// =============================================================================

module table_engine_tb;

    import epm_pkg::*;

    localparam logic [1:0] KIND_READ  = 2'd0;
    localparam logic [1:0] KIND_CLEAR = 2'd1;
    localparam logic [1:0] KIND_WRITE = 2'd2;

    logic        clk;
    logic        rst_n;
    logic        evt_valid;
    logic [25:0] evt_data;
    logic        evt_credit;
    logic        op_valid;
    logic [1:0]  op_kind;
    logic [1:0]  op_table;
    logic [7:0]  op_entry;
    logic [63:0] op_wdata;
    logic        op_done;
    logic [63:0] op_data;
    logic        rec_taken;
    logic [25:0] rec_data;

    int failures = 0;
    int cycle    = 0;

    initial clk = 1'b0;

    always #500 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    table_engine u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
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

    task automatic fail(input string text);
        $display("FAIL %0d: %s", cycle, text);
        failures++;
    endtask

    // =========================================================================
    // Lane model
    // =========================================================================

    // Credit and valid are registered at both ends, as in the lane.
    logic [25:0] backlog [$];
    logic [25:0] sent [$];
    logic        credit_in;
    int          credits;
    int          credit_pulses;
    int          first_credit_cycle;
    bit          lane_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in          <= 1'b0;
            credits            = 0;
            credit_pulses      = 0;
            first_credit_cycle = -1;
            evt_valid          <= 1'b0;
        end else begin
            credit_in <= evt_credit;
            if (evt_credit) begin
                credit_pulses++;
                if (first_credit_cycle < 0)
                    first_credit_cycle = cycle;
            end
            if (credit_in)
                credits++;
            if (credits > 4)
                fail("lane holds more than four credits");
            if (lane_enable && credits > 0 && backlog.size() > 0) begin
                evt_valid <= 1'b1;
                evt_data  <= backlog[0];
                sent.push_back(backlog.pop_front());
                credits--;
            end else begin
                evt_valid <= 1'b0;
            end
        end
    end

    function automatic logic [25:0] make_record(input int length, input int spacing, input int pattern, input int errors);
        return {6'(errors), 8'(pattern), 6'(spacing), 6'(length)};
    endfunction

    function automatic logic [25:0] random_record();
        int length;
        length = $urandom_range(1, 32);
        return make_record(length, $urandom_range(0, 31), $urandom_range(0, 255), $urandom_range(1, length));
    endfunction

    // =========================================================================
    // Reference tables
    // =========================================================================

    longint burst_ref   [256];
    longint spacing_ref [256];
    longint first_ref   [256];
    longint spread_ref  [256];

    localparam longint FULL = 64'h0000_0000_ffff_ffff;

    function automatic longint saturate(input longint value);
        return (value > FULL) ? FULL : value;
    endfunction

    task automatic apply_record(input logic [25:0] record, input bit [2:0] mask);
        int length;
        int spacing;
        int pattern;
        int errors;
        length  = record[5:0];
        spacing = record[11:6];
        pattern = record[19:12];
        errors  = record[25:20];
        if (mask[0])
            burst_ref[length] = saturate(burst_ref[length] + 1);
        if (mask[1])
            spacing_ref[spacing] = saturate(spacing_ref[spacing] + 1);
        if (mask[2] && first_ref[pattern] != FULL && spread_ref[pattern] != FULL) begin
            first_ref[pattern]  = first_ref[pattern] + 1;
            spread_ref[pattern] = saturate(spread_ref[pattern] + errors - 1);
        end
    endtask

    task automatic clear_reference();
        for (int entry = 0; entry < 256; entry++) begin
            burst_ref[entry]   = 0;
            spacing_ref[entry] = 0;
            first_ref[entry]   = 0;
            spread_ref[entry]  = 0;
        end
    endtask

    // =========================================================================
    // Record tap
    // =========================================================================

    // A record whose tap pulse falls in the first reset cycle had its read
    // but not its write, so it is lost. During a clear that meets a record
    // in every other slot, record i comes after clear step i.
    bit  clear_running;
    int  clear_start;
    int  clear_index;
    int  taken_total = 0;
    int  last_taken_cycle;
    int  wide_gaps;
    int  clear_steady;
    int  clear_uneven;

    always @(posedge clk) begin
        if (rec_taken && rst_n) begin
            if (sent.size() == 0) begin
                fail("record taken that was never sent");
            end else begin
                if (rec_data !== sent[0])
                    fail($sformatf("record taken out of order: %h, expected %h", rec_data, sent[0]));
                void'(sent.pop_front());
            end
            if (clear_running && cycle < clear_start + 2) begin
                // taken before the clear, so erased by it
            end else if (clear_running) begin
                apply_record(rec_data, {rec_data[19:12] <= clear_index,
                                        rec_data[11:6]  <= clear_index,
                                        rec_data[5:0]   <= clear_index});
                if (clear_index > 0 && clear_index < 256) begin
                    if (cycle - last_taken_cycle == 4)
                        clear_steady++;
                    else
                        clear_uneven++;
                end
                clear_index++;
            end else begin
                apply_record(rec_data, 3'b111);
            end
            if (taken_total > 0 && cycle - last_taken_cycle != 2)
                wide_gaps++;
            taken_total++;
            last_taken_cycle = cycle;
        end
    end

    // =========================================================================
    // Firmware operations
    // =========================================================================

    task automatic operation(input logic [1:0] kind, input logic [1:0] table_index, input int entry,
                             input logic [63:0] wdata, input int limit, output logic [63:0] result);
        int waited;
        op_valid <= 1'b1;
        op_kind  <= kind;
        op_table <= table_index;
        op_entry <= 8'(entry);
        op_wdata <= wdata;
        @(posedge clk);
        #1;
        op_valid <= 1'b0;
        op_kind  <= 2'bxx;
        op_table <= 2'bxx;
        op_entry <= 8'hxx;
        op_wdata <= 64'hx;
        waited = 0;
        while (!op_done) begin
            @(posedge clk);
            #1;
            waited++;
            if (waited > limit) begin
                fail($sformatf("operation %0d on table %0d took over %0d cycles", kind, table_index, limit));
                break;
            end
        end
        result = op_data;
        @(posedge clk);
        #1;
        if (op_done)
            fail("op_done longer than one cycle");
    endtask

    task automatic read_entry(input int table_index, input int entry, output logic [63:0] result);
        operation(KIND_READ, 2'(table_index), entry, 64'd0, 8, result);
    endtask

    task automatic write_entry(input int table_index, input int entry, input logic [63:0] value);
        logic [63:0] ignored;
        operation(KIND_WRITE, 2'(table_index), entry, value, 8, ignored);
    endtask

    task automatic clear_all(input int limit);
        logic [63:0] ignored;
        operation(KIND_CLEAR, 2'd3, 0, 64'd0, limit, ignored);
    endtask

    task automatic compare_tables(input string label);
        logic [63:0] word;
        int          mismatches;
        mismatches = 0;
        for (int entry = 0; entry < 256; entry++) begin
            read_entry(0, entry, word);
            if (word !== 64'(burst_ref[entry]))
                mismatches++;
            read_entry(1, entry, word);
            if (word !== 64'(spacing_ref[entry]))
                mismatches++;
            read_entry(2, entry, word);
            if (word !== {32'(spread_ref[entry]), 32'(first_ref[entry])}) begin
                if (mismatches < 4)
                    $display("  pattern %0d: read %h, expected %h", entry, word,
                             {32'(spread_ref[entry]), 32'(first_ref[entry])});
                mismatches++;
            end
        end
        if (mismatches != 0)
            fail($sformatf("%s: %0d table entries differ from the reference", label, mismatches));
    endtask

    task automatic drain();
        while (backlog.size() != 0 || sent.size() != 0)
            @(posedge clk);
        repeat (4) @(posedge clk);
        #1;
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    logic [63:0] word;
    int          release_cycle;
    int          start_cycle;
    int          done_cycle;

    initial begin
        rst_n       = 1'b0;
        op_valid    = 1'b0;
        lane_enable = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        release_cycle = cycle;

        // initial credits
        repeat (20) @(posedge clk);
        if (first_credit_cycle != release_cycle + 8 || credit_pulses != 4)
            fail($sformatf("initial credits: %0d pulses from cycle %0d after release",
                           credit_pulses, first_credit_cycle - release_cycle));

        // clear without traffic
        start_cycle = cycle;
        clear_all(600);
        done_cycle = cycle;
        clear_reference();
        if (done_cycle - start_cycle < 512 || done_cycle - start_cycle > 520)
            fail($sformatf("idle clear took %0d cycles", done_cycle - start_cycle));
        compare_tables("after idle clear");

        // clear then two records on one address
        lane_enable = 1'b1;
        backlog.push_back(make_record(3, 4, 8'h5a, 3));
        backlog.push_back(make_record(3, 4, 8'h5a, 2));
        drain();
        read_entry(0, 3, word);
        if (word !== 64'd2)
            fail($sformatf("burst entry 3 after two records: %h", word));
        read_entry(2, 8'h5a, word);
        if (word !== {32'd3, 32'd2})
            fail($sformatf("pattern entry 0x5a after two records: %h", word));

        // full-rate traffic
        start_cycle = taken_total;
        for (int index = 0; index < 600; index++)
            backlog.push_back(random_record());
        while (taken_total == start_cycle)
            @(posedge clk);
        #1;
        wide_gaps = 0;
        drain();
        if (wide_gaps != 0)
            fail($sformatf("%0d records taken more than 2 cycles apart under full load", wide_gaps));
        compare_tables("after full-rate traffic");

        // firmware read during full-rate traffic
        write_entry(0, 200, 64'h0000_0000_1234_5678);
        burst_ref[200] = 64'h1234_5678;
        for (int index = 0; index < 200; index++)
            backlog.push_back(random_record());
        repeat (60) @(posedge clk);
        start_cycle = cycle;
        read_entry(0, 200, word);
        if (word !== 64'h1234_5678)
            fail($sformatf("read during traffic: %h", word));
        if (cycle - start_cycle > 8)
            fail($sformatf("read during traffic took %0d cycles", cycle - start_cycle));
        drain();

        // saturation
        write_entry(0, 5, 64'h0000_0000_ffff_fffe);
        write_entry(1, 7, 64'h0000_0000_ffff_ffff);
        write_entry(2, 8'h33, 64'h0000_0010_ffff_fffe);
        write_entry(2, 8'h44, 64'hffff_fff0_0000_0000);
        burst_ref[5]      = 64'hffff_fffe;
        spacing_ref[7]    = 64'hffff_ffff;
        first_ref[8'h33]  = 64'hffff_fffe;
        spread_ref[8'h33] = 64'h10;
        first_ref[8'h44]  = 64'h0;
        spread_ref[8'h44] = 64'hffff_fff0;
        for (int index = 0; index < 2; index++) begin
            backlog.push_back(make_record(5, 7, 8'h33, 4));
            backlog.push_back(make_record(1, 0, 8'h44, 32));
        end
        drain();
        read_entry(2, 8'h33, word);
        if (word !== 64'h0000_0013_ffff_ffff)
            fail($sformatf("pattern entry stopped by its low word: %h", word));
        read_entry(2, 8'h44, word);
        if (word !== 64'hffff_ffff_0000_0001)
            fail($sformatf("pattern entry stopped by its high word: %h", word));
        read_entry(0, 5, word);
        if (word !== 64'h0000_0000_ffff_ffff)
            fail($sformatf("saturated burst entry: %h", word));
        compare_tables("after saturation");

        // clear of one table
        operation(KIND_CLEAR, 2'd1, 0, 64'd0, 600, word);
        for (int entry = 0; entry < 256; entry++)
            spacing_ref[entry] = 0;
        compare_tables("after clearing the spacing table");

        // requests without a table
        operation(KIND_WRITE, 2'd3, 9, 64'hffff, 1, word);
        operation(KIND_READ, 2'd3, 9, 64'd0, 1, word);
        if (word !== 64'd0)
            fail("read of table 3 returned data");
        operation(2'd3, 2'd0, 9, 64'd0, 1, word);
        compare_tables("after requests without a table");

        // clear during full-rate traffic
        for (int index = 0; index < 700; index++)
            backlog.push_back(random_record());
        repeat (40) @(posedge clk);
        #1;
        clear_steady = 0;
        clear_uneven = 0;
        clear_reference();
        clear_index   = 0;
        clear_start   = cycle;
        clear_running = 1'b1;
        clear_all(1100);
        clear_running = 1'b0;
        if (clear_steady != 255 || clear_uneven != 0)
            fail("records and clear steps did not alternate");
        drain();
        compare_tables("after clear during traffic");

        // core reset in mid-traffic, then an access in the first cycle
        for (int index = 0; index < 300; index++)
            backlog.push_back(random_record());
        repeat (101) @(posedge clk);
        #1;
        rst_n    <= 1'b0;
        op_valid <= 1'b1;
        op_kind  <= KIND_WRITE;
        op_table <= 2'd0;
        op_entry <= 8'd1;
        op_wdata <= 64'h77;
        @(posedge clk);
        #1;
        op_valid <= 1'b0;
        repeat (3) @(posedge clk);
        #1;
        backlog.delete();
        sent.delete();
        rst_n <= 1'b1;
        read_entry(1, 0, word);
        if (word !== 64'(spacing_ref[0]))
            fail($sformatf("read in the first cycle after reset: %h, expected %h", word, spacing_ref[0]));
        repeat (20) @(posedge clk);
        if (credit_pulses != 4)
            fail($sformatf("%0d initial credits after reset", credit_pulses));
        for (int index = 0; index < 100; index++)
            backlog.push_back(random_record());
        drain();
        compare_tables("after reset in mid-traffic");

        if (failures == 0)
            $display("PASS table_engine_tb");
        else
            $display("FAIL table_engine_tb: %0d failures", failures);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL table_engine_tb: watchdog");
        $finish;
    end

endmodule
