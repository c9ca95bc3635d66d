// Core side of the register block. A command arrives as a request level
// from the register port, is carried out here on the tiles' configuration
// ports or on the next-hop table, and is answered with an acknowledge level
// that stays high until the request falls. After reset the engine waits for
// the zero sweeps of the tiles and the next-hop table before it lets keys in
// or takes a command. It also counts parity errors per tile.
module lpm_regs_core (
    input  wire         clk,
    input  wire         rst,

    input  wire         command_request,
    input  wire [3:0]   command_operation,
    input  wire [1:0]   command_tile,
    input  wire [1:0]   command_bank,
    input  wire [7:0]   command_row,
    input  wire         command_way,
    input  wire [127:0] stage_data,
    output reg          command_acknowledge,
    output reg          core_busy,
    output reg          core_sweeping,
    output reg  [127:0] read_data,

    output reg          core_ready,
    output reg  [15:0]  bank_hold,
    input  wire [15:0]  bank_idle,
    input  wire [15:0]  perr_event,

    output reg  [3:0]   cfg_valid,
    output reg  [2:0]   cfg_op,
    output reg  [1:0]   cfg_bank,
    output reg  [7:0]   cfg_row,
    output reg          cfg_way,
    output reg  [1:0]   cfg_word,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [3:0]   cfg_busy,
    input  wire [127:0] cfg_rdata,

    output reg          table_request,
    output wire         table_write,
    output wire [1:0]   table_macro,
    output wire [7:0]   table_row,
    output wire [127:0] table_wdata,
    input  wire         table_done,
    input  wire [127:0] table_rdata,
    output reg          table_clear,
    input  wire         table_sweeping,

    output wire         drain_start,
    input  wire         drain_busy
);

    localparam ENTRY_WRITE   = 4'd1;
    localparam ENTRY_READ    = 4'd2;
    localparam NEXTHOP_WRITE = 4'd3;
    localparam NEXTHOP_READ  = 4'd4;
    localparam CLEAR         = 4'd5;
    localparam COUNTER_READ  = 4'd6;
    localparam COUNTER_CLEAR = 4'd7;
    localparam DRAIN         = 4'd8;

    localparam OP_STAGE_WRITE = 3'd0;
    localparam OP_ENTRY_WRITE = 3'd1;
    localparam OP_ENTRY_READ  = 3'd2;
    localparam OP_STAGE_READ  = 3'd3;
    localparam OP_CLEAR       = 3'd4;

    localparam STATE_SWEEP       = 4'd0;
    localparam STATE_IDLE        = 4'd1;
    localparam STATE_DECODE      = 4'd2;
    localparam STATE_BANK_WAIT   = 4'd3;
    localparam STATE_CFG_WAIT    = 4'd4;
    localparam STATE_TABLE_WAIT  = 4'd5;
    localparam STATE_CLEAR_WAIT  = 4'd6;
    localparam STATE_CLEAR_RUN   = 4'd7;
    localparam STATE_ACKNOWLEDGE = 4'd8;
    localparam STATE_DRAIN_WAIT  = 4'd9;

    wire         request_seen;
    reg  [3:0]   state;
    reg  [3:0]   operation;
    reg  [1:0]   tile;
    reg  [3:0]   bank;
    reg  [7:0]   row;
    reg          way;
    reg  [127:0] data;
    reg  [2:0]   step;
    reg  [3:0]   clear_acks;
    reg  [3:0]   cfg_ack_q;
    reg          cfg_ack_selected;
    reg  [3:0]   cfg_busy_q;
    reg  [31:0]  cfg_rdata_q;
    wire [15:0]  error_count [0:3];
    wire         entry_read;
    wire [2:0]   next_step;
    wire [2:0]   send_step;
    wire [1:0]   read_word;
    wire         entry_word_done;
    wire [3:0]   acks_so_far;
    integer      index;

    lpm_sync u_request_sync (
        .clk      (clk),
        .data_in  (command_request),
        .data_out (request_seen)
    );

    // Configuration inputs from the tiles. Only the commanded tile's
    // acknowledge and read word matter to an entry command, so they are
    // selected before the register to keep the capture logic short.
    always @(posedge clk) begin
        if (rst) begin
            cfg_ack_q <= 4'b0000;
            cfg_ack_selected <= 1'b0;
            cfg_busy_q <= 4'b1111;
        end else begin
            cfg_ack_q <= cfg_ack;
            cfg_ack_selected <= cfg_ack[tile];
            cfg_busy_q <= cfg_busy;
        end
    end

    always @(posedge clk) begin
        cfg_rdata_q <= cfg_rdata[32*tile +: 32];
    end

    assign entry_read = (operation == ENTRY_READ);
    assign next_step = step + 3'd1;
    assign send_step = (state == STATE_CFG_WAIT) ? next_step : step;
    assign read_word = step[1:0] - 2'd1;
    assign entry_word_done = (state == STATE_CFG_WAIT) && cfg_ack_selected && entry_read && (step != 3'd0);
    assign acks_so_far = clear_acks | cfg_ack_q;

    // Command engine
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_SWEEP;
            command_acknowledge <= 1'b0;
            core_sweeping <= 1'b1;
            core_ready <= 1'b0;
            bank_hold <= 16'h0000;
            cfg_valid <= 4'b0000;
            table_request <= 1'b0;
            table_clear <= 1'b0;
            step <= 3'd0;
            clear_acks <= 4'b0000;
        end else begin
            cfg_valid <= 4'b0000;
            table_request <= 1'b0;
            table_clear <= 1'b0;
            case (state)
                STATE_SWEEP: begin
                    if (!table_sweeping && cfg_busy_q == 4'b0000) begin
                        core_sweeping <= 1'b0;
                        core_ready <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end

                STATE_IDLE: begin
                    if (request_seen) begin
                        state <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    step <= 3'd0;
                    case (operation)
                        ENTRY_WRITE, ENTRY_READ: begin
                            bank_hold[bank] <= 1'b1;
                            state <= STATE_BANK_WAIT;
                        end
                        NEXTHOP_WRITE, NEXTHOP_READ: begin
                            table_request <= 1'b1;
                            state <= STATE_TABLE_WAIT;
                        end
                        CLEAR: begin
                            bank_hold <= 16'hFFFF;
                            core_sweeping <= 1'b1;
                            state <= STATE_CLEAR_WAIT;
                        end
                        DRAIN: begin
                            state <= STATE_DRAIN_WAIT;
                        end
                        default: begin
                            command_acknowledge <= 1'b1;
                            state <= STATE_ACKNOWLEDGE;
                        end
                    endcase
                end

                STATE_BANK_WAIT: begin
                    if (bank_idle[bank]) begin
                        cfg_valid[tile] <= 1'b1;
                        state <= STATE_CFG_WAIT;
                    end
                end

                STATE_CFG_WAIT: begin
                    if (cfg_ack_selected) begin
                        step <= next_step;
                        if (step == 3'd4) begin
                            bank_hold[bank] <= 1'b0;
                            command_acknowledge <= 1'b1;
                            state <= STATE_ACKNOWLEDGE;
                        end else begin
                            cfg_valid[tile] <= 1'b1;
                        end
                    end
                end

                STATE_TABLE_WAIT: begin
                    if (table_done) begin
                        command_acknowledge <= 1'b1;
                        state <= STATE_ACKNOWLEDGE;
                    end
                end

                STATE_DRAIN_WAIT: begin
                    if (!drain_busy) begin
                        command_acknowledge <= 1'b1;
                        state <= STATE_ACKNOWLEDGE;
                    end
                end

                STATE_CLEAR_WAIT: begin
                    if (bank_idle == 16'hFFFF) begin
                        cfg_valid <= 4'b1111;
                        table_clear <= 1'b1;
                        clear_acks <= 4'b0000;
                        state <= STATE_CLEAR_RUN;
                    end
                end

                // Done once every tile has answered and nothing sweeps
                STATE_CLEAR_RUN: begin
                    clear_acks <= acks_so_far;
                    if (acks_so_far == 4'b1111 && cfg_busy_q == 4'b0000 && !table_sweeping) begin
                        bank_hold <= 16'h0000;
                        core_sweeping <= 1'b0;
                        command_acknowledge <= 1'b1;
                        state <= STATE_ACKNOWLEDGE;
                    end
                end

                STATE_ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        command_acknowledge <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Busy covers a request not yet answered, so the register side never
    // sees the core idle while a request of its own is still on its way.
    always @(posedge clk) begin
        if (rst) begin
            core_busy <= 1'b1;
        end else begin
            core_busy <= request_seen || (state != STATE_IDLE) || command_acknowledge;
        end
    end

    // Command fields and staging data
    always @(posedge clk) begin
        if (state == STATE_IDLE && request_seen) begin
            operation <= command_operation;
            tile <= command_tile;
            bank <= {command_tile, command_bank};
            row <= command_row;
            way <= command_way;
            data <= stage_data;
        end
    end

    // Operation sent with the next cfg_valid
    always @(posedge clk) begin
        if (state == STATE_CLEAR_WAIT) begin
            cfg_op <= OP_CLEAR;
        end else if (entry_read) begin
            cfg_op <= (send_step == 3'd0) ? OP_ENTRY_READ : OP_STAGE_READ;
        end else begin
            cfg_op <= (send_step == 3'd4) ? OP_ENTRY_WRITE : OP_STAGE_WRITE;
        end
    end

    always @(posedge clk) begin
        cfg_bank <= bank[1:0];
        cfg_row <= row;
        cfg_way <= way;
    end

    always @(posedge clk) begin
        if (entry_read) begin
            cfg_word <= send_step[1:0] - 2'd1;
        end else begin
            cfg_word <= send_step[1:0];
        end
        cfg_wdata <= data[32*send_step[1:0] +: 32];
    end

    // Read data. Each word has its own constant select: a part-select
    // written at a variable position becomes a shift by a negative amount
    // in the netlist reading, which some simulators get wrong.
    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (entry_word_done && read_word == index) begin
                read_data[32*index +: 32] <= cfg_rdata_q;
            end else if (state == STATE_TABLE_WAIT && table_done && operation == NEXTHOP_READ) begin
                read_data[32*index +: 32] <= table_rdata[32*index +: 32];
            end else if (state == STATE_DECODE && operation == COUNTER_READ) begin
                read_data[32*index +: 32] <= {16'd0, error_count[index]};
            end
        end
    end

    // The drain tracker records the busy contexts in this cycle
    assign drain_start = (state == STATE_DECODE) && (operation == DRAIN);

    // Next-hop row access
    assign table_write = (operation == NEXTHOP_WRITE);
    assign table_macro = bank[1:0];
    assign table_row = row;
    assign table_wdata = data;

    // Parity error counters
    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter
            wire [3:0]  events = perr_event[4*counter +: 4];
            reg  [2:0]  increment;
            reg  [15:0] count;
            wire [16:0] sum = {1'b0, count} + {14'd0, increment};

            always @(posedge clk) begin
                if (rst) begin
                    increment <= 3'd0;
                end else begin
                    increment <= {2'b00, events[0]}
                               + {2'b00, events[1]}
                               + {2'b00, events[2]}
                               + {2'b00, events[3]};
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    count <= 16'd0;
                end else if (state == STATE_DECODE && operation == COUNTER_CLEAR) begin
                    count <= 16'd0;
                end else if (sum[16]) begin
                    count <= 16'hFFFF;
                end else begin
                    count <= sum[15:0];
                end
            end

            assign error_count[counter] = count;
        end
    endgenerate

endmodule
