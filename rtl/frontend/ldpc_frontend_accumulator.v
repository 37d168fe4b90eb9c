// Initial-syndrome rows of one staging buffer.
module ldpc_frontend_accumulator (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire         update,
    input  wire         clear,          // column 0 of a codeword
    input  wire [15:0]  row_hit,        // block rows that the beat's column touches
    input  wire [511:0] rotated,        // group g in bits 128g+127..128g
    input  wire [15:0]  read_select,    // one-hot block row to read, zero for none
    output wire [127:0] read_row
);

    // Column 0 does not clear the rows. It marks them fresh instead, and the first beat that
    // touches a fresh row loads it, so a row is clocked only when a beat touches it.
    reg  [15:0]   fresh;
    wire [2047:0] selected;

    genvar r;

    generate
        for (r = 0; r < 16; r = r + 1) begin : row

            wire         touched;
            wire         restart;
            wire         row_clk;
            reg  [127:0] value;

            assign touched = update && row_hit[r];
            assign restart = clear || fresh[r];

            ldpc_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (touched),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                value <= (value & {128{!restart}}) ^ rotated[128 * (r / 4) +: 128];
            end

            always @(posedge core_clk) begin
                if (update && clear)
                    fresh[r] <= !row_hit[r];
                else if (touched)
                    fresh[r] <= 1'b0;
            end

            // A row still fresh at readout was touched by no column and reads as zero.
            assign selected[128 * r +: 128] = value & {128{read_select[r] && !fresh[r]}};

        end
    endgenerate

    // ROW READOUT

    integer k;
    reg [127:0] combined;

    always @(*) begin
        combined = 128'd0;
        for (k = 0; k < 16; k = k + 1)
            combined = combined | selected[128 * k +: 128];
    end

    assign read_row = combined;

endmodule
