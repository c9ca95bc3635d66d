// Four-way arbiter with rotating priority
module lpm_round_robin (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] request,
    input  wire       advance,
    output wire [3:0] grant
);

    // Requesters above the last winner go first
    reg  [3:0] mask;
    wire [3:0] masked = request & mask;
    wire [3:0] candidates = (masked != 4'b0000) ? masked : request;

    // Lowest candidate wins
    assign grant = candidates & (~candidates + 4'd1);

    always @(posedge clk) begin
        if (rst) begin
            mask <= 4'b1111;
        end else if (advance && request != 4'b0000) begin
            mask <= ~(grant | (grant - 4'd1));
        end
    end

endmodule
