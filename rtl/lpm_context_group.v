// One lane group of lookup contexts, with its own step, hash and done port.
// A new key, or a context whose probe has both responses, asks the step
// picker, which takes one a cycle into the step register (loop cycle 6). In
// loop cycle 7 we mask and hash that context's key at its next length and
// write the probe into the ready queue, from which the arbiter issues it.
module lpm_context_group #(
    parameter [1:0] GROUP = 2'd0,
    parameter       CONTEXTS = 12
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_enable,
    input  wire          alloc,
    input  wire [83:0]   alloc_key,
    output wire          has_free,
    input  wire [15:0]   resp_valid,
    input  wire [95:0]   resp_ctx,
    input  wire [15:0]   resp_hit,
    input  wire [15:0]   resp_bm_valid,
    input  wire [191:0]  resp_bm_index,
    input  wire [111:0]  resp_bm_len,
    output wire          probe_valid,
    output wire [15:0]   probe_banks,
    output wire [76:0]   probe_word,
    output wire [5:0]    probe_context,
    output wire [1:0]    probe_tile_a,
    output wire [1:0]    probe_bank_a,
    output wire [7:0]    probe_row_a,
    output wire [1:0]    probe_tile_b,
    output wire [1:0]    probe_bank_b,
    output wire [7:0]    probe_row_b,
    input  wire          probe_grant,
    output wire          done_valid,
    input  wire          done_ready,
    output wire [7:0]    done_tag,
    output wire          done_hit,
    output wire [6:0]    done_len,
    output wire [11:0]   done_index,
    output wire          busy,
    output wire [CONTEXTS-1:0] context_busy,
    output wire [CONTEXTS-1:0] context_done
);

    // Responses for this group
    wire [16*CONTEXTS-1:0] match;
    genvar c;
    genvar r;
    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : context_match
            localparam [3:0] INDEX = c;
            for (r = 0; r < 16; r = r + 1) begin : response
                assign match[16*c + r] = resp_valid[r] & (resp_ctx[6*r +: 6] == {GROUP, INDEX});
            end
        end
    endgenerate

    // Contexts
    wire [CONTEXTS-1:0] alloc_pick;
    wire [CONTEXTS-1:0] step_pick;
    wire [CONTEXTS-1:0] issue;
    wire [CONTEXTS-1:0] done_pick;
    wire [CONTEXTS-1:0] free;
    wire [CONTEXTS-1:0] ready;
    wire [CONTEXTS-1:0] step_bypass;
    wire [CONTEXTS-1:0] finished;
    wire [7*CONTEXTS-1:0]  next_length;
    wire [84*CONTEXTS-1:0] key;
    wire [CONTEXTS-1:0]    best_valid;
    wire [12*CONTEXTS-1:0] best_index;
    wire [7*CONTEXTS-1:0]  best_length;
    wire [6:0] issue_next_hit;
    wire [6:0] issue_next_miss;

    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : slot
            lpm_context u_context (
                .clk             (clk),
                .rst             (rst),
                .test_enable     (test_enable),
                .alloc           (alloc_pick[c]),
                .alloc_key       (alloc_key),
                .match           (match[16*c +: 16]),
                .resp_hit        (resp_hit),
                .resp_bm_valid   (resp_bm_valid),
                .resp_bm_index   (resp_bm_index),
                .resp_bm_len     (resp_bm_len),
                .step_pick       (step_pick[c]),
                .issue           (issue[c]),
                .issue_next_hit  (issue_next_hit),
                .issue_next_miss (issue_next_miss),
                .done_pick       (done_pick[c]),
                .free            (free[c]),
                .ready           (ready[c]),
                .step_bypass     (step_bypass[c]),
                .finished        (finished[c]),
                .next_length     (next_length[7*c +: 7]),
                .key             (key[84*c +: 84]),
                .best_valid      (best_valid[c]),
                .best_index      (best_index[12*c +: 12]),
                .best_length     (best_length[7*c +: 7])
            );
        end
    endgenerate

    // Allocation to the lowest free context
    wire [CONTEXTS-1:0] free_below;
    assign free_below[0] = 1'b0;
    generate
        for (c = 1; c < CONTEXTS; c = c + 1) begin : free_scan
            assign free_below[c] = free_below[c-1] | free[c-1];
        end
    endgenerate
    assign alloc_pick = free & ~free_below & {CONTEXTS{alloc}};
    assign has_free = |free;

    // Step picker. It counts the step register against the three queue
    // entries but not this cycle's grant, which keeps the arbiter out of its
    // path and still allows one step a cycle.
    reg                 step_valid_q;
    reg  [CONTEXTS-1:0] step_pick_q;
    wire [1:0]          queue_count;
    wire                step_room = ({1'b0, queue_count} + {2'd0, step_valid_q}) <= 3'd2;
    wire                step_picked;

    lpm_ready_picker #(
        .WIDTH (CONTEXTS)
    ) u_step_picker (
        .clk     (clk),
        .rst     (rst),
        .enable  (step_room),
        .waiting (ready),
        .bypass  (step_bypass),
        .pick    (step_pick),
        .picked  (step_picked)
    );

    always @(posedge clk) begin
        if (rst)
            step_valid_q <= 1'b0;
        else
            step_valid_q <= step_picked;
    end

    // The picked context's next length goes into the step register, so that
    // loop cycle 7 starts with the mask decode
    reg [6:0] pick_length;
    integer s;
    always @(*) begin
        pick_length = 7'd0;
        for (s = 0; s < CONTEXTS; s = s + 1)
            pick_length = pick_length | (next_length[7*s +: 7] & {7{step_pick[s]}});
    end

    reg [6:0] step_length;
    always @(posedge clk) begin
        step_pick_q <= step_pick;
        step_length <= pick_length;
    end

    // Loop cycle 7: key word and hashes
    reg [83:0] step_key;
    reg [3:0]  step_index;
    integer m;
    always @(*) begin
        step_key = 84'd0;
        step_index = 4'd0;
        for (m = 0; m < CONTEXTS; m = m + 1) begin
            step_key = step_key | (key[84*m +: 84] & {84{step_pick_q[m]}});
            step_index = step_index | (m[3:0] & {4{step_pick_q[m]}});
        end
    end

    assign issue = step_pick_q & {CONTEXTS{step_valid_q}};

    lpm_step u_step (
        .length    (step_length),
        .next_hit  (issue_next_hit),
        .next_miss (issue_next_miss)
    );

    wire [76:0] word;

    lpm_mask u_mask (
        .vrf    (step_key[75:64]),
        .addr   (step_key[63:0]),
        .length (step_length),
        .word   (word)
    );

    wire [11:0] hash_a;
    wire [11:0] hash_b;

    lpm_hash #(
        .SEED (32'h6A09E667)
    ) u_hash_a (
        .word (word),
        .hash (hash_a)
    );

    lpm_hash #(
        .SEED (32'hBB67AE85)
    ) u_hash_b (
        .word (word),
        .hash (hash_b)
    );

    // Candidate B's tile differs from A's by a nonzero offset
    wire [1:0]  tile_offset = {hash_b[11], ~hash_b[11] | hash_b[10]};
    wire [1:0]  tile_a = hash_a[11:10];
    wire [1:0]  tile_b = hash_a[11:10] ^ tile_offset;
    wire [15:0] banks = (16'd1 << {tile_a, hash_a[9:8]}) | (16'd1 << {tile_b, hash_b[9:8]});

    // Ready queue, bank vector on top
    localparam HEAD_WIDTH = 77 + 4 + 12 + 12;

    wire [HEAD_WIDTH-1:0] head;
    wire [3:0]            head_index;

    lpm_probe_queue #(
        .WIDTH       (16 + HEAD_WIDTH),
        .EARLY_WIDTH (16)
    ) u_queue (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .push        (step_valid_q),
        .push_data   ({banks, word, step_index, tile_a, hash_a[9:0], tile_b, hash_b[9:0]}),
        .pop         (probe_grant),
        .head_valid  (probe_valid),
        .head_data   (head),
        .head_early  (probe_banks),
        .count       (queue_count)
    );

    assign {probe_word, head_index, probe_tile_a, probe_bank_a, probe_row_a, probe_tile_b, probe_bank_b, probe_row_b} = head;
    assign probe_context = {GROUP, head_index};

    // Done register, data with no reset
    reg         done_valid_q;
    reg  [7:0]  done_tag_q;
    reg         done_hit_q;
    reg  [6:0]  done_len_q;
    reg  [11:0] done_index_q;
    wire        done_room = ~done_valid_q | done_ready;
    wire        done_picked;

    lpm_ready_picker #(
        .WIDTH (CONTEXTS)
    ) u_done_picker (
        .clk     (clk),
        .rst     (rst),
        .enable  (done_room),
        .waiting (finished),
        .bypass  ({CONTEXTS{1'b0}}),
        .pick    (done_pick),
        .picked  (done_picked)
    );

    reg [7:0]  pick_tag;
    reg        pick_hit;
    reg [6:0]  pick_len;
    reg [11:0] pick_index;
    integer d;
    always @(*) begin
        pick_tag = 8'd0;
        pick_hit = 1'b0;
        pick_len = 7'd0;
        pick_index = 12'd0;
        for (d = 0; d < CONTEXTS; d = d + 1) begin
            if (done_pick[d]) begin
                pick_tag = pick_tag | key[84*d + 76 +: 8];
                pick_hit = pick_hit | best_valid[d];
                pick_len = pick_len | (best_length[7*d +: 7] & {7{best_valid[d]}});
                pick_index = pick_index | (best_index[12*d +: 12] & {12{best_valid[d]}});
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            done_valid_q <= 1'b0;
        else
            done_valid_q <= done_picked | (done_valid_q & ~done_ready);
    end

    always @(posedge clk) begin
        if (done_picked) begin
            done_tag_q <= pick_tag;
            done_hit_q <= pick_hit;
            done_len_q <= pick_len;
            done_index_q <= pick_index;
        end
    end

    assign done_valid = done_valid_q;
    assign done_tag = done_tag_q;
    assign done_hit = done_hit_q;
    assign done_len = done_len_q;
    assign done_index = done_index_q;
    assign busy = ~&free | done_valid_q;
    assign context_busy = ~free;
    assign context_done = done_pick;

endmodule
