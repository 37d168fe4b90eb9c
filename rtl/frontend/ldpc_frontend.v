// Front-end partition of the decoder.
module ldpc_frontend (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         cw_in_valid,
    output wire         cw_in_ready,
    input  wire         cw_in_first,
    input  wire [127:0] cw_in_data,
    input  wire [7:0]   cw_in_tag,

    output wire         sec_out_valid,
    input  wire         sec_out_ready,
    output wire         sec_out_first,
    output wire         sec_out_last,
    output wire [127:0] sec_out_data,
    output wire [7:0]   sec_out_tag,

    output wire         sts_out_valid,
    input  wire         sts_out_ready,
    output wire [7:0]   sts_out_tag,
    output wire         sts_out_pass,
    output wire [5:0]   sts_out_iters,

    output wire [3:0]   ld_valid,
    output wire [1:0]   ld_slot,
    output wire         ld_first,
    output wire [127:0] ld_data,
    output wire [15:0]  ld_syn,

    input  wire         ul_valid,
    input  wire [127:0] ul_data,
    output wire [3:0]   ul_credit,

    input  wire         cmd_ld_valid,
    input  wire [1:0]   cmd_ld_engine,
    input  wire [1:0]   cmd_ld_slot,
    output wire         ev_ld_start,
    output wire [7:0]   ev_ld_tag,

    input  wire         cmd_ul_valid,
    input  wire [1:0]   cmd_ul_engine,
    input  wire [7:0]   cmd_ul_tag,
    input  wire         cmd_ul_pass,
    input  wire [5:0]   cmd_ul_iters,
    output wire         ev_ul_credit
);

    // RESET CAPTURE

    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    // Scan chains are stitched after synthesis.
    assign scan_out = 2'b00;

    // CODEWORD INPUT AND LOAD

    wire         update_valid;
    wire         update_buffer;
    wire         update_clear;
    wire [127:0] update_data;
    wire [83:0]  update_select;
    wire         read_valid;
    wire         read_buffer;
    wire [7:0]   read_column;
    wire         load_valid;
    wire [7:0]   load_column;

    ldpc_frontend_staging u_staging (
        .core_clk       (core_clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .cw_in_valid    (cw_in_valid),
        .cw_in_ready    (cw_in_ready),
        .cw_in_first    (cw_in_first),
        .cw_in_data     (cw_in_data),
        .cw_in_tag      (cw_in_tag),
        .cmd_ld_valid   (cmd_ld_valid),
        .cmd_ld_engine  (cmd_ld_engine),
        .cmd_ld_slot    (cmd_ld_slot),
        .ev_ld_start    (ev_ld_start),
        .ev_ld_tag      (ev_ld_tag),
        .ld_valid       (ld_valid),
        .ld_slot        (ld_slot),
        .ld_first       (ld_first),
        .ld_data        (ld_data),
        .update_valid   (update_valid),
        .update_buffer  (update_buffer),
        .update_clear   (update_clear),
        .update_data    (update_data),
        .update_select  (update_select),
        .read_valid     (read_valid),
        .read_buffer    (read_buffer),
        .read_column    (read_column),
        .load_valid     (load_valid),
        .load_column    (load_column)
    );

    ldpc_frontend_syndrome u_syndrome (
        .core_clk       (core_clk),
        .scan_en        (scan_en),
        .update_valid   (update_valid),
        .update_buffer  (update_buffer),
        .update_clear   (update_clear),
        .update_data    (update_data),
        .update_select  (update_select),
        .read_valid     (read_valid),
        .read_buffer    (read_buffer),
        .read_column    (read_column),
        .segment_valid  (load_valid),
        .segment_column (load_column),
        .ld_syn         (ld_syn)
    );

    // UNLOAD, SECTOR AND STATUS

    wire       grant_valid;
    wire [1:0] grant_engine;
    wire [7:0] sector_tag;
    wire       unload_received;
    wire       sector_end;

    ldpc_frontend_sector u_sector (
        .core_clk        (core_clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .ul_valid        (ul_valid),
        .ul_data         (ul_data),
        .ul_credit       (ul_credit),
        .sec_out_valid   (sec_out_valid),
        .sec_out_ready   (sec_out_ready),
        .sec_out_first   (sec_out_first),
        .sec_out_last    (sec_out_last),
        .sec_out_data    (sec_out_data),
        .sec_out_tag     (sec_out_tag),
        .grant_valid     (grant_valid),
        .grant_engine    (grant_engine),
        .sector_tag      (sector_tag),
        .unload_received (unload_received),
        .sector_end      (sector_end)
    );

    ldpc_frontend_grant u_grant (
        .core_clk        (core_clk),
        .reset_n         (reset_n),
        .cmd_ul_valid    (cmd_ul_valid),
        .cmd_ul_engine   (cmd_ul_engine),
        .cmd_ul_tag      (cmd_ul_tag),
        .cmd_ul_pass     (cmd_ul_pass),
        .cmd_ul_iters    (cmd_ul_iters),
        .ev_ul_credit    (ev_ul_credit),
        .sts_out_valid   (sts_out_valid),
        .sts_out_ready   (sts_out_ready),
        .sts_out_tag     (sts_out_tag),
        .sts_out_pass    (sts_out_pass),
        .sts_out_iters   (sts_out_iters),
        .grant_valid     (grant_valid),
        .grant_engine    (grant_engine),
        .sector_tag      (sector_tag),
        .unload_received (unload_received),
        .sector_end      (sector_end)
    );

endmodule
