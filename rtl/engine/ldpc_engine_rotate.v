// Cyclic rotation of one 128-bit syndrome row.
module ldpc_engine_rotate (
    input  wire [127:0] row,
    input  wire [6:0]   amount_low,     // shift amount for output bits 63:0
    input  wire [6:0]   amount_high,    // the same amount for output bits 127:64
    output wire [127:0] rotated         // rotated[j] = row[(j - amount) mod 128]
);

    // Each half of every stage takes its own copy of the amount, so a select drives 64 multiplexers.
    wire [127:0] stage [0:7];
    wire [127:0] moved [0:6];

    assign stage[0] = row;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : step
            assign moved[k] = {stage[k][127 - (1 << k):0], stage[k][127:128 - (1 << k)]};
            assign stage[k + 1][63:0] = amount_low[k] ? moved[k][63:0] : stage[k][63:0];
            assign stage[k + 1][127:64] = amount_high[k] ? moved[k][127:64] : stage[k][127:64];
        end
    endgenerate

    assign rotated = stage[7];

endmodule
