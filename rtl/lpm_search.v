// Probe loop of the lookup engine. Keys wait in the ingress queue for a free
// context, and each of the four lane groups of contexts runs its binary
// searches on its own probe lane. The arbiter grants lanes against its model
// of the tiles' bank queues, and responses come back through registers to
// whichever context sent the probe.
module lpm_search #(
    parameter CONTEXTS_PER_GROUP = 12,
    parameter QUEUE_DEPTH = 8
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_enable,
    input  wire          core_ready,
    input  wire          key_valid,
    output wire          key_ready,
    input  wire [7:0]    key_tag,
    input  wire [11:0]   key_vrf,
    input  wire [63:0]   key_addr,
    output wire [307:0]  lane_word,
    output wire [23:0]   lane_ctx,
    output wire [15:0]   lane_valid,
    output wire [31:0]   lane_bank,
    output wire [127:0]  lane_row,
    input  wire [15:0]   resp_valid,
    input  wire [95:0]   resp_ctx,
    input  wire [15:0]   resp_hit,
    input  wire [15:0]   resp_bm_valid,
    input  wire [191:0]  resp_bm_index,
    input  wire [111:0]  resp_bm_len,
    input  wire [15:0]   resp_perr,
    output wire [15:0]   perr_event,
    input  wire [15:0]   bank_hold,
    output wire [15:0]   bank_idle,
    output wire [3:0]    done_valid,
    input  wire [3:0]    done_ready,
    output wire [31:0]   done_tag,
    output wire [3:0]    done_hit,
    output wire [27:0]   done_len,
    output wire [47:0]   done_index,
    output wire [4*CONTEXTS_PER_GROUP-1:0] context_busy,
    output wire [4*CONTEXTS_PER_GROUP-1:0] context_done,
    output wire          idle
);

    // Ingress
    wire        alloc_valid;
    wire [83:0] alloc_key;
    wire        alloc_take;
    wire        ingress_empty;

    lpm_ingress u_ingress (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .core_ready  (core_ready),
        .key_valid   (key_valid),
        .key_ready   (key_ready),
        .key_tag     (key_tag),
        .key_vrf     (key_vrf),
        .key_addr    (key_addr),
        .alloc_valid (alloc_valid),
        .alloc_key   (alloc_key),
        .alloc_take  (alloc_take),
        .empty       (ingress_empty)
    );

    // Allocation, round-robin over groups with a free context
    wire [3:0] has_free;
    reg  [1:0] alloc_first;
    reg  [3:0] alloc_group;
    reg  [1:0] alloc_candidate;
    integer g;
    always @(*) begin
        alloc_group = 4'd0;
        for (g = 3; g >= 0; g = g - 1) begin
            alloc_candidate = alloc_first + g[1:0];
            if (has_free[alloc_candidate])
                alloc_group = 4'd1 << alloc_candidate;
        end
        if (!alloc_valid)
            alloc_group = 4'd0;
    end
    assign alloc_take = |alloc_group;

    always @(posedge clk) begin
        if (rst)
            alloc_first <= 2'd0;
        else if (alloc_take)
            alloc_first <= alloc_first + 2'd1;
    end

    // Response registers (loop cycle 5), data with no reset
    reg [15:0]  resp_valid_q;
    reg [95:0]  resp_ctx_q;
    reg [15:0]  resp_hit_q;
    reg [15:0]  resp_bm_valid_q;
    reg [191:0] resp_bm_index_q;
    reg [111:0] resp_bm_len_q;
    reg [15:0]  perr_q;

    always @(posedge clk) begin
        if (rst) begin
            resp_valid_q <= 16'd0;
            perr_q <= 16'd0;
        end else begin
            resp_valid_q <= resp_valid;
            perr_q <= resp_valid & resp_perr;
        end
    end

    always @(posedge clk) begin
        resp_ctx_q <= resp_ctx;
        resp_hit_q <= resp_hit;
        resp_bm_valid_q <= resp_bm_valid;
        resp_bm_index_q <= resp_bm_index;
        resp_bm_len_q <= resp_bm_len;
    end

    // Lane groups
    wire [3:0]   probe_valid;
    wire [63:0]  probe_banks;
    wire [307:0] probe_word;
    wire [23:0]  probe_context;
    wire [7:0]   probe_tile_a;
    wire [7:0]   probe_bank_a;
    wire [31:0]  probe_row_a;
    wire [7:0]   probe_tile_b;
    wire [7:0]   probe_bank_b;
    wire [31:0]  probe_row_b;
    wire [3:0]   probe_grant;
    wire [3:0]   group_busy;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : group
            lpm_context_group #(
                .GROUP    (l),
                .CONTEXTS (CONTEXTS_PER_GROUP)
            ) u_group (
                .clk           (clk),
                .rst           (rst),
                .test_enable   (test_enable),
                .alloc         (alloc_group[l]),
                .alloc_key     (alloc_key),
                .has_free      (has_free[l]),
                .resp_valid    (resp_valid_q),
                .resp_ctx      (resp_ctx_q),
                .resp_hit      (resp_hit_q),
                .resp_bm_valid (resp_bm_valid_q),
                .resp_bm_index (resp_bm_index_q),
                .resp_bm_len   (resp_bm_len_q),
                .probe_valid   (probe_valid[l]),
                .probe_banks   (probe_banks[16*l +: 16]),
                .probe_word    (probe_word[77*l +: 77]),
                .probe_context (probe_context[6*l +: 6]),
                .probe_tile_a  (probe_tile_a[2*l +: 2]),
                .probe_bank_a  (probe_bank_a[2*l +: 2]),
                .probe_row_a   (probe_row_a[8*l +: 8]),
                .probe_tile_b  (probe_tile_b[2*l +: 2]),
                .probe_bank_b  (probe_bank_b[2*l +: 2]),
                .probe_row_b   (probe_row_b[8*l +: 8]),
                .probe_grant   (probe_grant[l]),
                .done_valid    (done_valid[l]),
                .done_ready    (done_ready[l]),
                .done_tag      (done_tag[8*l +: 8]),
                .done_hit      (done_hit[l]),
                .done_len      (done_len[7*l +: 7]),
                .done_index    (done_index[12*l +: 12]),
                .busy          (group_busy[l]),
                .context_busy  (context_busy[CONTEXTS_PER_GROUP*l +: CONTEXTS_PER_GROUP]),
                .context_done  (context_done[CONTEXTS_PER_GROUP*l +: CONTEXTS_PER_GROUP])
            );
        end
    endgenerate

    // Arbiter (loop cycle 1)
    lpm_arbiter #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_arbiter (
        .clk           (clk),
        .rst           (rst),
        .request       (probe_valid),
        .request_banks (probe_banks),
        .bank_hold     (bank_hold),
        .grant         (probe_grant),
        .bank_idle     (bank_idle)
    );

    // Lane registers
    wire [15:0]  lane_valid_by_lane;
    wire [31:0]  lane_bank_by_lane;
    wire [127:0] lane_row_by_lane;

    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            lpm_lane u_lane (
                .clk          (clk),
                .rst          (rst),
                .grant        (probe_grant[l]),
                .word         (probe_word[77*l +: 77]),
                .context_id   (probe_context[6*l +: 6]),
                .tile_a       (probe_tile_a[2*l +: 2]),
                .bank_a       (probe_bank_a[2*l +: 2]),
                .row_a        (probe_row_a[8*l +: 8]),
                .tile_b       (probe_tile_b[2*l +: 2]),
                .bank_b       (probe_bank_b[2*l +: 2]),
                .row_b        (probe_row_b[8*l +: 8]),
                .lane_word    (lane_word[77*l +: 77]),
                .lane_context (lane_ctx[6*l +: 6]),
                .lane_valid   (lane_valid_by_lane[4*l +: 4]),
                .lane_bank    (lane_bank_by_lane[8*l +: 8]),
                .lane_row     (lane_row_by_lane[32*l +: 32])
            );
        end
    endgenerate

    // Tile-major order at the ports
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tile
            for (l = 0; l < 4; l = l + 1) begin : lane_port
                assign lane_valid[4*t + l] = lane_valid_by_lane[4*l + t];
                assign lane_bank[2*(4*t + l) +: 2] = lane_bank_by_lane[8*l + 2*t +: 2];
                assign lane_row[8*(4*t + l) +: 8] = lane_row_by_lane[32*l + 8*t +: 8];
            end
        end
    endgenerate

    assign perr_event = perr_q;
    assign idle = ingress_empty & ~|group_busy;

endmodule
