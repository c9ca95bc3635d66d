// Result queue: four queues of four results, one per lane group, drained
// into the result port register in rotating order. Results may leave in any
// order, so each group writes its own queue and no queue needs a second
// write port. When every queue and the port register are empty, one new
// result goes straight to the port register. The next-hop unit reserves a
// slot before it starts a read, using the full and last-slot flags.
module lpm_result_queue (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   write_valid,
    input  wire [31:0]  write_tag,
    input  wire [3:0]   write_hit,
    input  wire [27:0]  write_len,
    input  wire [127:0] write_nexthop,
    output wire [3:0]   queue_full,
    output wire [3:0]   queue_last_slot,

    output reg          res_valid,
    input  wire         res_ready,
    output reg  [7:0]   res_tag,
    output reg          res_hit,
    output reg  [6:0]   res_len,
    output reg  [31:0]  res_nexthop
);

    wire [47:0] head [0:3];
    wire [3:0]  not_empty;
    wire [3:0]  pick;
    wire [3:0]  pop;
    wire        port_free;
    wire        load_port;
    reg  [47:0] picked;
    wire [47:0] entry [0:3];
    wire        bypass_open;
    wire [3:0]  bypass_pick;
    wire        bypass;
    reg  [47:0] bypassed;
    integer     index;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_queue
            reg  [47:0] slot [0:3];
            reg  [1:0]  write_pointer;
            reg  [1:0]  read_pointer;
            reg  [3:0]  filled;

            assign entry[group] = {write_tag[8*group +: 8],
                                   write_hit[group],
                                   write_len[7*group +: 7],
                                   write_nexthop[32*group +: 32]};

            // Store at the write pointer
            always @(posedge clk) begin
                if (write_valid[group]) begin
                    slot[write_pointer] <= entry[group];
                end
            end

            // Pointers, and the fill level as a thermometer code so that
            // the empty, full and last-slot flags come straight from flops
            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    filled <= 4'b0000;
                end else begin
                    if (write_valid[group]) begin
                        write_pointer <= write_pointer + 2'd1;
                    end
                    if (pop[group]) begin
                        read_pointer <= read_pointer + 2'd1;
                    end
                    if (write_valid[group] && !pop[group]) begin
                        filled <= {filled[2:0], 1'b1};
                    end else if (pop[group] && !write_valid[group]) begin
                        filled <= {1'b0, filled[3:1]};
                    end
                end
            end

            assign head[group] = slot[read_pointer];
            assign not_empty[group] = filled[0];
            assign queue_full[group] = filled[3];
            assign queue_last_slot[group] = filled[2] && !filled[3];
        end
    endgenerate

    // Pick a queue
    lpm_round_robin u_picker (
        .clk     (clk),
        .rst     (rst),
        .request (not_empty),
        .advance (load_port),
        .grant   (pick)
    );

    always @(*) begin
        picked = 48'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (pick[index]) begin
                picked = head[index];
            end
        end
    end

    // The pick does not depend on res_ready, which only enables the load.
    // This keeps the path from the input port to the port register short.
    assign port_free = !res_valid || res_ready;
    assign load_port = port_free && (not_empty != 4'b0000);

    // Bypass to an empty port register. The bypassed result is still
    // written to its queue and popped in the same cycle, so the queue
    // storage never waits for the bypass decision. The bypass waits for
    // res_valid low rather than res_ready, to stay off the input port.
    assign bypass_open = !res_valid && (not_empty == 4'b0000);
    assign bypass_pick = write_valid & (~write_valid + 4'd1);
    assign bypass = bypass_open && (write_valid != 4'b0000);
    assign pop = (pick & {4{load_port}}) | (bypass_pick & {4{bypass_open}});

    always @(*) begin
        bypassed = 48'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (bypass_pick[index]) begin
                bypassed = entry[index];
            end
        end
    end

    // Result port register
    always @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end else if (bypass) begin
            res_valid <= 1'b1;
        end else if (port_free) begin
            res_valid <= load_port;
        end
    end

    always @(posedge clk) begin
        if (bypass) begin
            res_tag <= bypassed[47:40];
            res_hit <= bypassed[39];
            res_len <= bypassed[38:32];
            res_nexthop <= bypassed[31:0];
        end else if (load_port) begin
            res_tag <= picked[47:40];
            res_hit <= picked[39];
            res_len <= picked[38:32];
            res_nexthop <= picked[31:0];
        end
    end

endmodule
