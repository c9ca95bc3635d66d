// H3 hash of a key word
module lpm_hash #(
    parameter [31:0] SEED = 32'h6A09E667
) (
    input  wire [76:0] word,
    output wire [11:0] hash
);

    // Row i of the matrix is the low 12 bits of the xorshift state after
    // i + 1 steps from the seed. Column k collects bit k of every row, so
    // hash bit k is the parity of the word bits that column k selects.
    function automatic [12*77-1:0] matrix_columns(input [31:0] seed);
        reg [31:0] state;
        integer row;
        integer bit_index;
        begin
            state = seed;
            matrix_columns = {12*77{1'b0}};
            for (row = 0; row < 77; row = row + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                    matrix_columns[77*bit_index + row] = state[bit_index];
            end
        end
    endfunction

    localparam [12*77-1:0] COLUMNS = matrix_columns(SEED);

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : column
            assign hash[k] = ^(word & COLUMNS[77*k +: 77]);
        end
    endgenerate

endmodule
