// Credit-paced unload of one slot's hard decisions.
module ldpc_engine_unload (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         grant,
    input  wire [1:0]   grant_slot,
    input  wire         credit,
    input  wire [127:0] hd_word,             // word of the slot read last cycle

    output wire [3:0]   read,
    output reg  [3:0]   owner,               // one-hot, slot whose unload is active
    output wire [7:0]   read_column,
    output wire [3:0]   read_end,
    output reg  [3:0]   fetched_low,         // one-hot, slot read last cycle, for bits 63:0
    output reg  [3:0]   fetched_high,        // the same, for bits 127:64

    output reg          ul_valid,
    output reg  [127:0] ul_data
);

    // CREDITS AND COLUMN
    // Credits may arrive before the grant, so they are counted independently of it.
    reg       active;
    reg [1:0] slot;
    reg [6:0] column;
    reg [7:0] credits;

    wire       fetch;
    wire       last;
    wire       active_next;
    wire [1:0] slot_next;
    wire [7:0] credits_next;

    assign fetch = active & ((credits != 8'd0) | credit);
    assign last = fetch & (column == 7'd127);
    assign active_next = grant | (active & ~last);
    assign slot_next = grant ? grant_slot : slot;
    assign credits_next = credits + {7'd0, credit} - {7'd0, fetch};

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            credits <= 8'd0;
        end else begin
            active <= active_next;
            credits <= credits_next;
        end
    end

    always @(posedge clk) begin
        slot <= slot_next;
    end

    always @(posedge clk) begin
        if (grant)
            column <= 7'd0;
        else if (fetch)
            column <= column + 7'd1;
    end

    // RAM READ
    // The fetch decision through the credit count is made a cycle early into per-slot flops. A RAM enable
    // then waits only on those flops and the fresh credit, and no cycle is added between credit and word.
    reg [3:0] stored;                            // one-hot, owner with a stored credit

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : target
            always @(posedge clk) begin
                if (!reset_n) begin
                    owner[s] <= 1'b0;
                    stored[s] <= 1'b0;
                end else begin
                    owner[s] <= active_next & (slot_next == s);
                    stored[s] <= active_next & (slot_next == s) & (credits_next != 8'd0);
                end
            end

            assign read[s] = stored[s] | (owner[s] & credit);
            assign read_end[s] = last & (slot == s);
        end
    endgenerate

    assign read_column = {1'b0, column};

    // OUTPUT WORD
    // The slot read last cycle is kept once for each half of the word, and the slots select their own
    // word with it. Yosys merges flops with equal inputs, so the copies are marked keep.
    (* keep *)
    always @(posedge clk) begin
        if (!reset_n) begin
            fetched_low <= 4'd0;
            fetched_high <= 4'd0;
        end else begin
            fetched_low <= read;
            fetched_high <= read;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            ul_valid <= 1'b0;
            ul_data <= 128'd0;
        end else begin
            ul_valid <= |fetched_low;
            ul_data <= hd_word;
        end
    end

endmodule
