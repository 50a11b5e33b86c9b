// ===========================================================================
// USRMCLK.v  Behavioural model of the user flash clock
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off UNUSEDSIGNAL

// The CCLK ball has no port on the primitive. A testbench reaches it as
// the nets CCLK and CCLK_OE inside the instance. The enable is a separate
// net because Verilator cannot resolve a tristate through a hierarchical
// reference.
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);

    wire CCLK    = USRMCLKI;
    wire CCLK_OE = ~USRMCLKTS;

endmodule

// verilator lint_on UNUSEDSIGNAL

`default_nettype wire
