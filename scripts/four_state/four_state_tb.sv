// Four-state testbench that resets both domains of the top and watches its control outputs for X and Z.
`timescale 1ns / 1fs

module four_state_tb;

    parameter int CHECK_CYCLES = 4000;              // core cycles watched after the end of the core reset

    localparam real CORE_HALF_NS = 0.4715;
    localparam real RING_HALF_NS = 5.0;
    localparam real RING_PHASE_NS = 3.217;
    localparam int RESET_RING_CYCLES = 20;          // both pins low this long, over the four ring cycles required
    localparam int READY_EDGE = 8;                  // cw_in_ready high by edge m + 8 after a core reset
    localparam int CODEWORDS = 2;
    localparam int BEATS = 144;

    // PINS
    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [11:0]  scan_in = '0;
    wire  [11:0]  scan_out;

    logic         cw_in_valid = 1'b0;
    wire          cw_in_ready;
    logic         cw_in_first = 1'b0;
    logic [127:0] cw_in_data = '0;
    logic [7:0]   cw_in_tag = '0;

    wire          sec_out_valid;
    logic         sec_out_ready = 1'b1;
    wire          sec_out_first;
    wire          sec_out_last;
    wire  [127:0] sec_out_data;
    wire  [7:0]   sec_out_tag;

    wire          sts_out_valid;
    logic         sts_out_ready = 1'b1;
    wire  [7:0]   sts_out_tag;
    wire          sts_out_pass;
    wire  [5:0]   sts_out_iters;

    logic         ring_in_valid = 1'b0;
    logic [31:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire  [31:0]  ring_out_data;

    ldpc_top dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .cw_in_valid    (cw_in_valid),
        .cw_in_ready    (cw_in_ready),
        .cw_in_first    (cw_in_first),
        .cw_in_data     (cw_in_data),
        .cw_in_tag      (cw_in_tag),
        .sec_out_valid  (sec_out_valid),
        .sec_out_ready  (sec_out_ready),
        .sec_out_first  (sec_out_first),
        .sec_out_last   (sec_out_last),
        .sec_out_data   (sec_out_data),
        .sec_out_tag    (sec_out_tag),
        .sts_out_valid  (sts_out_valid),
        .sts_out_ready  (sts_out_ready),
        .sts_out_tag    (sts_out_tag),
        .sts_out_pass   (sts_out_pass),
        .sts_out_iters  (sts_out_iters),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // CLOCKS
    always #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
    end

    // OUTPUTS
    // The first six are control outputs and must be known. The data outputs are watched too, so
    // that the log shows where they are unknown. Core outputs are sampled at falling core edges,
    // ring outputs at falling ring edges.
    localparam int OUTPUTS = 12;
    localparam int CONTROLS = 6;

    wire [OUTPUTS-1:0] unknown_now = {
        (^ring_out_data) === 1'bx,
        (^sts_out_iters) === 1'bx,
        (^sts_out_pass) === 1'bx,
        (^sts_out_tag) === 1'bx,
        (^sec_out_tag) === 1'bx,
        (^sec_out_data) === 1'bx,
        (^ring_out_valid) === 1'bx,
        (^sts_out_valid) === 1'bx,
        (^sec_out_last) === 1'bx,
        (^sec_out_first) === 1'bx,
        (^sec_out_valid) === 1'bx,
        (^cw_in_ready) === 1'bx
    };

    function automatic string output_name(int index);
        case (index)
            0: return "cw_in_ready";
            1: return "sec_out_valid";
            2: return "sec_out_first";
            3: return "sec_out_last";
            4: return "sts_out_valid";
            5: return "ring_out_valid";
            6: return "sec_out_data";
            7: return "sec_out_tag";
            8: return "sts_out_tag";
            9: return "sts_out_pass";
            10: return "sts_out_iters";
            default: return "ring_out_data";
        endcase
    endfunction

    function automatic bit on_ring(int index);
        return index == 5 || index == 11;
    endfunction

    int  samples [OUTPUTS];
    int  unknown [OUTPUTS];
    int  first_unknown [OUTPUTS];
    bit  core_watch = 1'b0;
    bit  ring_watch = 1'b0;
    int  core_cycle = 0;
    int  ring_cycle = 0;

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            samples[i] = 0;
            unknown[i] = 0;
            first_unknown[i] = -1;
        end
    end

    task automatic sample(int index, int cycle);
        samples[index]++;
        if (unknown_now[index]) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = cycle;
                if (index < CONTROLS)
                    $display("UNKNOWN %s at cycle %0d after reset, %0t", output_name(index), cycle, $realtime);
            end
            unknown[index]++;
        end
    endtask

    always @(negedge core_clk) begin
        if (core_watch) begin
            for (int i = 0; i < OUTPUTS; i++)
                if (!on_ring(i))
                    sample(i, core_cycle);
            core_cycle++;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_watch) begin
            for (int i = 0; i < OUTPUTS; i++)
                if (on_ring(i))
                    sample(i, ring_cycle);
            ring_cycle++;
        end
    end

    // TRAFFIC COUNTS
    int sectors = 0;
    int statuses = 0;
    int ring_words = 0;

    always @(posedge ring_clk) begin
        if (ring_watch && ring_out_valid === 1'b1)
            ring_words++;
    end

    always @(posedge core_clk) begin
        if (core_watch && sec_out_valid === 1'b1 && sec_out_ready && sec_out_last === 1'b1)
            sectors++;
        if (core_watch && sts_out_valid === 1'b1 && sts_out_ready)
            statuses++;
    end

    // RESETS
    // Edge m is the first core edge that samples core_rst_n high. The core logic leaves reset
    // after edge m + 2 and the ring logic after its own edge m + 2.
    int ready_edge = -1;

    initial begin
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        fork
            begin
                repeat (3) @(posedge ring_clk);
                ring_watch = 1'b1;
            end
            begin
                for (int edge_count = 0; edge_count <= READY_EDGE + 1000; edge_count++) begin
                    @(posedge core_clk);
                    if (edge_count == 2)
                        core_watch = 1'b1;
                    if (ready_edge < 0 && cw_in_ready === 1'b1)
                        ready_edge = edge_count;
                end
            end
        join_none
    end

    // CODEWORDS
    // All-zero codewords with a first beat and a tag, so that sectors and status words leave.
    initial begin
        wait (core_watch);
        for (int word = 0; word < CODEWORDS; word++) begin
            for (int beat = 0; beat < BEATS; beat++) begin
                @(negedge core_clk);
                cw_in_valid = 1'b1;
                cw_in_first = (beat == 0);
                cw_in_tag = 8'(word + 1);
                @(posedge core_clk);
                while (cw_in_ready !== 1'b1)
                    @(posedge core_clk);
            end
        end
        @(negedge core_clk);
        cw_in_valid = 1'b0;
        cw_in_first = 1'b0;
    end

    // RING READS
    // CTRL and THRESH0, each with ACK clear, a ring cycle apart.
    localparam int RING_READS = 2;

    initial begin
        wait (ring_watch);
        for (int read = 0; read < RING_READS; read++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = {8'h00, read == 0 ? 8'h09 : 8'h00, 16'h0000};
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = '0;
        end
    end

    // SUMMARY
    initial begin
        wait (core_watch);
        repeat (CHECK_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        for (int i = 0; i < OUTPUTS; i++)
            $display("OUTPUT %s %s %s %0d %0d %0d", output_name(i), i < CONTROLS ? "control" : "data",
                     on_ring(i) ? "ring_clk" : "core_clk", samples[i], unknown[i], first_unknown[i]);
        $display("READY %0d %0d", ready_edge, READY_EDGE);
        $display("TRAFFIC %0d %0d %0d %0d %0d", CODEWORDS, sectors, statuses, RING_READS, ring_words);
        $display("DONE");
        $finish;
    end

endmodule
