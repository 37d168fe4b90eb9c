// Flip decision for the lanes of one turn.
module ldpc_engine_flip #(
    parameter LANES = 128
) (
    input  wire [LANES-1:0]   check0,       // rotated syndrome bits of group 0
    input  wire [LANES-1:0]   check1,
    input  wire [LANES-1:0]   check2,
    input  wire [LANES-1:0]   check3,
    input  wire [LANES-1:0]   mismatch,     // hard decision differs from channel
    input  wire [LANES/8-1:0] level,        // one-hot threshold 2 to 5 for every 32 lanes, zero above 5
    output wire [LANES-1:0]   flip
);

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : lane
            wire [3:0] lane_level;
            wire       one_or_more;
            wire       two_or_more;
            wire       three_or_more;
            wire       all_four;

            assign lane_level = level[4 * (j / 32) +: 4];

            // unsatisfied checks as a thermometer code
            assign one_or_more = check0[j] | check1[j] | check2[j] | check3[j];
            assign two_or_more = (check0[j] & check1[j]) | (check2[j] & check3[j]) | ((check0[j] | check1[j]) & (check2[j] | check3[j]));
            assign three_or_more = (check0[j] & check1[j] & (check2[j] | check3[j])) | (check2[j] & check3[j] & (check0[j] | check1[j]));
            assign all_four = check0[j] & check1[j] & check2[j] & check3[j];

            // checks plus mismatch against the threshold
            assign flip[j] = (lane_level[0] & (two_or_more | (mismatch[j] & one_or_more)))
                           | (lane_level[1] & (three_or_more | (mismatch[j] & two_or_more)))
                           | (lane_level[2] & (all_four | (mismatch[j] & three_or_more)))
                           | (lane_level[3] & mismatch[j] & all_four);
        end
    endgenerate

endmodule
