// ===========================================================================
// sync_bit.v  Two-flop synchroniser for independent bits
// ===========================================================================
`default_nettype none

module sync_bit #(
    parameter integer WIDTH       = 1,
    parameter integer RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             arst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] capture;
    (* async_reg = "true" *) reg [WIDTH-1:0] settled;

    always @(posedge clk or posedge arst)
        if (arst) begin
            capture <= {WIDTH{RESET_VALUE[0]}};
            settled <= {WIDTH{RESET_VALUE[0]}};
        end else begin
            capture <= d;
            settled <= capture;
        end

    assign q = settled;

endmodule

`default_nettype wire
