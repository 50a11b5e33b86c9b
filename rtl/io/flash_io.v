// ===========================================================================
// flash_io.v  Configuration flash pins and user clock
// ===========================================================================
`default_nettype none

module flash_io (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output wire miso,
    input  wire wp_n,
    input  wire hold_n,
    output wire pad_cs_n,
    output wire pad_mosi,
    input  wire pad_miso,
    output wire pad_wp_n,
    output wire pad_hold_n
);

    // The flash clock ball (CCLK) is not a user pin. After configuration
    // it is reached only through USRMCLK.
    USRMCLK user_clock (
        .USRMCLKI  (sck),
        .USRMCLKTS (1'b0)
    );

    assign pad_cs_n   = cs_n;
    assign pad_mosi   = mosi;
    assign miso       = pad_miso;
    assign pad_wp_n   = wp_n;
    assign pad_hold_n = hold_n;

endmodule

`default_nettype wire
