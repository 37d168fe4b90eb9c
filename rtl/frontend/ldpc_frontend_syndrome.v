// Initial syndrome of both staging buffers and its sideband readout.
module ldpc_frontend_syndrome (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire         update_valid,
    input  wire         update_buffer,
    input  wire         update_clear,
    input  wire [127:0] update_data,
    input  wire [83:0]  update_select,  // decoded matrix entry, group g in bits 21g+20..21g
    input  wire         read_valid,
    input  wire         read_buffer,
    input  wire [7:0]   read_column,
    input  wire         segment_valid,
    input  wire [7:0]   segment_column,
    output reg  [15:0]  ld_syn
);

    // INPUT ROTATORS

    wire [511:0] rotated;
    wire [15:0]  row_hit;

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group

            assign row_hit[4 * g +: 4] = update_select[21 * g + 17 +: 4];

            ldpc_frontend_rotator u_rotator (
                .data    (update_data),
                .fine    (update_select[21 * g +: 8]),
                .coarse  (update_select[21 * g + 8 +: 8]),
                .half    (update_select[21 * g + 16]),
                .rotated (rotated[128 * g +: 128])
            );

        end
    endgenerate

    // ACCUMULATORS

    wire         row_start;
    wire [15:0]  row_select;
    wire [127:0] read_row0;
    wire [127:0] read_row1;

    // Block row k/8 is read at beat k when k is a multiple of 8, and held for eight beats.
    assign row_start  = read_valid && (read_column < 8'd128) && (read_column[2:0] == 3'd0);
    assign row_select = 16'd1 << read_column[6:3];

    ldpc_frontend_accumulator u_accumulator0 (
        .core_clk    (core_clk),
        .scan_en     (scan_en),
        .update      (update_valid && !update_buffer),
        .clear       (update_clear),
        .row_hit     (row_hit),
        .rotated     (rotated),
        .read_select (read_buffer ? 16'd0 : row_select),
        .read_row    (read_row0)
    );

    ldpc_frontend_accumulator u_accumulator1 (
        .core_clk    (core_clk),
        .scan_en     (scan_en),
        .update      (update_valid && update_buffer),
        .clear       (update_clear),
        .row_hit     (row_hit),
        .rotated     (rotated),
        .read_select (read_buffer ? row_select : 16'd0),
        .read_row    (read_row1)
    );

    // ROW REGISTER

    wire         row_clk;
    reg  [127:0] row_value;

    ldpc_clock_gate u_row_gate (
        .clk         (core_clk),
        .enable      (row_start),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        row_value <= read_row0 | read_row1;
    end

    // SIDEBAND SEGMENT

    always @(posedge core_clk) begin
        if (segment_valid) begin
            if (segment_column < 8'd128)
                ld_syn <= row_value[16 * segment_column[2:0] +: 16];
            else
                ld_syn <= 16'd0;
        end
    end

endmodule
