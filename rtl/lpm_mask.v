// Key word at one prefix length, in marker-bit form
module lpm_mask (
    input  wire [11:0] vrf,
    input  wire [63:0] addr,
    input  wire [6:0]  length,
    output wire [76:0] word
);

    assign word[76:65] = vrf;

    // Field bit 64-j holds address bit 63-j below the length, and the marker at it
    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : field
            wire keep = length > j;
            wire marker = length == j;
            assign word[64 - j] = (keep & addr[63 - j]) | marker;
        end
    endgenerate

    assign word[0] = length == 7'd64;

endmodule
