// Round-robin picker with a same-cycle bypass
module lpm_ready_picker #(
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             enable,
    input  wire [WIDTH-1:0] waiting,
    input  wire [WIDTH-1:0] bypass,
    output wire [WIDTH-1:0] pick,
    output wire             picked
);

    // Registered requests go round-robin. A bypass request is taken, lowest
    // first, only when nothing waits, so it never passes a waiting one.
    function automatic [WIDTH-1:0] lowest(input [WIDTH-1:0] request);
        reg [WIDTH-1:0] below;
        integer i;
        begin
            below = {WIDTH{1'b0}};
            for (i = 1; i < WIDTH; i = i + 1)
                below[i] = below[i-1] | request[i-1];
            lowest = request & ~below;
        end
    endfunction

    reg  [WIDTH-1:0] after_last;

    wire [WIDTH-1:0] waiting_after = waiting & after_last;
    wire             any_after = |waiting_after;
    wire             any_waiting = |waiting;
    wire [WIDTH-1:0] waiting_pick = lowest(any_after ? waiting_after : waiting);
    wire [WIDTH-1:0] bypass_pick = lowest(bypass);

    assign pick = !enable ? {WIDTH{1'b0}} : any_waiting ? waiting_pick : bypass_pick;
    assign picked = enable & (any_waiting | (|bypass));

    // Pointer moves past the waiting request just taken
    wire [WIDTH-1:0] pick_and_above = ~(waiting_pick - 1'b1);

    always @(posedge clk) begin
        if (rst)
            after_last <= {WIDTH{1'b0}};
        else if (enable & any_waiting)
            after_last <= pick_and_above & ~waiting_pick;
    end

endmodule
