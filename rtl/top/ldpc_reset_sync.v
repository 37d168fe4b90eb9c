// Reset synchronizer giving an early reset for port flops and a later one for logic.
module ldpc_reset_sync (
    input  wire clk,
    input  wire pin_rst_n,
    output wire port_rst_n,     // active at edges k+2 to m+1
    output reg  logic_rst_n     // active at edges k+3 to m+2
);

    ldpc_sync u_sync (
        .clk (clk),
        .d   (pin_rst_n),
        .q   (port_rst_n)
    );

    always @(posedge clk) begin
        logic_rst_n <= port_rst_n;
    end

endmodule
