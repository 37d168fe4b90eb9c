// Sixteen-word flop FIFO that takes unload words at the rate the credits allow.
module ldpc_frontend_skid (
    input  wire         core_clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire [127:0] push_data,
    input  wire         pop,
    output wire [127:0] head,
    output wire         empty
);

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [4:0] count;

    wire [15:0]   head_select;
    wire [2047:0] selected;

    assign head_select = 16'd1 << read_pointer;

    // ENTRIES

    genvar i;

    generate
        for (i = 0; i < 16; i = i + 1) begin : entry

            wire        entry_clk;
            reg [127:0] value;

            ldpc_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (push && (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= push_data;
            end

            assign selected[128 * i +: 128] = value & {128{head_select[i]}};

        end
    endgenerate

    // HEAD SELECT

    integer k;
    reg [127:0] combined;

    always @(*) begin
        combined = 128'd0;
        for (k = 0; k < 16; k = k + 1)
            combined = combined | selected[128 * k +: 128];
    end

    assign head  = combined;
    assign empty = (count == 5'd0);

    // POINTERS

    always @(posedge core_clk) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            if (push && !pop)
                count <= count + 5'd1;
            else if (pop && !push)
                count <= count - 5'd1;
        end
    end

endmodule
