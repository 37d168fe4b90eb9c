// One codeword slot of the engine with its channel and hard-decision RAMs.
module ldpc_engine_slot #(
    parameter LANES = 128,
    parameter CHAINED = 1                    // 0: outer slot of a RAM half, no word comes in
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // turn control
    input  wire         turn_cycle,          // this slot is in P0
    input  wire         next_turn_cycle,     // this slot is in P3, whose P0 follows
    output reg          turn,
    output wire         stop,
    output wire [7:0]   column,
    output wire         half,                // upper lanes of the column at 64 lanes
    output wire         first_iteration,
    output wire [2:0]   threshold,
    output wire         syndrome_zero,
    output wire [5:0]   iterations,          // count reported at a stop

    // settings and load
    input  wire         settings_load,
    input  wire [23:0]  thresholds_in,
    input  wire [5:0]   limit_in,
    input  wire         load_write,
    input  wire [7:0]   load_column,
    input  wire [127:0] load_data,
    input  wire         load_end,

    // P3 write back
    input  wire         write_cycle,         // registered, this slot is in P3 with a turn
    input  wire [7:0]   write_column,
    input  wire [127:0] write_word,
    input  wire [7:0]   write_rows,          // row in group, two bits per group
    input  wire [3:0]   write_nonzero,

    // unload
    input  wire         unload_read,
    input  wire         unload_owner,        // registered, this slot's unload is active
    input  wire [7:0]   unload_column,
    input  wire         unload_end,

    // word selection, one select bit for each 64-bit half
    input  wire [1:0]   channel_select,      // this slot is in P1
    input  wire [1:0]   hd_select,
    input  wire [1:0]   unload_select,       // this slot's hd word was read for the unload
    input  wire [127:0] channel_chain_in,
    input  wire [127:0] hd_chain_in,
    input  wire [127:0] unload_chain_in,
    output wire [127:0] channel_chain_out,
    output wire [127:0] hd_chain_out,
    output wire [127:0] unload_chain_out
);

    // SETTINGS
    wire settings_clk;

    reg [23:0] thresholds;
    reg [5:0]  limit;

    ldpc_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_load),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    wire [5:0] limit_value;
    wire [5:0] limit_next;

    assign limit_value = (limit_in == 6'd0) ? 6'd1 : limit_in;
    assign limit_next = settings_load ? limit_value : limit;

    integer i;

    always @(posedge settings_clk) begin
        for (i = 0; i < 8; i = i + 1)
            thresholds[3 * i +: 3] <= (thresholds_in[3 * i +: 3] < 3'd2) ? 3'd2 : thresholds_in[3 * i +: 3];
        limit <= limit_value;
    end

    // SLOT STATE
    reg        loaded;                           // load complete, decode not begun
    reg        decoding;
    reg        held;                             // hd RAM holds a word not yet unloaded
    reg [7:0]  column_count;
    reg [5:0]  iteration;
    reg [15:0] row_nonzero;
    reg        rows_zero;                        // equals ~|row_nonzero
    reg        finish;                           // registered stop rule

    wire start;
    wire decoding_next;
    wire column_end;
    wire last_column;
    wire iteration_end;

    // Decoding starts in the slot's own P0 cycle, so the matrix lookup ahead of its first turn sees column 0.
    assign start = turn_cycle & loaded & ~held & ~decoding;
    assign syndrome_zero = rows_zero;
    assign stop = turn_cycle & decoding & finish;
    assign decoding_next = start | (decoding & ~stop);
    assign last_column = column_count == 8'd143;
    assign iteration_end = turn & column_end & last_column;

    always @(posedge clk) begin
        if (!reset_n) begin
            loaded <= 1'b0;
            decoding <= 1'b0;
            held <= 1'b0;
        end else begin
            loaded <= load_end | (loaded & ~start);
            decoding <= decoding_next;
            held <= stop | (held & ~unload_end);
        end
    end

    // COLUMN AND ITERATION
    generate
        if (LANES == 128) begin : full_columns
            assign half = 1'b0;
            assign column_end = 1'b1;
        end else begin : half_columns
            reg upper;

            always @(posedge clk) begin
                if (start)
                    upper <= 1'b0;
                else if (turn)
                    upper <= ~upper;
            end

            assign half = upper;
            assign column_end = upper;
        end
    endgenerate

    always @(posedge clk) begin
        if (start)
            column_count <= 8'd0;
        else if (turn & column_end)
            column_count <= last_column ? 8'd0 : column_count + 8'd1;
    end

    wire [5:0] iteration_next;

    assign iteration_next = start ? 6'd0 : (iteration_end ? iteration + 6'd1 : iteration);

    always @(posedge clk) begin
        iteration <= iteration_next;
    end

    assign column = column_count;
    assign first_iteration = iteration == 6'd0;
    assign iterations = ((column_count == 8'd0) & ~half) ? iteration : iteration + 6'd1;

    // THRESHOLD OF THE ITERATION
    wire [2:0] table_index;

    reg  [2:0] iteration_threshold;

    assign table_index = (iteration[5:3] != 3'd0) ? 3'd7 : iteration[2:0];

    always @(*) begin
        case (table_index)
            3'd0: iteration_threshold = thresholds[2:0];
            3'd1: iteration_threshold = thresholds[5:3];
            3'd2: iteration_threshold = thresholds[8:6];
            3'd3: iteration_threshold = thresholds[11:9];
            3'd4: iteration_threshold = thresholds[14:12];
            3'd5: iteration_threshold = thresholds[17:15];
            3'd6: iteration_threshold = thresholds[20:18];
            default: iteration_threshold = thresholds[23:21];
        endcase
    end

    assign threshold = iteration_threshold;

    // ROW NONZERO FLAGS
    // Only P3 writes the flags, and the load leaves them alone. A slot stops no earlier than the end of
    // iteration 0, and every row lies in some column, so iteration 0 writes each flag before it is read.
    reg [15:0] row_nonzero_next;

    integer r;

    always @(*) begin
        for (r = 0; r < 16; r = r + 1) begin
            if (write_cycle && write_rows[2 * (r / 4) +: 2] == r[1:0])
                row_nonzero_next[r] = write_nonzero[r / 4];
            else
                row_nonzero_next[r] = row_nonzero[r];
        end
    end

    always @(posedge clk) begin
        row_nonzero <= row_nonzero_next;
    end

    // STOP CHECK AND TURN
    // The stop rule and the turn are registered from the next state of their inputs, so the register
    // file read enables start at flops.
    wire finish_next;

    assign finish_next = ((iteration_next != 6'd0) & ~|row_nonzero_next) | (iteration_next == limit_next);

    always @(posedge clk) begin
        rows_zero <= ~|row_nonzero_next;
        finish <= finish_next;
    end

    always @(posedge clk) begin
        if (!reset_n)
            turn <= 1'b0;
        else
            turn <= next_turn_cycle & decoding_next & ~finish_next;
    end

    // CHANNEL RAM
    wire channel_enable;
    wire [127:0] channel_word;

    assign channel_enable = turn | load_write;

    ldpc_ram_256x128 u_channel (
        .clk   (clk),
        .ce    (channel_enable),
        .we    (load_write),
        .addr  (load_write ? load_column : column_count),
        .wdata (load_data),
        .rdata (channel_word)
    );

    // HARD-DECISION RAM
    // Iteration 0 takes the hard decision from the channel word, so the read is skipped there.
    // The unload never meets a turn or a write of this slot, so its owner flag alone selects the address.
    wire hd_read;
    wire hd_enable;
    wire [7:0] hd_address;
    wire [127:0] hd_word;

    assign hd_read = turn & (~first_iteration | half);
    assign hd_enable = hd_read | write_cycle | unload_read;
    assign hd_address = unload_owner ? unload_column : (write_cycle ? write_column : column_count);

    ldpc_ram_256x128 u_hd (
        .clk   (clk),
        .ce    (hd_enable),
        .we    (write_cycle),
        .addr  (hd_address),
        .wdata (write_word),
        .rdata (hd_word)
    );

    // WORD SELECTION
    wire [127:0] channel_picked;
    wire [127:0] hd_picked;
    wire [127:0] unload_picked;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : word_half
            assign channel_picked[64 * h +: 64] = {64{channel_select[h]}} & channel_word[64 * h +: 64];
            assign hd_picked[64 * h +: 64] = {64{hd_select[h]}} & hd_word[64 * h +: 64];
            assign unload_picked[64 * h +: 64] = {64{unload_select[h]}} & hd_word[64 * h +: 64];
        end

        if (CHAINED) begin : chained
            assign channel_chain_out = channel_chain_in | channel_picked;
            assign hd_chain_out = hd_chain_in | hd_picked;
            assign unload_chain_out = unload_chain_in | unload_picked;
        end else begin : outer
            assign channel_chain_out = channel_picked;
            assign hd_chain_out = hd_picked;
            assign unload_chain_out = unload_picked;
        end
    endgenerate

endmodule
