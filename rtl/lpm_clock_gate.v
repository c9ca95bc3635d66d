// Clock gate wrapper around the kit's integrated clock gate
module lpm_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire test_enable,
    output wire gated_clk
);

    // Reset opens the gate so that gated registers still see their
    // synchronous reset, which they would otherwise miss while idle.
    wire open_gate = enable | reset;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
