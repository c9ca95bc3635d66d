// Scan shift test: a pattern flushed through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 4;
    parameter LONGEST = 1;

    // Each chain shifts 0011 for a full length, then a walking one placed at
    // a different step for each chain, so a chain that is short or long by
    // a multiple of four still moves the one to the wrong step.
    localparam FLUSH = LONGEST + 8;
    localparam WALK = LONGEST + 16;
    localparam STEPS = 2 * LONGEST + 32 + CHAINS;

    reg               clk = 1'b0;
    reg               scan_en = 1'b1;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    scan_shift_dut dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Scan shift clock, 100 MHz
    always #5 clk = ~clk;

    // Chain table: length, then 1 where the chain inverts
    reg [31:0] chain_table [0:2*CHAINS-1];
    string     table_file;

    function automatic stimulus(input integer chain, input integer step);
        begin
            if (step < FLUSH) begin
                stimulus = (step % 4) >= 2;
            end else begin
                stimulus = (step == WALK + chain);
            end
        end
    endfunction

    integer step;
    integer chain;
    integer length;
    integer errors = 0;
    integer checked = 0;
    reg     expected;

    initial begin
        #(10 * (STEPS + 10));
        $display("SCAN FAIL time-out");
        $fatal(1, "scan shift check failed");
    end

    // Data changes at the falling edge, and each chain's output is compared
    // there too, before the next bit goes in.
    initial begin
        if (!$value$plusargs("table=%s", table_file)) begin
            $display("SCAN FAIL no chain table given");
            $fatal(1, "scan shift check failed");
        end
        for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) begin
            chain_table[chain] = 32'hFFFF_FFFF;
        end
        $readmemh(table_file, chain_table);
        for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) begin
            if (chain_table[chain] === 32'hFFFF_FFFF || ^chain_table[chain] === 1'bx) begin
                $display("SCAN FAIL chain table %0s is short", table_file);
                $fatal(1, "scan shift check failed");
            end
        end

        for (step = 0; step < STEPS; step = step + 1) begin
            if (step > 0) begin
                @(negedge clk);
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_table[2 * chain];
                if (step >= length) begin
                    expected = stimulus(chain, step - length) ^ chain_table[2 * chain + 1][0];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 10) begin
                            $display("SCAN FAIL chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
                        end
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = stimulus(chain, step);
            end
        end

        if (errors > 0) begin
            $display("SCAN FAIL %0d of %0d compared bits differ", errors, checked);
            $fatal(1, "scan shift check failed");
        end
        $display("SCAN PASS %0d chains, %0d steps, %0d bits compared", CHAINS, STEPS, checked);
        $finish;
    end

endmodule
