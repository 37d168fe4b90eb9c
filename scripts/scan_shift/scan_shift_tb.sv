// Scan shift testbench that drives every chain with its own random stream and records what leaves.
module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int CHAINS = 2;
    parameter int CYCLES = 1000;

    logic              core_clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "dut_instance.svh"

    // CLOCKS
    // Both clocks run at 10 ns in phase, as the shift mode's constraints have them.
    always #5 core_clk = ~core_clk;
    always #5 ring_clk = ~ring_clk;

    // STREAMS
    // A line holds the inputs driven after a falling edge and the outputs seen 1 ns later, so a
    // chain of n flops shows the input of line k at its output on line k + n.
    integer stream;
    integer cycle;

    initial begin
        stream = $fopen(`STREAM_FILE, "w");
        if (stream == 0) begin
            $display("cannot write %s", `STREAM_FILE);
            $fatal(1);
        end
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            scan_in = CHAINS'($urandom);
            #1;
            $fwrite(stream, "%b %b\n", scan_in, scan_out);
        end
        $fclose(stream);
        $finish;
    end

endmodule
