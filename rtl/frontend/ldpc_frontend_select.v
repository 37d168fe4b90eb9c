// Decodes a matrix entry into the one-hot selects of the input rotators and rows.
module ldpc_frontend_select (
    input  wire [35:0] entry,
    output wire [83:0] select       // group g in bits 21g+20..21g
);

    // Per group: one-hot shift bits 2..0, one-hot shift bits 5..3, shift bit 6, one-hot row.
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            assign select[21 * g +: 8]      = 8'd1 << entry[9 * g +: 3];
            assign select[21 * g + 8 +: 8]  = 8'd1 << entry[9 * g + 3 +: 3];
            assign select[21 * g + 16]      = entry[9 * g + 6];
            assign select[21 * g + 17 +: 4] = 4'd1 << entry[9 * g + 7 +: 2];
        end
    endgenerate

endmodule
