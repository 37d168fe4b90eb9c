// Pipeline stations of the load and unload buses between the front end and the engines.
module ldpc_bus_station (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   fe_ld_valid,
    input  wire [1:0]   fe_ld_slot,
    input  wire         fe_ld_first,
    input  wire [127:0] fe_ld_data,
    input  wire [15:0]  fe_ld_syn,
    input  wire [3:0]   fe_ul_credit,

    output reg  [3:0]   ld_valid,       // bit e to engine e
    output reg  [1:0]   ld_slot,
    output reg          ld_first,
    output reg  [127:0] ld_data,
    output reg  [15:0]  ld_syn,
    output reg  [3:0]   ul_credit,      // bit e to engine e

    input  wire [3:0]   engine_ul_valid,
    input  wire [511:0] engine_ul_data, // engine e in bits 128e+127:128e

    output reg          ul_valid,
    output reg  [127:0] ul_data
);

    // LOAD AND CREDIT
    always @(posedge clk) begin
        if (!rst_n) begin
            ld_valid <= 4'b0000;
            ul_credit <= 4'b0000;
        end else begin
            ld_valid <= fe_ld_valid;
            ul_credit <= fe_ul_credit;
        end
    end

    always @(posedge clk) begin
        ld_slot <= fe_ld_slot;
        ld_first <= fe_ld_first;
        ld_data <= fe_ld_data;
        ld_syn <= fe_ld_syn;
    end

    // UNLOAD
    // Idle engines drive zero, so the merge is a plain OR.
    always @(posedge clk) begin
        if (!rst_n)
            ul_valid <= 1'b0;
        else
            ul_valid <= |engine_ul_valid;
    end

    always @(posedge clk) begin
        ul_data <= engine_ul_data[127:0] | engine_ul_data[255:128] | engine_ul_data[383:256] | engine_ul_data[511:384];
    end

endmodule
