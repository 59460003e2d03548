// =============================================================================
// fakeram_256x64.sv   Simulation model of the 256x64 SRAM macro
// =============================================================================

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [0:255];

    logic address_known;
    logic write_possible;
    logic write_certain;

    assign address_known  = (^addr_in !== 1'bx);
    assign write_possible = (ce_in !== 1'b0) && (we_in !== 1'b0);
    assign write_certain  = (ce_in === 1'b1) && (we_in === 1'b1);

    // read port
    // A write cycle returns the old word. An idle cycle returns X, as the
    // kit's model does, to catch any user that relies on a held output.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && address_known)
            rd_out <= memory[addr_in];
        else
            rd_out <= 'x;
    end

    // write port
    // A write replaces the word. An unknown enable spoils the addressed word,
    // and an unknown address with a possible write spoils the whole array.
    always @(posedge clk) begin
        if (write_possible) begin
            if (!address_known) begin
                for (int entry = 0; entry < 256; entry++)
                    memory[entry] <= 'x;
            end else if (write_certain) begin
                memory[addr_in] <= wd_in;
            end else begin
                memory[addr_in] <= 'x;
            end
        end
    end

endmodule
