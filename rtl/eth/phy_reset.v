// ===========================================================================
// phy_reset.v  Ethernet PHY reset timer on the internal oscillator
// ===========================================================================
`default_nettype none

module phy_reset #(
    parameter integer HOLD_CYCLES = 32768
) (
    input  wire clk,
    input  wire rst,
    input  wire request,
    output reg  phy_rst_n
);

    // The PHY stops RXC while it is held in reset, so this timer must not
    // run on any clock derived from RXC.
    localparam integer WIDTH = $clog2(HOLD_CYCLES + 1);

    reg [WIDTH-1:0] count;

    always @(posedge clk or posedge rst)
        if (rst) begin
            count     <= HOLD_CYCLES[WIDTH-1:0];
            phy_rst_n <= 1'b0;
        end else if (request) begin
            count     <= HOLD_CYCLES[WIDTH-1:0];
            phy_rst_n <= 1'b0;
        end else if (count != 0) begin
            count     <= count - 1'b1;
            phy_rst_n <= 1'b0;
        end else
            phy_rst_n <= 1'b1;

endmodule

`default_nettype wire
