// Configuration side of the tile: the staging register, entry accesses and the clear sweep.
// An operation runs in the cycle after its input register. An entry access waits until its
// bank has no probe to read, and stage writes, entry accesses and clears wait for the 256-row
// sweep that a clear or a reset starts. Each operation ends with a one-cycle acknowledge.
module lpm_tile_config (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         operation_valid,
    input  wire [2:0]   operation,
    input  wire [1:0]   bank,
    input  wire [7:0]   row,
    input  wire         way,
    input  wire [1:0]   word,
    input  wire [31:0]  write_word,
    input  wire [3:0]   bank_request,
    input  wire [127:0] read_back_data,
    output wire [3:0]   access_grant,
    output wire         access_write,
    output wire [1:0]   access_way,
    output wire [7:0]   access_row,
    output wire [127:0] access_data,
    output wire         sweep_write,
    output reg          sweep_active,
    output reg  [7:0]   read_back_select,
    output reg          ack,
    output reg  [31:0]  read_word
);

    localparam [2:0] STAGE_WRITE = 3'd0;
    localparam [2:0] ENTRY_WRITE = 3'd1;
    localparam [2:0] ENTRY_READ = 3'd2;
    localparam [2:0] STAGE_READ = 3'd3;
    localparam [2:0] CLEAR = 3'd4;

    // Operation decode
    reg  waiting;
    wire active = operation_valid | waiting;

    wire stage_write = active & (operation == STAGE_WRITE) & ~sweep_active;
    wire stage_read = active & (operation == STAGE_READ);
    wire entry_write = (operation == ENTRY_WRITE);
    wire entry_operation = active & (entry_write | (operation == ENTRY_READ));
    wire clear_operation = active & (operation == CLEAR);
    wire other_operation = active & (operation > CLEAR);

    // Entry access and clear start
    wire bank_idle = ~bank_request[bank] & ~sweep_active;
    wire entry_grant = entry_operation & bank_idle;
    wire clear_start = clear_operation & ~sweep_active;
    wire finished = stage_write | stage_read | other_operation | entry_grant | clear_start;

    always @(posedge clk) begin
        if (reset) begin
            waiting <= 1'b0;
        end else begin
            waiting <= active & ~finished;
        end
    end

    assign access_write = entry_write;
    assign access_way = {way, ~way};

    wire [7:0] read_grant;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : banks
            localparam [1:0] NUMBER = index;

            assign access_grant[index] = entry_grant & (bank == NUMBER);
            assign read_grant[2*index +: 2] = {2{access_grant[index] & ~entry_write}} & access_way;
        end
    endgenerate

    // Clear sweep
    reg  [7:0] sweep_row;
    reg        clearing;
    wire       sweep_last = sweep_active & (sweep_row == 8'hFF);

    assign sweep_write = sweep_active & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            sweep_active <= 1'b1;
        end else if (clear_start) begin
            sweep_active <= 1'b1;
        end else if (sweep_last) begin
            sweep_active <= 1'b0;
        end
    end

    // The row wraps to zero at the end, so the next clear starts from row 0.
    always @(posedge clk) begin
        if (reset) begin
            sweep_row <= 8'd0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            clearing <= 1'b0;
        end else if (clear_start) begin
            clearing <= 1'b1;
        end else if (sweep_last) begin
            clearing <= 1'b0;
        end
    end

    assign access_row = sweep_active ? sweep_row : row;

    // Entry read return
    wire read_back = |read_back_select;

    always @(posedge clk) begin
        if (reset) begin
            read_back_select <= 8'd0;
        end else begin
            read_back_select <= read_grant;
        end
    end

    // Staging register. It is zeroed by a reset or a clear and cannot be written during the
    // sweep, so the sweep writes it to every row as it stands.
    wire [127:0] staging;
    wire         staging_zero = reset | clear_start;

    generate
        for (index = 0; index < 4; index = index + 1) begin : words
            localparam [1:0] NUMBER = index;

            wire       word_clock;
            reg [31:0] data;

            lpm_clock_gate u_gate (
                .clk         (clk),
                .enable      ((stage_write & (word == NUMBER)) | read_back | clear_start),
                .reset       (reset),
                .test_enable (scan_enable),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                if (staging_zero) begin
                    data <= 32'd0;
                end else if (read_back) begin
                    data <= read_back_data[32*index +: 32];
                end else begin
                    data <= write_word;
                end
            end

            assign staging[32*index +: 32] = data;
        end
    endgenerate

    assign access_data = staging;

    always @(posedge clk) begin
        read_word <= staging[32*word +: 32];
    end

    // Acknowledge
    wire entry_written = entry_grant & entry_write;
    wire clear_done = clearing & sweep_last;

    always @(posedge clk) begin
        if (reset) begin
            ack <= 1'b0;
        end else begin
            ack <= stage_write | stage_read | other_operation | entry_written | read_back | clear_done;
        end
    end

endmodule
