// Reset synchronizer, two stages, for assertion and release alike
module lpm_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    // No asynchronous clear. A reset pin that cleared these stages at once
    // would let everything behind them change between clock edges, where a
    // neighbour that is not being reset may be sampling it.
    reg [1:0] stages;

    always @(posedge clk) begin
        stages <= {stages[0], reset_in_n};
    end

    assign reset_out_n = stages[1];

endmodule
