// Queue of stopped slots in completion order, taking up to four entries a cycle.
module ldpc_done_queue (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [3:0] push,         // engine e reports a slot
    input  wire [7:0] push_slot,    // engine e's slot in bits 2e+1:2e
    input  wire       pop,

    output wire       empty,
    output wire [3:0] head          // {engine, slot}
);

    // A slot is queued at most once, because it cannot stop again before its unload ends, so
    // the 16 entries never overflow.
    reg [3:0] entry [0:15];
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;

    // PLACES OF THIS CYCLE'S ENTRIES
    wire [1:0] offset1;
    wire [1:0] offset2;
    wire [1:0] offset3;
    wire [2:0] push_count;
    wire [3:0] place0;
    wire [3:0] place1;
    wire [3:0] place2;
    wire [3:0] place3;

    assign offset1 = {1'b0, push[0]};
    assign offset2 = offset1 + {1'b0, push[1]};
    assign offset3 = offset2 + {1'b0, push[2]};
    assign push_count = {1'b0, offset3} + {2'b00, push[3]};

    assign place0 = write_pointer[3:0];
    assign place1 = write_pointer[3:0] + {2'b00, offset1};
    assign place2 = write_pointer[3:0] + {2'b00, offset2};
    assign place3 = write_pointer[3:0] + {2'b00, offset3};

    // ENTRIES
    genvar n;

    generate
        for (n = 0; n < 16; n = n + 1) begin : slot_entry
            localparam [3:0] INDEX = n;

            always @(posedge clk) begin
                if (push[0] && place0 == INDEX)
                    entry[n] <= {2'd0, push_slot[1:0]};
                else if (push[1] && place1 == INDEX)
                    entry[n] <= {2'd1, push_slot[3:2]};
                else if (push[2] && place2 == INDEX)
                    entry[n] <= {2'd2, push_slot[5:4]};
                else if (push[3] && place3 == INDEX)
                    entry[n] <= {2'd3, push_slot[7:6]};
            end
        end
    endgenerate

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {2'b00, push_count};
            read_pointer <= read_pointer + {4'd0, pop};
        end
    end

    assign empty = write_pointer == read_pointer;
    assign head = entry[read_pointer[3:0]];

endmodule
