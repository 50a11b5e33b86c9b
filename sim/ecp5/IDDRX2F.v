// ===========================================================================
// IDDRX2F.v  Behavioural model of the 1:4 input gearbox
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL

// D is sampled on both ECLK edges. A group starts with the ECLK rising edge
// that coincides with a SCLK rising edge, Q0 holds its first bit and Q3 its
// last, and the group appears on Q at the next SCLK rising edge. ALIGNWD is
// not modelled.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    reg       rise_sample;
    reg [1:0] first_half;
    reg [3:0] group;

    initial begin
        {Q0, Q1, Q2, Q3} = 4'b0000;
        rise_sample      = 1'b0;
        first_half       = 2'b00;
        group            = 4'b0000;
    end

    always @(posedge ECLK)
        rise_sample = D;

    // SCLK is high during the first ECLK cycle of a group and low during
    // the second, and it never changes at a falling edge of ECLK.
    always @(negedge ECLK or posedge RST)
        if (RST) begin
            first_half <= 2'b00;
            group      <= 4'b0000;
        end else if (SCLK) begin
            first_half <= {rise_sample, D};
        end else begin
            group      <= {first_half, rise_sample, D};
        end

    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        else
            {Q0, Q1, Q2, Q3} <= group;

endmodule

// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on BLKSEQ

`default_nettype wire
