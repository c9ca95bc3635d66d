// Two-flop synchronizer for one level
module lpm_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    // No reset on purpose. A reset of the receiving domain alone must not
    // show a false level from the other domain, so the stages keep
    // following the source through it.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
