// ===========================================================================
// DCCA.v  Behavioural model of the primary clock buffer
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off LATCH

// CE is taken while CLKI is low, so the output is never cut short.
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    reg enable;

    initial enable = 1'b0;

    always @(CLKI or CE)
        if (!CLKI)
            enable = CE;

    assign CLKO = CLKI & enable;

endmodule

// verilator lint_on LATCH

`default_nettype wire
