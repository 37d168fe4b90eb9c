// Register ring node with the ring side of the settings and snapshot handshakes.
module ldpc_ring_node (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        rst_n,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,

    output reg         settings_toggle,
    output reg  [29:0] settings_data,   // {limit, thresholds}, held while in flight
    output reg         snapshot_toggle,
    output reg         reset_echo,      // ring side of the handshakes is cleared
    input  wire        settings_ack,    // core_clk
    input  wire        snapshot_ack,    // core_clk
    input  wire        reset_notice,    // core_clk, a core reset is being announced
    input  wire [95:0] snapshot         // core_clk, {iterations, failed, passed}
);

    localparam [23:0] THRESH_RESET = {3'd3, 3'd3, 3'd3, 3'd2, 3'd3, 3'd3, 3'd3, 3'd4};
    localparam [5:0]  LIMIT_RESET = 6'd20;

    // SYNCHRONIZERS
    wire settings_ack_sync;
    wire snapshot_ack_sync;
    wire reset_notice_seen;

    ldpc_sync u_settings_ack_sync (
        .clk (clk),
        .d   (settings_ack),
        .q   (settings_ack_sync)
    );

    ldpc_sync u_snapshot_ack_sync (
        .clk (clk),
        .d   (snapshot_ack),
        .q   (snapshot_ack_sync)
    );

    ldpc_sync u_reset_notice_sync (
        .clk (clk),
        .d   (reset_notice),
        .q   (reset_notice_seen)
    );

    // The handshake flops are cleared from the port reset on, one edge ahead of the ring logic.
    // The core watches the logic reset, so it sees them at zero for at least one ring cycle
    // before its own side leaves reset.
    wire handshake_rst_n;

    assign handshake_rst_n = port_rst_n & rst_n & ~reset_notice_seen;

    // WORD DECODE
    wire        write_bit;
    wire [7:0]  address;
    wire [15:0] write_data;
    wire        served;
    wire        write;
    wire        thresh_write;
    wire        limit_write;
    wire        ctrl_write;

    assign write_bit = ring_in_data[31];
    assign address = ring_in_data[23:16];
    assign write_data = ring_in_data[15:0];

    assign served = ring_in_valid & ~ring_in_data[30] & (address[7:5] == 3'd0) & rst_n;
    assign write = served & write_bit;
    assign thresh_write = write & (address[4:3] == 2'b00);
    assign limit_write = write & (address[4:0] == 5'h08);
    assign ctrl_write = write & (address[4:0] == 5'h09);

    // SETTINGS REGISTERS
    reg [23:0] thresholds;      // iteration i in bits 3i+2:3i
    reg  [5:0] limit;

    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            thresholds <= THRESH_RESET;
            limit <= LIMIT_RESET;
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1)
                if (thresh_write && address[2:0] == entry)
                    thresholds[3 * entry +: 3] <= write_data[2:0];
            if (limit_write)
                limit <= write_data[5:0];
        end
    end

    // SETTINGS TRANSFER
    reg  settings_dirty;
    wire settings_idle;
    wire send;

    // Idle also waits for the acknowledge synchronizer to settle after a reset.
    assign settings_idle = settings_toggle == settings_ack_sync;
    assign send = settings_dirty & settings_idle & handshake_rst_n;

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            settings_toggle <= 1'b0;
            settings_dirty <= 1'b1;
        end else begin
            settings_toggle <= settings_toggle ^ send;
            settings_dirty <= thresh_write | limit_write | (settings_dirty & ~send);
        end
    end

    always @(posedge clk) begin
        if (send)
            settings_data <= {limit, thresholds};
    end

    // SNAPSHOT REQUEST
    // A core reset clears the issued request but keeps it pending, so it is issued again.
    reg  snapshot_pending;
    reg  snapshot_issued;
    wire snapshot_idle;
    wire issue;
    wire complete;

    assign snapshot_idle = snapshot_toggle == snapshot_ack_sync;
    assign issue = snapshot_pending & ~snapshot_issued & snapshot_idle & handshake_rst_n;
    assign complete = snapshot_issued & snapshot_idle & handshake_rst_n;

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            snapshot_toggle <= 1'b0;
            snapshot_issued <= 1'b0;
        end else begin
            snapshot_toggle <= snapshot_toggle ^ issue;
            snapshot_issued <= issue | (snapshot_issued & ~complete);
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            snapshot_pending <= 1'b0;
        else
            snapshot_pending <= (ctrl_write & write_data[0]) | (snapshot_pending & ~complete);
    end

    // CORE RESET ECHO
    // Raised only once both toggles are at zero, so the core finds them settled when it sees it.
    always @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            reset_echo <= 1'b0;
        else
            reset_echo <= reset_notice_seen & ~settings_toggle & ~snapshot_toggle;
    end

    // READ DATA
    // The snapshot is read only while no request is pending, because the core may write it
    // while one is.
    reg [15:0] snapshot_half;
    reg  [2:0] threshold_entry;
    reg [15:0] read_data;

    always @(*) begin
        case (address[2:0])
            3'd0:    threshold_entry = thresholds[2:0];
            3'd1:    threshold_entry = thresholds[5:3];
            3'd2:    threshold_entry = thresholds[8:6];
            3'd3:    threshold_entry = thresholds[11:9];
            3'd4:    threshold_entry = thresholds[14:12];
            3'd5:    threshold_entry = thresholds[17:15];
            3'd6:    threshold_entry = thresholds[20:18];
            default: threshold_entry = thresholds[23:21];
        endcase
    end

    always @(*) begin
        case (address[2:0])
            3'd2:    snapshot_half = snapshot[15:0];
            3'd3:    snapshot_half = snapshot[31:16];
            3'd4:    snapshot_half = snapshot[47:32];
            3'd5:    snapshot_half = snapshot[63:48];
            3'd6:    snapshot_half = snapshot[79:64];
            default: snapshot_half = snapshot[95:80];
        endcase
    end

    always @(*) begin
        case (address[4:0])
            5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07:
                read_data = {13'd0, threshold_entry};
            5'h08:
                read_data = {10'd0, limit};
            5'h09:
                read_data = {14'd0, settings_dirty | ~settings_idle, snapshot_pending};
            5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F:
                read_data = snapshot_pending ? 16'd0 : snapshot_half;
            default:
                read_data = 16'd0;
        endcase
    end

    // RING OUTPUT
    always @(posedge clk) begin
        if (!port_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (!ring_in_valid)
                ring_out_data <= 32'd0;
            else if (served)
                ring_out_data <= {write_bit, 1'b1, ring_in_data[29:16], write_bit ? write_data : read_data};
            else
                ring_out_data <= ring_in_data;
        end
    end

endmodule
