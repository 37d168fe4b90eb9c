// Credit-paced unload of one slot's hard decisions.
module ldpc_engine_unload (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         grant,
    input  wire [1:0]   grant_slot,
    input  wire         credit,
    input  wire [511:0] hd_words,            // read data of the four hd RAMs

    output wire [3:0]   read,
    output wire [7:0]   read_column,
    output wire [3:0]   read_end,

    output reg          ul_valid,
    output reg  [127:0] ul_data
);

    // CREDITS AND COLUMN
    // Credits may arrive before the grant, so they are counted independently of it.
    reg       active;
    reg [1:0] slot;
    reg [6:0] column;
    reg [7:0] credits;
    reg       fetched;                           // a read was made last cycle

    wire fetch;
    wire last;

    assign fetch = active & ((credits != 8'd0) | credit);
    assign last = fetch & (column == 7'd127);

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            credits <= 8'd0;
            fetched <= 1'b0;
        end else begin
            active <= grant | (active & ~last);
            credits <= credits + {7'd0, credit} - {7'd0, fetch};
            fetched <= fetch;
        end
    end

    always @(posedge clk) begin
        if (grant)
            slot <= grant_slot;
    end

    always @(posedge clk) begin
        if (grant)
            column <= 7'd0;
        else if (fetch)
            column <= column + 7'd1;
    end

    // RAM READ
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : target
            assign read[s] = fetch & (slot == s);
            assign read_end[s] = last & (slot == s);
        end
    endgenerate

    assign read_column = {1'b0, column};

    // OUTPUT WORD
    always @(posedge clk) begin
        if (!reset_n) begin
            ul_valid <= 1'b0;
            ul_data <= 128'd0;
        end else begin
            ul_valid <= fetched;
            ul_data <= fetched ? hd_words[128 * slot +: 128] : 128'd0;
        end
    end

endmodule
