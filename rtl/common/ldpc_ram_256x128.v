// Single-port 256 x 128 SRAM wrapper.
module ldpc_ram_256x128 (
    input  wire         clk,
    input  wire         ce,      // access this cycle
    input  wire         we,      // write when ce is high, else read
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata    // valid the cycle after a read, held otherwise
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
