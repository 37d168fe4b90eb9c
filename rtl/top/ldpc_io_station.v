// Two-entry valid/ready station with registered ready and valid.
module ldpc_io_station #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             port_rst_n,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg  [WIDTH-1:0] skid_data;

    wire skid_full;
    wire push;
    wire pop;
    wire head_free;

    // The skid entry is full exactly when ready is low. The port reset drops ready one edge
    // before the logic reset, and no edge in between does any work, so the forced value is
    // never taken for a full entry.
    assign skid_full = ~in_ready;
    assign push = in_valid & in_ready;
    assign pop = out_valid & out_ready;
    assign head_free = ~out_valid | pop;

    // HANDSHAKE FLOPS
    always @(posedge clk) begin
        if (!port_rst_n)
            in_ready <= 1'b0;
        else if (!rst_n)
            in_ready <= 1'b1;
        else
            in_ready <= head_free | (in_ready & ~in_valid);
    end

    always @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= ~head_free | skid_full | push;
    end

    // ENTRIES
    // The skid entry holds no reset value, so the head takes the input side while the logic is in
    // reset. Otherwise the first word after reset would carry the unwritten entry to the pins.
    always @(posedge clk) begin
        if (head_free)
            out_data <= (skid_full & rst_n) ? skid_data : in_data;
    end

    always @(posedge clk) begin
        if (in_ready)
            skid_data <= in_data;
    end

endmodule
