// ===========================================================================
// ODDRX2F.v  Behavioural model of the 4:1 output gearbox
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none
// verilator lint_off UNUSEDPARAM

// The word taken at a SCLK rising edge is sent from the next ECLK rising
// edge, one ECLK cycle later, D0 first and D3 last, one bit per ECLK edge.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output reg  Q
);

    reg [3:0] word;
    reg [3:0] stage;
    reg       first_rise;

    initial begin
        Q          = 1'b0;
        word       = 4'b0000;
        stage      = 4'b0000;
        first_rise = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            word <= 4'b0000;
        else
            word <= {D0, D1, D2, D3};

    // SCLK is high at the first falling ECLK edge after the word is taken.
    always @(posedge ECLK or negedge ECLK or posedge RST)
        if (RST) begin
            Q          <= 1'b0;
            stage      <= 4'b0000;
            first_rise <= 1'b0;
        end else if (ECLK) begin
            Q          <= first_rise ? stage[3] : stage[1];
        end else if (SCLK) begin
            Q          <= stage[0];
            stage      <= word;
            first_rise <= 1'b1;
        end else begin
            Q          <= stage[2];
            first_rise <= 1'b0;
        end

endmodule

// verilator lint_on UNUSEDPARAM

`default_nettype wire
