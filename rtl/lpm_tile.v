// Hardened tile of four banks behind registered ports. A probe is read by its bank in the
// cycle after the input register, or later in queue order, and its response leaves from the
// bank's response register two cycles after the read starts. Configuration operations move
// 32-bit words through a staging register and reach a bank's macros only between probes.
module lpm_tile #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [307:0] probe_word,
    input  wire [23:0]  probe_ctx,
    input  wire [3:0]   probe_valid,
    input  wire [7:0]   probe_bank,
    input  wire [31:0]  probe_row,
    output wire [3:0]   resp_valid,
    output wire [23:0]  resp_ctx,
    output wire [3:0]   resp_hit,
    output wire [3:0]   resp_bm_valid,
    output wire [47:0]  resp_bm_index,
    output wire [27:0]  resp_bm_len,
    output wire [3:0]   resp_perr,
    input  wire         cfg_valid,
    input  wire [2:0]   cfg_op,
    input  wire [1:0]   cfg_bank,
    input  wire [7:0]   cfg_row,
    input  wire         cfg_way,
    input  wire [1:0]   cfg_word,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire         cfg_busy,
    output wire [31:0]  cfg_rdata,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Input registers
    reg         reset;
    reg [3:0]   lane_valid;
    reg [7:0]   lane_bank;
    reg [31:0]  lane_row;
    reg [23:0]  lane_context;
    reg [307:0] lane_word;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 4'd0;
        end else begin
            lane_valid <= probe_valid;
        end
    end

    always @(posedge clk) begin
        lane_bank <= probe_bank;
        lane_row <= probe_row;
        lane_context <= probe_ctx;
        lane_word <= probe_word;
    end

    reg        config_valid;
    reg [2:0]  config_op;
    reg [1:0]  config_bank;
    reg [7:0]  config_row;
    reg        config_way;
    reg [1:0]  config_word;
    reg [31:0] config_write_data;

    always @(posedge clk) begin
        if (reset) begin
            config_valid <= 1'b0;
        end else begin
            config_valid <= cfg_valid;
        end
    end

    // Fields are held after the operation's cycle, because an entry access can wait for its bank.
    always @(posedge clk) begin
        if (cfg_valid) begin
            config_op <= cfg_op;
            config_bank <= cfg_bank;
            config_row <= cfg_row;
            config_way <= cfg_way;
            config_word <= cfg_word;
        end
    end

    always @(posedge clk) begin
        config_write_data <= cfg_wdata;
    end

    // Lane requests by bank
    wire [363:0] lane_data;
    wire [15:0]  bank_lane_request;

    genvar lane;
    genvar bank;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            assign lane_data[91*lane +: 91] = {lane_word[77*lane +: 77], lane_context[6*lane +: 6], lane_row[8*lane +: 8]};

            for (bank = 0; bank < 4; bank = bank + 1) begin : banks
                localparam [1:0] NUMBER = bank;

                assign bank_lane_request[4*bank + lane] = lane_valid[lane] & (lane_bank[2*lane +: 2] == NUMBER);
            end
        end
    endgenerate

    // Configuration
    wire [3:0]    bank_request;
    wire [3:0]    access_grant;
    wire          access_write;
    wire [1:0]    access_way;
    wire [7:0]    access_row;
    wire [127:0]  access_data;
    wire          sweep_write;
    wire          sweep_active;
    wire [7:0]    read_back_select;
    wire [511:0]  bank_read_back;

    wire [127:0] read_back_data = bank_read_back[127:0]
                                | bank_read_back[255:128]
                                | bank_read_back[383:256]
                                | bank_read_back[511:384];

    lpm_tile_config u_config (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_en),
        .operation_valid  (config_valid),
        .operation        (config_op),
        .bank             (config_bank),
        .row              (config_row),
        .way              (config_way),
        .word             (config_word),
        .write_word       (config_write_data),
        .bank_request     (bank_request),
        .read_back_data   (read_back_data),
        .access_grant     (access_grant),
        .access_write     (access_write),
        .access_way       (access_way),
        .access_row       (access_row),
        .access_data      (access_data),
        .sweep_write      (sweep_write),
        .sweep_active     (sweep_active),
        .read_back_select (read_back_select),
        .ack              (cfg_ack),
        .read_word        (cfg_rdata)
    );

    assign cfg_busy = sweep_active;

    // Banks
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            lpm_bank #(
                .QUEUE_DEPTH (QUEUE_DEPTH)
            ) u_bank (
                .clk                   (clk),
                .reset                 (reset),
                .scan_enable           (scan_en),
                .lane_request          (bank_lane_request[4*bank +: 4]),
                .lane_data             (lane_data),
                .hold                  (sweep_active),
                .request_valid         (bank_request[bank]),
                .access_grant          (access_grant[bank]),
                .access_write          (access_write),
                .access_way            (access_way),
                .access_row            (access_row),
                .access_data           (access_data),
                .sweep_write           (sweep_write),
                .read_back_select      (read_back_select[2*bank +: 2]),
                .read_back_data        (bank_read_back[128*bank +: 128]),
                .response_valid        (resp_valid[bank]),
                .response_context      (resp_ctx[6*bank +: 6]),
                .response_hit          (resp_hit[bank]),
                .response_best_valid   (resp_bm_valid[bank]),
                .response_best_index   (resp_bm_index[12*bank +: 12]),
                .response_best_length  (resp_bm_len[7*bank +: 7]),
                .response_parity_error (resp_perr[bank])
            );
        end
    endgenerate

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'd0;

endmodule
