// ===========================================================================
// link_copy.v  Registered copy with reset, kept apart in synthesis
// ===========================================================================
`default_nettype none

// The hierarchy is kept so that copies of one flop stay separate registers,
// each beside its own loads, and are not merged back into one net.
(* keep_hierarchy *)
module link_copy (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    always @(posedge clk or posedge rst)
        if (rst)
            q <= 1'b0;
        else
            q <= d;

endmodule

`default_nettype wire
