// ===========================================================================
// tb_regs.sv  Core register bus, kphi tables and coefficient access
// ===========================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_regs;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg         rst = 1'b1;
    reg         bus_req = 1'b0;
    reg         bus_we = 1'b0;
    reg  [23:0] bus_addr = 24'd0;
    reg  [31:0] bus_wdata = 32'd0;

    wire        ack_regs, err_regs;
    wire [31:0] rdata_regs;
    wire  [1:0] ack_kphi, err_kphi;
    wire [31:0] rdata_kphi [0:1];
    wire        bus_ack   = ack_regs | ack_kphi[0] | ack_kphi[1];
    wire        bus_err   = err_regs | err_kphi[0] | err_kphi[1];
    wire [31:0] bus_rdata = rdata_regs | rdata_kphi[0] | rdata_kphi[1];

    // -----------------------------------------------------------------------
    // Units under test
    // -----------------------------------------------------------------------
    wire        run, run_armed, running, parity_inject;
    wire [31:0] score_dof4, score_dof6, score_dof8;
    wire [2:0]  dup_shared;
    reg  [2:0]  cut_select = 3'd0;
    wire [48:0] cut_limits;
    wire [15:0] cut_mult;
    wire [107:0] roles;
    reg  [31:0] late_tracks = 32'h0000_0000;
    reg  [31:0] duplicate_tracks = 32'h0000_0000;
    reg         rd_strobe = 1'b0;
    wire        counter_clear;
    reg         resync = 1'b0;
    reg         resync_soon = 1'b0;
    reg  [4:0]  core_cycle = 5'd0;
    reg         grid_on = 1'b1;

    always @(posedge clk)
        if (grid_on)
            core_cycle <= (core_cycle == 5'd23) ? 5'd0 : core_cycle + 5'd1;
    reg  [4:0]  domain_status = 5'b00000;

    wire        coef_a_req, coef_b_req, coef_we;
    wire [5:0]  coef_ram;
    wire [9:0]  coef_addr;
    wire [16:0] coef_wdata;
    reg         coef_a_ack = 1'b0, coef_b_ack = 1'b0;
    reg  [17:0] coef_a_rdata = 18'd0, coef_b_rdata = 18'd0;
    integer     coef_delay = 3;
    integer     coef_silent = 0;

    core_regs registers (
        .clk(clk), .rst(rst),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(ack_regs), .bus_err(err_regs), .bus_rdata(rdata_regs),
        .run(run), .run_armed(run_armed), .running(running), .parity_inject(parity_inject),
        .counter_clear(counter_clear), .core_cycle(core_cycle), .resync(resync),
        .resync_soon(resync_soon),
        .score_dof4(score_dof4), .score_dof6(score_dof6), .score_dof8(score_dof8),
        .dup_shared(dup_shared), .cut_select(cut_select), .cut_limits(cut_limits),
        .cut_mult(cut_mult), .roles(roles),
        .late_tracks(late_tracks), .duplicate_tracks(duplicate_tracks),
        .parity_errors_a(16'h00A5), .parity_errors_b(16'hFFFF),
        .out_locked(domain_status[0]), .linka_reset(domain_status[1]),
        .linkb_reset(domain_status[2]), .out_reset(domain_status[3]),
        .eth_tx_reset(domain_status[4]),
        .coef_a_req(coef_a_req), .coef_b_req(coef_b_req), .coef_we(coef_we),
        .coef_ram(coef_ram), .coef_addr(coef_addr), .coef_wdata(coef_wdata),
        .coef_a_ack(coef_a_ack), .coef_b_ack(coef_b_ack),
        .coef_a_rdata(coef_a_rdata), .coef_b_rdata(coef_b_rdata));

    genvar chain;
    generate
        for (chain = 0; chain < 2; chain = chain + 1) begin : gen_chain
            wire         present, missing, short;
            wire [215:0] residuals;
            wire [5:0]   hitmap;
            wire [3:0]   sector;
            wire [7:0]   seed;
            wire [255:0] record;
            residual_unit #(.CHAIN(chain)) residual (
                .clk(clk), .rst(rst), .run(run), .core_slot(9'd40), .core_cycle(5'd5), .resync(1'b0),
                .cfg_k(3'd2), .rd_strobe(rd_strobe), .rd_present(1'b1), .rd_missing(1'b0),
                .rd_record(256'd0), .residuals(residuals), .hitmap_next(hitmap),
                .sector(sector), .seed(seed), .cand_present(present), .cand_missing(missing),
                .cand_short(short), .cand_record(record),
                .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr),
                .bus_wdata(bus_wdata), .bus_ack(ack_kphi[chain]), .bus_err(err_kphi[chain]),
                .bus_rdata(rdata_kphi[chain]));
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Coefficient port of the engines
    // -----------------------------------------------------------------------
    // Each engine holds a small memory of the words written to it, so a
    // read returns what was written to that RAM and word.
    reg [17:0] coef_store [0:1][0:63];
    integer    pending_a = -1, pending_b = -1;
    integer    coef_requests = 0;
    reg        last_we;
    reg  [5:0] last_ram;
    reg  [9:0] last_addr;
    reg [16:0] last_wdata;

    always @(posedge clk) begin
        coef_a_ack <= 1'b0;
        coef_b_ack <= 1'b0;
        if (coef_a_req || coef_b_req) begin
            coef_requests = coef_requests + 1;
            last_we    = coef_we;
            last_ram   = coef_ram;
            last_addr  = coef_addr;
            last_wdata = coef_wdata;
            if (coef_we)
                coef_store[coef_b_req][coef_addr[5:0]] <= {1'b0, coef_wdata} ^ {coef_ram, 12'd0};
            if (!coef_silent) begin
                if (coef_a_req) pending_a = coef_delay;
                if (coef_b_req) pending_b = coef_delay;
            end
        end
        if (pending_a == 0) begin
            coef_a_ack   <= 1'b1;
            coef_a_rdata <= coef_store[0][last_addr[5:0]];
        end
        if (pending_b == 0) begin
            coef_b_ack   <= 1'b1;
            coef_b_rdata <= coef_store[1][last_addr[5:0]];
        end
        if (pending_a >= 0) pending_a = pending_a - 1;
        if (pending_b >= 0) pending_b = pending_b - 1;
    end

    // -----------------------------------------------------------------------
    // Counter clear pulses
    // -----------------------------------------------------------------------
    integer clear_pulses = 0;
    integer clear_length = 0;
    integer clear_longest = 0;

    always @(posedge clk) begin
        if (counter_clear) begin
            clear_length = clear_length + 1;
            if (clear_length == 1) clear_pulses = clear_pulses + 1;
            if (clear_length > clear_longest) clear_longest = clear_length;
        end else begin
            clear_length = 0;
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer errors = 0;
    integer checks = 0;

    task fail;
        input [8*64-1:0] what;
        input [31:0]     detail;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0s (%h) at %0t", what, detail, $time);
        end
    endtask

    // a unit that is not answering keeps its read data at zero
    always @(negedge clk) begin
        if (!ack_regs && rdata_regs != 32'd0) fail("core_regs read data while idle", rdata_regs);
        if (!ack_kphi[0] && rdata_kphi[0] != 32'd0) fail("kphi A read data while idle", 0);
        if (!ack_kphi[1] && rdata_kphi[1] != 32'd0) fail("kphi B read data while idle", 0);
        if (bus_ack && bus_err) fail("ack and error together", bus_addr);
        if ((ack_regs + ack_kphi[0] + ack_kphi[1]) > 1) fail("two units answer", bus_addr);
    end

    integer    answer_cycles;
    reg [31:0] answer;
    reg        refused;
    reg        answered;

    task access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        begin
            @(negedge clk);
            bus_req   <= 1'b1;
            bus_we    <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            @(negedge clk);
            bus_req <= 1'b0;
            answer_cycles = 0;
            while (!bus_ack && !bus_err && answer_cycles < 64) begin
                @(negedge clk);
                answer_cycles = answer_cycles + 1;
            end
            answer   = bus_rdata;
            refused  = bus_err;
            answered = bus_ack | bus_err;
            // selection writes are answered at the end of the slot
            if (answer_cycles > ((write && address[23:8] == 16'h0004) ? 30 : 16) && answered)
                fail("answer later than allowed", address);
        end
    endtask

    task expect_read;
        input [23:0] address;
        input [31:0] value;
        begin
            access(1'b0, address, 32'd0);
            checks = checks + 1;
            if (!answered || refused || answer !== value) begin
                fail("read", {8'd0, address});
                if (errors <= 20)
                    $display("      address %h got %h (error %b) expected %h", address, answer,
                             refused, value);
            end
        end
    endtask

    task expect_write;
        input [23:0] address;
        input [31:0] value;
        begin
            access(1'b1, address, value);
            checks = checks + 1;
            if (!answered || refused) fail("write refused", {8'd0, address});
        end
    endtask

    // A selection write is answered once it is stored, at the end of cycle 23
    task expect_slot_write;
        input [23:0] address;
        input [31:0] value;
        begin
            expect_write(address, value);
            checks = checks + 1;
            if (grid_on && core_cycle != 5'd0)
                fail("selection write answered in cycle", core_cycle);
        end
    endtask

    task pulse_resync;
        input soon;
        begin
            @(negedge clk);
            resync_soon <= soon;
            @(negedge clk);
            resync_soon <= 1'b0;
            repeat (22) @(negedge clk);
            resync <= 1'b1;
            @(negedge clk);
            resync <= 1'b0;
        end
    endtask

    task expect_error;
        input        write;
        input [23:0] address;
        begin
            access(write, address, 32'h5A5A_5A5A);
            checks = checks + 1;
            if (!refused) fail("no bus error", {8'd0, address});
        end
    endtask

    // In reset the error must come in the cycle of the request itself
    task expect_refused_now;
        input        write;
        input [23:0] address;
        begin
            @(negedge clk);
            bus_req   <= 1'b1;
            bus_we    <= write;
            bus_addr  <= address;
            bus_wdata <= 32'h0FFF_FFFF;
            #1;
            checks = checks + 1;
            if (!bus_err || bus_ack) fail("no immediate error in reset", {8'd0, address});
            @(negedge clk);
            bus_req <= 1'b0;
        end
    endtask

    function [2:0] reset_role;
        input integer q;
        reset_role = (q % 12) < 4 ? q % 12 : 3'd7;
    endfunction

    function [31:0] sext18;
        input [17:0] value;
        sext18 = {{14{value[17]}}, value};
    endfunction

    function [17:0] kphi_value;
        input integer chain;
        input integer index;
        kphi_value = (chain * 18'h2AAAA) ^ (index * 18'h0A5B) ^ (index[0] ? 18'h20000 : 18'h0);
    endfunction

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer j, k, n, q, requests_before;
    reg [11:0] limit_chi2, limit_z0, limit_tanl;
    reg [12:0] limit_invpt;
    reg [31:0] word;

    initial begin
        repeat (5) @(negedge clk);

        // access in the first cycle after reset
        rst <= 1'b0;
        expect_read(24'h000000, 32'h4C54_4631);

        // reset values
        expect_read(24'h000002, 32'd0);
        expect_read(24'h000400, 32'd6);
        expect_read(24'h000401, 32'd6);
        expect_read(24'h000402, 32'd6);
        expect_read(24'h000403, 32'd0);
        for (k = 0; k < 32; k = k + 1)
            expect_read(24'h000410 + k, 32'd0);
        for (n = 0; n < 3; n = n + 1)
            for (q = 0; q < 12; q = q + 1)
                expect_read(24'h001200 + 16 * n + q, {29'd0, reset_role(q)});
        if (roles !== {3{{8{3'd7}}, 3'd3, 3'd2, 3'd1, 3'd0}}) fail("reset roles", 0);
        if (run || parity_inject || dup_shared != 3'd0 || cut_mult != 16'd0)
            fail("reset outputs", 0);

        // counter clear, status and unlisted addresses
        expect_read(24'h000003, 32'd0);
        expect_read(24'h000004, 32'd0);
        expect_write(24'h000003, 32'h0000_0001);
        expect_write(24'h000003, 32'hFFFF_FFFE);
        expect_write(24'h000003, 32'h8000_0003);
        expect_read(24'h000003, 32'd0);
        checks = checks + 1;
        if (clear_pulses != 2 || clear_longest != 1)
            fail("counter_clear pulses and longest pulse", {clear_pulses[15:0], clear_longest[15:0]});
        for (k = 0; k < 5; k = k + 1) begin
            domain_status = 5'b00001 << k;
            repeat (3) @(negedge clk);
            expect_read(24'h000004, 32'd2 << k);
        end
        domain_status = 5'b11111;
        repeat (3) @(negedge clk);
        expect_read(24'h000004, 32'h3E);
        domain_status = 5'b00000;
        repeat (3) @(negedge clk);
        expect_read(24'h000004, 32'd0);

        // unlisted addresses read as zero
        expect_read(24'h000001, 32'd0);
        expect_read(24'h0000FF, 32'd0);
        expect_read(24'h00040F, 32'd0);
        expect_read(24'h000430, 32'd0);
        expect_read(24'h0004FF, 32'd0);
        expect_read(24'h00120C, 32'd0);
        expect_read(24'h00122F, 32'd0);

        // counters from outside
        late_tracks = 32'hDEAD_BEEF;
        expect_read(24'h000404, 32'hDEAD_BEEF);
        duplicate_tracks = 32'hCAFE_0017;
        expect_read(24'h000407, 32'hCAFE_0017);
        expect_read(24'h000405, 32'h0000_00A5);
        expect_read(24'h000406, 32'h0000_FFFF);

        // control, scores, dup_shared
        expect_write(24'h000002, 32'hFFFF_FFFE);
        expect_read(24'h000002, 32'd2);
        if (run || !parity_inject) fail("control outputs", 0);
        expect_write(24'h000002, 32'd0);
        expect_slot_write(24'h000400, 32'h1234_5678);
        expect_slot_write(24'h000401, 32'hFFFF_FFFF);
        expect_slot_write(24'h000402, 32'h0000_0106);
        expect_read(24'h000400, 32'h1234_5678);
        expect_read(24'h000401, 32'hFFFF_FFFF);
        expect_read(24'h000402, 32'h0000_0106);
        if (score_dof4 != 32'h1234_5678 || score_dof6 != 32'hFFFF_FFFF || score_dof8 != 32'h106)
            fail("score outputs", score_dof4);
        // dup_shared 0 to 6, and a word out of range keeps the last value
        for (k = 0; k < 7; k = k + 1) begin
            expect_slot_write(24'h000403, k);
            expect_read(24'h000403, k);
            if (dup_shared != k) fail("dup_shared output", k);
        end
        for (k = 0; k < 4; k = k + 1) begin
            word = (k == 0) ? 32'd7 : (k == 1) ? 32'h0000_0100 : (k == 2) ? 32'h8000_0003 : 32'd9;
            expect_write(24'h000403, word);
            expect_read(24'h000403, 32'd6);
            if (dup_shared != 3'd6) fail("dup_shared taken out of range", word);
        end

        // with the slot counter stopped a selection write is stored after the wait limit
        grid_on = 1'b0;
        expect_slot_write(24'h000403, 32'd2);
        expect_read(24'h000403, 32'd2);
        grid_on = 1'b1;

        // cuts, field by field. A limit word with bits above its field is
        // out of range and changes nothing.
        for (j = 0; j < 8; j = j + 1) begin
            expect_slot_write(24'h000410 + 4 * j, j * 1000 + 5);
            expect_slot_write(24'h000411 + 4 * j, j * 300 + 7);
            expect_slot_write(24'h000412 + 4 * j, 4095 - j * 17);
            expect_slot_write(24'h000413 + 4 * j, 32'hFFFC_F000 | (j << 16) | (j * 500));
            expect_write(24'h000410 + 4 * j, 32'h0000_2000 | j);
            expect_write(24'h000411 + 4 * j, 32'h8000_0000 | j);
            expect_write(24'h000412 + 4 * j, 32'h0000_1000);
        end
        for (j = 0; j < 8; j = j + 1) begin
            expect_read(24'h000410 + 4 * j, j * 1000 + 5);
            expect_read(24'h000411 + 4 * j, j * 300 + 7);
            expect_read(24'h000412 + 4 * j, 4095 - j * 17);
            expect_read(24'h000413 + 4 * j, ((j % 4) << 16) | (j * 500));
            // the limits are those of the select two cycles before
            cut_select = j;
            @(posedge clk);
            @(posedge clk);
            #1;
            checks = checks + 1;
            limit_chi2  = j * 500;
            limit_z0    = 4095 - j * 17;
            limit_tanl  = j * 300 + 7;
            limit_invpt = j * 1000 + 5;
            if (cut_limits !== {limit_chi2, limit_z0, limit_tanl, limit_invpt})
                fail("cut limits output", j);
            if (cut_mult[2 * j +: 2] !== j % 4) fail("cut mult output", j);
        end

        // row roles
        for (n = 0; n < 3; n = n + 1)
            for (q = 0; q < 12; q = q + 1)
                expect_write(24'h001200 + 16 * n + q, 32'hFFFF_FFF8 | ((n + q) % 8));
        for (n = 0; n < 3; n = n + 1)
            for (q = 0; q < 12; q = q + 1) begin
                expect_read(24'h001200 + 16 * n + q, (n + q) % 8);
                if (roles[3 * (12 * n + q) +: 3] !== (n + q) % 8) fail("roles output", 12 * n + q);
            end

        // kphi tables of both chains, address 6 x s + L
        for (k = 0; k < 96; k = k + 1) begin
            expect_write(24'h001000 + k, {14'h3FFF, kphi_value(0, k)});
            expect_write(24'h001100 + k, {14'h0000, kphi_value(1, k)});
        end
        for (k = 0; k < 96; k = k + 1) begin
            expect_read(24'h001000 + k, sext18(kphi_value(0, k)));
            expect_read(24'h001100 + k, sext18(kphi_value(1, k)));
        end
        // a read that meets a record strobe waits a cycle
        fork
            expect_read(24'h00103B, sext18(kphi_value(0, 59)));
            begin
                @(negedge clk);
                rd_strobe <= 1'b1;
                @(negedge clk);
                @(negedge clk);
                rd_strobe <= 1'b0;
            end
        join

        // nothing outside the core's regions answers
        access(1'b0, 24'h000100, 32'd0);
        checks = checks + 1;
        if (answered) fail("answer outside the core regions", 24'h000100);
        access(1'b0, 24'h001060, 32'd0);
        checks = checks + 1;
        if (answered) fail("answer beyond the kphi table", 24'h001060);

        // coefficient RAMs while stopped
        requests_before = coef_requests;
        expect_write(24'h100000 + 1024 * 39 + 5, 32'hFFFE_0000 | 17'h1ABCD);
        if (!last_we || last_ram != 6'd39 || last_addr != 10'd5 || last_wdata != 17'h1ABCD)
            fail("coefficient write port", {last_ram, last_addr});
        expect_write(24'h200000 + 1024 * 3 + 1023, 32'h0000_0042);
        if (last_ram != 6'd3 || last_addr != 10'd1023) fail("engine B port", 0);
        expect_read(24'h100000 + 1024 * 39 + 5, {14'd0, 18'h1ABCD ^ {6'd39, 12'd0}});
        if (last_we) fail("coefficient read marked as write", 0);
        expect_read(24'h200000 + 1024 * 3 + 1023, {14'd0, 18'h00042 ^ {6'd3, 12'd0}});
        if (coef_requests != requests_before + 4) fail("coefficient request count", coef_requests);
        expect_read(24'h100000 + 1024 * 40, 32'd0);
        expect_read(24'h10FFFF, 32'd0);
        if (coef_requests != requests_before + 4) fail("request for a RAM beyond 39", coef_requests);
        coef_delay = 8;
        expect_read(24'h200000 + 1024 * 3 + 1023, {14'd0, 18'h00042 ^ {6'd3, 12'd0}});
        coef_silent = 1;
        expect_error(1'b0, 24'h100000 + 77);
        coef_silent = 0;

        // running starts only at a resync whose slot -1 began with run set
        expect_write(24'h000002, 32'd1);
        if (!run) fail("run output", 0);
        expect_read(24'h000004, 32'd0);
        @(negedge clk);
        resync <= 1'b1;
        @(negedge clk);
        resync <= 1'b0;
        expect_read(24'h000004, 32'd0);
        checks = checks + 1;
        if (run_armed || running) fail("running without resync_soon", 0);
        @(negedge clk);
        resync_soon <= 1'b1;
        expect_write(24'h000002, 32'd0);
        resync_soon <= 1'b0;
        expect_write(24'h000002, 32'd1);
        @(negedge clk);
        resync <= 1'b1;
        @(negedge clk);
        resync <= 1'b0;
        expect_read(24'h000004, 32'd0);
        pulse_resync(1'b1);
        expect_read(24'h000004, 32'd1);
        checks = checks + 1;
        if (!run_armed || !running) fail("running after resync_soon and resync", 0);

        // coefficients refused while running, tables read but not written
        requests_before = coef_requests;
        expect_error(1'b1, 24'h100000 + 1024 * 2 + 9);
        expect_error(1'b0, 24'h200000 + 1024 * 2 + 9);
        expect_error(1'b0, 24'h100000 + 1024 * 39 + 5);
        expect_error(1'b1, 24'h200000 + 1024 * 3 + 1023);
        expect_error(1'b0, 24'h10FFFF);
        expect_error(1'b1, 24'h100000 + 1024 * 40);
        if (coef_requests != requests_before) fail("coefficient request while running", 0);
        expect_error(1'b1, 24'h001200 + 16 * 1 + 3);
        expect_read(24'h001200 + 16 * 1 + 3, 32'd4);
        if (roles[3 * 15 +: 3] !== 3'd4) fail("row role written while running", roles[47:45]);
        expect_read(24'h001000 + 7, sext18(kphi_value(0, 7)));
        expect_error(1'b1, 24'h001000 + 7);
        expect_error(1'b1, 24'h001100 + 95);
        expect_read(24'h001000 + 7, sext18(kphi_value(0, 7)));
        expect_read(24'h001100 + 95, sext18(kphi_value(1, 95)));
        expect_write(24'h000002, 32'd0);
        expect_read(24'h000004, 32'd0);
        checks = checks + 1;
        if (run_armed || running) fail("running after run cleared", 0);
        expect_write(24'h001200 + 16 * 1 + 3, 32'd5);
        expect_read(24'h001200 + 16 * 1 + 3, 32'd5);
        expect_write(24'h000002, 32'd1);
        expect_read(24'h000004, 32'd0);
        pulse_resync(1'b0);
        expect_read(24'h000004, 32'd0);
        expect_write(24'h000002, 32'd0);
        expect_read(24'h100000 + 1024 * 39 + 5, {14'd0, 18'h1ABCD ^ {6'd39, 12'd0}});

        // reset: every request refused at once and nothing changed
        @(negedge clk);
        rst <= 1'b1;
        expect_refused_now(1'b1, 24'h000002);
        expect_refused_now(1'b1, 24'h001005);
        expect_refused_now(1'b1, 24'h001105);
        expect_refused_now(1'b0, 24'h000000);
        expect_refused_now(1'b1, 24'h000413);
        expect_refused_now(1'b1, 24'h001200);
        expect_refused_now(1'b1, 24'h100000);
        expect_refused_now(1'b0, 24'h200000);
        expect_refused_now(1'b1, 24'h000003);
        if (run || parity_inject || coef_a_req || coef_b_req || counter_clear)
            fail("outputs in reset", 0);
        @(negedge clk);
        rst <= 1'b0;
        expect_read(24'h001005, sext18(kphi_value(0, 5)));
        expect_read(24'h001105, sext18(kphi_value(1, 5)));
        expect_read(24'h000002, 32'd0);
        expect_read(24'h000413, 32'd0);
        expect_read(24'h000410, 32'd0);
        expect_read(24'h001200, 32'd0);
        expect_read(24'h001204, 32'd4);
        expect_read(24'h001213, 32'd5);
        expect_read(24'h000400, 32'd6);

        // a write in the first cycle after reset takes effect
        @(negedge clk);
        rst <= 1'b1;
        @(negedge clk);
        rst <= 1'b0;
        expect_slot_write(24'h000411, 32'd123);
        expect_read(24'h000411, 32'd123);

        // unwritten fields read zero while the table keeps the old limits
        expect_read(24'h000410, 32'd0);
        expect_read(24'h000412, 32'd0);
        expect_read(24'h000413, 32'd0);
        expect_slot_write(24'h00042F, 32'h0003_004D);
        expect_read(24'h00042F, 32'h0003_004D);
        expect_read(24'h00042C, 32'd0);
        expect_read(24'h00041F, 32'd0);

        if (errors == 0 && checks > 0)
            $display("PASS %0d checks", checks);
        else
            $display("FAIL %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule

`default_nettype wire
