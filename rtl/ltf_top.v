// ===========================================================================
// ltf_top.v  Track fitter image top level
// ===========================================================================
`default_nettype none

module ltf_top (
    input  wire       tc_clk,
    input  wire       tc_accept,
    input  wire       tc_command,
    input  wire       linka_clk,
    input  wire [3:0] linka_data,
    input  wire       linkb_clk,
    input  wire [3:0] linkb_data,
    output wire       out_clk,
    output wire [3:0] out_data,
    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,
    output wire       eth_mdc,
    inout  wire       eth_mdio,
    output wire       eth_rst_n,
    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso,
    output wire       flash_wp_n,
    output wire       flash_hold_n
);

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    wire core_clk, bc_clk, core_locked;
    wire out_eclk, out_locked;
    wire eth_rx_clk, eth_tx_clk, eth_tx90_clk, eth_locked;
    wire osc_clk;

    ltf_clocks clocks (
        .ref_clk_in   (tc_clk),
        .eth_rx_clk   (eth_rx_clk),
        .core_clk     (core_clk),
        .bc_clk       (bc_clk),
        .core_locked  (core_locked),
        .out_eclk     (out_eclk),
        .out_locked   (out_locked),
        .eth_tx_clk   (eth_tx_clk),
        .eth_tx90_clk (eth_tx90_clk),
        .eth_locked   (eth_locked),
        .osc_clk      (osc_clk)
    );

    wire core_rst, out_rst, eth_tx_rst, osc_rst;
    wire out_sclk;

    domain_reset core_reset (.clk(core_clk),   .arst(!core_locked),            .rst(core_rst));
    domain_reset out_reset  (.clk(out_sclk),   .arst(!out_locked || core_rst), .rst(out_rst));
    domain_reset tx_reset   (.clk(eth_tx_clk), .arst(!eth_locked),             .rst(eth_tx_rst));
    domain_reset osc_reset  (.clk(osc_clk),    .arst(1'b0),                    .rst(osc_rst));

    // =======================================================================
    // Register bus
    // =======================================================================
    // Two masters share the bus: the JTAG bridge on the ER1 chain, and in
    // simulation the test backdoor, whose outputs are tied to zero otherwise.
    // The Ethernet port will be the third. Only one is active at a time.
    wire        bus_req, bus_we;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;

    wire        regs_ack, timer_ack, linka_ack, linkb_ack, resa_ack, resb_ack, out_ack;
    wire        regs_err, timer_err, linka_err, linkb_err, resa_err, resb_err, out_err;
    wire [31:0] regs_rdata, timer_rdata, linka_rdata, linkb_rdata, resa_rdata, resb_rdata, out_rdata;

    wire bus_ack = regs_ack | timer_ack | linka_ack | linkb_ack | resa_ack | resb_ack | out_ack;
    wire bus_err = regs_err | timer_err | linka_err | linkb_err | resa_err | resb_err | out_err;
    wire [31:0] bus_rdata = regs_rdata | timer_rdata | linka_rdata | linkb_rdata
                          | resa_rdata | resb_rdata | out_rdata;

    wire        backdoor_req, backdoor_we;
    wire [23:0] backdoor_addr;
    wire [31:0] backdoor_wdata;
    wire        jtag_req, jtag_we;
    wire [23:0] jtag_addr;
    wire [31:0] jtag_wdata;

    assign bus_req   = backdoor_req   | jtag_req;
    assign bus_we    = backdoor_we    | jtag_we;
    assign bus_addr  = backdoor_addr  | jtag_addr;
    assign bus_wdata = backdoor_wdata | jtag_wdata;

    test_backdoor backdoor (
        .clk       (core_clk),
        .rst       (core_rst),
        .bus_req   (backdoor_req),
        .bus_we    (backdoor_we),
        .bus_addr  (backdoor_addr),
        .bus_wdata (backdoor_wdata),
        .bus_ack   (bus_ack),
        .bus_err   (bus_err),
        .bus_rdata (bus_rdata)
    );

    jtag_bridge jtag (
        .clk       (core_clk),
        .rst       (core_rst),
        .bus_req   (jtag_req),
        .bus_we    (jtag_we),
        .bus_addr  (jtag_addr),
        .bus_wdata (jtag_wdata),
        .bus_ack   (bus_ack),
        .bus_err   (bus_err),
        .bus_rdata (bus_rdata)
    );

    // =======================================================================
    // Slot timing and trigger control
    // =======================================================================
    wire [8:0]  core_slot;
    wire [4:0]  core_cycle;
    wire [11:0] core_bc;
    wire [15:0] frame_count;
    wire        slot_start, resync, resync_soon;
    wire        accept;
    wire [11:0] accept_bc;
    wire [2:0]  cfg_k;
    wire [4:0]  cfg_c;
    wire [8:0]  cfg_dec_delay, cfg_win_off;
    wire [3:0]  cfg_window;
    wire [7:0]  cfg_acc_delay;

    slot_timer timer (
        .clk           (core_clk),
        .rst           (core_rst),
        .bc_clk        (bc_clk),
        .tc_accept     (tc_accept),
        .tc_command    (tc_command),
        .core_slot     (core_slot),
        .core_cycle    (core_cycle),
        .core_bc       (core_bc),
        .frame_count   (frame_count),
        .slot_start    (slot_start),
        .resync        (resync),
        .resync_soon   (resync_soon),
        .accept        (accept),
        .accept_bc     (accept_bc),
        .cfg_k         (cfg_k),
        .cfg_c         (cfg_c),
        .cfg_dec_delay (cfg_dec_delay),
        .cfg_window    (cfg_window),
        .cfg_win_off   (cfg_win_off),
        .cfg_acc_delay (cfg_acc_delay),
        .bus_req       (bus_req),
        .bus_we        (bus_we),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_ack       (timer_ack),
        .bus_err       (timer_err),
        .bus_rdata     (timer_rdata)
    );

    // =======================================================================
    // Control registers
    // =======================================================================
    wire         run, parity_inject;
    wire [31:0]  score_dof4, score_dof6, score_dof8;
    wire [2:0]   dup_shared;
    wire [2:0]   cut_select;
    wire [48:0]  cut_limits;
    wire [15:0]  cut_mult;
    wire [107:0] roles;
    wire [31:0]  late_tracks;
    wire [15:0]  parity_errors_a, parity_errors_b;

    wire         coef_a_req, coef_b_req, coef_we;
    wire [5:0]   coef_ram;
    wire [9:0]   coef_addr;
    wire [16:0]  coef_wdata;
    wire         coef_a_ack, coef_b_ack;
    wire [17:0]  coef_a_rdata, coef_b_rdata;

    core_regs regs (
        .clk             (core_clk),
        .rst             (core_rst),
        .bus_req         (bus_req),
        .bus_we          (bus_we),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_ack         (regs_ack),
        .bus_err         (regs_err),
        .bus_rdata       (regs_rdata),
        .run             (run),
        .parity_inject   (parity_inject),
        .score_dof4      (score_dof4),
        .score_dof6      (score_dof6),
        .score_dof8      (score_dof8),
        .dup_shared      (dup_shared),
        .cut_select      (cut_select),
        .cut_limits      (cut_limits),
        .cut_mult        (cut_mult),
        .roles           (roles),
        .late_tracks     (late_tracks),
        .parity_errors_a (parity_errors_a),
        .parity_errors_b (parity_errors_b),
        .coef_a_req      (coef_a_req),
        .coef_b_req      (coef_b_req),
        .coef_we         (coef_we),
        .coef_ram        (coef_ram),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_a_ack      (coef_a_ack),
        .coef_b_ack      (coef_b_ack),
        .coef_a_rdata    (coef_a_rdata),
        .coef_b_rdata    (coef_b_rdata)
    );

    // =======================================================================
    // Chain A
    // =======================================================================
    wire         linka_sclk, linka_phy_rst;
    wire [15:0]  linka_word;
    wire         linka_strobe, linka_present, linka_missing;
    wire [255:0] linka_record;
    wire         linka_clock_present, linka_aligned, linka_joined;

    link_phy #(.DATA_DELAY(11)) linka_phy (
        .pad_clk  (linka_clk),
        .pad_data (linka_data),
        .rst      (linka_phy_rst),
        .sclk     (linka_sclk),
        .data     (linka_word)
    );

    link_rx #(.CHAIN(0)) linka_rx (
        .clk          (core_clk),
        .rst          (core_rst),
        .core_slot    (core_slot),
        .core_cycle   (core_cycle),
        .resync       (resync),
        .resync_soon  (resync_soon),
        .cfg_k        (cfg_k),
        .cfg_c        (cfg_c),
        .cfg_win_off  (cfg_win_off),
        .sclk         (linka_sclk),
        .data         (linka_word),
        .phy_rst      (linka_phy_rst),
        .rd_strobe    (linka_strobe),
        .rd_present   (linka_present),
        .rd_missing   (linka_missing),
        .rd_record    (linka_record),
        .link_present (linka_clock_present),
        .link_aligned (linka_aligned),
        .link_joined  (linka_joined),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (linka_ack),
        .bus_err      (linka_err),
        .bus_rdata    (linka_rdata)
    );

    wire [95:0]  track_a_word;
    wire [11:0]  track_a_tag;
    wire         track_a_duplicate, track_a_missing;

    fit_chain #(.CHAIN(0)) chain_a (
        .clk             (core_clk),
        .rst             (core_rst),
        .core_slot       (core_slot),
        .core_cycle      (core_cycle),
        .resync          (resync),
        .cfg_k           (cfg_k),
        .rd_strobe       (linka_strobe),
        .rd_present      (linka_present),
        .rd_missing      (linka_missing),
        .rd_record       (linka_record),
        .roles           (roles),
        .score_dof4      (score_dof4),
        .score_dof6      (score_dof6),
        .score_dof8      (score_dof8),
        .dup_shared      (dup_shared),
        .run             (run),
        .parity_inject   (parity_inject),
        .coef_req        (coef_a_req),
        .coef_we         (coef_we),
        .coef_ram        (coef_ram),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_ack        (coef_a_ack),
        .coef_rdata      (coef_a_rdata),
        .parity_errors   (parity_errors_a),
        .track_word      (track_a_word),
        .track_tag       (track_a_tag),
        .track_duplicate (track_a_duplicate),
        .track_missing   (track_a_missing),
        .bus_req         (bus_req),
        .bus_we          (bus_we),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_ack         (resa_ack),
        .bus_err         (resa_err),
        .bus_rdata       (resa_rdata)
    );

    // =======================================================================
    // Chain B
    // =======================================================================
    wire         linkb_sclk, linkb_phy_rst;
    wire [15:0]  linkb_word;
    wire         linkb_strobe, linkb_present, linkb_missing;
    wire [255:0] linkb_record;
    wire         linkb_clock_present, linkb_aligned, linkb_joined;

    link_phy #(.DATA_DELAY(11)) linkb_phy (
        .pad_clk  (linkb_clk),
        .pad_data (linkb_data),
        .rst      (linkb_phy_rst),
        .sclk     (linkb_sclk),
        .data     (linkb_word)
    );

    link_rx #(.CHAIN(1)) linkb_rx (
        .clk          (core_clk),
        .rst          (core_rst),
        .core_slot    (core_slot),
        .core_cycle   (core_cycle),
        .resync       (resync),
        .resync_soon  (resync_soon),
        .cfg_k        (cfg_k),
        .cfg_c        (cfg_c),
        .cfg_win_off  (cfg_win_off),
        .sclk         (linkb_sclk),
        .data         (linkb_word),
        .phy_rst      (linkb_phy_rst),
        .rd_strobe    (linkb_strobe),
        .rd_present   (linkb_present),
        .rd_missing   (linkb_missing),
        .rd_record    (linkb_record),
        .link_present (linkb_clock_present),
        .link_aligned (linkb_aligned),
        .link_joined  (linkb_joined),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (linkb_ack),
        .bus_err      (linkb_err),
        .bus_rdata    (linkb_rdata)
    );

    wire [95:0]  track_b_word;
    wire [11:0]  track_b_tag;
    wire         track_b_duplicate, track_b_missing;

    fit_chain #(.CHAIN(1)) chain_b (
        .clk             (core_clk),
        .rst             (core_rst),
        .core_slot       (core_slot),
        .core_cycle      (core_cycle),
        .resync          (resync),
        .cfg_k           (cfg_k),
        .rd_strobe       (linkb_strobe),
        .rd_present      (linkb_present),
        .rd_missing      (linkb_missing),
        .rd_record       (linkb_record),
        .roles           (roles),
        .score_dof4      (score_dof4),
        .score_dof6      (score_dof6),
        .score_dof8      (score_dof8),
        .dup_shared      (dup_shared),
        .run             (run),
        .parity_inject   (parity_inject),
        .coef_req        (coef_b_req),
        .coef_we         (coef_we),
        .coef_ram        (coef_ram),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_ack        (coef_b_ack),
        .coef_rdata      (coef_b_rdata),
        .parity_errors   (parity_errors_b),
        .track_word      (track_b_word),
        .track_tag       (track_b_tag),
        .track_duplicate (track_b_duplicate),
        .track_missing   (track_b_missing),
        .bus_req         (bus_req),
        .bus_we          (bus_we),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_ack         (resb_ack),
        .bus_err         (resb_err),
        .bus_rdata       (resb_rdata)
    );

    // =======================================================================
    // Decisions and output frames
    // =======================================================================
    wire         frame_we;
    wire [271:0] frame_bits;
    wire         late_a, late_b;

    decision_unit decision (
        .clk               (core_clk),
        .rst               (core_rst),
        .core_slot         (core_slot),
        .core_cycle        (core_cycle),
        .resync            (resync),
        .resync_soon       (resync_soon),
        .run               (run),
        .cfg_dec_delay     (cfg_dec_delay),
        .cfg_window        (cfg_window),
        .cfg_win_off       (cfg_win_off),
        .cut_select        (cut_select),
        .cut_limits        (cut_limits),
        .cut_mult          (cut_mult),
        .track_a_word      (track_a_word),
        .track_a_tag       (track_a_tag),
        .track_a_duplicate (track_a_duplicate),
        .track_a_missing   (track_a_missing),
        .track_b_word      (track_b_word),
        .track_b_tag       (track_b_tag),
        .track_b_duplicate (track_b_duplicate),
        .track_b_missing   (track_b_missing),
        .frame_we          (frame_we),
        .frame_bits        (frame_bits),
        .late_a            (late_a),
        .late_b            (late_b),
        .late_tracks       (late_tracks)
    );

    wire [15:0] out_word;
    wire [3:0]  out_pattern;

    out_tx transmitter (
        .clk         (core_clk),
        .rst         (core_rst),
        .core_locked (core_locked),
        .core_slot   (core_slot),
        .slot_start  (slot_start),
        .resync      (resync),
        .resync_soon (resync_soon),
        .frame_we    (frame_we),
        .frame_bits  (frame_bits),
        .out_sclk    (out_sclk),
        .out_rst     (out_rst),
        .data        (out_word),
        .clk_pattern (out_pattern),
        .bus_req     (bus_req),
        .bus_we      (bus_we),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_ack     (out_ack),
        .bus_err     (out_err),
        .bus_rdata   (out_rdata)
    );

    out_phy output_phy (
        .eclk        (out_eclk),
        .rst         (!out_locked),
        .sclk        (out_sclk),
        .data        (out_word),
        .clk_pattern (out_pattern),
        .pad_clk     (out_clk),
        .pad_data    (out_data)
    );

    // =======================================================================
    // Ethernet and flash, held idle
    // =======================================================================
    // The Ethernet port is not built: the transmitter sends idle (TX_CTL
    // low), MDC is low and MDIO is released. The PHY reset timer already
    // runs from the internal oscillator because the PHY stops RXC in reset.
    wire [9:0] eth_rx_data;

    rgmii_phy ethernet_phy (
        .pad_rxc    (eth_rxc),
        .pad_rx_ctl (eth_rx_ctl),
        .pad_rxd    (eth_rxd),
        .rx_clk     (eth_rx_clk),
        .rx_data    (eth_rx_data),
        .tx_clk     (eth_tx_clk),
        .tx90_clk   (eth_tx90_clk),
        .tx_data    (10'd0),
        .pad_txc    (eth_txc),
        .pad_tx_ctl (eth_tx_ctl),
        .pad_txd    (eth_txd)
    );

    phy_reset phy_reset_timer (
        .clk     (osc_clk),
        .rst     (osc_rst),
        .request (1'b0),
        .phy_rst_n (eth_rst_n)
    );

    assign eth_mdc  = 1'b0;
    assign eth_mdio = 1'bz;

    wire flash_miso_unused;

    flash_io flash (
        .sck        (1'b0),
        .cs_n       (1'b1),
        .mosi       (1'b0),
        .miso       (flash_miso_unused),
        .wp_n       (1'b1),
        .hold_n     (1'b1),
        .pad_cs_n   (flash_cs_n),
        .pad_mosi   (flash_mosi),
        .pad_miso   (flash_miso),
        .pad_wp_n   (flash_wp_n),
        .pad_hold_n (flash_hold_n)
    );

    // status only read through the link registers
    wire unused = &{1'b0, core_bc, frame_count, accept, accept_bc, cfg_acc_delay, late_a, late_b,
                    linka_clock_present, linka_aligned, linka_joined,
                    linkb_clock_present, linkb_aligned, linkb_joined,
                    eth_rx_data, eth_tx_rst, flash_miso_unused};

endmodule

`default_nettype wire
