// Tag compare and parity check of one entry
module lpm_entry_check (
    input  wire [127:0] entry,
    input  wire [76:0]  key,
    input  wire         enable,
    output wire         match,
    output wire         parity_error
);

    wire [76:0] entry_key = {entry[14:3], entry[79:15]};
    wire        parity_odd = ^entry;
    wire        key_equal = (entry_key == key);

    assign parity_error = enable & parity_odd;
    assign match = enable & entry[0] & key_equal & ~parity_odd;

endmodule
