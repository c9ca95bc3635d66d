// Four-state reset test of lpm_top: no control output is unknown after reset
`timescale 1ns/1ps

module four_state_tb;

    localparam STAGE0 = 10'h000;
    localparam STAGE1 = 10'h001;
    localparam STAGE2 = 10'h002;
    localparam CMD = 10'h004;
    localparam STATUS = 10'h005;
    localparam COUNTER_READ = 32'd6;
    localparam COUNTER_CLEAR = 32'd7;

    // Both resets are held this long, and the check starts halfway through
    localparam RESET_CYCLES = 32;
    localparam SWEEP_LIMIT = 600;
    localparam ACCESS_LIMIT = 400;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          key_valid = 1'b0;
    reg  [7:0]   key_tag = 8'd0;
    reg  [11:0]  key_vrf = 12'd0;
    reg  [63:0]  key_addr = 64'd0;
    reg          res_ready = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [9:0]   reg_addr = 10'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    reg          scan_en = 1'b0;
    reg  [23:0]  scan_in = 24'd0;

    wire         key_ready;
    wire         res_valid;
    wire [7:0]   res_tag;
    wire         res_hit;
    wire [6:0]   res_len;
    wire [31:0]  res_nexthop;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [23:0]  scan_out;

    lpm_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .key_valid   (key_valid),
        .key_ready   (key_ready),
        .key_tag     (key_tag),
        .key_vrf     (key_vrf),
        .key_addr    (key_addr),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_tag     (res_tag),
        .res_hit     (res_hit),
        .res_len     (res_len),
        .res_nexthop (res_nexthop),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks
    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #2.0 reg_clk = ~reg_clk;
    end

    integer cycle = 0;
    integer samples = 0;
    reg     checking = 1'b0;
    string  phase = "both resets asserted";

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        begin
            $display("FOUR-STATE FAIL %0s (cycle %0d, %0s)", message, cycle, phase);
            $fatal(1, "four-state check failed");
        end
    endtask

    task automatic expect_known(input string name, input value);
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                fail($sformatf("%0s is %b", name, value));
            end
        end
    endtask

    task automatic expect_known_banks(input string name, input [3:0] value);
        begin
            if (^value === 1'bx) begin
                fail($sformatf("%0s is %b", name, value));
            end
        end
    endtask

    // Control outputs, sampled in the middle of every core cycle
    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            expect_known("key_ready", key_ready);
            expect_known("res_valid", res_valid);
            expect_known("reg_ack", reg_ack);
            expect_known_banks("u_tile_0.resp_valid", dut.u_tile_0.resp_valid);
            expect_known("u_tile_0.cfg_ack", dut.u_tile_0.cfg_ack);
            expect_known("u_tile_0.cfg_busy", dut.u_tile_0.cfg_busy);
            expect_known_banks("u_tile_1.resp_valid", dut.u_tile_1.resp_valid);
            expect_known("u_tile_1.cfg_ack", dut.u_tile_1.cfg_ack);
            expect_known("u_tile_1.cfg_busy", dut.u_tile_1.cfg_busy);
            expect_known_banks("u_tile_2.resp_valid", dut.u_tile_2.resp_valid);
            expect_known("u_tile_2.cfg_ack", dut.u_tile_2.cfg_ack);
            expect_known("u_tile_2.cfg_busy", dut.u_tile_2.cfg_busy);
            expect_known_banks("u_tile_3.resp_valid", dut.u_tile_3.resp_valid);
            expect_known("u_tile_3.cfg_ack", dut.u_tile_3.cfg_ack);
            expect_known("u_tile_3.cfg_busy", dut.u_tile_3.cfg_busy);
        end
    end

    // Register access, four-phase
    task automatic register_access(input write, input [9:0] address, input [31:0] data);
        integer waited;
        begin
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            waited = 0;
            while (reg_ack !== 1'b1) begin
                @(negedge reg_clk);
                waited = waited + 1;
                if (waited > ACCESS_LIMIT) begin
                    fail($sformatf("no acknowledge for address 0x%03h", address));
                end
            end
            reg_req = 1'b0;
            while (reg_ack !== 1'b0) begin
                @(negedge reg_clk);
                waited = waited + 1;
                if (waited > ACCESS_LIMIT) begin
                    fail($sformatf("acknowledge for address 0x%03h stays high", address));
                end
            end
            @(negedge reg_clk);
        end
    endtask

    // The sweep ends when key_ready rises
    task automatic wait_for_sweep(output integer length);
        integer start;
        begin
            start = cycle;
            while (key_ready !== 1'b1) begin
                @(negedge clk);
                if (cycle - start > SWEEP_LIMIT) begin
                    fail($sformatf("key_ready still low %0d cycles after reset", SWEEP_LIMIT));
                end
            end
            length = cycle - start;
        end
    endtask

    integer first_sweep;
    integer second_sweep;

    initial begin
        #20000;
        fail("time-out");
    end

    initial begin
        // Both resets
        repeat (RESET_CYCLES / 2) @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES / 2) @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        phase = "after both resets";

        fork
            wait_for_sweep(first_sweep);
            begin
                register_access(1'b1, STAGE0, 32'h0000_A5A5);
                register_access(1'b1, CMD, COUNTER_READ);
                register_access(1'b0, STATUS, 32'd0);
            end
        join
        repeat (64) @(negedge clk);

        // Core reset alone, between clock edges
        phase = "core reset alone";
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        phase = "after core reset";

        fork
            wait_for_sweep(second_sweep);
            begin
                @(negedge reg_clk);
                register_access(1'b1, STAGE1, 32'h0000_5A5A);
                register_access(1'b1, CMD, COUNTER_CLEAR);
            end
        join
        repeat (64) @(negedge clk);

        // Register-port reset alone, cutting a staging write
        phase = "register-port reset alone";
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = STAGE2;
        reg_wdata = 32'h0000_3C3C;
        @(posedge reg_clk);
        #1.1;
        reg_rst_n = 1'b0;
        @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        phase = "after register-port reset";
        register_access(1'b0, STATUS, 32'd0);
        repeat (64) @(negedge clk);

        $display("FOUR-STATE first sweep %0d cycles, sweep after core reset %0d cycles", first_sweep, second_sweep);
        $display("FOUR-STATE PASS %0d cycles, %0d samples of 15 control outputs", cycle, samples);
        $finish;
    end

endmodule
