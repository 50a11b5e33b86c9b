// ===========================================================================
// rgmii_phy.v  RGMII double data rate cells
// ===========================================================================
`default_nettype none

// rx_data and tx_data hold one RGMII clock cycle as
// {ctl_fall, rxd_fall[3:0], ctl_rise, rxd_rise[3:0]}.
module rgmii_phy #(
    parameter integer RX_DELAY = 39
) (
    input  wire       pad_rxc,
    input  wire       pad_rx_ctl,
    input  wire [3:0] pad_rxd,
    output wire       rx_clk,
    output wire [9:0] rx_data,
    input  wire       tx_clk,
    input  wire       tx90_clk,
    input  wire [9:0] tx_data,
    output wire       pad_txc,
    output wire       pad_tx_ctl,
    output wire [3:0] pad_txd
);

    // -----------------------------------------------------------------------
    // Receive
    // -----------------------------------------------------------------------
    // The PHY delays RXC to the middle of the data. RX_DELAY is the tap
    // count of the vendor's SCLK_CENTERED mode, which offsets the insertion
    // delay of the primary clock that RXC takes to the capture registers.
    wire [4:0] rx_pads = {pad_rx_ctl, pad_rxd};

    assign rx_clk = pad_rxc;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : receive
            wire delayed;

            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RX_DELAY)
            ) input_delay (
                .A (rx_pads[bit_index]),
                .Z (delayed)
            );

            IDDRX1F capture (
                .D    (delayed),
                .SCLK (rx_clk),
                .RST  (1'b0),
                .Q0   (rx_data[bit_index]),
                .Q1   (rx_data[bit_index+5])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Transmit
    // -----------------------------------------------------------------------
    wire [4:0] tx_pads;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : transmit
            ODDRX1F launch (
                .SCLK (tx_clk),
                .RST  (1'b0),
                .D0   (tx_data[bit_index]),
                .D1   (tx_data[bit_index+5]),
                .Q    (tx_pads[bit_index])
            );
        end
    endgenerate

    assign pad_tx_ctl = tx_pads[4];
    assign pad_txd    = tx_pads[3:0];

    // TXC comes from the 90 degree clock, so its edges fall in the middle
    // of each data nibble.
    ODDRX1F clock_launch (
        .SCLK (tx90_clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (pad_txc)
    );

endmodule

`default_nettype wire
