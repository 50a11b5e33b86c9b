// ===========================================================================
// link_phy.v  Input link gearing, four lanes at 400 Mb/s
// ===========================================================================
`default_nettype none

module link_phy #(
    parameter integer DATA_DELAY = 0
) (
    input  wire        pad_clk,
    input  wire [3:0]  pad_data,
    input  wire        rst,
    output wire        sclk,
    output wire [15:0] data
);

    // -----------------------------------------------------------------------
    // Edge and fabric clocks
    // -----------------------------------------------------------------------
    // STOP and the CLKDIVF reset share rst. ECLKSYNCB is taken to restart
    // the edge clock two falling edges after STOP falls, so the divider
    // leaves reset first and CDIVX starts in a fixed relation to ECLK.
    wire eclk;

    ECLKSYNCB edge_sync (
        .ECLKI  (pad_clk),
        .STOP   (rst),
        .ECLKO  (eclk)
    );

    CLKDIVF #(
        .DIV    ("2.0")
    ) fabric_divider (
        .CLKI   (eclk),
        .RST    (rst),
        .ALIGNWD(1'b0),
        .CDIVX  (sclk)
    );

    // -----------------------------------------------------------------------
    // Data lanes
    // -----------------------------------------------------------------------
    // Q0 is the earliest bit of each group of four, which the link receiver
    // expects in the top bit of its lane.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire delayed;

            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DATA_DELAY)
            ) input_delay (
                .A (pad_data[lane]),
                .Z (delayed)
            );

            IDDRX2F deserialiser (
                .D       (delayed),
                .SCLK    (sclk),
                .ECLK    (eclk),
                .RST     (rst),
                .ALIGNWD (1'b0),
                .Q0      (data[4*lane+3]),
                .Q1      (data[4*lane+2]),
                .Q2      (data[4*lane+1]),
                .Q3      (data[4*lane])
            );
        end
    endgenerate

endmodule

`default_nettype wire
