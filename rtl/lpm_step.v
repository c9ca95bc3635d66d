// Search lengths that follow a probe
module lpm_step (
    input  wire [6:0] length,
    output wire [6:0] next_hit,
    output wire [6:0] next_miss
);

    // The search over lengths 1 to 64 probes mid = (lo + hi) / 2, moves lo
    // to mid + 1 on a hit and hi to mid - 1 on a miss, and ends when lo > hi.
    // Every length is probed at exactly one (lo, hi), so the length alone
    // gives the next probe. A next length of 0 means the search has ended.
    function automatic [128*7-1:0] next_lengths(input hit);
        integer length_index;
        integer depth;
        integer lo;
        integer hi;
        integer mid;
        begin
            next_lengths = {128*7{1'b0}};
            for (length_index = 1; length_index <= 64; length_index = length_index + 1) begin
                lo = 1;
                hi = 64;
                for (depth = 0; depth < 7; depth = depth + 1) begin
                    mid = (lo + hi) / 2;
                    if (length_index > mid)
                        lo = mid + 1;
                    else if (length_index < mid)
                        hi = mid - 1;
                end
                if (hit)
                    lo = length_index + 1;
                else
                    hi = length_index - 1;
                mid = (lo + hi) / 2;
                if (lo <= hi)
                    next_lengths[7*length_index +: 7] = mid[6:0];
            end
        end
    endfunction

    localparam [128*7-1:0] HIT_TABLE = next_lengths(1'b1);
    localparam [128*7-1:0] MISS_TABLE = next_lengths(1'b0);

    assign next_hit = HIT_TABLE[7*length +: 7];
    assign next_miss = MISS_TABLE[7*length +: 7];

endmodule
