// Rotates one circulant word so that bit i takes input bit (i + shift) mod 128.
module ldpc_frontend_rotator (
    input  wire [127:0] data,
    input  wire [7:0]   fine,       // one-hot shift bits 2..0
    input  wire [7:0]   coarse,     // one-hot shift bits 5..3
    input  wire         half,       // shift bit 6
    output wire [127:0] rotated
);

    // Two one-hot stages of eight and a final stage of two need fewer and shallower cells
    // than seven binary stages, because the kit has no two-input multiplexer.
    wire [134:0] data_wrapped;
    wire [127:0] by_fine;
    wire [183:0] fine_wrapped;
    wire [127:0] by_coarse;

    assign data_wrapped = {data[6:0], data};
    assign fine_wrapped = {by_fine[55:0], by_fine};

    genvar i;
    genvar j;

    generate
        for (i = 0; i < 128; i = i + 1) begin : lane

            wire [7:0] step;

            for (j = 0; j < 8; j = j + 1) begin : tap
                assign step[j] = fine_wrapped[i + 8 * j];
            end

            assign by_fine[i]   = |(fine & data_wrapped[i +: 8]);
            assign by_coarse[i] = |(coarse & step);
            assign rotated[i]   = half ? by_coarse[(i + 64) % 128] : by_coarse[i];

        end
    endgenerate

endmodule
