// =============================================================================
// sram_256x32_tb.sv   Unit bench for the SRAM wrappers and models
// =============================================================================

module sram_256x32_tb;

    logic        clk;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        wide_ce;
    logic        wide_we;
    logic [7:0]  wide_addr;
    logic [63:0] wide_wdata;
    logic [63:0] wide_rdata;
    int          failures = 0;

    initial clk = 1'b0;

    always #500 clk = ~clk;

    sram_256x32 u_narrow (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata)
    );

    sram_256x64 u_wide (
        .clk   (clk),
        .ce    (wide_ce),
        .we    (wide_we),
        .addr  (wide_addr),
        .wdata (wide_wdata),
        .rdata (wide_rdata)
    );

    // ---------------------------------------------------------------------
    // Access helpers
    // ---------------------------------------------------------------------

    task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [31:0] data);
        ce    = enable;
        we    = write;
        addr  = address;
        wdata = data;
        @(posedge clk);
        #1;
    endtask

    task automatic expect_word(input string label, input logic [31:0] expected);
        if (rdata !== expected) begin
            $display("FAIL %s: read %h, expected %h", label, rdata, expected);
            failures++;
        end
    endtask

    task automatic wide_access(input logic write, input logic [7:0] address, input logic [63:0] data);
        wide_ce    = 1'b1;
        wide_we    = write;
        wide_addr  = address;
        wide_wdata = data;
        @(posedge clk);
        #1;
        wide_ce = 1'b0;
    endtask

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    initial begin
        ce      = 1'b0;
        we      = 1'b0;
        addr    = 8'd0;
        wdata   = 32'd0;
        wide_ce = 1'b0;
        wide_we = 1'b0;
        @(posedge clk);
        #1;

        // write replaces the word
        access(1'b1, 1'b1, 8'd5, 32'h0000_00f0);
        access(1'b1, 1'b1, 8'd5, 32'h0000_000f);
        expect_word("write cycle returns old word", 32'h0000_00f0);
        access(1'b1, 1'b0, 8'd5, 32'hffff_ffff);
        expect_word("second write replaced the first", 32'h0000_000f);

        // clear then two increments
        access(1'b1, 1'b1, 8'd9, 32'hdead_beef);
        access(1'b1, 1'b1, 8'd9, 32'd0);
        access(1'b1, 1'b0, 8'd9, 32'd0);
        access(1'b1, 1'b1, 8'd9, rdata + 32'd1);
        access(1'b1, 1'b0, 8'd9, 32'd0);
        access(1'b1, 1'b1, 8'd9, rdata + 32'd1);
        access(1'b1, 1'b0, 8'd9, 32'd0);
        expect_word("clear then two increments", 32'd2);

        // idle and unknown controls
        access(1'b0, 1'b0, 8'd9, 32'd0);
        expect_word("idle cycle", 32'hxxxx_xxxx);
        access(1'bx, 1'b0, 8'd9, 32'd0);
        expect_word("unknown enable", 32'hxxxx_xxxx);
        access(1'b1, 1'b0, 8'bxxxx_xxxx, 32'd0);
        expect_word("unknown address", 32'hxxxx_xxxx);
        access(1'b1, 1'b0, 8'd5, 32'd0);
        expect_word("read without write kept the array", 32'h0000_000f);

        // unknown write enable spoils the addressed word only
        access(1'b1, 1'bx, 8'd9, 32'd7);
        access(1'b1, 1'b0, 8'd9, 32'd0);
        expect_word("unknown write enable", 32'hxxxx_xxxx);
        access(1'b1, 1'b0, 8'd5, 32'd0);
        expect_word("neighbour of a spoiled word", 32'h0000_000f);

        // idle writes change nothing
        access(1'b0, 1'b1, 8'd5, 32'h1234_5678);
        access(1'b1, 1'b0, 8'd5, 32'd0);
        expect_word("write with enable low", 32'h0000_000f);

        // 64-bit model
        wide_access(1'b1, 8'd200, 64'hffff_0000_0000_ffff);
        wide_access(1'b1, 8'd200, 64'h0000_0001_0000_0002);
        wide_access(1'b0, 8'd200, 64'd0);
        if (wide_rdata !== 64'h0000_0001_0000_0002) begin
            $display("FAIL 64-bit write replaces: read %h", wide_rdata);
            failures++;
        end

        if (failures == 0)
            $display("PASS sram_256x32_tb");
        else
            $display("FAIL sram_256x32_tb: %0d failures", failures);
        $finish;
    end

endmodule
