// Next-hop table: 4,096 entries of 32 bits in four macros, four entries to
// a row. A finished lookup waits in a register per lane group, and moves on
// to the read stage only when its result queue has a slot and, on a hit, it
// wins its macro's rotating arbiter. Software row accesses take a macro for
// one cycle ahead of lookups. After reset and on a clear, a sweep writes
// zeros to all 256 rows of the four macros and holds off every other access.
module lpm_nexthop (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   done_valid,
    output wire [3:0]   done_ready,
    input  wire [31:0]  done_tag,
    input  wire [3:0]   done_hit,
    input  wire [27:0]  done_len,
    input  wire [47:0]  done_index,

    output wire [3:0]   result_valid,
    output wire [31:0]  result_tag,
    output wire [3:0]   result_hit,
    output wire [27:0]  result_len,
    output wire [127:0] result_nexthop,
    input  wire [3:0]   queue_full,
    input  wire [3:0]   queue_last_slot,

    input  wire         table_request,
    input  wire         table_write,
    input  wire [1:0]   table_macro,
    input  wire [7:0]   table_row,
    input  wire [127:0] table_wdata,
    output reg          table_done,
    output wire [127:0] table_rdata,
    input  wire         table_clear,
    output wire         table_sweeping
);

    reg  [3:0]   wait_valid;
    reg  [7:0]   wait_tag [0:3];
    reg  [3:0]   wait_hit;
    reg  [6:0]   wait_len [0:3];
    reg  [11:0]  wait_index [0:3];

    reg  [3:0]   read_valid;
    reg  [7:0]   read_tag [0:3];
    reg  [3:0]   read_hit;
    reg  [6:0]   read_len [0:3];
    reg  [1:0]   read_macro [0:3];

    reg          software_pending;
    reg          software_write;
    reg  [1:0]   software_macro;
    reg  [7:0]   software_row;

    reg          sweep_active;
    reg  [7:0]   sweep_row;

    wire [3:0]   slot_free;
    wire [3:0]   advance;
    wire [3:0]   granted;
    wire         software_turn;
    wire [127:0] macro_wdata;
    wire [127:0] macro_rdata [0:3];
    wire [31:0]  macro_word [0:3];
    wire [3:0]   macro_grant [0:3];

    integer group;

    // Slot check counts the read already in flight for the same queue
    assign slot_free = ~queue_full & ~(read_valid & queue_last_slot);

    assign software_turn = software_pending && !sweep_active;
    assign macro_wdata = sweep_active ? 128'd0 : table_wdata;

    genvar macro;
    genvar port_index;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            wire [3:0] request;
            wire [3:0] grant;
            wire       software_here;
            wire       enable;
            wire       write;
            reg  [7:0] lookup_row;
            reg  [1:0] lookup_word;
            reg  [7:0] address;
            reg  [1:0] word_select;
            integer    port;

            for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : g_request
                assign request[port_index] = wait_valid[port_index]
                                           && wait_hit[port_index]
                                           && (wait_index[port_index][11:10] == macro)
                                           && slot_free[port_index]
                                           && !sweep_active
                                           && !software_here;
            end

            assign software_here = software_turn && (software_macro == macro);

            lpm_round_robin u_arbiter (
                .clk     (clk),
                .rst     (rst),
                .request (request),
                .advance (1'b1),
                .grant   (grant)
            );

            // Granted row and word
            always @(*) begin
                lookup_row = 8'd0;
                lookup_word = 2'd0;
                for (port = 0; port < 4; port = port + 1) begin
                    if (grant[port]) begin
                        lookup_row = wait_index[port][9:2];
                        lookup_word = wait_index[port][1:0];
                    end
                end
            end

            // Sweep, then software, then lookups
            always @(*) begin
                if (sweep_active) begin
                    address = sweep_row;
                end else if (software_here) begin
                    address = software_row;
                end else begin
                    address = lookup_row;
                end
            end

            assign enable = sweep_active || software_here || (grant != 4'b0000);
            assign write = sweep_active || (software_here && software_write);

            always @(posedge clk) begin
                if (grant != 4'b0000) begin
                    word_select <= lookup_word;
                end
            end

            lpm_ram_256x128 u_ram (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (macro_wdata),
                .read_data  (macro_rdata[macro])
            );

            assign macro_word[macro] = macro_rdata[macro][32*word_select +: 32];
            assign macro_grant[macro] = grant;
        end
    endgenerate

    // Each group asks only the macro of its own index
    assign granted = macro_grant[0] | macro_grant[1] | macro_grant[2] | macro_grant[3];
    assign advance = wait_valid & slot_free & (~wait_hit | granted);

    // Ready comes from a flop alone, to keep the search unit's done logic
    // off the arbiter. A group can then hand over one lookup every two cycles.
    assign done_ready = ~wait_valid;

    // Wait stage
    always @(posedge clk) begin
        if (rst) begin
            wait_valid <= 4'b0000;
        end else begin
            wait_valid <= (wait_valid & ~advance) | (done_valid & done_ready);
        end
    end

    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1) begin
            if (done_valid[group] && done_ready[group]) begin
                wait_tag[group] <= done_tag[8*group +: 8];
                wait_hit[group] <= done_hit[group];
                wait_len[group] <= done_len[7*group +: 7];
                wait_index[group] <= done_index[12*group +: 12];
            end
        end
    end

    // Read stage
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 4'b0000;
        end else begin
            read_valid <= advance;
        end
    end

    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1) begin
            if (advance[group]) begin
                read_tag[group] <= wait_tag[group];
                read_hit[group] <= wait_hit[group];
                read_len[group] <= wait_len[group];
                read_macro[group] <= wait_index[group][11:10];
            end
        end
    end

    // Result words
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_result
            assign result_valid[lane] = read_valid[lane];
            assign result_tag[8*lane +: 8] = read_tag[lane];
            assign result_hit[lane] = read_hit[lane];
            assign result_len[7*lane +: 7] = read_len[lane];
            assign result_nexthop[32*lane +: 32] = read_hit[lane] ? macro_word[read_macro[lane]] : 32'd0;
        end
    endgenerate

    // Software row access
    always @(posedge clk) begin
        if (rst) begin
            software_pending <= 1'b0;
        end else if (table_request) begin
            software_pending <= 1'b1;
        end else if (software_turn) begin
            software_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (table_request) begin
            software_write <= table_write;
            software_macro <= table_macro;
            software_row <= table_row;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            table_done <= 1'b0;
        end else begin
            table_done <= software_turn;
        end
    end

    assign table_rdata = macro_rdata[software_macro];

    // Zero sweep
    always @(posedge clk) begin
        if (rst) begin
            sweep_active <= 1'b1;
            sweep_row <= 8'd0;
        end else if (table_clear) begin
            sweep_active <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweep_active) begin
            sweep_active <= (sweep_row != 8'd255);
            sweep_row <= sweep_row + 8'd1;
        end
    end

    // A clear pulse counts as sweeping at once, so a waiter never sees a
    // stale idle in the cycle before the sweep starts.
    assign table_sweeping = sweep_active || table_clear;

endmodule
