// One bank: a request queue and two entry macros read at the same row, one for each way of
// the bucket. In every cycle with a request the bank reads the head of its queue, or the
// first arriving lane when the queue is empty, and a cycle later compares both entries with
// the probe's key word into the response register. A configuration access or the clear
// sweep uses the macros only in a cycle without a probe read.
module lpm_bank #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire [3:0]   lane_request,
    input  wire [363:0] lane_data,
    input  wire         hold,
    output wire         request_valid,
    input  wire         access_grant,
    input  wire         access_write,
    input  wire [1:0]   access_way,
    input  wire [7:0]   access_row,
    input  wire [127:0] access_data,
    input  wire         sweep_write,
    input  wire [1:0]   read_back_select,
    output wire [127:0] read_back_data,
    output reg          response_valid,
    output reg  [5:0]   response_context,
    output reg          response_hit,
    output reg          response_best_valid,
    output reg  [11:0]  response_best_index,
    output reg  [6:0]   response_best_length,
    output reg          response_parity_error
);

    // Request queue
    wire [90:0] request_data;
    wire        take = request_valid & ~hold;

    lpm_bank_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (91)
    ) u_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_enable   (scan_enable),
        .lane_request  (lane_request),
        .lane_data     (lane_data),
        .hold          (hold),
        .request_valid (request_valid),
        .request_data  (request_data)
    );

    wire [7:0]  request_row = request_data[7:0];
    wire [5:0]  request_context = request_data[13:8];
    wire [76:0] request_word = request_data[90:14];

    // Macro pins
    wire [7:0] address = take ? request_row : access_row;
    wire [1:0] access_enable = {2{access_grant}} & access_way;
    wire [1:0] macro_enable = {2{take | sweep_write}} | access_enable;
    wire [1:0] macro_write = {2{sweep_write}} | (access_enable & {2{access_write}});

    wire [127:0] entry_way0;
    wire [127:0] entry_way1;

    lpm_ram_256x128 u_way0 (
        .clk        (clk),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .address    (address),
        .write_data (access_data),
        .read_data  (entry_way0)
    );

    lpm_ram_256x128 u_way1 (
        .clk        (clk),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .address    (address),
        .write_data (access_data),
        .read_data  (entry_way1)
    );

    // Probe beside the read
    reg        read_valid;
    reg [76:0] read_word;
    reg [5:0]  read_context;

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= take;
        end
    end

    always @(posedge clk) begin
        read_word <= request_word;
        read_context <= request_context;
    end

    // Compare and parity
    wire match_way0;
    wire match_way1;
    wire parity_error_way0;
    wire parity_error_way1;

    lpm_entry_check u_check_way0 (
        .entry        (entry_way0),
        .key          (read_word),
        .enable       (read_valid),
        .match        (match_way0),
        .parity_error (parity_error_way0)
    );

    lpm_entry_check u_check_way1 (
        .entry        (entry_way1),
        .key          (read_word),
        .enable       (read_valid),
        .match        (match_way1),
        .parity_error (parity_error_way1)
    );

    // Way 0 wins if software left the same key word in both ways.
    wire select_way0 = match_way0;
    wire select_way1 = match_way1 & ~match_way0;

    // Response register
    always @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        response_context <= read_context;
        response_hit <= match_way0 | match_way1;
        response_best_valid <= (select_way0 & entry_way0[2]) | (select_way1 & entry_way1[2]);
        response_best_index <= ({12{select_way0}} & entry_way0[91:80]) | ({12{select_way1}} & entry_way1[91:80]);
        response_best_length <= ({7{select_way0}} & entry_way0[98:92]) | ({7{select_way1}} & entry_way1[98:92]);
        response_parity_error <= parity_error_way0 | parity_error_way1;
    end

    // Entry read for the staging register
    assign read_back_data = ({128{read_back_select[0]}} & entry_way0) | ({128{read_back_select[1]}} & entry_way1);

endmodule
