// ===========================================================================
// CLKDIVF.v  Behavioural model of the edge clock divider
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off UNUSEDPARAM

// CDIVX rises with the first CLKI rising edge after RST falls when the start
// phase is 0, and with the second when it is 1. The plusarg
// +CLKDIVF_PHASE=n sets the phase of every instance.
module CLKDIVF #(
    parameter         GSR         = "DISABLED",
    parameter         DIV         = "2.0",
    parameter integer START_PHASE = 0
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    integer start_phase;
    reg     skip;
    reg     align_last;

    initial begin
        if (DIV != "2.0") begin
            $display("CLKDIVF %m: only DIV \"2.0\" is modelled");
            $finish;
        end
        start_phase = START_PHASE;
        if ($value$plusargs("CLKDIVF_PHASE=%d", start_phase))
            $display("CLKDIVF %m: start phase %0d", start_phase);
        CDIVX      = 1'b0;
        skip       = (start_phase != 0);
        align_last = 1'b0;
    end

    // Each rising edge of ALIGNWD holds CDIVX for one more CLKI cycle.
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            CDIVX      <= 1'b0;
            skip       <= (start_phase != 0);
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if ((ALIGNWD && !align_last) || skip)
                skip <= 1'b0;
            else
                CDIVX <= ~CDIVX;
        end

endmodule

// verilator lint_on UNUSEDPARAM

`default_nettype wire
