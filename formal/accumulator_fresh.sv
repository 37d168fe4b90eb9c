// Front end beside a copy of one fresh flag of staging buffer 1 whose column 0 load is stuck at 1.
module accumulator_fresh_proof #(
    parameter ROW = 2               // block row of the copied flag
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [1:0]   scan_in,
    input  wire         cw_in_valid,
    input  wire         cw_in_first,
    input  wire [127:0] cw_in_data,
    input  wire [7:0]   cw_in_tag,
    input  wire         sec_out_ready,
    input  wire         sts_out_ready,
    input  wire         ul_valid,
    input  wire [127:0] ul_data,
    input  wire         cmd_ld_valid,
    input  wire [1:0]   cmd_ld_engine,
    input  wire [1:0]   cmd_ld_slot,
    input  wire         cmd_ul_valid,
    input  wire [1:0]   cmd_ul_engine,
    input  wire [7:0]   cmd_ul_tag,
    input  wire         cmd_ul_pass,
    input  wire [5:0]   cmd_ul_iters
);

    // FRONT END
    wire [1:0]   scan_out;
    wire         cw_in_ready;
    wire         sec_out_valid;
    wire         sec_out_first;
    wire         sec_out_last;
    wire [127:0] sec_out_data;
    wire [7:0]   sec_out_tag;
    wire         sts_out_valid;
    wire [7:0]   sts_out_tag;
    wire         sts_out_pass;
    wire [5:0]   sts_out_iters;
    wire [3:0]   ld_valid;
    wire [1:0]   ld_slot;
    wire         ld_first;
    wire [127:0] ld_data;
    wire [15:0]  ld_syn;
    wire [3:0]   ul_credit;
    wire         ev_ld_start;
    wire [7:0]   ev_ld_tag;
    wire         ev_ul_credit;

    ldpc_frontend u_frontend (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .cw_in_valid   (cw_in_valid),
        .cw_in_ready   (cw_in_ready),
        .cw_in_first   (cw_in_first),
        .cw_in_data    (cw_in_data),
        .cw_in_tag     (cw_in_tag),
        .sec_out_valid (sec_out_valid),
        .sec_out_ready (sec_out_ready),
        .sec_out_first (sec_out_first),
        .sec_out_last  (sec_out_last),
        .sec_out_data  (sec_out_data),
        .sec_out_tag   (sec_out_tag),
        .sts_out_valid (sts_out_valid),
        .sts_out_ready (sts_out_ready),
        .sts_out_tag   (sts_out_tag),
        .sts_out_pass  (sts_out_pass),
        .sts_out_iters (sts_out_iters),
        .ld_valid      (ld_valid),
        .ld_slot       (ld_slot),
        .ld_first      (ld_first),
        .ld_data       (ld_data),
        .ld_syn        (ld_syn),
        .ul_valid      (ul_valid),
        .ul_data       (ul_data),
        .ul_credit     (ul_credit),
        .cmd_ld_valid  (cmd_ld_valid),
        .cmd_ld_engine (cmd_ld_engine),
        .cmd_ld_slot   (cmd_ld_slot),
        .ev_ld_start   (ev_ld_start),
        .ev_ld_tag     (ev_ld_tag),
        .cmd_ul_valid  (cmd_ul_valid),
        .cmd_ul_engine (cmd_ul_engine),
        .cmd_ul_tag    (cmd_ul_tag),
        .cmd_ul_pass   (cmd_ul_pass),
        .cmd_ul_iters  (cmd_ul_iters),
        .ev_ul_credit  (ev_ul_credit)
    );

    // MUTATED COPY
    wire update;
    wire clear;
    wire row_hit;
    reg  copy_fresh;

    assign update  = u_frontend.u_syndrome.u_accumulator1.update;
    assign clear   = u_frontend.u_syndrome.u_accumulator1.clear;
    assign row_hit = u_frontend.u_syndrome.u_accumulator1.row_hit[ROW];

    always @(posedge core_clk) begin
        if (update && clear)
            copy_fresh <= 1'b1;
        else if (update && row_hit)
            copy_fresh <= 1'b0;
    end

    // FLAGS AGREE
    // At the first edge the beat registers still hold their power-up contents, which can select
    // any row, so the comparison starts at a column 0 beat after that edge.
    reg clocked = 1'b0;
    reg loaded = 1'b0;              // a column 0 beat has loaded both flags

    always @(posedge core_clk) begin
        clocked <= 1'b1;
        if (clocked && update && clear)
            loaded <= 1'b1;
    end

    always @(*) begin
        if (loaded)
            assert (copy_fresh == u_frontend.u_syndrome.u_accumulator1.fresh[ROW]);
    end

endmodule
