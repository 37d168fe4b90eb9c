// Core side of the ring crossings: settings in, counter snapshot out, core reset notice.
module ldpc_ring_bridge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ring_rst_n,      // ring_clk, the ring logic reset
    input  wire        settings_toggle, // ring_clk
    input  wire [29:0] settings_data,   // ring_clk, held while in flight
    input  wire        snapshot_toggle, // ring_clk
    input  wire        reset_echo,      // ring_clk

    output reg         settings_ack,
    output reg         snapshot_ack,
    output reg         reset_notice,
    output reg  [95:0] snapshot,        // no reset, {iterations, failed, passed}

    input  wire [95:0] counters,
    input  wire        counters_settled,
    output reg         settings_valid,
    output reg  [23:0] thresholds,
    output reg  [5:0]  limit
);

    localparam [23:0] THRESH_RESET = {3'd3, 3'd3, 3'd3, 3'd2, 3'd3, 3'd3, 3'd3, 3'd4};
    localparam [5:0]  LIMIT_RESET = 6'd20;

    // SYNCHRONIZERS
    wire settings_toggle_sync;
    wire snapshot_toggle_sync;
    wire ring_rst_sync_n;
    wire reset_echo_sync;
    wire ring_reset_seen;

    ldpc_sync u_settings_toggle_sync (
        .clk (clk),
        .d   (settings_toggle),
        .q   (settings_toggle_sync)
    );

    ldpc_sync u_snapshot_toggle_sync (
        .clk (clk),
        .d   (snapshot_toggle),
        .q   (snapshot_toggle_sync)
    );

    ldpc_sync u_ring_reset_sync (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_rst_sync_n)
    );

    ldpc_sync u_reset_echo_sync (
        .clk (clk),
        .d   (reset_echo),
        .q   (reset_echo_sync)
    );

    assign ring_reset_seen = ~ring_rst_sync_n;

    // CORE RESET NOTICE
    // A core reset may be far shorter than a ring cycle, so it is announced with a four-phase
    // handshake that the ring cannot miss. A new notice waits until the echo of the last has
    // dropped, and the core side of the crossings stays cleared until the echo arrives.
    reg  notice_pending;
    wire raise;

    assign raise = rst_n & notice_pending & ~reset_notice & ~reset_echo_sync & ~ring_reset_seen;

    always @(posedge clk) begin
        if (!rst_n)
            notice_pending <= 1'b1;
        else if (raise)
            notice_pending <= 1'b0;
    end

    // A ring reset clears the ring side anyway, and it clears the echo.
    always @(posedge clk) begin
        if (ring_reset_seen)
            reset_notice <= 1'b0;
        else
            reset_notice <= raise | (reset_notice & ~reset_echo_sync);
    end

    // HANDSHAKES
    wire handshake_rst_n;
    wire capture;
    wire serve;

    assign handshake_rst_n = rst_n & ~ring_reset_seen & ~notice_pending & ~reset_notice;
    assign capture = (settings_toggle_sync != settings_ack) & handshake_rst_n;
    assign serve = (snapshot_toggle_sync != snapshot_ack) & handshake_rst_n & counters_settled;

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            settings_ack <= 1'b0;
            snapshot_ack <= 1'b0;
        end else begin
            settings_ack <= settings_ack ^ capture;
            snapshot_ack <= snapshot_ack ^ serve;
        end
    end

    // SETTINGS IN THE CORE
    wire settings_clk;

    always @(posedge clk) begin
        if (!rst_n || ring_reset_seen)
            settings_valid <= 1'b0;
        else if (capture)
            settings_valid <= 1'b1;
    end

    ldpc_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (capture | ~rst_n | ring_reset_seen),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    // A ring reset loads the reset values at once, so that a target posted before it is
    // loaded with the values that the ring is about to send.
    always @(posedge settings_clk) begin
        if (!rst_n || ring_reset_seen) begin
            thresholds <= THRESH_RESET;
            limit <= LIMIT_RESET;
        end else begin
            {limit, thresholds} <= settings_data;
        end
    end

    // COUNTER SNAPSHOT
    wire snapshot_clk;

    ldpc_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (serve),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= counters;
    end

endmodule
