// Codeword framing, the two staging buffers and the load bus.
module ldpc_frontend_staging (
    input  wire         core_clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         cw_in_valid,
    output reg          cw_in_ready,
    input  wire         cw_in_first,
    input  wire [127:0] cw_in_data,
    input  wire [7:0]   cw_in_tag,
    input  wire         cmd_ld_valid,
    input  wire [1:0]   cmd_ld_engine,
    input  wire [1:0]   cmd_ld_slot,
    output reg          ev_ld_start,
    output reg  [7:0]   ev_ld_tag,
    output reg  [3:0]   ld_valid,
    output reg  [1:0]   ld_slot,
    output reg          ld_first,
    output reg  [127:0] ld_data,
    output wire         update_valid,
    output wire         update_buffer,
    output wire         update_clear,
    output wire [127:0] update_data,
    output wire [83:0]  update_select,
    output wire         read_valid,
    output wire         read_buffer,
    output wire [7:0]   read_column,
    output reg          load_valid,
    output reg  [7:0]   load_column
);

    // INPUT CAPTURE

    reg         beat_valid;
    reg         beat_ready;     // cw_in_ready at the same edge
    reg         beat_first;
    reg [127:0] beat_data;
    reg [7:0]   beat_tag;

    always @(posedge core_clk) begin
        beat_valid <= cw_in_valid;
        beat_first <= cw_in_first;
        beat_data  <= cw_in_data;
        beat_tag   <= cw_in_tag;
    end

    always @(posedge core_clk) begin
        if (!reset_n)
            beat_ready <= 1'b0;
        else
            beat_ready <= cw_in_ready;
    end

    // FRAMING

    reg        fill;            // buffer of the codeword in progress
    reg        active;          // a codeword is in progress
    reg [7:0]  column;          // column of its next beat
    reg [1:0]  stored;          // complete codeword not yet read out
    reg [7:0]  tag0;
    reg [7:0]  tag1;

    wire       accepted;
    wire       keep;
    wire [7:0] beat_column;
    wire       complete;
    wire       fill_next;
    wire       active_next;
    wire [7:0] column_next;

    assign accepted    = beat_valid && beat_ready;
    assign keep        = accepted && (beat_first || active);
    assign beat_column = beat_first ? 8'd0 : column;
    assign complete    = keep && (beat_column == 8'd143);
    assign fill_next   = complete ? !fill : fill;
    assign active_next = keep ? !complete : active;
    assign column_next = keep ? beat_column + 8'd1 : column;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            fill   <= 1'b0;
            active <= 1'b0;
            column <= 8'd0;
        end else begin
            fill   <= fill_next;
            active <= active_next;
            column <= column_next;
        end
    end

    always @(posedge core_clk) begin
        if (keep && beat_first && !fill)
            tag0 <= beat_tag;
        if (keep && beat_first && fill)
            tag1 <= beat_tag;
    end

    // MATRIX ENTRY

    // Each entry is looked up and decoded one beat early, from a register that runs a column
    // ahead, so that a beat's own cycle holds only the rotators and the accumulator update.
    // Columns 0 and 1 come from constant tables, because a first beat may arrive at any time.
    reg  [7:0]  column_ahead;   // column + 1
    reg  [83:0] next_select;
    reg  [83:0] beat_select;    // select of the beat in beat_data
    wire [83:0] following;
    wire [35:0] ahead_entry;
    wire [35:0] first_entry;
    wire [35:0] second_entry;
    wire [83:0] ahead_select;
    wire [83:0] first_select;
    wire [83:0] second_select;

    always @(posedge core_clk) begin
        if (!reset_n)
            column_ahead <= 8'd1;
        else if (keep)
            column_ahead <= beat_first ? 8'd2 : column_ahead + 8'd1;
    end

    ldpc_matrix u_ahead_matrix (
        .column (column_ahead),
        .entry  (ahead_entry)
    );

    ldpc_matrix u_first_matrix (
        .column (8'd0),
        .entry  (first_entry)
    );

    ldpc_matrix u_second_matrix (
        .column (8'd1),
        .entry  (second_entry)
    );

    ldpc_frontend_select u_ahead_select (
        .entry  (ahead_entry),
        .select (ahead_select)
    );

    ldpc_frontend_select u_first_select (
        .entry  (first_entry),
        .select (first_select)
    );

    ldpc_frontend_select u_second_select (
        .entry  (second_entry),
        .select (second_select)
    );

    wire select_clk;

    ldpc_clock_gate u_select_gate (
        .clk         (core_clk),
        .enable      (keep),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    assign following = beat_first ? second_select : ahead_select;

    always @(posedge select_clk) begin
        next_select <= following;
    end

    // The select of the next beat is chosen from cw_in_first as the beat is captured. Chosen from
    // beat_first in the beat's own cycle, it put a 116-load net ahead of the rotators.
    always @(posedge core_clk) begin
        if (cw_in_first)
            beat_select <= first_select;
        else if (keep)
            beat_select <= following;
        else
            beat_select <= next_select;
    end

    assign update_valid  = keep;
    assign update_buffer = fill;
    assign update_clear  = beat_first;
    assign update_data   = beat_data;
    assign update_select = beat_select;

    // LOAD TARGET

    reg       target_capture;
    reg [1:0] target_engine_in;
    reg [1:0] target_slot_in;
    reg       posted;
    reg [1:0] target_engine;
    reg [1:0] target_slot;

    always @(posedge core_clk) begin
        target_engine_in <= cmd_ld_engine;
        target_slot_in   <= cmd_ld_slot;
        if (target_capture) begin
            target_engine <= target_engine_in;
            target_slot   <= target_slot_in;
        end
    end

    // DRAIN

    reg        draining;
    reg        drain_buffer;    // buffers complete and drain in turn
    reg [7:0]  drain_address;

    wire drain_start;
    wire drain_read;
    wire drain_last;

    assign drain_start = !draining && stored[drain_buffer] && posted;
    assign drain_read  = drain_start || draining;
    assign drain_last  = drain_read && (drain_address == 8'd143);

    always @(posedge core_clk) begin
        if (!reset_n) begin
            target_capture <= 1'b0;
            posted         <= 1'b0;
            draining       <= 1'b0;
            drain_buffer   <= 1'b0;
            drain_address  <= 8'd0;
        end else begin
            target_capture <= cmd_ld_valid;
            posted         <= target_capture || (posted && !drain_start);
            if (drain_read) begin
                draining      <= !drain_last;
                drain_address <= drain_last ? 8'd0 : drain_address + 8'd1;
                if (drain_last)
                    drain_buffer <= !drain_buffer;
            end
        end
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            stored <= 2'b00;
        end else begin
            if (complete && !fill)
                stored[0] <= 1'b1;
            else if (drain_last && !drain_buffer)
                stored[0] <= 1'b0;
            if (complete && fill)
                stored[1] <= 1'b1;
            else if (drain_last && drain_buffer)
                stored[1] <= 1'b0;
        end
    end

    assign read_valid  = drain_read;
    assign read_buffer = drain_buffer;
    assign read_column = drain_address;

    // INPUT READY

    // A beat taken at edge E is written at E + 1, and the beat taken at E - 1 may close the
    // codeword, so the buffer that E may open must have read its last column by then.
    wire may_complete;
    wire drain_ending;
    wire free0;
    wire free1;
    wire fill_free;
    wire other_free;

    assign may_complete = active_next && (column_next == 8'd143) && cw_in_ready;
    assign drain_ending = draining && (drain_address >= 8'd142);
    assign free0        = !stored[0] || (drain_ending && !drain_buffer);
    assign free1        = !stored[1] || (drain_ending && drain_buffer);
    assign fill_free    = fill_next ? free1 : free0;
    assign other_free   = fill_next ? free0 : free1;

    always @(posedge core_clk) begin
        if (!reset_n)
            cw_in_ready <= 1'b0;
        else
            cw_in_ready <= fill_free && (!may_complete || other_free);
    end

    // STAGING BUFFERS

    wire write0;
    wire write1;
    wire read0;
    wire read1;

    assign write0 = keep && !fill;
    assign write1 = keep && fill;
    assign read0  = drain_read && !drain_buffer;
    assign read1  = drain_read && drain_buffer;

    wire [127:0] ram0_rdata;
    wire [127:0] ram1_rdata;

    ldpc_ram_256x128 u_buffer0 (
        .clk   (core_clk),
        .ce    (write0 || read0),
        .we    (write0),
        .addr  (write0 ? beat_column : drain_address),
        .wdata (beat_data),
        .rdata (ram0_rdata)
    );

    ldpc_ram_256x128 u_buffer1 (
        .clk   (core_clk),
        .ce    (write1 || read1),
        .we    (write1),
        .addr  (write1 ? beat_column : drain_address),
        .wdata (beat_data),
        .rdata (ram1_rdata)
    );

    // LOAD BUS

    reg       load_buffer;
    reg [1:0] load_engine;
    reg [1:0] load_slot;

    always @(posedge core_clk) begin
        if (!reset_n)
            load_valid <= 1'b0;
        else
            load_valid <= drain_read;
    end

    always @(posedge core_clk) begin
        load_buffer <= drain_buffer;
        load_column <= drain_address;
        if (drain_start) begin
            load_engine <= target_engine;
            load_slot   <= target_slot;
        end
    end

    wire ld_clk;

    ldpc_clock_gate u_load_gate (
        .clk         (core_clk),
        .enable      (load_valid),
        .test_enable (scan_en),
        .gated_clk   (ld_clk)
    );

    always @(posedge ld_clk) begin
        ld_data   <= load_buffer ? ram1_rdata : ram0_rdata;
        ld_slot   <= load_slot;
        ev_ld_tag <= load_buffer ? tag1 : tag0;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            ld_valid    <= 4'd0;
            ld_first    <= 1'b0;
            ev_ld_start <= 1'b0;
        end else begin
            ld_valid    <= load_valid ? (4'd1 << load_engine) : 4'd0;
            ld_first    <= load_valid && (load_column == 8'd0);
            ev_ld_start <= load_valid && (load_column == 8'd0);
        end
    end

endmodule
