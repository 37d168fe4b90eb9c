// Unload grants, the status output and the grant credit.
module ldpc_frontend_grant (
    input  wire       core_clk,
    input  wire       reset_n,
    input  wire       cmd_ul_valid,
    input  wire [1:0] cmd_ul_engine,
    input  wire [7:0] cmd_ul_tag,
    input  wire       cmd_ul_pass,
    input  wire [5:0] cmd_ul_iters,
    output reg        ev_ul_credit,
    output reg        sts_out_valid,
    input  wire       sts_out_ready,
    output reg  [7:0] sts_out_tag,
    output reg        sts_out_pass,
    output reg  [5:0] sts_out_iters,
    output reg        grant_valid,
    output reg  [1:0] grant_engine,
    output wire [7:0] sector_tag,
    input  wire       unload_received,
    input  wire       sector_end
);

    // GRANT CAPTURE

    reg [7:0] grant_tag;
    reg       grant_pass;
    reg [5:0] grant_iters;

    always @(posedge core_clk) begin
        grant_engine <= cmd_ul_engine;
        grant_tag    <= cmd_ul_tag;
        grant_pass   <= cmd_ul_pass;
        grant_iters  <= cmd_ul_iters;
    end

    always @(posedge core_clk) begin
        if (!reset_n)
            grant_valid <= 1'b0;
        else
            grant_valid <= cmd_ul_valid;
    end

    // GRANT QUEUE

    // An entry is freed once both its status word and the last beat of its sector have left.
    reg [14:0] entry [0:3];     // {tag, pass, iters}
    reg [2:0]  write_pointer;
    reg [2:0]  status_pointer;
    reg [2:0]  sector_pointer;

    wire [2:0] status_used;
    wire [2:0] sector_used;
    wire       queue_room;

    assign status_used = write_pointer - status_pointer;
    assign sector_used = write_pointer - sector_pointer;
    assign queue_room  = (status_used != 3'd4) && (sector_used != 3'd4);
    assign sector_tag  = entry[sector_pointer[1:0]][14:7];

    always @(posedge core_clk) begin
        if (grant_valid)
            entry[write_pointer[1:0]] <= {grant_tag, grant_pass, grant_iters};
    end

    // STATUS OUTPUT

    wire status_load;

    // sts_out_ready drives the advance directly, as on the sector output.
    assign status_load = (!sts_out_valid || sts_out_ready) && (status_pointer != write_pointer);

    always @(posedge core_clk) begin
        if (status_load)
            {sts_out_tag, sts_out_pass, sts_out_iters} <= entry[status_pointer[1:0]];
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            write_pointer  <= 3'd0;
            status_pointer <= 3'd0;
            sector_pointer <= 3'd0;
            sts_out_valid  <= 1'b0;
        end else begin
            if (grant_valid)
                write_pointer <= write_pointer + 3'd1;
            if (status_load)
                status_pointer <= status_pointer + 3'd1;
            if (sector_end)
                sector_pointer <= sector_pointer + 3'd1;
            sts_out_valid <= status_load || (sts_out_valid && !sts_out_ready);
        end
    end

    // GRANT CREDIT

    // The dispatcher leaves reset holding one credit, so only a finished unload returns one.
    reg  credit_due;

    wire credit_owed;

    assign credit_owed = unload_received || credit_due;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            credit_due   <= 1'b0;
            ev_ul_credit <= 1'b0;
        end else begin
            ev_ul_credit <= credit_owed && queue_room;
            credit_due   <= credit_owed && !queue_room;
        end
    end

endmodule
