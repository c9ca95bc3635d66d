// Simulation model of the kit's ICGx1_ASAP7_75t_L clock gate, written by the project

// The kit ships Verilog models for its RVT cells only, and the RTL uses the
// LVT gate. The enable is held in a latch that is open while the clock is
// low, as in the cell, so the gated clock never shows a partial pulse.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
