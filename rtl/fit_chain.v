// ===========================================================================
// fit_chain.v  Residuals, fit engine, selection and duplicates
// ===========================================================================
`default_nettype none

module fit_chain #(
    parameter integer CHAIN = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire [2:0]   cfg_k,

    input  wire         rd_strobe,
    input  wire         rd_present,
    input  wire         rd_missing,
    input  wire [255:0] rd_record,

    input  wire [107:0] roles,
    input  wire [31:0]  score_dof4,
    input  wire [31:0]  score_dof6,
    input  wire [31:0]  score_dof8,
    input  wire [2:0]   dup_shared,

    input  wire         run,
    input  wire         parity_inject,
    input  wire         coef_req,
    input  wire         coef_we,
    input  wire [5:0]   coef_ram,
    input  wire [9:0]   coef_addr,
    input  wire [16:0]  coef_wdata,
    output wire         coef_ack,
    output wire [17:0]  coef_rdata,
    output wire [15:0]  parity_errors,

    output wire [95:0]  track_word,
    output wire [11:0]  track_tag,
    output wire         track_duplicate,
    output wire         track_missing,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output wire         bus_ack,
    output wire         bus_err,
    output wire [31:0]  bus_rdata
);

    // -----------------------------------------------------------------------
    // Residuals
    // -----------------------------------------------------------------------
    wire         start;
    wire [215:0] residuals;
    wire [5:0]   hitmap;
    wire [3:0]   sector;
    wire [7:0]   seed;
    wire         res_present, res_missing, res_short;
    wire [255:0] res_record;

    residual_unit #(.CHAIN(CHAIN)) residual (
        .clk          (clk),
        .rst          (rst),
        .core_slot    (core_slot),
        .core_cycle   (core_cycle),
        .resync       (resync),
        .cfg_k        (cfg_k),
        .rd_strobe    (rd_strobe),
        .rd_present   (rd_present),
        .rd_missing   (rd_missing),
        .rd_record    (rd_record),
        .start        (start),
        .residuals    (residuals),
        .hitmap       (hitmap),
        .sector       (sector),
        .seed         (seed),
        .cand_present (res_present),
        .cand_missing (res_missing),
        .cand_short   (res_short),
        .cand_record  (res_record),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (bus_ack),
        .bus_err      (bus_err),
        .bus_rdata    (bus_rdata)
    );

    // -----------------------------------------------------------------------
    // Fit engine
    // -----------------------------------------------------------------------
    // The engine resets synchronously, so it takes its own copy of rst and
    // rst stays a purely asynchronous net. The copy is released one cycle
    // after rst, before the first coefficient request of core_regs reaches
    // the engine.
    reg engine_rst;

    always @(posedge clk or posedge rst)
        if (rst)
            engine_rst <= 1'b1;
        else
            engine_rst <= 1'b0;

    wire         fit_done;
    wire [6:0]   lane_ran, lane_parity_error;
    wire [34:0]  lane_pattern;
    wire [90:0]  lane_invpt, lane_phi0, lane_d0;
    wire [83:0]  lane_tanl, lane_z0, lane_chi2;
    wire [27:0]  lane_dof;

    fit_engine engine (
        .clk               (clk),
        .rst               (engine_rst),
        .start             (start),
        .residuals         (residuals),
        .hitmap            (hitmap),
        .sector            (sector),
        .seed              (seed),
        .roles             (roles),
        .fit_done          (fit_done),
        .lane_ran          (lane_ran),
        .lane_parity_error (lane_parity_error),
        .lane_pattern      (lane_pattern),
        .lane_invpt        (lane_invpt),
        .lane_phi0         (lane_phi0),
        .lane_tanl         (lane_tanl),
        .lane_z0           (lane_z0),
        .lane_d0           (lane_d0),
        .lane_chi2         (lane_chi2),
        .lane_dof          (lane_dof),
        .run               (run),
        .parity_inject     (parity_inject),
        .coef_req          (coef_req),
        .coef_we           (coef_we),
        .coef_ram          (coef_ram),
        .coef_addr         (coef_addr),
        .coef_wdata        (coef_wdata),
        .coef_ack          (coef_ack),
        .coef_rdata        (coef_rdata),
        .parity_errors     (parity_errors)
    );

    // -----------------------------------------------------------------------
    // Best-fit selection
    // -----------------------------------------------------------------------
    wire         sel_present, sel_missing, sel_short;
    wire [255:0] sel_record;
    wire         fit_found;
    wire [2:0]   fit_lane;
    wire [4:0]   fit_pattern;
    wire [12:0]  fit_invpt, fit_phi0, fit_d0;
    wire [11:0]  fit_tanl, fit_z0, fit_chi2;
    wire [6:0]   fit_ran, fit_parity_error;
    wire [83:0]  fit_lane_chi2;
    wire [27:0]  fit_lane_dof;

    fit_select select (
        .clk               (clk),
        .rst               (rst),
        .core_cycle        (core_cycle),
        .resync            (resync),
        .in_present        (res_present),
        .in_missing        (res_missing),
        .in_short          (res_short),
        .in_record         (res_record),
        .fit_done          (fit_done),
        .lane_ran          (lane_ran),
        .lane_parity_error (lane_parity_error),
        .lane_pattern      (lane_pattern),
        .lane_invpt        (lane_invpt),
        .lane_phi0         (lane_phi0),
        .lane_tanl         (lane_tanl),
        .lane_z0           (lane_z0),
        .lane_d0           (lane_d0),
        .lane_chi2         (lane_chi2),
        .lane_dof          (lane_dof),
        .score_dof4        (score_dof4),
        .score_dof6        (score_dof6),
        .score_dof8        (score_dof8),
        .cand_present      (sel_present),
        .cand_missing      (sel_missing),
        .cand_short        (sel_short),
        .cand_record       (sel_record),
        .fit_found         (fit_found),
        .fit_lane          (fit_lane),
        .fit_pattern       (fit_pattern),
        .fit_invpt         (fit_invpt),
        .fit_phi0          (fit_phi0),
        .fit_tanl          (fit_tanl),
        .fit_z0            (fit_z0),
        .fit_d0            (fit_d0),
        .fit_chi2          (fit_chi2),
        .fit_ran           (fit_ran),
        .fit_parity_error  (fit_parity_error),
        .fit_lane_chi2     (fit_lane_chi2),
        .fit_lane_dof      (fit_lane_dof)
    );

    // -----------------------------------------------------------------------
    // Duplicate removal
    // -----------------------------------------------------------------------
    wire [255:0] daq_record;
    wire [2:0]   daq_lane;
    wire [12:0]  daq_d0;
    wire [6:0]   daq_ran, daq_parity_error;
    wire [83:0]  daq_chi2;
    wire [27:0]  daq_dof;

    dup_filter duplicates (
        .clk              (clk),
        .rst              (rst),
        .core_cycle       (core_cycle),
        .resync           (resync),
        .dup_shared       (dup_shared),
        .in_present       (sel_present),
        .in_missing       (sel_missing),
        .in_short         (sel_short),
        .in_record        (sel_record),
        .in_found         (fit_found),
        .in_lane          (fit_lane),
        .in_pattern       (fit_pattern),
        .in_invpt         (fit_invpt),
        .in_phi0          (fit_phi0),
        .in_tanl          (fit_tanl),
        .in_z0            (fit_z0),
        .in_d0            (fit_d0),
        .in_chi2          (fit_chi2),
        .in_ran           (fit_ran),
        .in_parity_error  (fit_parity_error),
        .in_lane_chi2     (fit_lane_chi2),
        .in_lane_dof      (fit_lane_dof),
        .track_word       (track_word),
        .track_tag        (track_tag),
        .track_duplicate  (track_duplicate),
        .track_missing    (track_missing),
        .daq_record       (daq_record),
        .daq_lane         (daq_lane),
        .daq_d0           (daq_d0),
        .daq_ran          (daq_ran),
        .daq_parity_error (daq_parity_error),
        .daq_chi2         (daq_chi2),
        .daq_dof          (daq_dof)
    );

    // DAQ entry waits for the accept pipeline
    wire unused = &{1'b0, daq_record, daq_lane, daq_d0, daq_ran, daq_parity_error, daq_chi2, daq_dof};

endmodule

`default_nettype wire
