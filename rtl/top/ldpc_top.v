// Decoder top level with four engines, the front end and the register ring.
module ldpc_top (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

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

    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data
);

    // RESETS
    // Partitions register their reset once, so they get the synchronizer output directly
    // and enter reset on the same edge as the logic here.
    wire core_port_rst_n;
    wire core_rst_sync_n;
    wire ring_port_rst_n;
    wire ring_rst_sync_n;

    ldpc_reset_sync u_core_reset (
        .clk         (core_clk),
        .pin_rst_n   (core_rst_n),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_rst_sync_n)
    );

    ldpc_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .pin_rst_n   (ring_rst_n),
        .port_rst_n  (ring_port_rst_n),
        .logic_rst_n (ring_rst_sync_n)
    );

    // SCAN
    // Chains 10 and 11 are stitched in the netlist.
    assign scan_out[11:10] = 2'b00;

    // CODEWORD INPUT STATION
    wire         fe_cw_in_valid;
    wire         fe_cw_in_ready;
    wire         fe_cw_in_first;
    wire [127:0] fe_cw_in_data;
    wire [7:0]   fe_cw_in_tag;

    ldpc_io_station #(
        .WIDTH (137)
    ) u_cw_station (
        .clk        (core_clk),
        .port_rst_n (core_port_rst_n),
        .rst_n      (core_rst_sync_n),
        .in_valid   (cw_in_valid),
        .in_ready   (cw_in_ready),
        .in_data    ({cw_in_first, cw_in_tag, cw_in_data}),
        .out_valid  (fe_cw_in_valid),
        .out_ready  (fe_cw_in_ready),
        .out_data   ({fe_cw_in_first, fe_cw_in_tag, fe_cw_in_data})
    );

    // SECTOR OUTPUT STATION
    wire         fe_sec_out_valid;
    wire         fe_sec_out_ready;
    wire         fe_sec_out_first;
    wire         fe_sec_out_last;
    wire [127:0] fe_sec_out_data;
    wire [7:0]   fe_sec_out_tag;

    ldpc_io_station #(
        .WIDTH (138)
    ) u_sec_station (
        .clk        (core_clk),
        .port_rst_n (core_port_rst_n),
        .rst_n      (core_rst_sync_n),
        .in_valid   (fe_sec_out_valid),
        .in_ready   (fe_sec_out_ready),
        .in_data    ({fe_sec_out_first, fe_sec_out_last, fe_sec_out_tag, fe_sec_out_data}),
        .out_valid  (sec_out_valid),
        .out_ready  (sec_out_ready),
        .out_data   ({sec_out_first, sec_out_last, sec_out_tag, sec_out_data})
    );

    // STATUS OUTPUT STATION
    wire       fe_sts_out_valid;
    wire       fe_sts_out_ready;
    wire [7:0] fe_sts_out_tag;
    wire       fe_sts_out_pass;
    wire [5:0] fe_sts_out_iters;

    ldpc_io_station #(
        .WIDTH (15)
    ) u_sts_station (
        .clk        (core_clk),
        .port_rst_n (core_port_rst_n),
        .rst_n      (core_rst_sync_n),
        .in_valid   (fe_sts_out_valid),
        .in_ready   (fe_sts_out_ready),
        .in_data    ({fe_sts_out_tag, fe_sts_out_pass, fe_sts_out_iters}),
        .out_valid  (sts_out_valid),
        .out_ready  (sts_out_ready),
        .out_data   ({sts_out_tag, sts_out_pass, sts_out_iters})
    );

    // LOAD AND UNLOAD BUS STATIONS
    wire [3:0]   fe_ld_valid;
    wire [1:0]   fe_ld_slot;
    wire         fe_ld_first;
    wire [127:0] fe_ld_data;
    wire [15:0]  fe_ld_syn;
    wire [3:0]   fe_ul_credit;
    wire         fe_ul_valid;
    wire [127:0] fe_ul_data;

    wire [3:0]   ld_valid;
    wire [1:0]   ld_slot;
    wire         ld_first;
    wire [127:0] ld_data;
    wire [15:0]  ld_syn;
    wire [3:0]   ul_credit;
    wire [3:0]   engine_ul_valid;
    wire [511:0] engine_ul_data;

    ldpc_bus_station u_bus_station (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .fe_ld_valid     (fe_ld_valid),
        .fe_ld_slot      (fe_ld_slot),
        .fe_ld_first     (fe_ld_first),
        .fe_ld_data      (fe_ld_data),
        .fe_ld_syn       (fe_ld_syn),
        .fe_ul_credit    (fe_ul_credit),
        .ld_valid        (ld_valid),
        .ld_slot         (ld_slot),
        .ld_first        (ld_first),
        .ld_data         (ld_data),
        .ld_syn          (ld_syn),
        .ul_credit       (ul_credit),
        .engine_ul_valid (engine_ul_valid),
        .engine_ul_data  (engine_ul_data),
        .ul_valid        (fe_ul_valid),
        .ul_data         (fe_ul_data)
    );

    // SLOT DISPATCHER
    wire        settings_valid;
    wire [23:0] thresholds;
    wire [5:0]  limit;

    wire        ev_ld_start;
    wire [7:0]  ev_ld_tag;
    wire        ev_ul_credit;
    wire [3:0]  ev_done_valid;
    wire [7:0]  ev_done_slot;
    wire [3:0]  ev_done_pass;
    wire [23:0] ev_done_iters;

    wire        cmd_ld_valid;
    wire [1:0]  cmd_ld_engine;
    wire [1:0]  cmd_ld_slot;
    wire        cmd_ul_valid;
    wire [3:0]  cmd_ul_engine_valid;
    wire [1:0]  cmd_ul_engine;
    wire [1:0]  cmd_ul_slot;
    wire [7:0]  cmd_ul_tag;
    wire        cmd_ul_pass;
    wire [5:0]  cmd_ul_iters;

    ldpc_dispatcher u_dispatcher (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .settings_valid      (settings_valid),
        .ev_ld_start         (ev_ld_start),
        .ev_ld_tag           (ev_ld_tag),
        .ev_ul_credit        (ev_ul_credit),
        .ev_done_valid       (ev_done_valid),
        .ev_done_slot        (ev_done_slot),
        .ev_done_pass        (ev_done_pass),
        .ev_done_iters       (ev_done_iters),
        .cmd_ld_valid        (cmd_ld_valid),
        .cmd_ld_engine       (cmd_ld_engine),
        .cmd_ld_slot         (cmd_ld_slot),
        .cmd_ul_valid        (cmd_ul_valid),
        .cmd_ul_engine_valid (cmd_ul_engine_valid),
        .cmd_ul_engine       (cmd_ul_engine),
        .cmd_ul_slot         (cmd_ul_slot),
        .cmd_ul_tag          (cmd_ul_tag),
        .cmd_ul_pass         (cmd_ul_pass),
        .cmd_ul_iters        (cmd_ul_iters)
    );

    // COUNTERS
    wire        counters_settled;
    wire [31:0] passed;
    wire [31:0] failed;
    wire [31:0] iterations;

    ldpc_counters u_counters (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .count      (cmd_ul_valid),
        .pass       (cmd_ul_pass),
        .iters      (cmd_ul_iters),
        .settled    (counters_settled),
        .passed     (passed),
        .failed     (failed),
        .iterations (iterations)
    );

    // REGISTER RING AND CROSSINGS
    wire        settings_toggle;
    wire [29:0] settings_data;
    wire        snapshot_toggle;
    wire        reset_echo;
    wire        settings_ack;
    wire        snapshot_ack;
    wire        reset_notice;
    wire [95:0] snapshot;

    ldpc_ring_node u_ring_node (
        .clk             (ring_clk),
        .port_rst_n      (ring_port_rst_n),
        .rst_n           (ring_rst_sync_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .settings_toggle (settings_toggle),
        .settings_data   (settings_data),
        .snapshot_toggle (snapshot_toggle),
        .reset_echo      (reset_echo),
        .settings_ack    (settings_ack),
        .snapshot_ack    (snapshot_ack),
        .reset_notice    (reset_notice),
        .snapshot        (snapshot)
    );

    ldpc_ring_bridge u_ring_bridge (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .ring_rst_n       (ring_rst_sync_n),
        .settings_toggle  (settings_toggle),
        .settings_data    (settings_data),
        .snapshot_toggle  (snapshot_toggle),
        .reset_echo       (reset_echo),
        .settings_ack     (settings_ack),
        .snapshot_ack     (snapshot_ack),
        .reset_notice     (reset_notice),
        .snapshot         (snapshot),
        .counters         ({iterations, failed, passed}),
        .counters_settled (counters_settled),
        .settings_valid   (settings_valid),
        .thresholds       (thresholds),
        .limit            (limit)
    );

    // FRONT END
    ldpc_frontend u_frontend (
        .core_clk      (core_clk),
        .core_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8]),
        .cw_in_valid   (fe_cw_in_valid),
        .cw_in_ready   (fe_cw_in_ready),
        .cw_in_first   (fe_cw_in_first),
        .cw_in_data    (fe_cw_in_data),
        .cw_in_tag     (fe_cw_in_tag),
        .sec_out_valid (fe_sec_out_valid),
        .sec_out_ready (fe_sec_out_ready),
        .sec_out_first (fe_sec_out_first),
        .sec_out_last  (fe_sec_out_last),
        .sec_out_data  (fe_sec_out_data),
        .sec_out_tag   (fe_sec_out_tag),
        .sts_out_valid (fe_sts_out_valid),
        .sts_out_ready (fe_sts_out_ready),
        .sts_out_tag   (fe_sts_out_tag),
        .sts_out_pass  (fe_sts_out_pass),
        .sts_out_iters (fe_sts_out_iters),
        .ld_valid      (fe_ld_valid),
        .ld_slot       (fe_ld_slot),
        .ld_first      (fe_ld_first),
        .ld_data       (fe_ld_data),
        .ld_syn        (fe_ld_syn),
        .ul_valid      (fe_ul_valid),
        .ul_data       (fe_ul_data),
        .ul_credit     (fe_ul_credit),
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

    // ENGINES
    ldpc_engine u_engine0 (
        .core_clk      (core_clk),
        .core_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0]),
        .ld_valid      (ld_valid[0]),
        .ld_slot       (ld_slot),
        .ld_first      (ld_first),
        .ld_data       (ld_data),
        .ld_syn        (ld_syn),
        .cmd_thresh    (thresholds),
        .cmd_limit     (limit),
        .cmd_ul_valid  (cmd_ul_engine_valid[0]),
        .cmd_ul_slot   (cmd_ul_slot),
        .ul_credit     (ul_credit[0]),
        .ul_valid      (engine_ul_valid[0]),
        .ul_data       (engine_ul_data[127:0]),
        .ev_done_valid (ev_done_valid[0]),
        .ev_done_slot  (ev_done_slot[1:0]),
        .ev_done_pass  (ev_done_pass[0]),
        .ev_done_iters (ev_done_iters[5:0])
    );

    ldpc_engine u_engine1 (
        .core_clk      (core_clk),
        .core_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2]),
        .ld_valid      (ld_valid[1]),
        .ld_slot       (ld_slot),
        .ld_first      (ld_first),
        .ld_data       (ld_data),
        .ld_syn        (ld_syn),
        .cmd_thresh    (thresholds),
        .cmd_limit     (limit),
        .cmd_ul_valid  (cmd_ul_engine_valid[1]),
        .cmd_ul_slot   (cmd_ul_slot),
        .ul_credit     (ul_credit[1]),
        .ul_valid      (engine_ul_valid[1]),
        .ul_data       (engine_ul_data[255:128]),
        .ev_done_valid (ev_done_valid[1]),
        .ev_done_slot  (ev_done_slot[3:2]),
        .ev_done_pass  (ev_done_pass[1]),
        .ev_done_iters (ev_done_iters[11:6])
    );

    ldpc_engine u_engine2 (
        .core_clk      (core_clk),
        .core_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4]),
        .ld_valid      (ld_valid[2]),
        .ld_slot       (ld_slot),
        .ld_first      (ld_first),
        .ld_data       (ld_data),
        .ld_syn        (ld_syn),
        .cmd_thresh    (thresholds),
        .cmd_limit     (limit),
        .cmd_ul_valid  (cmd_ul_engine_valid[2]),
        .cmd_ul_slot   (cmd_ul_slot),
        .ul_credit     (ul_credit[2]),
        .ul_valid      (engine_ul_valid[2]),
        .ul_data       (engine_ul_data[383:256]),
        .ev_done_valid (ev_done_valid[2]),
        .ev_done_slot  (ev_done_slot[5:4]),
        .ev_done_pass  (ev_done_pass[2]),
        .ev_done_iters (ev_done_iters[17:12])
    );

    ldpc_engine u_engine3 (
        .core_clk      (core_clk),
        .core_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6]),
        .ld_valid      (ld_valid[3]),
        .ld_slot       (ld_slot),
        .ld_first      (ld_first),
        .ld_data       (ld_data),
        .ld_syn        (ld_syn),
        .cmd_thresh    (thresholds),
        .cmd_limit     (limit),
        .cmd_ul_valid  (cmd_ul_engine_valid[3]),
        .cmd_ul_slot   (cmd_ul_slot),
        .ul_credit     (ul_credit[3]),
        .ul_valid      (engine_ul_valid[3]),
        .ul_data       (engine_ul_data[511:384]),
        .ev_done_valid (ev_done_valid[3]),
        .ev_done_slot  (ev_done_slot[7:6]),
        .ev_done_pass  (ev_done_pass[3]),
        .ev_done_iters (ev_done_iters[23:18])
    );

endmodule
