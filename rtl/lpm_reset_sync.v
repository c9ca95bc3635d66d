// Reset synchronizer, asserted asynchronously and released on the clock
module lpm_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    assign reset_out_n = stages[1];

endmodule
