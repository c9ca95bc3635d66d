// Lane arbiter. It keeps an exact model of each of the 16 bank queues for the
// cycle in which this cycle's grants reach the tiles (loop cycle 3), and
// grants a lane only if both banks of its probe have room. Lanes are taken in
// an order that rotates every cycle, and each grant counts against the room
// left for the lanes after it. No credit returns from the tiles.
module lpm_arbiter #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  request,
    input  wire [63:0] request_banks,
    input  wire [15:0] bank_hold,
    output wire [3:0]  grant,
    output wire [15:0] bank_idle
);

    // Queue rule: a bank reads one request every cycle in which its queue or
    // its input holds one, so with a arrivals a queue of fill entries becomes
    // max(fill + a - 1, 0), and the arrivals fit while fill + a - 1 <=
    // QUEUE_DEPTH. One arrival always fits. fill is kept as a thermometer code
    // (bit j set for more than j entries), and each lane asks for the two
    // banks set in its 16-bit vector.
    localparam D = QUEUE_DEPTH;

    reg [D-1:0] fill [0:15];
    reg [1:0]   first;
    reg [15:0]  hold_q;
    reg [15:0]  idle_q;

    // fill >= level
    function automatic at_least(input [D-1:0] level_code, input integer level);
        begin
            if (level <= 0)
                at_least = 1'b1;
            else if (level > D)
                at_least = 1'b0;
            else
                at_least = level_code[level-1];
        end
    endfunction

    // Room for a second, third and fourth arrival
    reg [15:0] room2;
    reg [15:0] room3;
    reg [15:0] room4;
    integer b;
    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            room2[b] = ~at_least(fill[b], D);
            room3[b] = ~at_least(fill[b], D - 1);
            room4[b] = ~at_least(fill[b], D - 2);
        end
    end

    // Requests in rotated order
    reg [3:0]  order_request;
    reg [15:0] order_banks [0:3];
    reg [1:0]  order_lane;
    integer p;
    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            order_lane = first + p[1:0];
            order_request[p] = request[order_lane];
            order_banks[p] = request_banks[16*order_lane +: 16];
        end
    end

    // Grants in order, against the room left
    reg [3:0]  order_grant;
    reg [15:0] used1;
    reg [15:0] used2;
    reg [15:0] used3;
    reg [15:0] blocked;
    integer q;
    always @(*) begin
        used1 = 16'd0;
        used2 = 16'd0;
        used3 = 16'd0;
        for (q = 0; q < 4; q = q + 1) begin
            blocked = hold_q | (used1 & ~room2) | (used2 & ~room3) | (used3 & ~room4);
            order_grant[q] = order_request[q] & ~|(order_banks[q] & blocked);
            if (order_grant[q]) begin
                used3 = used3 | (used2 & order_banks[q]);
                used2 = used2 | (used1 & order_banks[q]);
                used1 = used1 | order_banks[q];
            end
        end
    end

    reg [3:0] lane_grant;
    reg [1:0] lane_position;
    integer l;
    always @(*) begin
        for (l = 0; l < 4; l = l + 1) begin
            lane_position = l[1:0] - first;
            lane_grant[l] = order_grant[lane_position];
        end
    end

    // Queue model update, with the arrivals at each bank as a thermometer
    // code (at least one, two, three, four)
    integer m;
    integer lane;
    integer level;
    reg [3:0]   lane_arrives;
    reg [3:0]   arrivals;
    reg [D-1:0] fill_next [0:15];
    always @(*) begin
        for (m = 0; m < 16; m = m + 1) begin
            for (lane = 0; lane < 4; lane = lane + 1)
                lane_arrives[lane] = lane_grant[lane] & request_banks[16*lane + m];
            arrivals[0] = |lane_arrives;
            arrivals[1] = (lane_arrives[0] & (lane_arrives[1] | lane_arrives[2] | lane_arrives[3]))
                        | (lane_arrives[1] & (lane_arrives[2] | lane_arrives[3]))
                        | (lane_arrives[2] & lane_arrives[3]);
            arrivals[2] = (lane_arrives[0] & lane_arrives[1] & (lane_arrives[2] | lane_arrives[3]))
                        | (lane_arrives[2] & lane_arrives[3] & (lane_arrives[0] | lane_arrives[1]));
            arrivals[3] = &lane_arrives;
            for (level = 1; level <= D; level = level + 1)
                fill_next[m][level-1] = at_least(fill[m], level + 1)
                                      | (arrivals[0] & at_least(fill[m], level))
                                      | (arrivals[1] & at_least(fill[m], level - 1))
                                      | (arrivals[2] & at_least(fill[m], level - 2))
                                      | (arrivals[3] & at_least(fill[m], level - 3));
        end
    end

    integer n;
    always @(posedge clk) begin
        if (rst) begin
            for (n = 0; n < 16; n = n + 1)
                fill[n] <= {D{1'b0}};
            first <= 2'd0;
            hold_q <= 16'd0;
            idle_q <= 16'd0;
        end else begin
            for (n = 0; n < 16; n = n + 1)
                fill[n] <= fill_next[n];
            first <= first + 2'd1;
            // Holds are registered before use, which keeps the register block
            // out of the grant path and delays a hold by one cycle
            hold_q <= bank_hold;
            // A held bank with an empty modelled queue has read its last
            // probe before a table operation sent now can reach the tile
            for (n = 0; n < 16; n = n + 1)
                idle_q[n] <= bank_hold[n] & hold_q[n] & ~fill[n][0];
        end
    end

    assign grant = lane_grant;
    assign bank_idle = idle_q;

endmodule
