// ===========================================================================
// OSCG.v  Behavioural model of the internal oscillator
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

// Runs at the nominal 310 MHz / DIV from time zero.
module OSCG #(
    parameter integer DIV = 128
) (
    output reg OSC
);

    localparam real HALF_PERIOD = 1.0e6 / 310.0 * DIV / 2.0;

    initial OSC = 1'b0;

    always #(HALF_PERIOD) OSC = ~OSC;

endmodule

`default_nettype wire
