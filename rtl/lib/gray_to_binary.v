// ===========================================================================
// gray_to_binary.v  Gray code to binary conversion
// ===========================================================================
`default_nettype none

module gray_to_binary #(
    parameter integer WIDTH = 3
) (
    input  wire [WIDTH-1:0] gray,
    output wire [WIDTH-1:0] binary
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : bits
            assign binary[bit_index] = ^gray[WIDTH-1:bit_index];
        end
    endgenerate

endmodule

`default_nettype wire
