// Nausori-LPM top level: search unit, four tiles, next-hop table, result
// queue and register block, with the reset synchronizers of both domains.
module lpm_top (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         key_valid,
    output wire         key_ready,
    input  wire [7:0]   key_tag,
    input  wire [11:0]  key_vrf,
    input  wire [63:0]  key_addr,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [7:0]   res_tag,
    output wire         res_hit,
    output wire [6:0]   res_len,
    output wire [31:0]  res_nexthop,

    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    // The tiles are hardened with their own QUEUE_DEPTH default, so the
    // arbiter's copy here must be changed together with lpm_tile's.
    localparam QUEUE_DEPTH = 8;
    localparam CONTEXTS_PER_GROUP = 8;

    wire         core_reset_n;
    reg          core_open;
    reg          core_reset;
    wire         reg_reset_n;
    reg          reg_open;
    reg          reg_reset;
    reg  [3:0]   tile_reset_n;

    wire         search_key_ready;
    wire         core_ready;
    wire [307:0] lane_word;
    wire [23:0]  lane_ctx;
    wire [15:0]  lane_valid;
    wire [31:0]  lane_bank;
    wire [127:0] lane_row;
    wire [15:0]  resp_valid;
    wire [95:0]  resp_ctx;
    wire [15:0]  resp_hit;
    wire [15:0]  resp_bm_valid;
    wire [191:0] resp_bm_index;
    wire [111:0] resp_bm_len;
    wire [15:0]  resp_perr;
    wire [15:0]  perr_event;
    wire [15:0]  bank_hold;
    wire [15:0]  bank_idle;
    wire [3:0]   done_valid;
    wire [3:0]   done_ready;
    wire [31:0]  done_tag;
    wire [3:0]   done_hit;
    wire [27:0]  done_len;
    wire [47:0]  done_index;

    wire [3:0]   result_valid;
    wire [31:0]  result_tag;
    wire [3:0]   result_hit;
    wire [27:0]  result_len;
    wire [127:0] result_nexthop;
    wire [3:0]   queue_full;
    wire [3:0]   queue_last_slot;
    wire         queue_res_valid;

    wire         command_request;
    wire [3:0]   command_operation;
    wire [1:0]   command_tile;
    wire [1:0]   command_bank;
    wire [7:0]   command_row;
    wire         command_way;
    wire [127:0] stage_data;
    wire         command_acknowledge;
    wire         core_busy;
    wire         core_sweeping;
    wire [127:0] read_data;
    wire         host_reg_ack;
    wire [4*CONTEXTS_PER_GROUP-1:0] context_busy;
    wire [4*CONTEXTS_PER_GROUP-1:0] context_done;
    wire         drain_start;
    wire         drain_busy;

    wire [3:0]   cfg_valid;
    wire [2:0]   cfg_op;
    wire [1:0]   cfg_bank;
    wire [7:0]   cfg_row;
    wire         cfg_way;
    wire [1:0]   cfg_word;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [3:0]   cfg_busy;
    wire [127:0] cfg_rdata;

    wire         table_request;
    wire         table_write;
    wire [1:0]   table_macro;
    wire [7:0]   table_row;
    wire [127:0] table_wdata;
    wire         table_done;
    wire [127:0] table_rdata;
    wire         table_clear;
    wire         table_sweeping;

    // Reset synchronizers
    lpm_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    lpm_reset_sync u_reg_reset_sync (
        .clk         (reg_clk),
        .reset_in_n  (reg_rst_n),
        .reset_out_n (reg_reset_n)
    );

    // Handshake outputs close at a clock edge, one cycle before the logic
    // behind them enters reset, so a transfer on that edge is taken by logic
    // that still runs. The logic reset is one register per tile, and one for
    // the core, so the synchronizers drive only a few loads.
    always @(posedge clk) begin
        core_open <= core_reset_n;
    end

    always @(posedge clk) begin
        core_reset <= !core_open;
    end

    always @(posedge clk) begin
        tile_reset_n <= {4{core_open}};
    end

    always @(posedge reg_clk) begin
        reg_open <= reg_reset_n;
    end

    always @(posedge reg_clk) begin
        reg_reset <= !reg_open;
    end

    assign key_ready = search_key_ready && core_open;
    assign res_valid = queue_res_valid && core_open;
    assign reg_ack = host_reg_ack && reg_open;

    // Probe loop
    lpm_search #(
        .CONTEXTS_PER_GROUP (CONTEXTS_PER_GROUP),
        .QUEUE_DEPTH        (QUEUE_DEPTH)
    ) u_search (
        .clk           (clk),
        .rst           (core_reset),
        .test_enable   (scan_en),
        .core_ready    (core_ready),
        .key_valid     (key_valid),
        .key_ready     (search_key_ready),
        .key_tag       (key_tag),
        .key_vrf       (key_vrf),
        .key_addr      (key_addr),
        .lane_word     (lane_word),
        .lane_ctx      (lane_ctx),
        .lane_valid    (lane_valid),
        .lane_bank     (lane_bank),
        .lane_row      (lane_row),
        .resp_valid    (resp_valid),
        .resp_ctx      (resp_ctx),
        .resp_hit      (resp_hit),
        .resp_bm_valid (resp_bm_valid),
        .resp_bm_index (resp_bm_index),
        .resp_bm_len   (resp_bm_len),
        .resp_perr     (resp_perr),
        .perr_event    (perr_event),
        .bank_hold     (bank_hold),
        .bank_idle     (bank_idle),
        .done_valid    (done_valid),
        .done_ready    (done_ready),
        .done_tag      (done_tag),
        .done_hit      (done_hit),
        .done_len      (done_len),
        .done_index    (done_index),
        .context_busy  (context_busy),
        .context_done  (context_done),
        .idle          ()
    );

    // Tiles
    lpm_tile u_tile_0 (
        .clk           (clk),
        .rst_n         (tile_reset_n[0]),
        .probe_word    (lane_word),
        .probe_ctx     (lane_ctx),
        .probe_valid   (lane_valid[3:0]),
        .probe_bank    (lane_bank[7:0]),
        .probe_row     (lane_row[31:0]),
        .resp_valid    (resp_valid[3:0]),
        .resp_ctx      (resp_ctx[23:0]),
        .resp_hit      (resp_hit[3:0]),
        .resp_bm_valid (resp_bm_valid[3:0]),
        .resp_bm_index (resp_bm_index[47:0]),
        .resp_bm_len   (resp_bm_len[27:0]),
        .resp_perr     (resp_perr[3:0]),
        .cfg_valid     (cfg_valid[0]),
        .cfg_op        (cfg_op),
        .cfg_bank      (cfg_bank),
        .cfg_row       (cfg_row),
        .cfg_way       (cfg_way),
        .cfg_word      (cfg_word),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[0]),
        .cfg_busy      (cfg_busy[0]),
        .cfg_rdata     (cfg_rdata[31:0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    lpm_tile u_tile_1 (
        .clk           (clk),
        .rst_n         (tile_reset_n[1]),
        .probe_word    (lane_word),
        .probe_ctx     (lane_ctx),
        .probe_valid   (lane_valid[7:4]),
        .probe_bank    (lane_bank[15:8]),
        .probe_row     (lane_row[63:32]),
        .resp_valid    (resp_valid[7:4]),
        .resp_ctx      (resp_ctx[47:24]),
        .resp_hit      (resp_hit[7:4]),
        .resp_bm_valid (resp_bm_valid[7:4]),
        .resp_bm_index (resp_bm_index[95:48]),
        .resp_bm_len   (resp_bm_len[55:28]),
        .resp_perr     (resp_perr[7:4]),
        .cfg_valid     (cfg_valid[1]),
        .cfg_op        (cfg_op),
        .cfg_bank      (cfg_bank),
        .cfg_row       (cfg_row),
        .cfg_way       (cfg_way),
        .cfg_word      (cfg_word),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[1]),
        .cfg_busy      (cfg_busy[1]),
        .cfg_rdata     (cfg_rdata[63:32]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    lpm_tile u_tile_2 (
        .clk           (clk),
        .rst_n         (tile_reset_n[2]),
        .probe_word    (lane_word),
        .probe_ctx     (lane_ctx),
        .probe_valid   (lane_valid[11:8]),
        .probe_bank    (lane_bank[23:16]),
        .probe_row     (lane_row[95:64]),
        .resp_valid    (resp_valid[11:8]),
        .resp_ctx      (resp_ctx[71:48]),
        .resp_hit      (resp_hit[11:8]),
        .resp_bm_valid (resp_bm_valid[11:8]),
        .resp_bm_index (resp_bm_index[143:96]),
        .resp_bm_len   (resp_bm_len[83:56]),
        .resp_perr     (resp_perr[11:8]),
        .cfg_valid     (cfg_valid[2]),
        .cfg_op        (cfg_op),
        .cfg_bank      (cfg_bank),
        .cfg_row       (cfg_row),
        .cfg_way       (cfg_way),
        .cfg_word      (cfg_word),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[2]),
        .cfg_busy      (cfg_busy[2]),
        .cfg_rdata     (cfg_rdata[95:64]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    lpm_tile u_tile_3 (
        .clk           (clk),
        .rst_n         (tile_reset_n[3]),
        .probe_word    (lane_word),
        .probe_ctx     (lane_ctx),
        .probe_valid   (lane_valid[15:12]),
        .probe_bank    (lane_bank[31:24]),
        .probe_row     (lane_row[127:96]),
        .resp_valid    (resp_valid[15:12]),
        .resp_ctx      (resp_ctx[95:72]),
        .resp_hit      (resp_hit[15:12]),
        .resp_bm_valid (resp_bm_valid[15:12]),
        .resp_bm_index (resp_bm_index[191:144]),
        .resp_bm_len   (resp_bm_len[111:84]),
        .resp_perr     (resp_perr[15:12]),
        .cfg_valid     (cfg_valid[3]),
        .cfg_op        (cfg_op),
        .cfg_bank      (cfg_bank),
        .cfg_row       (cfg_row),
        .cfg_way       (cfg_way),
        .cfg_word      (cfg_word),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[3]),
        .cfg_busy      (cfg_busy[3]),
        .cfg_rdata     (cfg_rdata[127:96]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    // The top's own chains are stitched by the flow
    assign scan_out[23:16] = 8'd0;

    // Next-hop table and results
    lpm_nexthop u_nexthop (
        .clk             (clk),
        .rst             (core_reset),
        .done_valid      (done_valid),
        .done_ready      (done_ready),
        .done_tag        (done_tag),
        .done_hit        (done_hit),
        .done_len        (done_len),
        .done_index      (done_index),
        .result_valid    (result_valid),
        .result_tag      (result_tag),
        .result_hit      (result_hit),
        .result_len      (result_len),
        .result_nexthop  (result_nexthop),
        .queue_full      (queue_full),
        .queue_last_slot (queue_last_slot),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_macro     (table_macro),
        .table_row       (table_row),
        .table_wdata     (table_wdata),
        .table_done      (table_done),
        .table_rdata     (table_rdata),
        .table_clear     (table_clear),
        .table_sweeping  (table_sweeping)
    );

    lpm_result_queue u_result_queue (
        .clk             (clk),
        .rst             (core_reset),
        .write_valid     (result_valid),
        .write_tag       (result_tag),
        .write_hit       (result_hit),
        .write_len       (result_len),
        .write_nexthop   (result_nexthop),
        .queue_full      (queue_full),
        .queue_last_slot (queue_last_slot),
        .res_valid       (queue_res_valid),
        .res_ready       (res_ready),
        .res_tag         (res_tag),
        .res_hit         (res_hit),
        .res_len         (res_len),
        .res_nexthop     (res_nexthop)
    );

    // Register block
    lpm_regs_host u_regs_host (
        .reg_clk             (reg_clk),
        .reg_rst             (reg_reset),
        .scan_en             (scan_en),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (host_reg_ack),
        .reg_rdata           (reg_rdata),
        .command_request     (command_request),
        .command_operation   (command_operation),
        .command_tile        (command_tile),
        .command_bank        (command_bank),
        .command_row         (command_row),
        .command_way         (command_way),
        .stage_data          (stage_data),
        .command_acknowledge (command_acknowledge),
        .core_busy           (core_busy),
        .core_sweeping       (core_sweeping),
        .read_data           (read_data)
    );

    lpm_regs_core u_regs_core (
        .clk                 (clk),
        .rst                 (core_reset),
        .command_request     (command_request),
        .command_operation   (command_operation),
        .command_tile        (command_tile),
        .command_bank        (command_bank),
        .command_row         (command_row),
        .command_way         (command_way),
        .stage_data          (stage_data),
        .command_acknowledge (command_acknowledge),
        .core_busy           (core_busy),
        .core_sweeping       (core_sweeping),
        .read_data           (read_data),
        .core_ready          (core_ready),
        .bank_hold           (bank_hold),
        .bank_idle           (bank_idle),
        .perr_event          (perr_event),
        .cfg_valid           (cfg_valid),
        .cfg_op              (cfg_op),
        .cfg_bank            (cfg_bank),
        .cfg_row             (cfg_row),
        .cfg_way             (cfg_way),
        .cfg_word            (cfg_word),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_busy            (cfg_busy),
        .cfg_rdata           (cfg_rdata),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_macro         (table_macro),
        .table_row           (table_row),
        .table_wdata         (table_wdata),
        .table_done          (table_done),
        .table_rdata         (table_rdata),
        .table_clear         (table_clear),
        .table_sweeping      (table_sweeping),
        .drain_start         (drain_start),
        .drain_busy          (drain_busy)
    );

    lpm_drain #(
        .CONTEXTS (CONTEXTS_PER_GROUP)
    ) u_drain (
        .clk          (clk),
        .rst          (core_reset),
        .start        (drain_start),
        .context_busy (context_busy),
        .context_done (context_done),
        .result_valid (result_valid),
        .busy         (drain_busy)
    );

endmodule
