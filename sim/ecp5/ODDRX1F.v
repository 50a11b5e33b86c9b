// ===========================================================================
// ODDRX1F.v  Behavioural model of the 2:1 output register
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off UNUSEDPARAM

// The pair taken at a SCLK rising edge is sent one SCLK cycle later, D0
// while SCLK is high and D1 while it is low.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    reg rise_bit;
    reg fall_bit;
    reg fall_next;

    initial begin
        Q         = 1'b0;
        rise_bit  = 1'b0;
        fall_bit  = 1'b0;
        fall_next = 1'b0;
    end

    always @(posedge SCLK or negedge SCLK or posedge RST)
        if (RST) begin
            Q         <= 1'b0;
            rise_bit  <= 1'b0;
            fall_bit  <= 1'b0;
            fall_next <= 1'b0;
        end else if (SCLK) begin
            Q         <= rise_bit;
            fall_next <= fall_bit;
            rise_bit  <= D0;
            fall_bit  <= D1;
        end else begin
            Q         <= fall_next;
        end

endmodule

// verilator lint_on UNUSEDPARAM

`default_nettype wire
