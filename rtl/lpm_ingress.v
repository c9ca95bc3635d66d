// Key register and ingress queue. A key taken at the port spends one cycle
// in the key register, then goes straight to a free context when the queue
// is empty, or into the queue of 16 keys. key_ready is a register that
// promises room for the key that may arrive next.
module lpm_ingress (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        core_ready,
    input  wire        key_valid,
    output wire        key_ready,
    input  wire [7:0]  key_tag,
    input  wire [11:0] key_vrf,
    input  wire [63:0] key_addr,
    output wire        alloc_valid,
    output wire [83:0] alloc_key,
    input  wire        alloc_take,
    output wire        empty
);

    localparam ENTRIES = 16;

    reg         key_held;
    reg  [83:0] key_q;
    reg         ready_q;
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    wire [84*ENTRIES-1:0] entries;

    wire queue_empty = count == 5'd0;
    wire bypass = queue_empty & alloc_take;
    wire push = key_held & ~bypass;
    wire pop = ~queue_empty & alloc_take;
    wire [4:0] count_next = count + {4'd0, push} - {4'd0, pop};
    wire take_key = key_valid & ready_q;

    // Key register, data with no reset
    always @(posedge clk) begin
        key_q <= {key_tag, key_vrf, key_addr};
    end

    always @(posedge clk) begin
        if (rst) begin
            key_held <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            key_held <= take_key;
            // A key taken next cycle enters the queue the cycle after, behind
            // the key taken now, even if no key leaves in between
            ready_q <= core_ready & (count_next + {4'd0, take_key} <= 5'd15);
        end
    end

    // Queue entries, clock gated, with no reset
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : slot
            wire        entry_clk;
            reg  [83:0] entry;

            lpm_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == i)),
                .reset       (rst),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= key_q;
            end

            assign entries[84*i +: 84] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            count <= count_next;
        end
    end

    assign key_ready = ready_q;
    assign alloc_valid = key_held | ~queue_empty;
    assign alloc_key = queue_empty ? key_q : entries[84*read_pointer +: 84];
    assign empty = ~key_held & queue_empty;

endmodule
