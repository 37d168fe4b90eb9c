// Codeword and iteration counters, counted at each unload grant.
module ldpc_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        count,
    input  wire        pass,
    input  wire [5:0]  iters,

    output wire        settled,     // no carry pending, the counts are whole
    output wire [31:0] passed,
    output wire [31:0] failed,
    output wire [31:0] iterations
);

    // Each counter is split into halves with the carry registered between them, so no 32-bit
    // carry chain has to fit in one cycle. A carry lands one cycle after the count.
    reg [15:0] passed_low;
    reg [15:0] passed_high;
    reg        passed_carry;
    reg [15:0] failed_low;
    reg [15:0] failed_high;
    reg        failed_carry;
    reg [15:0] iterations_low;
    reg [15:0] iterations_high;
    reg        iterations_carry;

    wire count_clk;

    assign settled = ~(passed_carry | failed_carry | iterations_carry);

    ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (count | ~settled | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            {passed_carry, passed_low} <= 17'd0;
            {failed_carry, failed_low} <= 17'd0;
            {iterations_carry, iterations_low} <= 17'd0;
            passed_high <= 16'd0;
            failed_high <= 16'd0;
            iterations_high <= 16'd0;
        end else begin
            {passed_carry, passed_low} <= {1'b0, passed_low} + {16'd0, count & pass};
            {failed_carry, failed_low} <= {1'b0, failed_low} + {16'd0, count & ~pass};
            {iterations_carry, iterations_low} <= {1'b0, iterations_low} + {11'd0, iters & {6{count}}};
            passed_high <= passed_high + {15'd0, passed_carry};
            failed_high <= failed_high + {15'd0, failed_carry};
            iterations_high <= iterations_high + {15'd0, iterations_carry};
        end
    end

    assign passed = {passed_high, passed_low};
    assign failed = {failed_high, failed_low};
    assign iterations = {iterations_high, iterations_low};

endmodule
