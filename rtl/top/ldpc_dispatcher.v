// Slot dispatcher posting load targets and granting unloads in completion order.
module ldpc_dispatcher (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        settings_valid,

    input  wire        ev_ld_start,
    input  wire [7:0]  ev_ld_tag,
    input  wire        ev_ul_credit,
    input  wire [3:0]  ev_done_valid,       // engine e in bit e
    input  wire [7:0]  ev_done_slot,        // engine e in bits 2e+1:2e
    input  wire [3:0]  ev_done_pass,
    input  wire [23:0] ev_done_iters,       // engine e in bits 6e+5:6e

    output reg         cmd_ld_valid,
    output reg  [1:0]  cmd_ld_engine,
    output reg  [1:0]  cmd_ld_slot,

    output reg         cmd_ul_valid,        // to the front end
    output reg  [3:0]  cmd_ul_engine_valid, // bit e to engine e
    output reg  [1:0]  cmd_ul_engine,
    output reg  [1:0]  cmd_ul_slot,
    output reg  [7:0]  cmd_ul_tag,
    output reg         cmd_ul_pass,
    output reg  [5:0]  cmd_ul_iters
);

    // EVENT CAPTURE
    reg        load_started;
    reg  [7:0] load_tag;
    reg        credit_returned;
    reg  [3:0] done_valid;
    reg  [7:0] done_slot;
    reg  [3:0] done_pass;
    reg [23:0] done_iters;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_started <= 1'b0;
            credit_returned <= 1'b0;
            done_valid <= 4'b0000;
        end else begin
            load_started <= ev_ld_start;
            credit_returned <= ev_ul_credit;
            done_valid <= ev_done_valid;
        end
    end

    always @(posedge clk) begin
        load_tag <= ev_ld_tag;
        done_slot <= ev_done_slot;
        done_pass <= ev_done_pass;
        done_iters <= ev_done_iters;
    end

    // SLOT STATE
    reg [15:0] busy;        // loading or decoding
    reg [15:0] queued;      // stopped, unload not granted yet
    reg        posted;
    reg  [1:0] next_engine;
    reg        credit;

    wire [3:0]  target;
    wire [15:0] start_hit;
    wire [15:0] done_hit;
    wire [15:0] grant_hit;
    wire        queue_empty;
    wire [3:0]  head;
    reg  [3:0]  next_grant;     // queue head, registered
    reg         next_ready;
    wire        grant;

    // The posted target stays in the command register until the load starts.
    assign target = {cmd_ld_engine, cmd_ld_slot};
    assign start_hit = load_started ? (16'd1 << target) : 16'd0;

    genvar e;
    genvar s;

    generate
        for (e = 0; e < 4; e = e + 1) begin : hit
            assign done_hit[4 * e +: 4] = done_valid[e] ? (4'd1 << done_slot[2 * e +: 2]) : 4'd0;
        end
    endgenerate

    assign grant_hit = grant ? (16'd1 << next_grant) : 16'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 16'd0;
            queued <= 16'd0;
        end else begin
            busy <= (busy | start_hit) & ~done_hit;
            queued <= (queued | done_hit) & ~grant_hit;
        end
    end

    // TAGS AND STOP RECORDS
    // Both are written rarely, so each slot's registers sit behind their own clock gates.
    wire [239:0] slot_record;

    generate
        for (s = 0; s < 16; s = s + 1) begin : slot
            wire       tag_clk;
            wire       record_clk;
            reg  [7:0] tag;
            reg [14:0] record;      // {tag, pass, iters} at the stop

            ldpc_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (start_hit[s]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            ldpc_clock_gate u_record_gate (
                .clk         (clk),
                .enable      (done_hit[s]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge tag_clk) begin
                tag <= load_tag;
            end

            // The record keeps the tag, because the slot may be loaded again before its unload.
            always @(posedge record_clk) begin
                record <= {tag, done_pass[s / 4], done_iters[6 * (s / 4) +: 6]};
            end

            assign slot_record[15 * s +: 15] = record;
        end
    endgenerate

    // LOAD TARGET
    // Slots with no unload pending are preferred, and the engines take turns.
    wire [15:0] idle;
    wire [15:0] candidate;
    wire [3:0]  engine_has;
    wire [5:0]  engine_has_twice;
    wire [2:0]  rotated;        // engines from next_engine on, the last one implied
    wire [1:0]  step;
    wire [1:0]  pick_engine;
    wire [2:0]  pick_slots;     // slots 0 to 2, slot 3 implied
    wire [1:0]  pick_slot;
    wire        post;

    assign idle = ~busy & ~queued;
    assign candidate = (|idle) ? idle : ~busy;

    assign engine_has[0] = |candidate[3:0];
    assign engine_has[1] = |candidate[7:4];
    assign engine_has[2] = |candidate[11:8];
    assign engine_has[3] = |candidate[15:12];

    assign engine_has_twice = {engine_has[1:0], engine_has};
    assign rotated = engine_has_twice[{1'b0, next_engine} +: 3];
    assign step = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
    assign pick_engine = next_engine + step;

    assign pick_slots = candidate[4 * pick_engine +: 3];
    assign pick_slot = pick_slots[0] ? 2'd0 : pick_slots[1] ? 2'd1 : pick_slots[2] ? 2'd2 : 2'd3;

    assign post = ~posted & settings_valid & (|candidate);

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_ld_valid <= 1'b0;
            posted <= 1'b0;
            next_engine <= 2'd0;
        end else begin
            cmd_ld_valid <= post;
            posted <= post | (posted & ~load_started);
            if (post)
                next_engine <= pick_engine + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (post) begin
            cmd_ld_engine <= pick_engine;
            cmd_ld_slot <= pick_slot;
        end
    end

    // UNLOAD GRANT
    // The queue head is registered, so the queue read and the record read fall in different
    // cycles. A new head is ready one cycle after a push or pop, well inside the credit round trip.
    ldpc_done_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (done_valid),
        .push_slot (done_slot),
        .pop       (grant),
        .empty     (queue_empty),
        .head      (head)
    );

    assign grant = credit & next_ready;

    always @(posedge clk) begin
        next_grant <= head;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_ready <= 1'b0;
            credit <= 1'b1;
            cmd_ul_valid <= 1'b0;
            cmd_ul_engine_valid <= 4'b0000;
        end else begin
            next_ready <= ~queue_empty & ~grant;
            credit <= (credit & ~grant) | credit_returned;
            cmd_ul_valid <= grant;
            cmd_ul_engine_valid <= grant ? (4'd1 << next_grant[3:2]) : 4'b0000;
        end
    end

    always @(posedge clk) begin
        cmd_ul_engine <= next_grant[3:2];
        cmd_ul_slot <= next_grant[1:0];
        {cmd_ul_tag, cmd_ul_pass, cmd_ul_iters} <= slot_record[15 * next_grant +: 15];
    end

endmodule
