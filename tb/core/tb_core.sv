// ===========================================================================
// tb_core.sv  Core datapath testbench against the case files
// ===========================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_core;

    localparam integer MAX      = 4096;
    localparam integer SEGMENTS = 8;
    localparam integer WRITES   = 2048;
    localparam integer READS    = 256;

    // -----------------------------------------------------------------------
    // Clock, reset and slot timer
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg        rst = 1'b1;
    reg [8:0]  core_slot = 9'd300;
    reg [4:0]  core_cycle = 5'd7;
    reg        resync = 1'b0;
    reg        resync_request = 1'b0;
    reg        resync_soon = 1'b0;
    integer    soon_count = 0;
    reg        soon_armed = 1'b0;
    integer    seg_slot = 0;

    reg [2:0]  cfg_k = 3'd2;
    reg [4:0]  cfg_c = 5'd12;
    reg [8:0]  cfg_dec_delay = 9'd12;
    reg [3:0]  cfg_window = 4'd3;
    reg [8:0]  cfg_win_off = 9'd4;
    integer    fit_cycle = 12;

    // -----------------------------------------------------------------------
    // Case file contents
    // -----------------------------------------------------------------------
    integer seg_count = 0;
    integer seg_base  [0:SEGMENTS-1];
    integer seg_slots [0:SEGMENTS-1];
    integer seg_tail  [0:SEGMENTS-1];
    integer seg_pre   [0:SEGMENTS-1];
    integer seg_reset [0:SEGMENTS-1];
    integer seg_abrupt[0:SEGMENTS-1];
    integer seg_k [0:SEGMENTS-1], seg_c [0:SEGMENTS-1], seg_d [0:SEGMENTS-1];
    integer seg_w [0:SEGMENTS-1], seg_o [0:SEGMENTS-1], seg_f [0:SEGMENTS-1];

    integer    write_count = 0;
    integer    write_seg  [0:WRITES-1];
    reg [23:0] write_addr [0:WRITES-1];
    reg [31:0] write_data [0:WRITES-1];

    integer    mid_count = 0;
    integer    mid_seg    [0:READS-1];
    integer    mid_slot   [0:READS-1];
    integer    mid_cycle  [0:READS-1];
    reg [23:0] mid_addr   [0:READS-1];
    reg [31:0] mid_data   [0:READS-1];

    integer    read_count = 0;
    integer    read_seg   [0:READS-1];
    reg [23:0] read_addr  [0:READS-1];
    reg [31:0] read_value [0:READS-1];

    // per chain and global read slot, index chain * MAX + g
    reg         rd_given   [0:2*MAX-1];
    reg         rd_strobe_f[0:2*MAX-1];
    reg         rd_present_f[0:2*MAX-1];
    reg         rd_missing_f[0:2*MAX-1];
    reg [255:0] rd_record_f[0:2*MAX-1];

    reg         ln_done   [0:2*MAX-1];
    reg [6:0]   ln_ran    [0:2*MAX-1];
    reg [6:0]   ln_perr   [0:2*MAX-1];
    reg [34:0]  ln_pattern[0:2*MAX-1];
    reg [90:0]  ln_invpt  [0:2*MAX-1];
    reg [90:0]  ln_phi0   [0:2*MAX-1];
    reg [83:0]  ln_tanl   [0:2*MAX-1];
    reg [83:0]  ln_z0     [0:2*MAX-1];
    reg [90:0]  ln_d0     [0:2*MAX-1];
    reg [83:0]  ln_chi2   [0:2*MAX-1];
    reg [27:0]  ln_dof    [0:2*MAX-1];

    reg         ex_given  [0:2*MAX-1];
    reg [215:0] ex_res    [0:2*MAX-1];
    reg [5:0]   ex_hitmap [0:2*MAX-1];
    reg [3:0]   ex_sector [0:2*MAX-1];
    reg [7:0]   ex_seed   [0:2*MAX-1];

    reg         dq_given  [0:2*MAX-1];
    reg [95:0]  dq_word   [0:2*MAX-1];
    reg [15:0]  dq_tag    [0:2*MAX-1];
    reg         dq_dup    [0:2*MAX-1];
    reg         dq_missing[0:2*MAX-1];
    reg         dq_present[0:2*MAX-1];
    reg [479:0] dq_entry  [0:2*MAX-1];

    reg         fr_given  [0:MAX-1];
    reg [271:0] fr_bits   [0:MAX-1];
    integer     fr_seen   [0:MAX-1];

    reg [8*256-1:0] case_path;
    reg [8*8-1:0]   keyword;

    task load_case;
        integer fd, code, s, g, c, i;
        integer a0, a1, a2, a3, a4, a5, a6, a7, a8, a9, a10, a11;
        reg [255:0] wide;
        reg [31:0]  v0, v1;
        reg [95:0]  word;
        reg [479:0] entry;
        begin
            for (i = 0; i < 2 * MAX; i = i + 1) begin
                rd_given[i] = 1'b0;
                ex_given[i] = 1'b0;
                dq_given[i] = 1'b0;
                ln_done[i]  = 1'b0;
            end
            for (i = 0; i < MAX; i = i + 1) begin
                fr_given[i] = 1'b0;
                fr_seen[i]  = 0;
            end

            fd = $fopen(case_path, "r");
            if (fd == 0) begin
                $display("FAIL cannot open %0s", case_path);
                $finish;
            end
            keyword = "";
            while (keyword != "END") begin
                code = $fscanf(fd, "%s", keyword);
                if (code != 1) begin
                    $display("FAIL case file ends without END");
                    $finish;
                end
                if (keyword == "SEG") begin
                    code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                                   s, a0, a1, a2, a3, a4, a5, a6, a7, a8, a9, a10, a11);
                    seg_base[s] = a0;  seg_slots[s] = a1; seg_tail[s] = a2;
                    seg_pre[s] = a3;   seg_reset[s] = a4; seg_abrupt[s] = a5;
                    seg_k[s] = a6;     seg_c[s] = a7;     seg_d[s] = a8;
                    seg_w[s] = a9;     seg_o[s] = a10;    seg_f[s] = a11;
                    seg_count = s + 1;
                end else if (keyword == "W") begin
                    code = $fscanf(fd, "%d %h %h", s, v0, v1);
                    write_seg[write_count]  = s;
                    write_addr[write_count] = v0[23:0];
                    write_data[write_count] = v1;
                    write_count = write_count + 1;
                end else if (keyword == "MW") begin
                    code = $fscanf(fd, "%d %d %d %h %h", s, a0, a1, v0, v1);
                    mid_seg[mid_count]   = s;
                    mid_slot[mid_count]  = a0;
                    mid_cycle[mid_count] = a1;
                    mid_addr[mid_count]  = v0[23:0];
                    mid_data[mid_count]  = v1;
                    mid_count = mid_count + 1;
                end else if (keyword == "RB") begin
                    code = $fscanf(fd, "%d %h %h", s, v0, v1);
                    read_seg[read_count]   = s;
                    read_addr[read_count]  = v0[23:0];
                    read_value[read_count] = v1;
                    read_count = read_count + 1;
                end else if (keyword == "RD") begin
                    code = $fscanf(fd, "%d %d %d %d %d %h", g, c, a0, a1, a2, wide);
                    i = c * MAX + g;
                    rd_given[i] = 1'b1;
                    rd_strobe_f[i] = a0[0];
                    rd_present_f[i] = a1[0];
                    rd_missing_f[i] = a2[0];
                    rd_record_f[i] = wide;
                end else if (keyword == "LN") begin
                    code = $fscanf(fd, "%d %d %d", g, c, a0);
                    i = c * MAX + g;
                    ln_done[i] = a0[0];
                    code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h",
                                   ln_ran[i], ln_perr[i], ln_pattern[i], ln_invpt[i],
                                   ln_phi0[i], ln_tanl[i], ln_z0[i], ln_d0[i],
                                   ln_chi2[i], ln_dof[i]);
                end else if (keyword == "EX") begin
                    code = $fscanf(fd, "%d %d", g, c);
                    i = c * MAX + g;
                    ex_given[i] = 1'b1;
                    code = $fscanf(fd, "%h %h %h %h", ex_res[i], ex_hitmap[i], ex_sector[i],
                                   ex_seed[i]);
                end else if (keyword == "DQ") begin
                    code = $fscanf(fd, "%d %d %h %h", g, c, word, v0);
                    i = c * MAX + g;
                    dq_given[i] = 1'b1;
                    dq_word[i]  = word;
                    dq_tag[i]   = v0[15:0];
                    code = $fscanf(fd, "%d %d %d %h", a0, a1, a2, entry);
                    dq_dup[i]     = a0[0];
                    dq_missing[i] = a1[0];
                    dq_present[i] = a2[0];
                    dq_entry[i]   = entry;
                end else if (keyword == "FR") begin
                    code = $fscanf(fd, "%d", g);
                    code = $fscanf(fd, "%h", fr_bits[g]);
                    fr_given[g] = 1'b1;
                end else if (keyword != "END") begin
                    $display("FAIL unknown line %0s in case file", keyword);
                    $finish;
                end
            end
            $fclose(fd);
        end
    endtask

    // -----------------------------------------------------------------------
    // Units under test
    // -----------------------------------------------------------------------
    reg         bus_req = 1'b0;
    reg         bus_we = 1'b0;
    reg [23:0]  bus_addr = 24'd0;
    reg [31:0]  bus_wdata = 32'd0;
    wire        ack_regs, err_regs;
    wire [31:0] rdata_regs;
    wire  [1:0] ack_kphi, err_kphi;
    wire [31:0] rdata_kphi [0:1];
    wire        bus_ack   = ack_regs | ack_kphi[0] | ack_kphi[1];
    wire        bus_err   = err_regs | err_kphi[0] | err_kphi[1];
    wire [31:0] bus_rdata = rdata_regs | rdata_kphi[0] | rdata_kphi[1];

    reg  [1:0]  rd_strobe = 2'b00;
    reg  [1:0]  rd_present = 2'b00;
    reg  [1:0]  rd_missing = 2'b00;
    reg [255:0] rd_record [0:1];

    reg         fit_done [0:1];
    reg  [6:0]  lane_ran [0:1];
    reg  [6:0]  lane_perr [0:1];
    reg [34:0]  lane_pattern [0:1];
    reg [90:0]  lane_invpt [0:1];
    reg [90:0]  lane_phi0 [0:1];
    reg [83:0]  lane_tanl [0:1];
    reg [83:0]  lane_z0 [0:1];
    reg [83:0]  lane_chi2 [0:1];
    reg [27:0]  lane_dof [0:1];

    wire [215:0] residuals [0:1];
    wire [5:0]   hitmap_next [0:1];
    reg  [5:0]   hitmap_taken [0:1];
    wire [3:0]   sector [0:1];
    wire [7:0]   seed [0:1];
    wire         ru_present [0:1], ru_missing [0:1], ru_short [0:1];
    wire [255:0] ru_record [0:1];

    wire         fs_present [0:1], fs_missing [0:1], fs_short [0:1], fs_found [0:1];
    wire [255:0] fs_record [0:1];
    wire [4:0]   fs_pattern [0:1];
    wire [12:0]  fs_invpt [0:1], fs_phi0 [0:1];
    wire [11:0]  fs_tanl [0:1], fs_z0 [0:1], fs_chi2 [0:1];
    wire [6:0]   fs_ran [0:1], fs_perr [0:1];
    wire [83:0]  fs_lane_chi2 [0:1];
    wire [27:0]  fs_lane_dof [0:1];

    wire [95:0]  track_word [0:1];
    wire [11:0]  track_tag [0:1];
    wire         track_duplicate [0:1], track_missing [0:1];
    wire         daq_present [0:1];
    wire [11:0]  daq_tag [0:1];
    wire [479:0] daq_entry [0:1];

    wire        run, run_armed, running, parity_inject;
    wire [31:0] score_dof4, score_dof6, score_dof8;
    wire [2:0]  dup_shared;
    wire [2:0]  cut_select;
    wire [48:0] cut_limits;
    wire [15:0] cut_mult;
    wire [107:0] roles;
    wire        frame_we;
    wire [271:0] frame_bits;
    wire        late_a, late_b;
    wire [31:0] late_tracks, duplicate_tracks;

    wire        coef_a_req, coef_b_req, coef_we;
    wire [5:0]  coef_ram;
    wire [9:0]  coef_addr;
    wire [16:0] coef_wdata;
    reg         coef_a_ack = 1'b0, coef_b_ack = 1'b0;

    always @(posedge clk) begin
        coef_a_ack <= coef_a_req;
        coef_b_ack <= coef_b_req;
    end

    genvar chain;
    generate
        for (chain = 0; chain < 2; chain = chain + 1) begin : gen_chain
            residual_unit #(.CHAIN(chain)) residual (
                .clk(clk), .rst(rst), .core_slot(core_slot), .core_cycle(core_cycle),
                .resync(resync), .cfg_k(cfg_k), .run(run),
                .rd_strobe(rd_strobe[chain]), .rd_present(rd_present[chain]),
                .rd_missing(rd_missing[chain]), .rd_record(rd_record[chain]),
                .residuals(residuals[chain]), .hitmap_next(hitmap_next[chain]),
                .sector(sector[chain]), .seed(seed[chain]),
                .cand_present(ru_present[chain]), .cand_missing(ru_missing[chain]),
                .cand_short(ru_short[chain]), .cand_record(ru_record[chain]),
                .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr),
                .bus_wdata(bus_wdata),
                .bus_ack(ack_kphi[chain]), .bus_err(err_kphi[chain]),
                .bus_rdata(rdata_kphi[chain]));

            fit_select select (
                .clk(clk), .rst(rst), .core_cycle(core_cycle), .resync(resync),
                .in_present(ru_present[chain]), .in_missing(ru_missing[chain]),
                .in_short(ru_short[chain]), .in_record(ru_record[chain]),
                .fit_done(fit_done[chain]), .lane_ran(lane_ran[chain]),
                .lane_parity_error(lane_perr[chain]), .lane_pattern(lane_pattern[chain]),
                .lane_invpt(lane_invpt[chain]), .lane_phi0(lane_phi0[chain]),
                .lane_tanl(lane_tanl[chain]), .lane_z0(lane_z0[chain]),
                .lane_chi2(lane_chi2[chain]),
                .lane_dof(lane_dof[chain]),
                .score_dof4(score_dof4), .score_dof6(score_dof6), .score_dof8(score_dof8),
                .cand_present(fs_present[chain]), .cand_missing(fs_missing[chain]),
                .cand_short(fs_short[chain]), .cand_record(fs_record[chain]),
                .fit_found(fs_found[chain]),
                .fit_pattern(fs_pattern[chain]), .fit_invpt(fs_invpt[chain]),
                .fit_phi0(fs_phi0[chain]), .fit_tanl(fs_tanl[chain]), .fit_z0(fs_z0[chain]),
                .fit_chi2(fs_chi2[chain]),
                .fit_ran(fs_ran[chain]), .fit_parity_error(fs_perr[chain]),
                .fit_lane_chi2(fs_lane_chi2[chain]), .fit_lane_dof(fs_lane_dof[chain]));

            dup_filter #(.CHAIN(chain)) duplicates (
                .clk(clk), .rst(rst), .core_cycle(core_cycle), .resync(resync),
                .dup_shared(dup_shared),
                .in_present(fs_present[chain]), .in_missing(fs_missing[chain]),
                .in_short(fs_short[chain]), .in_record(fs_record[chain]),
                .in_found(fs_found[chain]),
                .in_pattern(fs_pattern[chain]), .in_invpt(fs_invpt[chain]),
                .in_phi0(fs_phi0[chain]), .in_tanl(fs_tanl[chain]), .in_z0(fs_z0[chain]),
                .in_chi2(fs_chi2[chain]), .in_ran(fs_ran[chain]),
                .in_parity_error(fs_perr[chain]), .in_lane_chi2(fs_lane_chi2[chain]),
                .in_lane_dof(fs_lane_dof[chain]),
                .track_word(track_word[chain]), .track_tag(track_tag[chain]),
                .track_duplicate(track_duplicate[chain]),
                .track_missing(track_missing[chain]),
                .daq_present(daq_present[chain]), .daq_tag(daq_tag[chain]),
                .daq_entry(daq_entry[chain]));
        end
    endgenerate

    decision_unit decision (
        .clk(clk), .rst(rst), .core_slot(core_slot), .core_cycle(core_cycle),
        .resync(resync), .resync_soon(resync_soon), .run_armed(run_armed),
        .cfg_dec_delay(cfg_dec_delay),
        .cfg_window(cfg_window), .cfg_win_off(cfg_win_off),
        .cfg_history_offset(cfg_win_off - cfg_dec_delay + 9'd1),
        .cut_select(cut_select), .cut_limits(cut_limits), .cut_mult(cut_mult),
        .track_a_word(track_word[0]), .track_a_tag(track_tag[0]),
        .track_a_duplicate(track_duplicate[0]), .track_a_missing(track_missing[0]),
        .track_b_word(track_word[1]), .track_b_tag(track_tag[1]),
        .track_b_duplicate(track_duplicate[1]), .track_b_missing(track_missing[1]),
        .frame_we(frame_we), .frame_bits(frame_bits), .late_a(late_a), .late_b(late_b),
        .late_tracks(late_tracks), .duplicate_tracks(duplicate_tracks));

    core_regs registers (
        .clk(clk), .rst(rst),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(ack_regs), .bus_err(err_regs), .bus_rdata(rdata_regs),
        .run(run), .run_armed(run_armed), .running(running), .parity_inject(parity_inject),
        .counter_clear(), .core_cycle(core_cycle), .resync(resync), .resync_soon(resync_soon),
        .out_locked(1'b1), .linka_reset(1'b0), .linkb_reset(1'b0), .out_reset(1'b0),
        .eth_tx_reset(1'b0),
        .score_dof4(score_dof4), .score_dof6(score_dof6), .score_dof8(score_dof8),
        .dup_shared(dup_shared), .cut_select(cut_select), .cut_limits(cut_limits),
        .cut_mult(cut_mult), .roles(roles),
        .late_tracks(late_tracks), .duplicate_tracks(duplicate_tracks),
        .parity_errors_a(16'h1234), .parity_errors_b(16'hBEEF),
        .coef_a_req(coef_a_req), .coef_b_req(coef_b_req), .coef_we(coef_we),
        .coef_ram(coef_ram), .coef_addr(coef_addr), .coef_wdata(coef_wdata),
        .coef_a_ack(coef_a_ack), .coef_b_ack(coef_b_ack),
        .coef_a_rdata(18'h2A5A5), .coef_b_rdata(18'h15A5A));

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer errors = 0;
    integer checks = 0;
    integer cycle_now = 0;
    integer late_base = 0;
    integer duplicate_base = 0;
    integer active = 0;
    integer started = 0;
    integer segment = 0;
    integer junk_present = 1;

    task fail;
        input [8*80-1:0] what;
        input integer g;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0s at read slot or frame %0d (segment %0d, slot %0d, cycle %0d)",
                         what, g, segment, seg_slot, cycle_now);
        end
    endtask

    task check_engine;
        input integer c;
        input integer g;
        integer i;
        begin
            i = c * MAX + g;
            checks = checks + 1;
            if (ex_given[i]) begin
                if (residuals[c] !== ex_res[i]) fail("residuals", g);
                if (hitmap_taken[c] !== ex_hitmap[i]) fail("hitmap to engine", g);
                if (sector[c] !== ex_sector[i]) fail("sector to engine", g);
                if (seed[c] !== ex_seed[i]) fail("seed to engine", g);
            end else if (hitmap_taken[c] !== 6'd0) begin
                fail("hitmap of an empty slot", g);
            end
        end
    endtask

    task check_daq;
        input integer c;
        input integer g;
        integer i;
        begin
            i = c * MAX + g;
            checks = checks + 1;
            if (!dq_given[i]) fail("no DAQ expectation", g);
            if (track_word[c] !== dq_word[i]) begin
                fail("track word", g);
                if (errors <= 20)
                    $display("      chain %0d got %h expected %h", c, track_word[c], dq_word[i]);
            end
            if (track_duplicate[c] !== dq_dup[i]) fail("duplicate flag", g);
            if (track_missing[c] !== dq_missing[i]) fail("missing flag", g);
            if (daq_present[c] !== dq_present[i]) fail("DAQ present", g);
            if (dq_tag[i] != 16'hFFFF) begin
                if (track_tag[c] !== dq_tag[i][11:0]) fail("track tag", g);
                if (daq_tag[c] !== dq_tag[i][11:0]) fail("DAQ tag", g);
            end
            if (dq_present[i] && daq_entry[c] !== dq_entry[i]) begin
                fail("DAQ entry", g);
                if (errors <= 20)
                    $display("      chain %0d got      %h\n              expected %h", c,
                             daq_entry[c], dq_entry[i]);
            end
        end
    endtask

    task check_frame;
        integer number;
        begin
            number = seg_slot + 1;
            if (cycle_now != 20)
                fail("frame written at an unexpected cycle", number);
            if (number > seg_slots[segment]) begin
                fail("frame beyond the segment", number);
            end else begin
                checks = checks + 1;
                fr_seen[seg_base[segment] + number] = fr_seen[seg_base[segment] + number] + 1;
                if (frame_bits !== fr_bits[seg_base[segment] + number]) begin
                    fail("frame", number);
                    if (errors <= 20)
                        $display("      got      %h\n      expected %h", frame_bits,
                                 fr_bits[seg_base[segment] + number]);
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Slot timer, link and engine stimulus
    // -----------------------------------------------------------------------
    // Everything is sampled and driven on the falling edge, half a cycle
    // clear of the units' registers.
    integer next_slot;
    integer next_cycle;
    reg     rst_held = 1'b0;
    integer c, g, i, k;

    initial begin
        rd_record[0] = 256'd0;
        rd_record[1] = 256'd0;
        for (k = 0; k < 2; k = k + 1) begin
            fit_done[k] = 1'b0;
            lane_ran[k] = 7'd0;
            lane_perr[k] = 7'd0;
            lane_pattern[k] = 35'd0;
            lane_invpt[k] = 91'd0;
            lane_phi0[k] = 91'd0;
            lane_tanl[k] = 84'd0;
            lane_z0[k] = 84'd0;
            lane_chi2[k] = 84'd0;
            lane_dof[k] = 28'd0;
        end
    end

    function [31:0] random32;
        input integer dummy;
        random32 = $urandom;
    endfunction

    always @(negedge clk) begin
        // the cycle now starting; the slot timer marks a resync one slot early
        soon_armed   = (soon_count > 0);
        resync_soon <= 1'b0;
        if (resync_request) begin
            resync_request = 1'b0;
            resync_soon   <= 1'b1;
            soon_count     = 24;
        end
        if (soon_count == 1) begin
            soon_count = 0;
            next_slot  = 0;
            next_cycle = 0;
            resync    <= 1'b1;
            seg_slot   = 0;
            active     = 1;
            started    = 1;
            // late_tracks is compared as its increase from the resync cycle on
            late_base  = late_tracks;
            duplicate_base = duplicate_tracks;
        end else begin
            if (soon_count > 1)
                soon_count = soon_count - 1;
            resync    <= 1'b0;
            next_cycle = (core_cycle == 5'd23) ? 0 : core_cycle + 1;
            next_slot  = (core_cycle == 5'd23) ? (core_slot + 1) % 512 : core_slot;
            if (core_cycle == 5'd23)
                seg_slot = seg_slot + 1;
        end
        core_slot  <= next_slot[8:0];
        core_cycle <= next_cycle[4:0];
        cycle_now   = next_cycle;

        if (active && seg_slot >= seg_slots[segment])
            active = 0;

        // handover valid state while the units are in reset, from the
        // second falling edge of the reset on, so that the check never
        // races the edge that raises it
        if (rst && rst_held) begin
            for (c = 0; c < 2; c = c + 1) begin
                checks = checks + 1;
                if (ru_present[c] !== 1'b0 || ru_missing[c] !== 1'b1 ||
                    fs_present[c] !== 1'b0 || fs_missing[c] !== 1'b1 ||
                    fs_found[c] !== 1'b0 || track_missing[c] !== 1'b1 ||
                    track_duplicate[c] !== 1'b0 || daq_present[c] !== 1'b0)
                    fail("valid state during reset", c);
            end
        end

        rst_held = rst;

        // the hit map goes to the engine in the slot end cycle itself
        if (cycle_now == 23)
            for (c = 0; c < 2; c = c + 1)
                hitmap_taken[c] = hitmap_next[c];

        // outputs registered at the start of this cycle
        if (active && !rst) begin
            for (c = 0; c < 2; c = c + 1) begin
                if (cycle_now == 0 && seg_slot >= 1)
                    check_engine(c, seg_base[segment] + seg_slot - 1);
                if ((cycle_now == 0 || cycle_now == 23) && seg_slot >= 3)
                    check_daq(c, seg_base[segment] + seg_slot - 3);
            end
            // a write seen in the resync cycle was launched by the old grid
            if (frame_we && !(seg_slot == 0 && cycle_now == 0))
                check_frame;
        end

        // frame 0 is written in the slot before the resync
        if (soon_armed && frame_we && !rst) begin
            checks = checks + 1;
            fr_seen[seg_base[segment]] = fr_seen[seg_base[segment]] + 1;
            if (frame_bits !== fr_bits[seg_base[segment]]) begin
                fail("frame", 0);
                if (errors <= 20)
                    $display("      got      %h\n      expected %h", frame_bits, fr_bits[seg_base[segment]]);
            end
        end

        // link receivers read at C and present the record at C+2
        rd_strobe <= 2'b00;
        for (c = 0; c < 2; c = c + 1)
            rd_record[c] <= {random32(0), random32(0), random32(0), random32(0),
                             random32(0), random32(0), random32(0), random32(0)};
        if (next_cycle == cfg_c + 2) begin
            if (active) begin
                g = seg_base[segment] + seg_slot;
                rd_strobe <= {rd_strobe_f[MAX + g], rd_strobe_f[g]};
                for (c = 0; c < 2; c = c + 1) begin
                    rd_present[c] <= rd_present_f[c * MAX + g];
                    rd_missing[c] <= rd_missing_f[c * MAX + g];
                    rd_record[c]  <= rd_record_f[c * MAX + g];
                end
            end else begin
                rd_strobe  <= 2'b11;
                rd_present <= junk_present ? random32(0) : 2'b00;
                rd_missing <= random32(0);
            end
        end

        // engines report at a fixed cycle of slot r+2
        for (c = 0; c < 2; c = c + 1) begin
            fit_done[c] <= 1'b0;
            if (next_cycle == fit_cycle) begin
                g = seg_base[segment] + seg_slot - 2;
                if (started && seg_slot >= 2 && seg_slot - 2 < seg_slots[segment]) begin
                    i = c * MAX + g;
                    if (ln_done[i]) begin
                        fit_done[c]     <= 1'b1;
                        lane_ran[c]     <= ln_ran[i];
                        lane_perr[c]    <= ln_perr[i];
                        lane_pattern[c] <= ln_pattern[i];
                        lane_invpt[c]   <= ln_invpt[i];
                        lane_phi0[c]    <= ln_phi0[i];
                        lane_tanl[c]    <= ln_tanl[i];
                        lane_z0[c]      <= ln_z0[i];
                        lane_chi2[c]    <= ln_chi2[i];
                        lane_dof[c]     <= ln_dof[i];
                    end
                end else begin
                    fit_done[c]     <= 1'b1;
                    lane_ran[c]     <= random32(0);
                    lane_perr[c]    <= random32(0);
                    lane_pattern[c] <= {random32(0), random32(0)};
                    lane_invpt[c]   <= {random32(0), random32(0), random32(0)};
                    lane_chi2[c]    <= {random32(0), random32(0), random32(0)};
                    lane_dof[c]     <= random32(0);
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register bus master
    // -----------------------------------------------------------------------
    task bus_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        output [31:0] value;
        output        error;
        integer wait_cycles;
        begin
            @(negedge clk);
            bus_req   <= 1'b1;
            bus_we    <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            @(negedge clk);
            bus_req <= 1'b0;
            wait_cycles = 0;
            while (!bus_ack && !bus_err && wait_cycles < 64) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            value = bus_rdata;
            error = bus_err | (wait_cycles >= 64);
            // selection writes wait for the end of the slot
            if (wait_cycles > ((write && address[23:8] == 16'h0004) ? 30 : 16))
                fail("bus answer later than allowed", address);
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer s, n;
    reg [31:0] value;
    reg        error;

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("FAIL no +case=FILE");
            $finish;
        end
        load_case;
        $display("case %0s: %0d segments", case_path, seg_count);

        repeat (10) @(negedge clk);
        rst <= 1'b0;

        for (s = 0; s < seg_count; s = s + 1) begin
            junk_present = 1;
            if (seg_reset[s]) begin
                repeat (7) @(negedge clk);
                rst <= 1'b1;
                repeat (3) @(negedge clk);
                rst <= 1'b0;
            end
            for (n = 0; n < write_count; n = n + 1) begin
                if (write_seg[n] == s) begin
                    bus_access(1'b1, write_addr[n], write_data[n], value, error);
                    if (error) fail("bus write refused", write_addr[n]);
                end
            end
            cfg_k = seg_k[s];
            cfg_c = seg_c[s];
            cfg_dec_delay = seg_d[s];
            cfg_window = seg_w[s];
            cfg_win_off = seg_o[s];
            fit_cycle = seg_f[s];
            // the resync lands seg_pre cycles after the settings, as before; its
            // resync_soon mark goes out one slot ahead of it
            repeat ((seg_pre[s] > 24) ? seg_pre[s] - 24 : 0) @(negedge clk);

            // resync: the cycle after the next falling edge is cycle 0 of slot 0
            segment = s;
            resync_request = 1'b1;
            while (!active) @(negedge clk);
            n = 0;
            while (active) begin
                // writes while the segment runs, in file order
                while (n < mid_count && mid_seg[n] != s)
                    n = n + 1;
                if (n < mid_count && seg_slot > mid_slot[n]) begin
                    fail("write missed its slot", mid_slot[n]);
                    n = n + 1;
                end else if (n < mid_count && seg_slot == mid_slot[n] && cycle_now >= mid_cycle[n]) begin
                    bus_access(1'b1, mid_addr[n], mid_data[n], value, error);
                    if (error) fail("bus write refused", mid_addr[n]);
                    n = n + 1;
                end else begin
                    @(negedge clk);
                end
            end

            junk_present = seg_abrupt[s];
            repeat (seg_tail[s]) @(negedge clk);
            if (!seg_abrupt[s]) repeat (100) @(negedge clk);

            for (n = 0; n < read_count; n = n + 1) begin
                if (read_seg[n] == s) begin
                    bus_access(1'b0, read_addr[n], 32'd0, value, error);
                    checks = checks + 1;
                    if (read_addr[n] == 24'h000404)
                        value = value - late_base;
                    if (read_addr[n] == 24'h000407)
                        value = value - duplicate_base;
                    if (error || value !== read_value[n]) begin
                        fail("register read-back", read_addr[n]);
                        if (errors <= 20)
                            $display("      address %h got %h expected %h", read_addr[n],
                                     value, read_value[n]);
                    end
                end
            end
        end

        for (s = 0; s < seg_count; s = s + 1)
            for (n = 0; n <= seg_slots[s]; n = n + 1)
                if (fr_given[seg_base[s] + n] && fr_seen[seg_base[s] + n] != 1) begin
                    segment = s;
                    fail("frame not written exactly once", n);
                end

        if (errors == 0 && checks > 0)
            $display("PASS %0d checks", checks);
        else
            $display("FAIL %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule

`default_nettype wire
