// ===========================================================================
// ltf_clocks.v  PLLs and internal oscillator
// ===========================================================================
`default_nettype none

module ltf_clocks (
    input  wire ref_clk_in,
    input  wire eth_rx_clk,
    output wire core_clk,
    output wire bc_clk,
    output wire core_locked,
    output wire out_eclk,
    output wire out_locked,
    output wire eth_tx_clk,
    output wire eth_tx90_clk,
    output wire eth_locked,
    output wire osc_clk
);

    // -----------------------------------------------------------------------
    // Core PLL, site UL, VCO 600 MHz
    // -----------------------------------------------------------------------
    // CLKOS2 is 2.5 VCO cycles (4.17 ns) after a CLKOP edge, so every bc_clk
    // rising edge sits midway between two core edges.
    wire       core_feedback;
    wire       out_source;
    wire       bc_source;
    wire [3:0] core_pll_unused;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (3),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (4),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (3),
        .CLKOS_CPHASE  (2),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (15),
        .CLKOS2_CPHASE (16),
        .CLKOS2_FPHASE (4)
    ) core_pll (
        .CLKI          (ref_clk_in),
        .CLKFB         (core_feedback),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b1),
        .ENCLKOS       (1'b1),
        .ENCLKOS2      (1'b1),
        .ENCLKOS3      (1'b0),
        .CLKOP         (core_feedback),
        .CLKOS         (out_source),
        .CLKOS2        (bc_source),
        .CLKOS3        (core_pll_unused[0]),
        .LOCK          (core_locked),
        .INTLOCK       (core_pll_unused[1]),
        .REFCLK        (core_pll_unused[2]),
        .CLKINTFB      (core_pll_unused[3])
    );

    assign core_clk = core_feedback;

    // bc_clk has a single load, so it is put on a primary clock by hand to
    // give it the same insertion delay as core_clk.
    DCCA bc_buffer (
        .CLKI (bc_source),
        .CE   (1'b1),
        .CLKO (bc_clk)
    );

    // -----------------------------------------------------------------------
    // Output link edge clock
    // -----------------------------------------------------------------------
    // The right-side CLKDIVF of each ECLK index is shared by banks 2 and 3.
    // Link B holds bank 3 ECLK0, so the output link must use ECLK1, and the
    // bridge from the left side is the only source nextpnr assigns to it.
    // Both bridge inputs carry the same clock so neither needs a fabric route.
    ECLKBRIDGECS out_bridge (
        .CLK0   (out_source),
        .CLK1   (out_source),
        .SEL    (1'b0),
        .ECSOUT (out_eclk)
    );

    assign out_locked = core_locked;

    // -----------------------------------------------------------------------
    // Ethernet PLL, site UR, VCO 625 MHz
    // -----------------------------------------------------------------------
    // CLKOS is 1.25 VCO cycles (2.0 ns, 90 degrees) after CLKOP.
    wire       eth_feedback;
    wire [4:0] eth_pll_unused;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (1),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (4),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (5),
        .CLKOS_CPHASE  (5),
        .CLKOS_FPHASE  (2)
    ) eth_pll (
        .CLKI          (eth_rx_clk),
        .CLKFB         (eth_feedback),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b1),
        .ENCLKOS       (1'b1),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (eth_feedback),
        .CLKOS         (eth_tx90_clk),
        .CLKOS2        (eth_pll_unused[0]),
        .CLKOS3        (eth_pll_unused[1]),
        .LOCK          (eth_locked),
        .INTLOCK       (eth_pll_unused[2]),
        .REFCLK        (eth_pll_unused[3]),
        .CLKINTFB      (eth_pll_unused[4])
    );

    assign eth_tx_clk = eth_feedback;

    // -----------------------------------------------------------------------
    // Internal oscillator, 310 MHz / 128
    // -----------------------------------------------------------------------
    OSCG #(
        .DIV (128)
    ) oscillator (
        .OSC (osc_clk)
    );

endmodule

`default_nettype wire
