// ===========================================================================
// tb_timing.sv  Slot timer and trigger-control decoder testbench
// ===========================================================================
`default_nettype none

module tb_timing;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    // bc_clk rises bc_offset after the core edge that starts its BC, which
    // is where the reference edge would be. The trigger-control lines change
    // LAUNCH_DELAY after that core edge.
    localparam real CORE_PERIOD  = 25.0 / 3.0;
    localparam real BC_PERIOD    = 25.0;
    localparam real LAUNCH_DELAY = 2.0;

    real bc_offset = 4.1667;

    logic clk    = 1'b0;
    logic bc_clk = 1'b0;
    logic rst    = 1'b1;

    initial begin : core_clock
        longint edge_index = 0;
        forever begin
            #(edge_index * CORE_PERIOD / 2.0 - $realtime);
            clk = ~clk;
            edge_index++;
        end
    end

    longint bc_index  = 0;
    longint latest_bc = -1;
    real    bc_edge_time [0:65535];

    initial begin : bunch_clock
        forever begin
            #(bc_offset + bc_index * BC_PERIOD - $realtime);
            bc_clk = 1'b1;
            latest_bc = bc_index;
            bc_edge_time[bc_index[15:0]] = $realtime;
            #(BC_PERIOD / 2.0);
            bc_clk = 1'b0;
            bc_index++;
        end
    end

    // -----------------------------------------------------------------------
    // Trigger-control source
    // -----------------------------------------------------------------------
    // One bit per BC on each line, queued by BC number.
    logic tc_accept  = 1'b0;
    logic tc_command = 1'b0;
    bit   accept_plan  [longint];
    bit   command_plan [longint];

    initial begin : launcher
        longint launching = 0;
        forever begin
            #(launching * BC_PERIOD + LAUNCH_DELAY - $realtime);
            tc_accept  <= accept_plan.exists(launching)  ? accept_plan[launching]  : 1'b0;
            tc_command <= command_plan.exists(launching) ? command_plan[launching] : 1'b0;
            launching++;
        end
    end

    // Start of BC b, the core edge before its bc_clk edge
    function automatic real bc_start(input longint bc);
        return bc_edge_time[bc[15:0]] - bc_offset;
    endfunction

    task automatic send_command(input longint first_bc, input [3:0] code,
                                input bit bad_parity, input bit bad_zero);
        logic [7:0] frame;
        frame = {1'b1, code, bad_zero, 1'b0, 1'b0};
        frame[0] = ^frame[7:1] ^ bad_parity;
        for (int bit_index = 0; bit_index < 8; bit_index++)
            command_plan[first_bc + bit_index] = frame[7 - bit_index];
    endtask

    // -----------------------------------------------------------------------
    // DUT
    // -----------------------------------------------------------------------
    logic [8:0]  core_slot;
    logic [4:0]  core_cycle;
    logic [11:0] core_bc;
    logic [15:0] frame_count;
    logic        slot_start, resync, resync_soon, accept;
    logic [11:0] accept_bc;
    logic [2:0]  cfg_k;
    logic [4:0]  cfg_c;
    logic [8:0]  cfg_dec_delay, cfg_win_off;
    logic [3:0]  cfg_window;
    logic [7:0]  cfg_acc_delay;
    logic        bus_req = 1'b0, bus_we = 1'b0;
    logic [23:0] bus_addr = 24'd0;
    logic [31:0] bus_wdata = 32'd0;
    logic        bus_ack, bus_err;
    logic [31:0] bus_rdata;
    logic        counter_clear = 1'b0;
    wire  [8:0]  next_slot;
    wire  [4:0]  next_cycle;
    wire  [11:0] next_bc;
    wire         next_resync, next_resync_soon, next_slot_start;

    wire tc_accept_taken, tc_command_taken;

    tc_phy trigger_phy (
        .clk (clk), .pad_accept (tc_accept), .pad_command (tc_command),
        .accept (tc_accept_taken), .command (tc_command_taken)
    );

    slot_timer dut (
        .clk (clk), .rst (rst), .bc_clk (bc_clk),
        .tc_accept (tc_accept_taken), .tc_command (tc_command_taken),
        .core_slot (core_slot), .core_cycle (core_cycle), .core_bc (core_bc),
        .frame_count (frame_count), .slot_start (slot_start), .resync (resync),
        .resync_soon (resync_soon), .accept (accept), .accept_bc (accept_bc),
        .cfg_k (cfg_k), .cfg_c (cfg_c), .cfg_dec_delay (cfg_dec_delay),
        .cfg_window (cfg_window), .cfg_win_off (cfg_win_off), .cfg_acc_delay (cfg_acc_delay),
        .next_slot (next_slot), .next_cycle (next_cycle), .next_bc (next_bc),
        .next_resync (next_resync), .next_resync_soon (next_resync_soon),
        .next_slot_start (next_slot_start), .counter_clear (counter_clear),
        .bus_req (bus_req), .bus_we (bus_we), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_ack (bus_ack), .bus_err (bus_err), .bus_rdata (bus_rdata)
    );

    // -----------------------------------------------------------------------
    // Slot tap
    // -----------------------------------------------------------------------
    // With +tap_fault the tap is fed a cycle count that misses the wrap at
    // cycle 23, so the comparison below must report it.
    bit          tap_fault = 0;
    wire [4:0]   tap_next_cycle = (tap_fault && !rst && core_cycle == 5'd23) ? 5'd24 : next_cycle;
    logic [8:0]  tap_slot;
    logic [4:0]  tap_cycle;
    logic [11:0] tap_bc;
    logic        tap_resync, tap_resync_soon, tap_slot_start;

    slot_tap tap (
        .clk (clk), .next_slot (next_slot), .next_cycle (tap_next_cycle), .next_bc (next_bc),
        .next_resync (next_resync), .next_resync_soon (next_resync_soon),
        .next_slot_start (next_slot_start),
        .core_slot (tap_slot), .core_cycle (tap_cycle), .core_bc (tap_bc),
        .resync (tap_resync), .resync_soon (tap_resync_soon), .slot_start (tap_slot_start)
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    int  failures = 0;
    int  checks   = 0;
    bit  fault    = 0;

    task automatic fail(input string text);
        failures++;
        $display("FAIL  %0t  %s", $time, text);
    endtask

    // Core cycle start times and the latest bc_clk edge earlier each.
    real    cycle_start;
    longint cycle_bc;

    always @(posedge clk) begin
        cycle_start = $realtime;
        cycle_bc    = latest_bc;
    end

    // Every phase 0 cycle must begin on the core edge before a bc_clk edge,
    // so it follows the previous bc_clk edge by a BC less bc_offset.
    always @(posedge clk) begin
        real delay;
        #0.001;
        if (!rst && dut.running && core_cycle % 3 == 0) begin
            delay = cycle_start - bc_edge_time[cycle_bc[15:0]];
            if (delay < BC_PERIOD - bc_offset - 0.01 || delay > BC_PERIOD - bc_offset + 0.01)
                fail($sformatf("BC phase 0 at %.3f ns after bc_clk, expected %.3f", delay,
                               BC_PERIOD - bc_offset));
        end
    end

    // The tap must equal the timer in every cycle, in reset as well. The
    // cycle in which rst rises is skipped, because the timer clears at once
    // and the tap at the next edge, while every unit is already in reset.
    real    last_edge_time = -1.0;
    real    rst_rise_time  = -2.0;
    longint tap_cycles     = 0;
    int     tap_errors     = 0;

    always @(posedge clk) last_edge_time = $realtime;
    always @(posedge rst) rst_rise_time = $realtime;

    always @(negedge clk) begin
        if (rst_rise_time < last_edge_time) begin
            tap_cycles++;
            if (tap_slot !== core_slot || tap_cycle !== core_cycle || tap_bc !== core_bc
                    || tap_resync !== resync || tap_resync_soon !== resync_soon
                    || tap_slot_start !== slot_start) begin
                tap_errors++;
                if (tap_errors <= 5)
                    fail($sformatf("slot tap %0d/%0d/%0d/%b%b%b differs from timer %0d/%0d/%0d/%b%b%b",
                                   tap_slot, tap_cycle, tap_bc, tap_resync, tap_resync_soon,
                                   tap_slot_start, core_slot, core_cycle, core_bc, resync,
                                   resync_soon, slot_start));
            end
        end
    end

    // Counter consistency
    always @(posedge clk) begin
        #0.001;
        if (!rst && dut.running) begin
            if (core_bc !== {core_slot, 3'(core_cycle / 3)})
                fail($sformatf("core_bc %0d does not match slot %0d cycle %0d", core_bc, core_slot,
                               core_cycle));
            if (slot_start !== (core_cycle == 0))
                fail("slot_start not on cycle 0");
            if (core_slot !== frame_count[8:0])
                fail("frame_count low bits differ from core_slot");
        end
    end

    // Event log
    longint slot_bc = 0;
    real resync_time = -1.0, soon_time = -1.0;
    int  resync_seen = 0, soon_seen = 0;
    int  accept_seen = 0;
    logic [11:0] last_accept_bc;
    real accept_time;

    always @(posedge clk) begin
        #0.001;
        if (slot_start)
            slot_bc = cycle_bc;
        if (resync) begin
            resync_seen++;
            resync_time = cycle_start;
            if (core_slot !== 9'd0 || core_cycle !== 5'd0 || frame_count !== 16'd0)
                fail("counters not zero with resync");
        end
        if (resync_soon) begin
            soon_seen++;
            soon_time = cycle_start;
        end
        if (accept) begin
            accept_seen++;
            last_accept_bc = accept_bc;
            accept_time = cycle_start;
        end
    end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    task automatic bus_access(input bit write, input [23:0] address, input [31:0] value,
                              output [31:0] result);
        int waited;
        @(negedge clk);
        bus_req = 1'b1; bus_we = write; bus_addr = address; bus_wdata = value;
        @(negedge clk);
        bus_req = 1'b0;
        waited = 1;
        while (!bus_ack && !bus_err && waited < 16) begin
            if (bus_rdata !== 32'd0) fail("bus_rdata not zero before the answer");
            @(negedge clk);
            waited++;
        end
        if (!bus_ack) fail($sformatf("no bus_ack for 0x%06x within 16 cycles", address));
        result = bus_rdata;
        @(negedge clk);
        if (bus_ack || bus_rdata !== 32'd0) fail("answer longer than one cycle");
    endtask

    task automatic write_register(input [23:0] address, input [31:0] value);
        logic [31:0] ignored;
        bus_access(1'b1, address, value, ignored);
    endtask

    task automatic expect_register(input [23:0] address, input [31:0] value);
        logic [31:0] result;
        bus_access(1'b0, address, 32'd0, result);
        checks++;
        if (result !== value)
            fail($sformatf("register 0x%06x is 0x%0x, expected 0x%0x", address, result, value));
    endtask

    // -----------------------------------------------------------------------
    // Expected resync time
    // -----------------------------------------------------------------------
    // The core samples on the edge that begins cycle tc_phase of BC q. The
    // bit launched in BC p is on the pin from LAUNCH_DELAY after the start
    // of BC p to LAUNCH_DELAY after the start of BC p+1, so tc_phase 0 takes
    // the bit of the BC before. Slot 0 starts at the start of BC q+16.
    function automatic longint sampling_bc(input longint launch_bc, input int tc_phase);
        if (tc_phase * CORE_PERIOD < LAUNCH_DELAY)
            return launch_bc + 1;
        return launch_bc;
    endfunction

    task automatic run_resync(input int tc_phase, input int grid_shift, input bit corrupt);
        longint parity_bc, first_bc, sample_bc;
        real    expected;
        int     earlier;
        // Place the command so that slot 0 of the new grid is grid_shift BCs
        // past a slot boundary of the running grid.
        repeat (30) @(posedge clk);
        parity_bc = latest_bc + 12;
        sample_bc = sampling_bc(parity_bc, tc_phase);
        parity_bc = parity_bc + ((grid_shift - (sample_bc + 16 - slot_bc)) % 8 + 8) % 8;
        sample_bc = sampling_bc(parity_bc, tc_phase);
        first_bc  = parity_bc - 7;
        send_command(first_bc, 4'h1, corrupt, 1'b0);
        earlier    = resync_seen;
        while (latest_bc < parity_bc + 20) @(posedge clk);
        expected = bc_start(sample_bc + 16);
        checks++;
        if (resync_seen != earlier + 1)
            fail($sformatf("tc_phase %0d shift %0d: %0d resyncs, expected one", tc_phase, grid_shift,
                           resync_seen - earlier));
        else if (resync_time < expected - 0.01 || resync_time > expected + 0.01)
            fail($sformatf("tc_phase %0d shift %0d: slot 0 at %.3f ns, expected %.3f ns",
                           tc_phase, grid_shift, resync_time, expected));
        else if (soon_time < resync_time - 24 * CORE_PERIOD - 0.01
                 || soon_time > resync_time - 24 * CORE_PERIOD + 0.01)
            fail("resync_soon not one slot earlier slot 0");
        else
            $display("INFO  tc_phase %0d shift %0d: slot 0 at the start of BC %0d",
                     tc_phase, grid_shift, sample_bc + 16);
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        int cases;
        if ($test$plusargs("fault")) fault = 1;
        if ($test$plusargs("tap_fault")) tap_fault = 1;
        if ($value$plusargs("bc_offset=%f", bc_offset)) ;

        // core resets at different bc_clk phases keep one phase 0
        for (int start = 0; start < 3; start++) begin
            rst = 1'b1;
            #(37.0 + 11.0 * start);
            @(negedge clk);
            rst = 1'b0;
            repeat (200) @(posedge clk);
        end

        expect_register(24'h000300, 32'd2);
        expect_register(24'h000301, 32'd12);
        expect_register(24'h000302, 32'd10);
        expect_register(24'h000303, 32'd3);
        expect_register(24'h000304, 32'd4);
        expect_register(24'h000305, 32'd200);
        expect_register(24'h000309, 32'd1);

        // C 0 to 17 taken, 18 to 23 and wider words acknowledged and ignored
        write_register(24'h000301, 32'd17);
        expect_register(24'h000301, 32'd17);
        for (int value = 18; value < 24; value++) begin
            write_register(24'h000301, value);
            expect_register(24'h000301, 32'd17);
        end
        write_register(24'h000301, 32'h0000_0020);
        expect_register(24'h000301, 32'd17);
        write_register(24'h000301, 32'd0);
        expect_register(24'h000301, 32'd0);
        write_register(24'h000301, 32'd12);
        expect_register(24'h000301, 32'd12);

        // resync at every BC offset of the grid and every sampling phase
        cases = 0;
        for (int tc_phase = 0; tc_phase < 3; tc_phase++) begin
            write_register(24'h000309, tc_phase);
            for (int shift = 0; shift < 8; shift++) begin
                run_resync(tc_phase, shift, fault && tc_phase == 1 && shift == 5);
                cases++;
            end
        end
        expect_register(24'h000308, 32'(cases));

        // accepts, with acc_delay taken at the next resync
        write_register(24'h000309, 32'd1);
        write_register(24'h000305, 32'd37);
        run_resync(1, 0, 1'b0);
        for (int trial = 0; trial < 20; trial++) begin
            longint launch, sample_bc;
            int earlier;
            logic [11:0] expected_bc;
            @(posedge clk);
            launch = latest_bc + 5 + trial;
            accept_plan[launch] = 1'b1;
            earlier = accept_seen;
            while (latest_bc < launch + 3) @(posedge clk);
            sample_bc = sampling_bc(launch, 1);
            checks++;
            if (accept_seen != earlier + 1) begin
                fail($sformatf("accept %0d: %0d strobes", trial, accept_seen - earlier));
            end else begin
                // core BC of the sampling BC, from the time of its phase 0 cycle
                real phase0;
                longint elapsed;
                phase0  = bc_start(sample_bc);
                elapsed = longint'((phase0 - resync_time) / BC_PERIOD);
                expected_bc = 12'(elapsed - 37);
                if (last_accept_bc !== expected_bc)
                    fail($sformatf("accept %0d: event BC %0d, expected %0d", trial, last_accept_bc,
                                   expected_bc));
            end
        end

        // unknown codes and bad frames
        begin
            longint start_bc;
            int resyncs;
            resyncs  = resync_seen;
            start_bc = latest_bc + 4;
            send_command(start_bc,      4'h6, 1'b0, 1'b0);
            send_command(start_bc + 10, 4'h1, 1'b1, 1'b0);
            send_command(start_bc + 20, 4'h1, 1'b0, 1'b1);
            send_command(start_bc + 30, 4'h3, 1'b0, 1'b0);
            while (latest_bc < start_bc + 60) @(posedge clk);
            checks++;
            if (resync_seen != resyncs) fail("a bad or unknown command caused a resync");
            expect_register(24'h000306, 32'd2);
            expect_register(24'h000307, 32'd2);
        end

        // counter clear, alone and in the cycle of an increment
        @(negedge clk);
        counter_clear = 1'b1;
        @(negedge clk);
        counter_clear = 1'b0;
        expect_register(24'h000306, 32'd0);
        expect_register(24'h000307, 32'd0);
        expect_register(24'h000308, 32'd0);
        begin
            longint start_bc;
            start_bc = latest_bc + 4;
            send_command(start_bc, 4'h1, 1'b1, 1'b0);
            send_command(start_bc + 10, 4'h5, 1'b0, 1'b0);
            @(negedge clk iff dut.command_error);
            counter_clear = 1'b1;
            @(negedge clk);
            counter_clear = 1'b0;
            while (latest_bc < start_bc + 30) @(posedge clk);
            expect_register(24'h000306, 32'd1);
            expect_register(24'h000307, 32'd0);
        end

        // counters saturate at 2^32 - 1
        dut.unknown_counter.count = 32'hFFFF_FFFE;
        begin
            longint start_bc;
            start_bc = latest_bc + 4;
            send_command(start_bc, 4'h7, 1'b0, 1'b0);
            send_command(start_bc + 10, 4'h7, 1'b0, 1'b0);
            send_command(start_bc + 20, 4'h7, 1'b0, 1'b0);
            while (latest_bc < start_bc + 40) @(posedge clk);
            expect_register(24'h000306, 32'hFFFF_FFFF);
        end

        // register write and read back, and bus_err in reset
        write_register(24'h000300, 32'd5);
        expect_register(24'h000300, 32'd5);
        checks++;
        if (cfg_k !== 3'd2) fail($sformatf("K reached the datapath as %0d before a resync", cfg_k));
        write_register(24'h000300, 32'd0);
        expect_register(24'h000300, 32'd5);
        write_register(24'h000309, 32'd3);
        expect_register(24'h000309, 32'd1);
        expect_register(24'h0003F0, 32'd0);
        @(negedge clk);
        rst = 1'b1; bus_req = 1'b1; bus_addr = 24'h000300; bus_we = 1'b0;
        #0.1;
        checks++;
        if (!bus_err) fail("no bus_err while in reset");
        @(negedge clk);
        bus_req = 1'b0; rst = 1'b0;
        repeat (20) @(posedge clk);
        expect_register(24'h000300, 32'd2);
        expect_register(24'h000306, 32'd0);

        checks++;
        $display("INFO  slot tap compared with the timer in %0d cycles", tap_cycles);
        if (tap_cycles < 5000) fail("slot tap compared in too few cycles");
        $display("%0d checks, %0d failures", checks, failures);
        if (failures != 0)
            $fatal(1, "tb_timing failed");
        $display("PASS  tb_timing");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
