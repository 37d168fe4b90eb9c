// Ring bridge beside a copy of its settings registers whose clock gate ignores the core reset.
module ring_bridge_settings_proof #(
    parameter THROUGH_RESET = 0     // 1: keep comparing through later core resets
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ring_rst_n,
    input  wire        settings_toggle,
    input  wire [29:0] settings_data,
    input  wire        snapshot_toggle,
    input  wire        reset_echo,
    input  wire [95:0] counters,
    input  wire        counters_settled
);

    // BRIDGE
    wire        settings_ack;
    wire        snapshot_ack;
    wire        reset_notice;
    wire [95:0] snapshot;
    wire        settings_valid;
    wire [23:0] thresholds;
    wire [5:0]  limit;

    ldpc_ring_bridge u_bridge (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .ring_rst_n       (ring_rst_n),
        .settings_toggle  (settings_toggle),
        .settings_data    (settings_data),
        .snapshot_toggle  (snapshot_toggle),
        .reset_echo       (reset_echo),
        .settings_ack     (settings_ack),
        .snapshot_ack     (snapshot_ack),
        .reset_notice     (reset_notice),
        .snapshot         (snapshot),
        .counters         (counters),
        .counters_settled (counters_settled),
        .settings_valid   (settings_valid),
        .thresholds       (thresholds),
        .limit            (limit)
    );

    // MUTATED COPY
    wire        copy_clk;
    reg  [23:0] copy_thresholds;
    reg  [5:0]  copy_limit;

    ldpc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (u_bridge.capture | u_bridge.ring_reset_seen),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n || u_bridge.ring_reset_seen) begin
            copy_thresholds <= u_bridge.THRESH_RESET;
            copy_limit <= u_bridge.LIMIT_RESET;
        end else begin
            {copy_limit, copy_thresholds} <= settings_data;
        end
    end

    // SETTINGS AGREE
    reg arrived = 1'b0;             // settings captured since the last core reset

    always @(posedge clk) begin
        if (!rst_n && !THROUGH_RESET)
            arrived <= 1'b0;
        else if (u_bridge.capture)
            arrived <= 1'b1;
    end

    always @(*) begin
        if (arrived)
            assert ({copy_limit, copy_thresholds} == {limit, thresholds});
    end

endmodule
