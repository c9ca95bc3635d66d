// Probe lane register, broadcast word and per-tile placement
module lpm_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        grant,
    input  wire [76:0] word,
    input  wire [5:0]  context_id,
    input  wire [1:0]  tile_a,
    input  wire [1:0]  bank_a,
    input  wire [7:0]  row_a,
    input  wire [1:0]  tile_b,
    input  wire [1:0]  bank_b,
    input  wire [7:0]  row_b,
    output wire [76:0] lane_word,
    output wire [5:0]  lane_context,
    output wire [3:0]  lane_valid,
    output wire [7:0]  lane_bank,
    output wire [31:0] lane_row
);

    reg [76:0] word_q;
    reg [5:0]  context_q;
    reg [3:0]  valid_q;
    reg [7:0]  bank_q;
    reg [31:0] row_q;

    // Broadcast bits follow the queue head, and only valid_q marks a probe
    always @(posedge clk) begin
        word_q <= word;
        context_q <= context_id;
    end

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tile
            wire holds_a = tile_a == t;
            wire holds_b = tile_b == t;

            always @(posedge clk) begin
                bank_q[2*t +: 2] <= holds_a ? bank_a : bank_b;
                row_q[8*t +: 8] <= holds_a ? row_a : row_b;
            end

            always @(posedge clk) begin
                if (rst)
                    valid_q[t] <= 1'b0;
                else
                    valid_q[t] <= grant & (holds_a | holds_b);
            end
        end
    endgenerate

    assign lane_word = word_q;
    assign lane_context = context_q;
    assign lane_valid = valid_q;
    assign lane_bank = bank_q;
    assign lane_row = row_q;

endmodule
