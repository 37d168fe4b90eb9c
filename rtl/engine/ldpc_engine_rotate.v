// Cyclic rotation of one 128-bit syndrome row.
module ldpc_engine_rotate (
    input  wire [127:0] row,
    input  wire [6:0]   amount,
    output wire [127:0] rotated    // rotated[j] = row[(j - amount) mod 128]
);

    wire [127:0] stage [0:7];

    assign stage[0] = row;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : step
            assign stage[k + 1] = amount[k] ? {stage[k][127 - (1 << k):0], stage[k][127:128 - (1 << k)]} : stage[k];
        end
    endgenerate

    assign rotated = stage[7];

endmodule
