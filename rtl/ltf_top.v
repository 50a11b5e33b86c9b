// ===========================================================================
// ltf_top.v  Track fitter image top level
// ===========================================================================
`default_nettype none

module ltf_top #(
    parameter integer PHY_RESET_CYCLES = 32768
) (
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

    wire core_rst_local, out_rst, eth_tx_rst, osc_rst;

    // The JTAG bridge also samples the core reset through two flops
    /* verilator lint_off SYNCASYNCNET */
    wire core_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire out_sclk;
    wire hold_core, hold_linka, hold_linkb, hold_out;

    // osc is reset only at configuration. The reset input is a named net so
    // that a testbench can force it.
    wire osc_arst = 1'b0;

    domain_reset core_reset (.clk(core_clk),   .arst(!core_locked || hold_core),          .rst(core_rst_local));
    wire out_arst = !out_locked || core_rst || hold_out;

    domain_reset out_reset  (.clk(out_sclk),   .arst(out_arst),                           .rst(out_rst));
    domain_reset tx_reset   (.clk(eth_tx_clk), .arst(!eth_locked),                        .rst(eth_tx_rst));
    domain_reset osc_reset  (.clk(osc_clk),    .arst(osc_arst),                           .rst(osc_rst));

    // The core reset reaches about 6,000 flip-flops on both halves of the die,
    // so it is put on a primary clock network. Every unit takes a local copy
    // through its own reset tap, whose release is one cycle later.
    DCCA core_reset_buffer (
        .CLKI (core_rst_local),
        .CE   (1'b1),
        .CLKO (core_rst)
    );

    // =======================================================================
    // Register bus
    // =======================================================================
    // Three masters share the bus through the arbiter: the Ethernet port,
    // the JTAG bridge on the ER1 chain and, in simulation, the test backdoor,
    // whose outputs are tied to zero otherwise. The request is registered
    // once in the arbiter before it fans out to the units and the OR of
    // their answers once before it returns, because both cross the die.
    wire        eth_req, eth_we, jtag_req, jtag_we, backdoor_req, backdoor_we;
    wire [23:0] eth_addr, jtag_addr, backdoor_addr;
    wire [31:0] eth_wdata, jtag_wdata, backdoor_wdata;

    localparam integer MASTER_ETH      = 0;
    localparam integer MASTER_JTAG     = 1;
    localparam integer MASTER_BACKDOOR = 2;

    wire [2:0]  master_ack, master_err;
    wire [31:0] master_rdata;

    wire        bus_req, bus_we;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack, bus_err;
    reg  [31:0] bus_rdata;

    wire        regs_ack, timer_ack, linka_ack, linkb_ack, resa_ack, resb_ack, out_ack, daq_ack, spy_ack;
    wire        regs_err, timer_err, linka_err, linkb_err, resa_err, resb_err, out_err, daq_err, spy_err;
    wire [31:0] regs_rdata, timer_rdata, linka_rdata, linkb_rdata, resa_rdata, resb_rdata, out_rdata,
                daq_rdata, spy_rdata;

    bus_arbiter arbiter (
        .clk          (core_clk),
        .rst          (core_rst),
        .master_req   ({backdoor_req,   jtag_req,   eth_req}),
        .master_we    ({backdoor_we,    jtag_we,    eth_we}),
        .master_addr  ({backdoor_addr,  jtag_addr,  eth_addr}),
        .master_wdata ({backdoor_wdata, jtag_wdata, eth_wdata}),
        .master_ack   (master_ack),
        .master_err   (master_err),
        .master_rdata (master_rdata),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (bus_ack),
        .bus_err      (bus_err),
        .bus_rdata    (bus_rdata)
    );

    // A unit in reset refuses with bus_err from its address decode, so each
    // refusal is registered on its own before the OR, one cycle later than
    // an ack. One request is open at a time, so no answers meet.
    reg [8:0] unit_err;

    always @(posedge core_clk) begin
        bus_ack   <= regs_ack | timer_ack | linka_ack | linkb_ack | resa_ack | resb_ack | out_ack
                   | daq_ack | spy_ack;
        unit_err  <= {regs_err, timer_err, linka_err, linkb_err, resa_err, resb_err, out_err,
                      daq_err, spy_err};
        bus_err   <= |unit_err;
        bus_rdata <= regs_rdata | timer_rdata | linka_rdata | linkb_rdata | resa_rdata | resb_rdata
                   | out_rdata | daq_rdata | spy_rdata;
    end

    initial begin
        bus_ack  = 1'b0;
        bus_err  = 1'b0;
        unit_err = 9'd0;
    end

    // Local copies of the request, one per bus slave
    localparam integer SLAVES       = 9;
    localparam integer SLAVE_REGS   = 0;
    localparam integer SLAVE_TIMER  = 1;
    localparam integer SLAVE_LINKA  = 2;
    localparam integer SLAVE_LINKB  = 3;
    localparam integer SLAVE_CHAINA = 4;
    localparam integer SLAVE_CHAINB = 5;
    localparam integer SLAVE_OUT    = 6;
    localparam integer SLAVE_DAQ    = 7;
    localparam integer SLAVE_SPY    = 8;

    wire [SLAVES-1:0]    slave_req, slave_we;
    wire [24*SLAVES-1:0] slave_addr;
    wire [32*SLAVES-1:0] slave_wdata;

    genvar slave;
    generate
        for (slave = 0; slave < SLAVES; slave = slave + 1) begin : bus_taps
            bus_tap request (
                .clk      (core_clk),
                .req_in   (bus_req),
                .we_in    (bus_we),
                .addr_in  (bus_addr),
                .wdata_in (bus_wdata),
                .req      (slave_req[slave]),
                .we       (slave_we[slave]),
                .addr     (slave_addr[24*slave +: 24]),
                .wdata    (slave_wdata[32*slave +: 32])
            );
        end
    endgenerate

    test_backdoor backdoor (
        .clk       (core_clk),
        .rst       (core_rst),
        .bus_req   (backdoor_req),
        .bus_we    (backdoor_we),
        .bus_addr  (backdoor_addr),
        .bus_wdata (backdoor_wdata),
        .bus_ack   (master_ack[MASTER_BACKDOOR]),
        .bus_err   (master_err[MASTER_BACKDOOR]),
        .bus_rdata (master_rdata)
    );

    jtag_bridge jtag (
        .clk       (core_clk),
        .rst       (core_rst),
        .bus_req   (jtag_req),
        .bus_we    (jtag_we),
        .bus_addr  (jtag_addr),
        .bus_wdata (jtag_wdata),
        .bus_ack   (master_ack[MASTER_JTAG]),
        .bus_err   (master_err[MASTER_JTAG]),
        .bus_rdata (master_rdata)
    );

    // =======================================================================
    // Slot timing and trigger control
    // =======================================================================
    wire tc_accept_taken, tc_command_taken;

    tc_phy trigger_phy (
        .clk         (core_clk),
        .pad_accept  (tc_accept),
        .pad_command (tc_command),
        .accept      (tc_accept_taken),
        .command     (tc_command_taken)
    );

    wire [8:0]  timer_slot, next_slot;
    wire [4:0]  timer_cycle, next_cycle;
    wire [11:0] timer_bc, next_bc;
    wire [15:0] frame_count;
    wire        timer_slot_start, timer_resync, timer_resync_soon;
    wire        next_resync, next_resync_soon, next_slot_start;
    wire        accept;
    wire [11:0] accept_bc;
    wire [2:0]  cfg_k;
    wire [4:0]  cfg_c;
    wire [8:0]  cfg_dec_delay, cfg_win_off, cfg_history_offset;
    wire [3:0]  cfg_window;
    wire [7:0]  cfg_acc_delay;
    wire        counter_clear;

    slot_timer timer (
        .clk              (core_clk),
        .rst              (core_rst),
        .bc_clk           (bc_clk),
        .tc_accept        (tc_accept_taken),
        .tc_command       (tc_command_taken),
        .core_slot        (timer_slot),
        .core_cycle       (timer_cycle),
        .core_bc          (timer_bc),
        .frame_count      (frame_count),
        .slot_start       (timer_slot_start),
        .resync           (timer_resync),
        .resync_soon      (timer_resync_soon),
        .accept           (accept),
        .accept_bc        (accept_bc),
        .cfg_k            (cfg_k),
        .cfg_c            (cfg_c),
        .cfg_dec_delay    (cfg_dec_delay),
        .cfg_window       (cfg_window),
        .cfg_win_off      (cfg_win_off),
        .cfg_acc_delay    (cfg_acc_delay),
        .cfg_history_offset (cfg_history_offset),
        .next_slot        (next_slot),
        .next_cycle       (next_cycle),
        .next_bc          (next_bc),
        .next_resync      (next_resync),
        .next_resync_soon (next_resync_soon),
        .next_slot_start  (next_slot_start),
        .counter_clear    (counter_clear),
        .bus_req          (slave_req[SLAVE_TIMER]),
        .bus_we           (slave_we[SLAVE_TIMER]),
        .bus_addr         (slave_addr[24*SLAVE_TIMER +: 24]),
        .bus_wdata        (slave_wdata[32*SLAVE_TIMER +: 32]),
        .bus_ack          (timer_ack),
        .bus_err          (timer_err),
        .bus_rdata        (timer_rdata)
    );

    // Local copies of the slot timing and reset, one set per unit
    localparam integer TAPS = 7;
    localparam integer TAP_REGS   = 0;
    localparam integer TAP_LINKA  = 1;
    localparam integer TAP_LINKB  = 2;
    localparam integer TAP_DECIDE = 3;
    localparam integer TAP_OUT    = 4;
    localparam integer TAP_DAQ    = 5;
    localparam integer TAP_SPY    = 6;

    wire [9*TAPS-1:0]  tap_slot;
    wire [5*TAPS-1:0]  tap_cycle;
    wire [12*TAPS-1:0] tap_bc;
    wire [TAPS-1:0]    tap_resync, tap_resync_soon, tap_slot_start, tap_rst;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : taps
            slot_tap timing (
                .clk              (core_clk),
                .next_slot        (next_slot),
                .next_cycle       (next_cycle),
                .next_bc          (next_bc),
                .next_resync      (next_resync),
                .next_resync_soon (next_resync_soon),
                .next_slot_start  (next_slot_start),
                .core_slot        (tap_slot[9*tap +: 9]),
                .core_cycle       (tap_cycle[5*tap +: 5]),
                .core_bc          (tap_bc[12*tap +: 12]),
                .resync           (tap_resync[tap]),
                .resync_soon      (tap_resync_soon[tap]),
                .slot_start       (tap_slot_start[tap])
            );

            reset_tap reset (
                .clk  (core_clk),
                .arst (core_rst),
                .rst  (tap_rst[tap])
            );
        end
    endgenerate

    // =======================================================================
    // Control registers
    // =======================================================================
    wire         run, run_armed, running, parity_inject;
    wire [31:0]  score_dof4, score_dof6, score_dof8;
    wire [2:0]   dup_shared;
    wire [2:0]   cut_select;
    wire [48:0]  cut_limits;
    wire [15:0]  cut_mult;
    wire [107:0] roles;
    wire [31:0]  late_tracks, duplicate_tracks;
    wire [15:0]  parity_errors_a, parity_errors_b;

    wire         coef_a_req, coef_b_req, coef_we;
    wire [5:0]   coef_ram;
    wire [9:0]   coef_addr;
    wire [16:0]  coef_wdata;
    wire         coef_a_ack, coef_b_ack;
    wire [17:0]  coef_a_rdata, coef_b_rdata;

    wire         linka_phy_rst, linkb_phy_rst;
    wire         linka_domain_rst = linka_phy_rst || hold_linka;
    wire         linkb_domain_rst = linkb_phy_rst || hold_linkb;

    core_regs regs (
        .clk              (core_clk),
        .rst              (tap_rst[TAP_REGS]),
        .bus_req          (slave_req[SLAVE_REGS]),
        .bus_we           (slave_we[SLAVE_REGS]),
        .bus_addr         (slave_addr[24*SLAVE_REGS +: 24]),
        .bus_wdata        (slave_wdata[32*SLAVE_REGS +: 32]),
        .bus_ack          (regs_ack),
        .bus_err          (regs_err),
        .bus_rdata        (regs_rdata),
        .run              (run),
        .run_armed        (run_armed),
        .running          (running),
        .parity_inject    (parity_inject),
        .counter_clear    (counter_clear),
        .core_cycle       (tap_cycle[5*TAP_REGS +: 5]),
        .resync           (tap_resync[TAP_REGS]),
        .resync_soon      (tap_resync_soon[TAP_REGS]),
        .score_dof4       (score_dof4),
        .score_dof6       (score_dof6),
        .score_dof8       (score_dof8),
        .dup_shared       (dup_shared),
        .cut_select       (cut_select),
        .cut_limits       (cut_limits),
        .cut_mult         (cut_mult),
        .roles            (roles),
        .late_tracks      (late_tracks),
        .duplicate_tracks (duplicate_tracks),
        .parity_errors_a  (parity_errors_a),
        .parity_errors_b  (parity_errors_b),
        .out_locked       (out_locked),
        .linka_reset      (linka_domain_rst),
        .linkb_reset      (linkb_domain_rst),
        .out_reset        (out_rst),
        .eth_tx_reset     (eth_tx_rst),
        .coef_a_req       (coef_a_req),
        .coef_b_req       (coef_b_req),
        .coef_we          (coef_we),
        .coef_ram         (coef_ram),
        .coef_addr        (coef_addr),
        .coef_wdata       (coef_wdata),
        .coef_a_ack       (coef_a_ack),
        .coef_b_ack       (coef_b_ack),
        .coef_a_rdata     (coef_a_rdata),
        .coef_b_rdata     (coef_b_rdata)
    );

    // =======================================================================
    // Chain A
    // =======================================================================
    wire         linka_sclk;
    wire [15:0]  linka_word;
    wire         linka_strobe, linka_present, linka_missing;
    wire [255:0] linka_record;
    wire [287:0] linka_payload, playback_a_payload;
    wire         playback_a_active;
    wire         linka_clock_present, linka_aligned, linka_joined;

    link_phy #(.DATA_DELAY(11)) linka_phy (
        .pad_clk  (linka_clk),
        .pad_data (linka_data),
        .rst      (linka_domain_rst),
        .sclk     (linka_sclk),
        .data     (linka_word)
    );

    link_rx #(.CHAIN(0)) linka_rx (
        .clk           (core_clk),
        .rst           (tap_rst[TAP_LINKA]),
        .counter_clear (counter_clear),
        .core_slot     (tap_slot[9*TAP_LINKA +: 9]),
        .core_cycle    (tap_cycle[5*TAP_LINKA +: 5]),
        .resync        (tap_resync[TAP_LINKA]),
        .resync_soon   (tap_resync_soon[TAP_LINKA]),
        .core_running  (running),
        .cfg_k         (cfg_k),
        .cfg_c         (cfg_c),
        .cfg_win_off   (cfg_win_off),
        .sclk          (linka_sclk),
        .data          (linka_word),
        .phy_rst       (linka_phy_rst),
        .rd_strobe     (linka_strobe),
        .rd_present    (linka_present),
        .rd_missing    (linka_missing),
        .rd_record     (linka_record),
        .rd_payload    (linka_payload),
        .pb_active     (playback_a_active),
        .pb_payload    (playback_a_payload),
        .link_present  (linka_clock_present),
        .link_aligned  (linka_aligned),
        .link_joined   (linka_joined),
        .bus_req       (slave_req[SLAVE_LINKA]),
        .bus_we        (slave_we[SLAVE_LINKA]),
        .bus_addr      (slave_addr[24*SLAVE_LINKA +: 24]),
        .bus_wdata     (slave_wdata[32*SLAVE_LINKA +: 32]),
        .bus_ack       (linka_ack),
        .bus_err       (linka_err),
        .bus_rdata     (linka_rdata)
    );

    wire [95:0]  track_a_word;
    wire [11:0]  track_a_tag;
    wire         track_a_duplicate, track_a_missing;
    wire         daq_a_present;
    wire [11:0]  daq_a_tag;
    wire [479:0] daq_a_entry;

    fit_chain #(.CHAIN(0)) chain_a (
        .clk              (core_clk),
        .rst              (core_rst),
        .counter_clear    (counter_clear),
        .next_slot        (next_slot),
        .next_cycle       (next_cycle),
        .next_bc          (next_bc),
        .next_resync      (next_resync),
        .next_resync_soon (next_resync_soon),
        .next_slot_start  (next_slot_start),
        .cfg_k            (cfg_k),
        .rd_strobe        (linka_strobe),
        .rd_present       (linka_present),
        .rd_missing       (linka_missing),
        .rd_record        (linka_record),
        .roles            (roles),
        .score_dof4       (score_dof4),
        .score_dof6       (score_dof6),
        .score_dof8       (score_dof8),
        .dup_shared       (dup_shared),
        .run              (run),
        .parity_inject    (parity_inject),
        .coef_req         (coef_a_req),
        .coef_we          (coef_we),
        .coef_ram         (coef_ram),
        .coef_addr        (coef_addr),
        .coef_wdata       (coef_wdata),
        .coef_ack         (coef_a_ack),
        .coef_rdata       (coef_a_rdata),
        .parity_errors    (parity_errors_a),
        .track_word       (track_a_word),
        .track_tag        (track_a_tag),
        .track_duplicate  (track_a_duplicate),
        .track_missing    (track_a_missing),
        .daq_present      (daq_a_present),
        .daq_tag          (daq_a_tag),
        .daq_entry        (daq_a_entry),
        .bus_req          (slave_req[SLAVE_CHAINA]),
        .bus_we           (slave_we[SLAVE_CHAINA]),
        .bus_addr         (slave_addr[24*SLAVE_CHAINA +: 24]),
        .bus_wdata        (slave_wdata[32*SLAVE_CHAINA +: 32]),
        .bus_ack          (resa_ack),
        .bus_err          (resa_err),
        .bus_rdata        (resa_rdata)
    );

    // =======================================================================
    // Chain B
    // =======================================================================
    wire         linkb_sclk;
    wire [15:0]  linkb_word;
    wire         linkb_strobe, linkb_present, linkb_missing;
    wire [255:0] linkb_record;
    wire [287:0] linkb_payload, playback_b_payload;
    wire         playback_b_active;
    wire         linkb_clock_present, linkb_aligned, linkb_joined;

    link_phy #(.DATA_DELAY(11)) linkb_phy (
        .pad_clk  (linkb_clk),
        .pad_data (linkb_data),
        .rst      (linkb_domain_rst),
        .sclk     (linkb_sclk),
        .data     (linkb_word)
    );

    link_rx #(.CHAIN(1)) linkb_rx (
        .clk           (core_clk),
        .rst           (tap_rst[TAP_LINKB]),
        .counter_clear (counter_clear),
        .core_slot     (tap_slot[9*TAP_LINKB +: 9]),
        .core_cycle    (tap_cycle[5*TAP_LINKB +: 5]),
        .resync        (tap_resync[TAP_LINKB]),
        .resync_soon   (tap_resync_soon[TAP_LINKB]),
        .core_running  (running),
        .cfg_k         (cfg_k),
        .cfg_c         (cfg_c),
        .cfg_win_off   (cfg_win_off),
        .sclk          (linkb_sclk),
        .data          (linkb_word),
        .phy_rst       (linkb_phy_rst),
        .rd_strobe     (linkb_strobe),
        .rd_present    (linkb_present),
        .rd_missing    (linkb_missing),
        .rd_record     (linkb_record),
        .rd_payload    (linkb_payload),
        .pb_active     (playback_b_active),
        .pb_payload    (playback_b_payload),
        .link_present  (linkb_clock_present),
        .link_aligned  (linkb_aligned),
        .link_joined   (linkb_joined),
        .bus_req       (slave_req[SLAVE_LINKB]),
        .bus_we        (slave_we[SLAVE_LINKB]),
        .bus_addr      (slave_addr[24*SLAVE_LINKB +: 24]),
        .bus_wdata     (slave_wdata[32*SLAVE_LINKB +: 32]),
        .bus_ack       (linkb_ack),
        .bus_err       (linkb_err),
        .bus_rdata     (linkb_rdata)
    );

    wire [95:0]  track_b_word;
    wire [11:0]  track_b_tag;
    wire         track_b_duplicate, track_b_missing;
    wire         daq_b_present;
    wire [11:0]  daq_b_tag;
    wire [479:0] daq_b_entry;

    fit_chain #(.CHAIN(1)) chain_b (
        .clk              (core_clk),
        .rst              (core_rst),
        .counter_clear    (counter_clear),
        .next_slot        (next_slot),
        .next_cycle       (next_cycle),
        .next_bc          (next_bc),
        .next_resync      (next_resync),
        .next_resync_soon (next_resync_soon),
        .next_slot_start  (next_slot_start),
        .cfg_k            (cfg_k),
        .rd_strobe        (linkb_strobe),
        .rd_present       (linkb_present),
        .rd_missing       (linkb_missing),
        .rd_record        (linkb_record),
        .roles            (roles),
        .score_dof4       (score_dof4),
        .score_dof6       (score_dof6),
        .score_dof8       (score_dof8),
        .dup_shared       (dup_shared),
        .run              (run),
        .parity_inject    (parity_inject),
        .coef_req         (coef_b_req),
        .coef_we          (coef_we),
        .coef_ram         (coef_ram),
        .coef_addr        (coef_addr),
        .coef_wdata       (coef_wdata),
        .coef_ack         (coef_b_ack),
        .coef_rdata       (coef_b_rdata),
        .parity_errors    (parity_errors_b),
        .track_word       (track_b_word),
        .track_tag        (track_b_tag),
        .track_duplicate  (track_b_duplicate),
        .track_missing    (track_b_missing),
        .daq_present      (daq_b_present),
        .daq_tag          (daq_b_tag),
        .daq_entry        (daq_b_entry),
        .bus_req          (slave_req[SLAVE_CHAINB]),
        .bus_we           (slave_we[SLAVE_CHAINB]),
        .bus_addr         (slave_addr[24*SLAVE_CHAINB +: 24]),
        .bus_wdata        (slave_wdata[32*SLAVE_CHAINB +: 32]),
        .bus_ack          (resb_ack),
        .bus_err          (resb_err),
        .bus_rdata        (resb_rdata)
    );

    // =======================================================================
    // Decisions and output frames
    // =======================================================================
    wire         frame_we;
    wire [271:0] frame_bits;
    wire         late_a, late_b;

    decision_unit decision (
        .clk               (core_clk),
        .rst               (tap_rst[TAP_DECIDE]),
        .core_slot         (tap_slot[9*TAP_DECIDE +: 9]),
        .core_cycle        (tap_cycle[5*TAP_DECIDE +: 5]),
        .resync            (tap_resync[TAP_DECIDE]),
        .resync_soon       (tap_resync_soon[TAP_DECIDE]),
        .run_armed         (run_armed),
        .counter_clear     (counter_clear),
        .cfg_dec_delay     (cfg_dec_delay),
        .cfg_window        (cfg_window),
        .cfg_win_off       (cfg_win_off),
        .cfg_history_offset (cfg_history_offset),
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
        .late_tracks       (late_tracks),
        .duplicate_tracks  (duplicate_tracks)
    );

    wire [15:0] out_word;
    wire [3:0]  out_pattern;

    out_tx transmitter (
        .clk           (core_clk),
        .rst           (tap_rst[TAP_OUT]),
        .core_locked   (core_locked),
        .core_slot     (tap_slot[9*TAP_OUT +: 9]),
        .slot_start    (tap_slot_start[TAP_OUT]),
        .resync        (tap_resync[TAP_OUT]),
        .resync_soon   (tap_resync_soon[TAP_OUT]),
        .frame_we      (frame_we),
        .frame_bits    (frame_bits),
        .counter_clear (counter_clear),
        .out_sclk      (out_sclk),
        .out_rst       (out_rst),
        .data          (out_word),
        .clk_pattern   (out_pattern),
        .bus_req       (slave_req[SLAVE_OUT]),
        .bus_we        (slave_we[SLAVE_OUT]),
        .bus_addr      (slave_addr[24*SLAVE_OUT +: 24]),
        .bus_wdata     (slave_wdata[32*SLAVE_OUT +: 32]),
        .bus_ack       (out_ack),
        .bus_err       (out_err),
        .bus_rdata     (out_rdata)
    );

    // The out reset stops the output edge clock and divider as well, so the
    // link carries no clock while the out domain is in reset.
    out_phy output_phy (
        .eclk        (out_eclk),
        .rst         (out_arst),
        .sclk        (out_sclk),
        .data        (out_word),
        .clk_pattern (out_pattern),
        .pad_clk     (out_clk),
        .pad_data    (out_data)
    );

    // =======================================================================
    // Accept pipeline and DAQ builder
    // =======================================================================
    wire        daq_empty, daq_pop;
    wire [63:0] daq_data;

    daq_builder daq (
        .clk           (core_clk),
        .rst           (tap_rst[TAP_DAQ]),
        .counter_clear (counter_clear),
        .core_slot     (tap_slot[9*TAP_DAQ +: 9]),
        .core_cycle    (tap_cycle[5*TAP_DAQ +: 5]),
        .core_bc       (tap_bc[12*TAP_DAQ +: 12]),
        .resync        (tap_resync[TAP_DAQ]),
        .slot_start    (tap_slot_start[TAP_DAQ]),
        .cfg_acc_delay (cfg_acc_delay),
        .cfg_dec_delay (cfg_dec_delay),
        .accept        (accept),
        .accept_bc     (accept_bc),
        .daq_present_a (daq_a_present),
        .daq_tag_a     (daq_a_tag),
        .daq_entry_a   (daq_a_entry),
        .daq_present_b (daq_b_present),
        .daq_tag_b     (daq_b_tag),
        .daq_entry_b   (daq_b_entry),
        .frame_we      (frame_we),
        .frame_bits    (frame_bits),
        .bus_req       (slave_req[SLAVE_DAQ]),
        .bus_we        (slave_we[SLAVE_DAQ]),
        .bus_addr      (slave_addr[24*SLAVE_DAQ +: 24]),
        .bus_wdata     (slave_wdata[32*SLAVE_DAQ +: 32]),
        .bus_ack       (daq_ack),
        .bus_err       (daq_err),
        .bus_rdata     (daq_rdata),
        .eth_tx_clk    (eth_tx_clk),
        .eth_tx_rst    (eth_tx_rst),
        .daq_empty     (daq_empty),
        .daq_data      (daq_data),
        .daq_pop       (daq_pop)
    );

    // =======================================================================
    // Playback and spy memories
    // =======================================================================
    spy_memory spy (
        .clk          (core_clk),
        .rst          (tap_rst[TAP_SPY]),
        .core_slot    (tap_slot[9*TAP_SPY +: 9]),
        .core_cycle   (tap_cycle[5*TAP_SPY +: 5]),
        .resync       (tap_resync[TAP_SPY]),
        .cfg_k        (cfg_k),
        .rd_strobe_a  (linka_strobe),
        .rd_payload_a (linka_payload),
        .rd_strobe_b  (linkb_strobe),
        .rd_payload_b (linkb_payload),
        .frame_we     (frame_we),
        .frame_bits   (frame_bits),
        .pb_active_a  (playback_a_active),
        .pb_payload_a (playback_a_payload),
        .pb_active_b  (playback_b_active),
        .pb_payload_b (playback_b_payload),
        .bus_req      (slave_req[SLAVE_SPY]),
        .bus_we       (slave_we[SLAVE_SPY]),
        .bus_addr     (slave_addr[24*SLAVE_SPY +: 24]),
        .bus_wdata    (slave_wdata[32*SLAVE_SPY +: 32]),
        .bus_ack      (spy_ack),
        .bus_err      (spy_err),
        .bus_rdata    (spy_rdata)
    );

    // =======================================================================
    // Ethernet port and flash
    // =======================================================================
    wire eth_mdio_out, eth_mdio_oe;
    wire spi_sck, spi_cs_n, spi_mosi, spi_miso;

    eth_port #(
        .PHY_HOLD_CYCLES (PHY_RESET_CYCLES),
        .PHY_WAIT_CYCLES (PHY_RESET_CYCLES)
    ) ethernet (
        .eth_rxc      (eth_rxc),
        .eth_rx_ctl   (eth_rx_ctl),
        .eth_rxd      (eth_rxd),
        .eth_txc      (eth_txc),
        .eth_tx_ctl   (eth_tx_ctl),
        .eth_txd      (eth_txd),
        .eth_mdc      (eth_mdc),
        .eth_mdio_out (eth_mdio_out),
        .eth_mdio_oe  (eth_mdio_oe),
        .eth_mdio_in  (eth_mdio),
        .eth_rst_n    (eth_rst_n),
        .eth_rx_clk   (eth_rx_clk),
        .eth_tx_clk   (eth_tx_clk),
        .eth_tx90_clk (eth_tx90_clk),
        .eth_locked   (eth_locked),
        .eth_tx_rst   (eth_tx_rst),
        .osc_clk      (osc_clk),
        .osc_rst      (osc_rst),
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .run          (run),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .bus_req      (eth_req),
        .bus_we       (eth_we),
        .bus_addr     (eth_addr),
        .bus_wdata    (eth_wdata),
        .bus_ack      (master_ack[MASTER_ETH]),
        .bus_err      (master_err[MASTER_ETH]),
        .bus_rdata    (master_rdata),
        .daq_empty    (daq_empty),
        .daq_data     (daq_data),
        .daq_pop      (daq_pop),
        .reset_core   (hold_core),
        .reset_linka  (hold_linka),
        .reset_linkb  (hold_linkb),
        .reset_out    (hold_out)
    );

    assign eth_mdio = eth_mdio_oe ? eth_mdio_out : 1'bz;

    flash_io flash (
        .sck        (spi_sck),
        .cs_n       (spi_cs_n),
        .mosi       (spi_mosi),
        .miso       (spi_miso),
        .wp_n       (1'b1),
        .hold_n     (1'b1),
        .pad_cs_n   (flash_cs_n),
        .pad_mosi   (flash_mosi),
        .pad_miso   (flash_miso),
        .pad_wp_n   (flash_wp_n),
        .pad_hold_n (flash_hold_n)
    );

    // status read through the unit registers only
    wire unused = &{1'b0, timer_slot, timer_cycle, timer_bc, timer_slot_start, timer_resync,
                    timer_resync_soon, frame_count, late_a, late_b, tap_bc[12*TAP_DAQ-1:0],
                    tap_bc[12*TAPS-1:12*(TAP_DAQ+1)], tap_slot_start[TAP_DAQ-1:0],
                    tap_slot_start[TAPS-1:TAP_DAQ+1],
                    tap_resync_soon[TAPS-1:TAP_DAQ], tap_slot[9*TAP_REGS +: 9],
                    tap_cycle[5*TAP_OUT +: 5],
                    linka_clock_present, linka_aligned, linka_joined,
                    linkb_clock_present, linkb_aligned, linkb_joined};

endmodule

`default_nettype wire
