// Load beat counting and assembly of the initial syndrome rows.
module ldpc_engine_load (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire [1:0]   beat_slot,
    input  wire [15:0]  beat_syndrome,
    input  wire [3:0]   write_select,        // one-hot, slot in P1, whose P3 is two cycles ahead

    output wire [7:0]   beat_column,
    output wire         load_end,

    output reg  [7:0]   row_write,           // identical copies, one per syndrome macro
    output wire [1:0]   row_group,
    output wire         row_half,
    output wire [1:0]   row_in_group,
    output wire [127:0] row_word
);

    // BEAT COUNT
    reg [7:0] beat_count;

    wire syndrome_beat;

    assign beat_column = beat_first ? 8'd0 : beat_count;

    always @(posedge clk) begin
        if (beat_valid)
            beat_count <= beat_column + 8'd1;
    end

    assign load_end = beat_valid & (beat_column == 8'd143);
    assign syndrome_beat = beat_valid & ~beat_column[7];

    // ROW ASSEMBLY
    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : chunk
            wire       chunk_clk;
            reg [15:0] chunk_word;

            ldpc_clock_gate u_gate (
                .clk         (clk),
                .enable      (syndrome_beat & (beat_column[2:0] == q)),
                .test_enable (scan_en),
                .gated_clk   (chunk_clk)
            );

            always @(posedge chunk_clk) begin
                chunk_word <= beat_syndrome;
            end

            assign row_word[16 * q +: 16] = chunk_word;
        end
    endgenerate

    // HALF-ROW WRITE
    // A half row is complete every four beats and the loading slot's P3 recurs every four cycles, so one
    // pending half is written before the next completes and before its own bits are overwritten.
    // The write decision is made a cycle early and registered, so P3 sees it straight from flops.
    reg       pending;
    reg       pending_write;                     // row write of this cycle, for the pending state
    reg [1:0] pending_slot;
    reg [1:0] pending_group;
    reg       pending_half;
    reg [1:0] pending_row;

    wire       half_complete;
    wire       pending_next;
    wire [1:0] slot_next;
    wire       write_next;

    assign half_complete = syndrome_beat & (beat_column[1:0] == 2'b11);
    assign pending_next = half_complete | (pending & ~pending_write);
    assign slot_next = half_complete ? beat_slot : pending_slot;
    assign write_next = pending_next & write_select[slot_next];

    always @(posedge clk) begin
        if (!reset_n)
            pending <= 1'b0;
        else
            pending <= pending_next;
    end

    // Yosys merges flops with equal inputs, so the copies are marked keep.
    (* keep *)
    always @(posedge clk) begin
        if (!reset_n)
            pending_write <= 1'b0;
        else
            pending_write <= write_next;
    end

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : copy
            (* keep *)
            always @(posedge clk) begin
                if (!reset_n)
                    row_write[m] <= 1'b0;
                else
                    row_write[m] <= write_next;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (half_complete) begin
            pending_slot <= beat_slot;
            pending_group <= beat_column[6:5];
            pending_row <= beat_column[4:3];
            pending_half <= beat_column[2];
        end
    end

    assign row_group = pending_group;
    assign row_half = pending_half;
    assign row_in_group = pending_row;

endmodule
