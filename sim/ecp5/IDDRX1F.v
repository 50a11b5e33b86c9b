// ===========================================================================
// IDDRX1F.v  Behavioural model of the 1:2 input register
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off UNUSEDPARAM

// Q0 is D at a SCLK rising edge and Q1 is D at the falling edge after it.
// The pair appears at the next SCLK rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    initial begin
        Q0          = 1'b0;
        Q1          = 1'b0;
        rise_sample = 1'b0;
        fall_sample = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0          <= 1'b0;
            Q1          <= 1'b0;
            rise_sample <= 1'b0;
        end else begin
            Q0          <= rise_sample;
            Q1          <= fall_sample;
            rise_sample <= D;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule

// verilator lint_on UNUSEDPARAM

`default_nettype wire
