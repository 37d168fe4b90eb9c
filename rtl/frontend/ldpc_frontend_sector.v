// Unload words through the skid FIFO and the sector buffer to the sector output.
module ldpc_frontend_sector (
    input  wire         core_clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         ul_valid,
    input  wire [127:0] ul_data,
    output reg  [3:0]   ul_credit,
    output reg          sec_out_valid,
    input  wire         sec_out_ready,
    output reg          sec_out_first,
    output reg          sec_out_last,
    output reg  [127:0] sec_out_data,
    output reg  [7:0]   sec_out_tag,
    input  wire         grant_valid,
    input  wire [1:0]   grant_engine,
    input  wire [7:0]   sector_tag,
    output wire         unload_received,
    output wire         sector_end
);

    // The credit loop takes nine cycles: six edges from the credit flop to the input flop, then
    // the FIFO write, the pop and the count. The other seven words let one-cycle output stalls
    // build a backlog during a sector, which the output works off while the next grant comes.
    localparam SKID_DEPTH = 16;

    // UNLOAD CAPTURE

    reg         word_valid;
    reg [127:0] word_data;
    reg [6:0]   word_count;

    always @(posedge core_clk) begin
        word_data <= ul_data;
    end

    assign unload_received = word_valid && (word_count == 7'd127);

    always @(posedge core_clk) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
            word_count <= 7'd0;
        end else begin
            word_valid <= ul_valid;
            if (word_valid)
                word_count <= word_count + 7'd1;
        end
    end

    // SKID FIFO

    reg  [4:0]   reserved;      // credits whose word has not yet left the skid FIFO
    wire         skid_pop;
    wire [127:0] skid_head;
    wire         skid_empty;

    ldpc_frontend_skid u_skid (
        .core_clk  (core_clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .push      (word_valid),
        .push_data (word_data),
        .pop       (skid_pop),
        .head      (skid_head),
        .empty     (skid_empty)
    );

    // SECTOR BUFFER CONTROL

    reg         ready_seen;
    reg         ready_seen_before;
    reg [8:0]   buffer_count;
    reg [7:0]   write_address;
    reg [7:0]   read_address;
    reg         read_held;          // the read port holds a word not yet passed on
    reg         spill_valid;
    reg [127:0] spill_data;

    wire buffer_read;
    wire buffer_mode;
    wire long_stall;
    wire buffer_write;
    wire bypass;

    // The buffer takes words only when the output has refused two edges in a row and the skid
    // FIFO has used all its credits, because every word that goes through the buffer costs a
    // credit cycle when it is read. After the buffer empties, the words still at its read port
    // or in the spill register leave before the bypass resumes.
    assign buffer_read  = (buffer_count != 9'd0) && !spill_valid;
    assign buffer_mode  = (buffer_count != 9'd0) || read_held || spill_valid;
    assign long_stall   = sec_out_valid && !ready_seen && !ready_seen_before && (reserved == SKID_DEPTH);
    assign buffer_write = !buffer_read && !skid_empty && ((buffer_count != 9'd0) || long_stall) && !buffer_count[8];
    assign bypass       = !buffer_mode && !long_stall;

    wire [127:0] buffer_rdata;

    ldpc_ram_256x128 u_buffer (
        .clk   (core_clk),
        .ce    (buffer_read || buffer_write),
        .we    (buffer_write),
        .addr  (buffer_write ? write_address : read_address),
        .wdata (skid_head),
        .rdata (buffer_rdata)
    );

    // OUTPUT SELECT

    wire         out_free;
    wire         take_spill;
    wire         take_read;
    wire         take_skid;
    wire         out_load;
    wire         spill_load;
    wire [127:0] out_next;

    // sec_out_ready drives the output advance directly, because a registered copy would offer
    // a beat again after it was taken.
    assign out_free   = !sec_out_valid || sec_out_ready;
    assign take_spill = out_free && spill_valid;
    assign take_read  = out_free && !spill_valid && read_held;
    assign take_skid  = out_free && bypass && !skid_empty;
    assign out_load   = take_spill || take_read || take_skid;
    assign spill_load = buffer_read && read_held && !out_free;
    assign skid_pop   = buffer_write || take_skid;
    assign out_next   = spill_valid ? spill_data : (read_held ? buffer_rdata : skid_head);

    always @(posedge core_clk) begin
        if (!reset_n) begin
            ready_seen        <= 1'b1;
            ready_seen_before <= 1'b1;
            buffer_count      <= 9'd0;
            write_address     <= 8'd0;
            read_address      <= 8'd0;
            read_held         <= 1'b0;
            spill_valid       <= 1'b0;
        end else begin
            ready_seen        <= sec_out_ready;
            ready_seen_before <= ready_seen;
            if (buffer_write)
                write_address <= write_address + 8'd1;
            if (buffer_read)
                read_address <= read_address + 8'd1;
            if (buffer_write)
                buffer_count <= buffer_count + 9'd1;
            else if (buffer_read)
                buffer_count <= buffer_count - 9'd1;
            if (buffer_read)
                read_held <= 1'b1;
            else if (take_read)
                read_held <= 1'b0;
            if (take_spill)
                spill_valid <= 1'b0;
            else if (spill_load)
                spill_valid <= 1'b1;
        end
    end

    wire spill_clk;

    ldpc_clock_gate u_spill_gate (
        .clk         (core_clk),
        .enable      (spill_load),
        .test_enable (scan_en),
        .gated_clk   (spill_clk)
    );

    always @(posedge spill_clk) begin
        spill_data <= buffer_rdata;
    end

    // SECTOR OUTPUT

    reg [6:0] out_beat;

    assign sector_end = out_load && (out_beat == 7'd127);

    wire out_clk;

    ldpc_clock_gate u_out_gate (
        .clk         (core_clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        sec_out_data <= out_next;
        sec_out_tag  <= sector_tag;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            sec_out_valid <= 1'b0;
            sec_out_first <= 1'b0;
            sec_out_last  <= 1'b0;
            out_beat      <= 7'd0;
        end else begin
            sec_out_valid <= out_load || (sec_out_valid && !sec_out_ready);
            if (out_load) begin
                sec_out_first <= (out_beat == 7'd0);
                sec_out_last  <= (out_beat == 7'd127);
                out_beat      <= out_beat + 7'd1;
            end
        end
    end

    // UNLOAD CREDITS

    reg [1:0] credit_engine;
    reg [7:0] credits_left;

    wire [1:0] engine;
    wire [7:0] credits_open;
    wire       credit_issue;

    // The first credit of a grant leaves in the cycle after the grant is captured.
    assign engine       = grant_valid ? grant_engine : credit_engine;
    assign credits_open = grant_valid ? 8'd128 : credits_left;

    // No credit goes out in a cycle that reads the sector buffer, because the skid FIFO
    // cannot pass a word on in that cycle.
    assign credit_issue = (credits_open != 8'd0) && (reserved != SKID_DEPTH) && !buffer_read;

    always @(posedge core_clk) begin
        credit_engine <= engine;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            credits_left <= 8'd0;
            reserved     <= 5'd0;
            ul_credit    <= 4'd0;
        end else begin
            credits_left <= credit_issue ? credits_open - 8'd1 : credits_open;
            if (credit_issue && !skid_pop)
                reserved <= reserved + 5'd1;
            else if (skid_pop && !credit_issue)
                reserved <= reserved - 5'd1;
            ul_credit <= credit_issue ? (4'd1 << engine) : 4'd0;
        end
    end

endmodule
