// Bit-flipping engine with four codeword slots taking turns cycle by cycle.
module ldpc_engine #(
    parameter LANES = 128
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         ld_valid,
    input  wire [1:0]   ld_slot,
    input  wire         ld_first,
    input  wire [127:0] ld_data,
    input  wire [15:0]  ld_syn,
    input  wire [23:0]  cmd_thresh,
    input  wire [5:0]   cmd_limit,
    input  wire         cmd_ul_valid,
    input  wire [1:0]   cmd_ul_slot,
    input  wire         ul_credit,

    output wire         ul_valid,
    output wire [127:0] ul_data,
    output reg          ev_done_valid,
    output reg  [1:0]   ev_done_slot,
    output reg          ev_done_pass,
    output reg  [5:0]   ev_done_iters
);

    // Chains are stitched after synthesis.
    assign scan_out = 2'b00;

    // INPUT CAPTURE
    reg         reset_n;
    reg         load_valid;
    reg  [1:0]  load_slot;
    reg         load_first;
    reg [127:0] load_data;
    reg  [15:0] load_syndrome;
    reg  [23:0] setting_thresholds;
    reg   [5:0] setting_limit;
    reg         grant_valid;
    reg   [1:0] grant_slot;
    reg         credit;
    reg   [3:0] load_write;                      // one-hot, slot whose channel RAM takes the beat

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            load_valid <= 1'b0;
            grant_valid <= 1'b0;
            credit <= 1'b0;
        end else begin
            load_valid <= ld_valid;
            grant_valid <= cmd_ul_valid;
            credit <= ul_credit;
        end
    end

    always @(posedge core_clk) begin
        load_slot <= ld_slot;
        load_first <= ld_first;
        load_data <= ld_data;
        load_syndrome <= ld_syn;
        setting_thresholds <= cmd_thresh;
        setting_limit <= cmd_limit;
        grant_slot <= cmd_ul_slot;
    end

    // The channel RAM writes are decoded ahead of their capture flops, so each RAM's enable and address
    // select start at a flop of their own that can stand below that RAM, and not at the slot compare.
    always @(posedge core_clk) begin
        if (!reset_n)
            load_write <= 4'd0;
        else
            load_write <= {4{ld_valid}} & (4'b0001 << ld_slot);
    end

    // TURN ORDER
    // Separate copies of the slot ring keep the wide P1 word selects and the P3 write select off the P0 path.
    // Each word select copy drives one 64-bit half of one RAM word, so no ring flop carries more than 64 loads.
    // Yosys merges flops with equal inputs, so every block that holds register copies is marked keep.
    reg [3:0] turn_select;                       // one-hot, slot in P0
    reg [3:0] next_select;                       // one-hot, slot in P3, whose P0 follows
    reg [3:0] channel_select_low;                // one-hot, slot in P1
    reg [3:0] channel_select_high;
    reg [3:0] hd_select_low;
    reg [3:0] hd_select_high;

    wire [1:0] p0_slot;
    wire [1:0] p3_slot;
    wire [3:0] p1_select;                        // one-hot, slot in P1

    (* keep *)
    always @(posedge core_clk) begin
        if (!reset_n) begin
            turn_select <= 4'b0001;
            next_select <= 4'b0010;
            channel_select_low <= 4'b1000;
            channel_select_high <= 4'b1000;
            hd_select_low <= 4'b1000;
            hd_select_high <= 4'b1000;
        end else begin
            turn_select <= {turn_select[2:0], turn_select[3]};
            next_select <= {next_select[2:0], next_select[3]};
            channel_select_low <= {channel_select_low[2:0], channel_select_low[3]};
            channel_select_high <= {channel_select_high[2:0], channel_select_high[3]};
            hd_select_low <= {hd_select_low[2:0], hd_select_low[3]};
            hd_select_high <= {hd_select_high[2:0], hd_select_high[3]};
        end
    end

    assign p0_slot = {turn_select[2] | turn_select[3], turn_select[1] | turn_select[3]};
    assign p3_slot = {next_select[2] | next_select[3], next_select[1] | next_select[3]};
    assign p1_select = {turn_select[0], turn_select[3:1]};

    // LOAD
    wire [7:0] beat_column;
    wire       load_end;
    wire [7:0] row_write;                        // one copy per syndrome macro
    wire [1:0] row_group;
    wire       row_half;
    wire [1:0] row_in_group;
    wire [127:0] row_word;

    ldpc_engine_load u_load (
        .clk                (core_clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .beat_valid         (load_valid),
        .beat_first         (load_first),
        .beat_slot          (load_slot),
        .beat_syndrome      (load_syndrome),
        .write_select       (p1_select),
        .beat_column        (beat_column),
        .load_end           (load_end),
        .row_write          (row_write),
        .row_group          (row_group),
        .row_half           (row_half),
        .row_in_group       (row_in_group),
        .row_word           (row_word)
    );

    // UNLOAD
    wire [3:0]   unload_read;
    wire [3:0]   unload_owner;
    wire [7:0]   unload_column;
    wire [3:0]   unload_end;
    wire [3:0]   unload_select_low;             // one-hot, slot read last cycle
    wire [3:0]   unload_select_high;
    wire [127:0] unload_word;

    ldpc_engine_unload u_unload (
        .clk          (core_clk),
        .reset_n      (reset_n),
        .grant        (grant_valid),
        .grant_slot   (grant_slot),
        .credit       (credit),
        .hd_word      (unload_word),
        .read         (unload_read),
        .owner        (unload_owner),
        .read_column  (unload_column),
        .read_end     (unload_end),
        .fetched_low  (unload_select_low),
        .fetched_high (unload_select_high),
        .ul_valid     (ul_valid),
        .ul_data      (ul_data)
    );

    // SLOTS
    wire [3:0]   slot_turn;
    wire [3:0]   slot_stop;
    wire [31:0]  slot_column;
    wire [3:0]   slot_half;
    wire [3:0]   slot_first;
    wire [11:0]  slot_threshold;
    wire [3:0]   slot_zero;
    wire [23:0]  slot_iterations;

    // The words read for P1 and for the unload are ORed slot by slot, from the outer slot of each RAM
    // half towards the middle. Only one word of each kind then leaves a RAM half, and no raw RAM word
    // crosses the register file columns.
    wire [511:0] channel_chain;
    wire [511:0] hd_chain;
    wire [511:0] unload_chain;

    reg  [3:0]   p3_write;                       // one-hot, slot in P3 with a turn
    reg  [7:0]   p3_column;
    reg  [127:0] p3_hd;
    reg  [7:0]   p3_row;
    reg  [511:0] p3_syndrome;
    wire [3:0]   p3_nonzero;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            wire         load_here;
            wire [127:0] channel_in;
            wire [127:0] hd_in;
            wire [127:0] unload_in;

            assign load_here = load_valid & (load_slot == s);

            if (s == 1 || s == 2) begin : inner
                assign channel_in = channel_chain[128 * (3 * s - 3) +: 128];
                assign hd_in = hd_chain[128 * (3 * s - 3) +: 128];
                assign unload_in = unload_chain[128 * (3 * s - 3) +: 128];
            end else begin : outer
                assign channel_in = 128'd0;
                assign hd_in = 128'd0;
                assign unload_in = 128'd0;
            end

            ldpc_engine_slot #(
                .LANES   (LANES),
                .CHAINED (s == 1 || s == 2)
            ) u_slot (
                .clk                (core_clk),
                .reset_n            (reset_n),
                .scan_en            (scan_en),
                .turn_cycle         (turn_select[s]),
                .next_turn_cycle    (next_select[s]),
                .turn               (slot_turn[s]),
                .stop               (slot_stop[s]),
                .column             (slot_column[8 * s +: 8]),
                .half               (slot_half[s]),
                .first_iteration    (slot_first[s]),
                .threshold          (slot_threshold[3 * s +: 3]),
                .syndrome_zero      (slot_zero[s]),
                .iterations         (slot_iterations[6 * s +: 6]),
                .settings_load      (load_here & load_first),
                .thresholds_in      (setting_thresholds),
                .limit_in           (setting_limit),
                .load_write         (load_write[s]),
                .load_column        (beat_column),
                .load_data          (load_data),
                .load_end           (load_here & load_end),
                .write_cycle        (p3_write[s]),
                .write_column       (p3_column),
                .write_word         (p3_hd),
                .write_rows         (p3_row),
                .write_nonzero      (p3_nonzero),
                .unload_read        (unload_read[s]),
                .unload_owner       (unload_owner[s]),
                .unload_column      (unload_column),
                .unload_end         (unload_end[s]),
                .channel_select     ({channel_select_high[s], channel_select_low[s]}),
                .hd_select          ({hd_select_high[s], hd_select_low[s]}),
                .unload_select      ({unload_select_high[s], unload_select_low[s]}),
                .channel_chain_in   (channel_in),
                .hd_chain_in        (hd_in),
                .unload_chain_in    (unload_in),
                .channel_chain_out  (channel_chain[128 * s +: 128]),
                .hd_chain_out       (hd_chain[128 * s +: 128]),
                .unload_chain_out   (unload_chain[128 * s +: 128])
            );
        end
    endgenerate

    // MATRIX LOOKUP
    // A slot's next column is known three cycles before its next P0, so the matrix ROM gets a cycle of its own
    // in the slot's P3 and P0 drives the register file addresses straight from flops.
    // Each group reads its own copy of the ROM from its own column register, so the column fan-out stays small.
    wire [3:0]  lookup_select;                   // one-hot, slot in P2
    reg  [7:0]  next_column;
    reg  [7:0]  p0_column;
    reg  [35:0] p0_entry;
    wire [7:0]  lookup_column;
    wire [35:0] entry;

    integer n;

    assign lookup_select = {next_select[2:0], next_select[3]};

    always @(*) begin
        next_column = 8'd0;
        for (n = 0; n < 4; n = n + 1)
            next_column = next_column | ({8{lookup_select[n]}} & slot_column[8 * n +: 8]);
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lookup
            reg  [7:0]  column;
            wire [35:0] table_entry;

            (* keep *)
            always @(posedge core_clk) begin
                column <= next_column;
            end

            ldpc_matrix u_matrix (
                .column (column),
                .entry  (table_entry)
            );

            if (g == 0) begin : first
                assign lookup_column = column;
            end

            assign entry[9 * g +: 9] = table_entry[9 * g +: 9];
        end
    endgenerate

    always @(posedge core_clk) begin
        p0_column <= lookup_column;
        p0_entry <= entry;
    end

    // P0 SLOT STATE
    wire       p0_turn;
    wire       p0_half;
    wire       p0_first;
    reg  [2:0] p0_threshold;
    reg  [5:0] p0_iterations;

    assign p0_turn = |slot_turn;
    assign p0_half = |(turn_select & slot_half);
    assign p0_first = |(turn_select & slot_first);

    always @(*) begin
        p0_threshold = 3'd0;
        p0_iterations = 6'd0;
        for (n = 0; n < 4; n = n + 1) begin
            p0_threshold = p0_threshold | ({3{turn_select[n]}} & slot_threshold[3 * n +: 3]);
            p0_iterations = p0_iterations | ({6{turn_select[n]}} & slot_iterations[6 * n +: 6]);
        end
    end

    // DONE EVENT
    always @(posedge core_clk) begin
        if (!reset_n) begin
            ev_done_valid <= 1'b0;
            ev_done_slot <= 2'd0;
            ev_done_pass <= 1'b0;
            ev_done_iters <= 6'd0;
        end else begin
            ev_done_valid <= |slot_stop;
            ev_done_slot <= (|slot_stop) ? p0_slot : 2'd0;
            ev_done_pass <= |(slot_stop & slot_zero);
            ev_done_iters <= (|slot_stop) ? p0_iterations : 6'd0;
        end
    end

    // P0 TO P1
    // The shift amounts are kept twice, one copy for each half of the rotator outputs.
    reg         p1_valid;
    reg  [1:0]  p1_first;                        // one copy per 64-bit half
    reg  [7:0]  p1_column;
    reg  [3:0]  p1_level;                        // one-hot threshold 2 to 5
    reg  [27:0] p1_shift_low;
    reg  [27:0] p1_shift_high;
    reg  [7:0]  p1_row;

    always @(posedge core_clk) begin
        if (!reset_n)
            p1_valid <= 1'b0;
        else
            p1_valid <= p0_turn;
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : first_copy
            (* keep *)
            always @(posedge core_clk) begin
                p1_first[g] <= p0_first;
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        p1_column <= p0_column;
        p1_level <= 4'b0001 << (p0_threshold - 3'd2);
    end

    // At 64 lanes the upper half is rotated a further 64 places, so the turn's lanes always sit in the low half.
    generate
        for (g = 0; g < 4; g = g + 1) begin : shift_in
            (* keep *)
            always @(posedge core_clk) begin
                p1_shift_low[7 * g +: 7] <= p0_entry[9 * g +: 7] ^ {p0_half, 6'd0};
                p1_shift_high[7 * g +: 7] <= p0_entry[9 * g +: 7] ^ {p0_half, 6'd0};
                p1_row[2 * g +: 2] <= p0_entry[9 * g + 7 +: 2];
            end
        end
    endgenerate

    // SYNDROME ROW MACROS
    wire [511:0] syndrome_read;
    wire [511:0] syndrome_back;
    reg  [7:0]   p3_enable;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : syndrome_macro
            ldpc_rf_64x64 u_rows (
                .clk   (core_clk),
                .ren   (p0_turn),
                .raddr ({2'b00, p0_slot, p0_entry[9 * (m / 2) + 7 +: 2]}),
                .rdata (syndrome_read[64 * m +: 64]),
                .wen   (p3_enable[m]),
                .waddr ({2'b00, p3_slot, p3_row[2 * (m / 2) +: 2]}),
                .wdata (syndrome_back[64 * m +: 64]),
                .wmask ({64{1'b1}})
            );
        end
    endgenerate

    // P1 ROTATION AND WORD SELECT
    wire [511:0] syndrome_rotated;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : rotate_in
            ldpc_engine_rotate u_rotate (
                .row         (syndrome_read[128 * k +: 128]),
                .amount_low  (p1_shift_low[7 * k +: 7]),
                .amount_high (p1_shift_high[7 * k +: 7]),
                .rotated     (syndrome_rotated[128 * k +: 128])
            );
        end
    endgenerate

    wire [127:0] p1_channel_word;
    wire [127:0] p1_hd_word;

    assign p1_channel_word = channel_chain[128 +: 128] | channel_chain[256 +: 128];
    assign p1_hd_word = hd_chain[128 +: 128] | hd_chain[256 +: 128];
    assign unload_word = unload_chain[128 +: 128] | unload_chain[256 +: 128];

    // P1 TO P2
    // The threshold level is kept once for every 32 lanes of the flip logic.
    localparam LEVEL_COPIES = LANES / 32;

    reg                      p2_valid;
    reg  [7:0]               p2_column;
    reg  [4*LEVEL_COPIES-1:0] p2_level;
    reg  [27:0]              p2_shift;
    reg  [7:0]               p2_row;
    reg  [511:0]             p2_syndrome;
    reg  [127:0]             p2_hd;
    reg  [LANES-1:0]         p2_channel;

    // LANE WINDOW
    // At 64 lanes the turn's lanes are the half of the channel and hd words given by the slot's half,
    // while the rotation has already brought them to the low half of every syndrome row.
    wire [LANES-1:0] p1_channel;
    wire [127:0]     p1_hd;
    wire [LANES-1:0] p2_hd_lanes;
    wire [LANES-1:0] flip;
    wire [127:0]     flip_word;
    wire [127:0]     flip_rows;               // flips in the rotated row order

    generate
        if (LANES == 128) begin : full_columns
            assign p1_channel = p1_channel_word;
            assign p1_hd[63:0] = p1_first[0] ? p1_channel_word[63:0] : p1_hd_word[63:0];
            assign p1_hd[127:64] = p1_first[1] ? p1_channel_word[127:64] : p1_hd_word[127:64];
            assign p2_hd_lanes = p2_hd;
            assign flip_word = flip;
            assign flip_rows = flip;
        end else begin : half_columns
            reg          p1_half;
            reg          p2_half_lanes;
            reg          p2_half_low;
            reg          p2_half_high;
            wire [127:0] from_channel;

            always @(posedge core_clk) begin
                p1_half <= p0_half;
            end

            (* keep *)
            always @(posedge core_clk) begin
                p2_half_lanes <= p1_half;
                p2_half_low <= p1_half;
                p2_half_high <= p1_half;
            end

            assign p1_channel = p1_half ? p1_channel_word[127:64] : p1_channel_word[63:0];
            assign from_channel = {{64{p1_first[1] & p1_half}}, {64{p1_first[0] & ~p1_half}}};
            assign p1_hd = (from_channel & p1_channel_word) | (~from_channel & p1_hd_word);
            assign p2_hd_lanes = p2_half_lanes ? p2_hd[127:64] : p2_hd[63:0];
            assign flip_word[63:0] = p2_half_low ? 64'd0 : flip;
            assign flip_word[127:64] = p2_half_high ? flip : 64'd0;
            assign flip_rows = {64'd0, flip};
        end
    endgenerate

    // P1 TO P2 REGISTERS
    always @(posedge core_clk) begin
        if (!reset_n)
            p2_valid <= 1'b0;
        else
            p2_valid <= p1_valid;
    end

    (* keep *)
    always @(posedge core_clk) begin
        p2_level <= {LEVEL_COPIES{p1_level}};
    end

    always @(posedge core_clk) begin
        p2_column <= p1_column;
        p2_shift <= p1_shift_low;
        p2_row <= p1_row;
        p2_syndrome <= syndrome_rotated;
        p2_hd <= p1_hd;
        p2_channel <= p1_channel;
    end

    // P2 FLIPS
    ldpc_engine_flip #(
        .LANES (LANES)
    ) u_flip (
        .check0    (p2_syndrome[LANES-1:0]),
        .check1    (p2_syndrome[128 +: LANES]),
        .check2    (p2_syndrome[256 +: LANES]),
        .check3    (p2_syndrome[384 +: LANES]),
        .mismatch  (p2_hd_lanes ^ p2_channel),
        .level     (p2_level),
        .flip      (flip)
    );

    // P2 TO P3
    // A completed half row of the initial syndrome takes the write slot of its loading slot's P3,
    // unrotated and with only its own macro enabled. Every macro has its own copy of the row write,
    // which selects its 64 syndrome bits, its enable and its group's shift and row.
    reg [27:0] p3_shift_low;
    reg [27:0] p3_shift_high;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            p3_write <= 4'd0;
        end else begin
            p3_write <= {4{p2_valid}} & lookup_select;
        end
    end

    always @(posedge core_clk) begin
        p3_column <= p2_column;
        p3_hd <= p2_hd ^ flip_word;
    end

    generate
        for (m = 0; m < 8; m = m + 1) begin : write_half
            wire own_half;

            assign own_half = {row_group, row_half} == m;

            always @(posedge core_clk) begin
                if (!reset_n)
                    p3_enable[m] <= 1'b0;
                else
                    p3_enable[m] <= row_write[m] ? own_half : p2_valid;
            end

            always @(posedge core_clk) begin
                p3_syndrome[64 * m +: 64] <= row_write[m] ? row_word[64 * (m % 2) +: 64] : p2_syndrome[64 * m +: 64] ^ flip_rows[64 * (m % 2) +: 64];
            end
        end

        for (g = 0; g < 4; g = g + 1) begin : write_group
            (* keep *)
            always @(posedge core_clk) begin
                p3_shift_low[7 * g +: 7] <= row_write[2 * g] ? 7'd0 : 7'd0 - p2_shift[7 * g +: 7];
                p3_shift_high[7 * g +: 7] <= row_write[2 * g + 1] ? 7'd0 : 7'd0 - p2_shift[7 * g +: 7];
                p3_row[2 * g +: 2] <= row_write[2 * g] ? row_in_group : p2_row[2 * g +: 2];
            end
        end
    endgenerate

    // P3 ROTATION BACK
    generate
        for (k = 0; k < 4; k = k + 1) begin : rotate_out
            ldpc_engine_rotate u_rotate (
                .row         (p3_syndrome[128 * k +: 128]),
                .amount_low  (p3_shift_low[7 * k +: 7]),
                .amount_high (p3_shift_high[7 * k +: 7]),
                .rotated     (syndrome_back[128 * k +: 128])
            );

            assign p3_nonzero[k] = |p3_syndrome[128 * k +: 128];
        end
    endgenerate

endmodule
