// One lookup context. It is free, ready for a step, issuing its next probe,
// waiting for both responses of that probe, or finished and waiting for the
// done port. A response that hits an entry with a best match overwrites the
// context's best match at once, so the probe tally only counts responses and
// hits. Instead of lo and hi we keep the two lengths that can follow the
// current probe, since each length is probed at exactly one (lo, hi).
module lpm_context (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_enable,
    input  wire          alloc,
    input  wire [83:0]   alloc_key,
    input  wire [15:0]   match,
    input  wire [15:0]   resp_hit,
    input  wire [15:0]   resp_bm_valid,
    input  wire [191:0]  resp_bm_index,
    input  wire [111:0]  resp_bm_len,
    input  wire          step_pick,
    input  wire          issue,
    input  wire [6:0]    issue_next_hit,
    input  wire [6:0]    issue_next_miss,
    input  wire          done_pick,
    output wire          free,
    output wire          ready,
    output wire          step_bypass,
    output wire          finished,
    output wire [6:0]    next_length,
    output wire [83:0]   key,
    output wire          best_valid,
    output wire [11:0]   best_index,
    output wire [6:0]    best_length
);

    // First probe at (1 + 64) / 2
    localparam [6:0] FIRST_LENGTH = 7'd32;

    reg         ready_q;
    reg         issuing_q;
    reg         waiting_q;
    reg         finished_q;
    reg         one_back_q;
    reg         hit_q;
    reg  [6:0]  next_hit_q;
    reg  [6:0]  next_miss_q;
    reg         best_valid_q;
    reg  [83:0] key_q;
    reg  [11:0] best_index_q;
    reg  [6:0]  best_length_q;

    // Responses of the current probe
    wire [15:0] arrived = match & {16{waiting_q}};
    wire [3:0]  tile_arrived;
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tile
            assign tile_arrived[t] = |arrived[4*t +: 4];
        end
    endgenerate

    // The two candidates lie in different tiles, so answers from two tiles
    // in one cycle complete the probe
    wire arrived_one = |tile_arrived;
    wire arrived_two = (tile_arrived[0] & (tile_arrived[1] | tile_arrived[2] | tile_arrived[3]))
                     | (tile_arrived[1] & (tile_arrived[2] | tile_arrived[3]))
                     | (tile_arrived[2] & tile_arrived[3]);
    wire complete = arrived_two | (one_back_q & arrived_one);

    wire [15:0] hits = arrived & resp_hit;
    wire        hit_total = hit_q | (|hits);
    wire        leaf_hit = next_hit_q == 7'd0;
    wire        leaf_miss = next_miss_q == 7'd0;
    wire        finish = complete & (hit_total ? leaf_hit : leaf_miss);

    // Best match write, lowest tile first if two copies of an entry hit
    wire [15:0] best_hits = hits & resp_bm_valid;
    wire [3:0]  tile_best;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tile_best_any
            assign tile_best[t] = |best_hits[4*t +: 4];
        end
    endgenerate
    wire [3:0] tile_lower = {tile_best[2] | tile_best[1] | tile_best[0], tile_best[1] | tile_best[0], tile_best[0], 1'b0};
    wire [3:0] tile_take = tile_best & ~tile_lower;
    wire       best_write = |tile_best;

    reg [11:0] index_in;
    reg [6:0]  length_in;
    integer k;
    always @(*) begin
        index_in = 12'd0;
        length_in = 7'd0;
        for (k = 0; k < 16; k = k + 1) begin
            if (best_hits[k] & tile_take[k/4]) begin
                index_in = index_in | resp_bm_index[12*k +: 12];
                length_in = length_in | resp_bm_len[7*k +: 7];
            end
        end
    end

    // State
    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            issuing_q <= 1'b0;
            waiting_q <= 1'b0;
            finished_q <= 1'b0;
        end else begin
            ready_q <= (alloc | ready_q | (complete & ~finish)) & ~step_pick;
            issuing_q <= step_pick | (issuing_q & ~issue);
            waiting_q <= (issuing_q & issue) | (waiting_q & ~complete);
            finished_q <= finish | (finished_q & ~done_pick);
        end
    end

    // Tally and next lengths
    always @(posedge clk) begin
        if (rst) begin
            one_back_q <= 1'b0;
            hit_q <= 1'b0;
            next_hit_q <= 7'd0;
            next_miss_q <= 7'd0;
            best_valid_q <= 1'b0;
        end else begin
            one_back_q <= (one_back_q | arrived_one) & ~complete;
            if (alloc | issue)
                hit_q <= 1'b0;
            else
                hit_q <= hit_total;
            if (alloc) begin
                next_hit_q <= FIRST_LENGTH;
                next_miss_q <= FIRST_LENGTH;
            end else if (issue) begin
                next_hit_q <= issue_next_hit;
                next_miss_q <= issue_next_miss;
            end
            best_valid_q <= ~alloc & (best_valid_q | best_write);
        end
    end

    // Key and best match storage, clock gated, with no reset
    wire key_clk;
    wire best_clk;

    lpm_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (alloc),
        .reset       (rst),
        .test_enable (test_enable),
        .gated_clk   (key_clk)
    );

    lpm_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (best_write),
        .reset       (rst),
        .test_enable (test_enable),
        .gated_clk   (best_clk)
    );

    always @(posedge key_clk) begin
        key_q <= alloc_key;
    end

    always @(posedge best_clk) begin
        best_index_q <= index_in;
        best_length_q <= length_in;
    end

    assign free = ~(ready_q | issuing_q | waiting_q | finished_q);
    assign ready = ready_q;
    assign step_bypass = alloc | (complete & ~finish);
    assign finished = finished_q;
    assign next_length = alloc ? FIRST_LENGTH : hit_total ? next_hit_q : next_miss_q;
    assign key = key_q;
    assign best_valid = best_valid_q;
    assign best_index = best_index_q;
    assign best_length = best_length_q;

endmodule
