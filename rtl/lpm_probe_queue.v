// Group ready queue between the hash and the arbiter
module lpm_probe_queue #(
    parameter WIDTH = 121,
    parameter EARLY_WIDTH = 16
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         test_enable,
    input  wire                         push,
    input  wire [WIDTH-1:0]             push_data,
    input  wire                         pop,
    output wire                         head_valid,
    output wire [WIDTH-EARLY_WIDTH-1:0] head_data,
    output wire [EARLY_WIDTH-1:0]       head_early,
    output wire [1:0]                   count
);

    localparam DEPTH = 3;

    reg [DEPTH-1:0] write_slot;
    reg [DEPTH-1:0] read_slot;
    reg [1:0]       count_q;
    wire [WIDTH*DEPTH-1:0] entries;

    // Entries, clock gated, with no reset
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire            entry_clk;
            reg [WIDTH-1:0] entry;

            lpm_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & write_slot[i]),
                .reset       (rst),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign entries[WIDTH*i +: WIDTH] = entry;
        end
    endgenerate

    // Head
    reg [WIDTH-EARLY_WIDTH-1:0] head;
    integer j;
    always @(*) begin
        head = {(WIDTH-EARLY_WIDTH){1'b0}};
        for (j = 0; j < DEPTH; j = j + 1)
            head = head | (entries[WIDTH*j +: WIDTH-EARLY_WIDTH] & {(WIDTH-EARLY_WIDTH){read_slot[j]}});
    end

    wire taken = pop & head_valid;

    // The top EARLY_WIDTH bits of the head are copied into their own register,
    // so that the arbiter reads them without the slot multiplexer in its path
    wire [DEPTH-1:0] second_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    reg  [EARLY_WIDTH-1:0] second_early;
    reg  [EARLY_WIDTH-1:0] head_early_q;
    integer f;
    always @(*) begin
        second_early = {EARLY_WIDTH{1'b0}};
        for (f = 0; f < DEPTH; f = f + 1)
            second_early = second_early | (entries[WIDTH*f + WIDTH - EARLY_WIDTH +: EARLY_WIDTH] & {EARLY_WIDTH{second_slot[f]}});
    end

    always @(posedge clk) begin
        if (taken & (count_q > 2'd1))
            head_early_q <= second_early;
        else if (taken | (count_q == 2'd0))
            head_early_q <= push_data[WIDTH-1 -: EARLY_WIDTH];
    end

    // One-hot slot pointers and count
    always @(posedge clk) begin
        if (rst) begin
            write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
            count_q <= 2'd0;
        end else begin
            if (push)
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            if (taken)
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
            count_q <= count_q + {1'b0, push} - {1'b0, taken};
        end
    end

    assign head_valid = count_q != 2'd0;
    assign head_data = head;
    assign head_early = head_early_q;
    assign count = count_q;

endmodule
