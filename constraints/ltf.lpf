# ===========================================================================
# ltf.lpf  Pins, I/O standards and clocks of the LFE5U-85F-8BG381
# ===========================================================================
BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# ---------------------------------------------------------------------------
# Trigger control, bank 7, 2.5 V
# ---------------------------------------------------------------------------
LOCATE COMP "tc_clk"        SITE "A4";
LOCATE COMP "tc_accept"     SITE "C4";
LOCATE COMP "tc_command"    SITE "E4";
IOBUF  PORT "tc_clk"        IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "tc_accept"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "tc_command"    IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "tc_clk" 40 MHZ;

# ---------------------------------------------------------------------------
# Link A, bank 6, 2.5 V
# ---------------------------------------------------------------------------
LOCATE COMP "linka_clk"     SITE "G2";
LOCATE COMP "linka_data[0]" SITE "J4";
LOCATE COMP "linka_data[1]" SITE "K2";
LOCATE COMP "linka_data[2]" SITE "K4";
LOCATE COMP "linka_data[3]" SITE "M4";
IOBUF  PORT "linka_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linka_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linka_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linka_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linka_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "linka_clk" 200 MHZ;

# ---------------------------------------------------------------------------
# Link B, bank 3, 2.5 V
# ---------------------------------------------------------------------------
LOCATE COMP "linkb_clk"     SITE "L20";
LOCATE COMP "linkb_data[0]" SITE "L16";
LOCATE COMP "linkb_data[1]" SITE "N16";
LOCATE COMP "linkb_data[2]" SITE "N17";
LOCATE COMP "linkb_data[3]" SITE "N19";
IOBUF  PORT "linkb_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linkb_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linkb_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linkb_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "linkb_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "linkb_clk" 200 MHZ;

# ---------------------------------------------------------------------------
# Output link, bank 2, 2.5 V
# ---------------------------------------------------------------------------
LOCATE COMP "out_clk"       SITE "H18";
LOCATE COMP "out_data[0]"   SITE "D18";
LOCATE COMP "out_data[1]"   SITE "F17";
LOCATE COMP "out_data[2]"   SITE "K16";
LOCATE COMP "out_data[3]"   SITE "C20";
IOBUF  PORT "out_clk"       IO_TYPE=LVDS;
IOBUF  PORT "out_data[0]"   IO_TYPE=LVDS;
IOBUF  PORT "out_data[1]"   IO_TYPE=LVDS;
IOBUF  PORT "out_data[2]"   IO_TYPE=LVDS;
IOBUF  PORT "out_data[3]"   IO_TYPE=LVDS;

# ---------------------------------------------------------------------------
# Ethernet receive, bank 0, 2.5 V
# ---------------------------------------------------------------------------
LOCATE COMP "eth_rxc"       SITE "B11";
LOCATE COMP "eth_rx_ctl"    SITE "C9";
LOCATE COMP "eth_rxd[0]"    SITE "B9";
LOCATE COMP "eth_rxd[1]"    SITE "C10";
LOCATE COMP "eth_rxd[2]"    SITE "D10";
LOCATE COMP "eth_rxd[3]"    SITE "E10";
IOBUF  PORT "eth_rxc"       IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rx_ctl"    IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[0]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[1]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[2]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[3]"    IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_rxc" 125 MHZ;

# ---------------------------------------------------------------------------
# Ethernet transmit and management, bank 1, 2.5 V
# ---------------------------------------------------------------------------
LOCATE COMP "eth_txc"       SITE "B13";
LOCATE COMP "eth_tx_ctl"    SITE "A12";
LOCATE COMP "eth_txd[0]"    SITE "A13";
LOCATE COMP "eth_txd[1]"    SITE "C13";
LOCATE COMP "eth_txd[2]"    SITE "D13";
LOCATE COMP "eth_txd[3]"    SITE "E13";
LOCATE COMP "eth_mdc"       SITE "A14";
LOCATE COMP "eth_mdio"      SITE "C14";
LOCATE COMP "eth_rst_n"     SITE "D14";
IOBUF  PORT "eth_txc"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_tx_ctl"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[0]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[1]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[2]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[3]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_mdc"       IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_mdio"      IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "eth_rst_n"     IO_TYPE=LVCMOS25;

# ---------------------------------------------------------------------------
# Configuration flash, bank 8, 3.3 V
# ---------------------------------------------------------------------------
LOCATE COMP "flash_cs_n"    SITE "R2";
LOCATE COMP "flash_mosi"    SITE "W2";
LOCATE COMP "flash_miso"    SITE "V2";
LOCATE COMP "flash_wp_n"    SITE "Y2";
LOCATE COMP "flash_hold_n"  SITE "W1";
IOBUF  PORT "flash_cs_n"    IO_TYPE=LVCMOS33;
IOBUF  PORT "flash_mosi"    IO_TYPE=LVCMOS33;
IOBUF  PORT "flash_miso"    IO_TYPE=LVCMOS33;
IOBUF  PORT "flash_wp_n"    IO_TYPE=LVCMOS33;
IOBUF  PORT "flash_hold_n"  IO_TYPE=LVCMOS33;
