// Register-port side of the register block, on reg_clk. Staging and status
// accesses are answered here. A CMD write is passed to the core as a request
// level and acknowledged once the core's acknowledge comes back. After its
// own reset this side takes no access until the core has been seen idle for
// three cycles in a row, so an old command still running in the core can
// neither answer a new one nor be fed torn staging data.
module lpm_regs_host (
    input  wire         reg_clk,
    input  wire         reg_rst,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    output reg          command_request,
    output reg  [3:0]   command_operation,
    output reg  [1:0]   command_tile,
    output reg  [1:0]   command_bank,
    output reg  [7:0]   command_row,
    output reg          command_way,
    output wire [127:0] stage_data,
    input  wire         command_acknowledge,
    input  wire         core_busy,
    input  wire         core_sweeping,
    input  wire [127:0] read_data
);

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_COMMAND = 2'd1;
    localparam STATE_RESPOND = 2'd2;

    reg  [1:0]  state;
    reg         request_q;
    reg         write_q;
    reg  [9:0]  address_q;
    reg  [31:0] wdata_q;
    reg  [1:0]  quiet_count;
    reg         settled;
    wire        acknowledge_seen;
    wire        busy_seen;
    wire        sweeping_seen;
    wire        core_idle;
    wire        stage_access;
    wire        command_access;
    wire        status_access;
    wire        read_access;
    wire        take;
    wire [3:0]  stage_write;
    reg  [31:0] read_word;

    // Core levels
    lpm_sync u_acknowledge_sync (
        .clk      (reg_clk),
        .data_in  (command_acknowledge),
        .data_out (acknowledge_seen)
    );

    lpm_sync u_busy_sync (
        .clk      (reg_clk),
        .data_in  (core_busy),
        .data_out (busy_seen)
    );

    lpm_sync u_sweeping_sync (
        .clk      (reg_clk),
        .data_in  (core_sweeping),
        .data_out (sweeping_seen)
    );

    assign core_idle = !busy_seen && !acknowledge_seen;

    // Port registers
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_req;
        end
    end

    always @(posedge reg_clk) begin
        write_q <= reg_write;
        address_q <= reg_addr;
        wdata_q <= reg_wdata;
    end

    // Wait for the core after a reset. A request cut off by the reset can
    // still reach the core, and its busy level may come back only after the
    // reset has ended, so three idle samples in a row are needed.
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            quiet_count <= 2'd0;
            settled <= 1'b0;
        end else if (!core_idle) begin
            quiet_count <= 2'd0;
        end else if (quiet_count == 2'd2) begin
            settled <= 1'b1;
        end else begin
            quiet_count <= quiet_count + 2'd1;
        end
    end

    // Address decode
    assign stage_access = (address_q[9:2] == 8'h00);
    assign command_access = (address_q == 10'h004);
    assign status_access = (address_q == 10'h005);
    assign read_access = (address_q[9:2] == 8'h02);

    // READn are written by the core, so they are read only while it is idle
    assign take = (state == STATE_IDLE) && request_q && settled
               && (!(command_access && write_q) || core_idle)
               && (!(read_access && !write_q) || !busy_seen);

    always @(*) begin
        if (write_q || command_access) begin
            read_word = 32'd0;
        end else if (stage_access) begin
            read_word = stage_data[32*address_q[1:0] +: 32];
        end else if (read_access) begin
            read_word = read_data[32*address_q[1:0] +: 32];
        end else if (status_access) begin
            read_word = {30'd0, sweeping_seen, busy_seen};
        end else begin
            read_word = 32'd0;
        end
    end

    // Handshake
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            state <= STATE_IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            command_request <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take && command_access && write_q) begin
                        command_request <= 1'b1;
                        state <= STATE_COMMAND;
                    end else if (take) begin
                        reg_rdata <= read_word;
                        reg_ack <= 1'b1;
                        state <= STATE_RESPOND;
                    end
                end

                STATE_COMMAND: begin
                    if (acknowledge_seen) begin
                        command_request <= 1'b0;
                        reg_rdata <= 32'd0;
                        reg_ack <= 1'b1;
                        state <= STATE_RESPOND;
                    end
                end

                STATE_RESPOND: begin
                    if (!request_q) begin
                        reg_ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Command fields
    always @(posedge reg_clk) begin
        if (take && command_access && write_q) begin
            command_operation <= wdata_q[3:0];
            command_tile <= wdata_q[5:4];
            command_bank <= wdata_q[7:6];
            command_row <= wdata_q[15:8];
            command_way <= wdata_q[16];
        end
    end

    // Staging registers, one clock gate per word
    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_stage
            wire        gated_clk;
            reg  [31:0] stage;

            assign stage_write[word] = take && write_q && stage_access && (address_q[1:0] == word);

            // The staging words keep their contents through a reset, so the
            // reset does not open this gate.
            lpm_clock_gate u_gate (
                .clk         (reg_clk),
                .enable      (stage_write[word]),
                .reset       (1'b0),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                stage <= wdata_q;
            end

            assign stage_data[32*word +: 32] = stage;
        end
    endgenerate

endmodule
