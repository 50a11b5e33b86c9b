// ===========================================================================
// tb_link_rx.sv  Link receiver testbench with a 400 Mb/s bit source
// ===========================================================================
`default_nettype none

module tb_link_rx;

    localparam real CORE_PERIOD = 25.0 / 3.0;
    localparam real SLOT_TIME   = 200.0;
    localparam int  K           = 2;
    localparam int  C           = 12;
    localparam int  W           = 3;
    localparam int  WIN_OFF     = 4;

    // -----------------------------------------------------------------------
    // Core clock and slot counters
    // -----------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst = 1'b1;

    initial begin : core_clock
        longint edge_index = 0;
        forever begin
            #(edge_index * CORE_PERIOD / 2.0 - $realtime);
            clk = ~clk;
            edge_index++;
        end
    end

    logic [8:0] core_slot   = 9'd0;
    logic [4:0] core_cycle  = 5'd0;
    logic       resync      = 1'b0;
    logic       resync_soon = 1'b0;
    int         epoch       = 0;
    longint     grid_slot   = 0;
    real        slot0_time  = 0.0;
    int         resync_countdown = -1;
    real        pending_origin   = -1.0;
    int         pending_shift    = 0;
    int         pending_epoch    = 0;
    real        sender_phase     = 30.0;
    bit         sender_moves     = 1;

    // A requested resync starts slot 0 of the new grid two slots later, at
    // cycle 3 x resync_request of the running grid.
    int resync_request = -1;

    always @(posedge clk) begin
        resync      <= 1'b0;
        resync_soon <= 1'b0;
        if (resync_request >= 0 && resync_countdown < 0
                && (core_cycle + 1) % 24 == (3 * resync_request) % 24) begin
            resync_countdown = 48;
            resync_request   = -1;
        end
        if (resync_countdown == 24) begin
            resync_soon    <= 1'b1;
            pending_epoch   = epoch + 1;
            pending_origin  = $realtime + 24 * CORE_PERIOD + sender_phase + drift;
            pending_shift   = sender_moves ? 10 * (((core_cycle + 1) % 24) / 3) : 0;
        end
        if (resync_countdown == 0) begin
            resync     <= 1'b1;
            core_cycle <= 5'd0;
            core_slot  <= 9'd0;
            grid_slot   = 0;
            epoch++;
            slot0_time  = $realtime;
        end else if (core_cycle == 5'd23) begin
            core_cycle <= 5'd0;
            core_slot  <= core_slot + 9'd1;
            grid_slot++;
        end else begin
            core_cycle <= core_cycle + 5'd1;
        end
        if (resync_countdown >= 0) resync_countdown--;
    end

    // -----------------------------------------------------------------------
    // Frame content
    // -----------------------------------------------------------------------
    typedef struct {
        bit          exists;
        bit [7:0]    ftype;
        bit [255:0]  record;
        bit          crc_bad;
        bit          damaged;
        bit          uncertain;
        int          event_slot;
        bit [287:0]  payload;
        real         finish_time;
    } frame_t;

    frame_t frames [longint];

    function automatic longint frame_key(input int frame_epoch, input longint number);
        return (longint'(frame_epoch) << 32) + number;
    endfunction

    function automatic [15:0] crc16(input [271:0] message);
        logic [15:0] value;
        value = 16'hFFFF;
        for (int index = 271; index >= 0; index--)
            value = {value[14:0], 1'b0} ^ ((value[15] ^ message[index]) ? 16'h1021 : 16'h0000);
        return value;
    endfunction

    // Traffic: each frame carries a candidate of one of the events whose
    // windows cover its read slot, or is idle.
    int  idle_percent  = 30;
    int  crc_every     = 0;
    bit  fault_stale   = 0;
    int  stale_epoch   = -1;
    longint stale_from = -1;
    int  type_error_at [longint];
    int  sector_error_at [longint];
    int  crc_error_at [longint];
    int  chain = CHAIN;

    function automatic frame_t make_frame(input int frame_epoch, input longint number);
        frame_t      frame;
        logic [271:0] message;
        longint      read_slot;
        longint      event_slot;
        logic [11:0] tag;
        frame.exists  = 1;
        frame.damaged = 0;
        frame.uncertain = 0;
        frame.crc_bad = 0;
        frame.event_slot = -1;
        frame.record  = 256'd0;
        frame.ftype   = 8'h00;
        read_slot = number + K;
        if ($urandom_range(99) >= idle_percent) begin
            event_slot = read_slot - WIN_OFF - $urandom_range(W - 1);
            if (event_slot >= 0) begin
                tag = {event_slot[8:0], 3'($urandom_range(7))};
                frame.ftype = 8'h01;
                frame.event_slot = int'(event_slot);
                frame.record = {tag, 1'b0 ^ chain[0], 4'($urandom_range(15)), 6'($urandom_range(63)),
                                8'($urandom), 33'd0, {6{16'($urandom), 16'($urandom)}}};
            end
        end
        if (crc_error_at.exists(frame_key(frame_epoch, number)))
            frame.crc_bad = 1;
        if (type_error_at.exists(frame_key(frame_epoch, number))) begin
            frame.ftype = 8'h05;
            frame.event_slot = -1;
        end
        if (sector_error_at.exists(frame_key(frame_epoch, number))) begin
            frame.ftype = 8'h01;
            frame.event_slot = -1;
            frame.record[243] = ~chain[0];
        end
        message = {8'(number), frame.ftype, frame.record};
        // Fault mode: the previous frame's record sent again under a good CRC
        if (fault_stale && frame_epoch == stale_epoch && number == stale_from
                && frames.exists(frame_key(frame_epoch, number - 1)))
            message = {8'(number), 8'h01, frames[frame_key(frame_epoch, number - 1)].record};
        frame.payload = {message, crc16(message) ^ {15'd0, frame.crc_bad}};
        return frame;
    endfunction

    // -----------------------------------------------------------------------
    // Bit source
    // -----------------------------------------------------------------------
    // One bit per 2.5 ns with a slowly drifting period. A new grid starts
    // its frame 0 at the bit nearest slot 0 plus the sender phase.
    real    drift_step     = 0.0005;
    real    drift_limit    = 20.0;
    int     skew [0:3]     = '{0, 3, 8, 5};
    bit     clock_running  = 1;
    bit     lanes_alive    = 1;
    bit     kill_new_grid  = 0;
    int     kill_epoch     = 0;
    longint bit_number     = 0;
    longint origin_bit  [int];
    real    bit_time       = 0.0;
    real    drift          = 0.0;
    real    drift_sign     = 1.0;

    logic       pad_clk  = 1'b0;
    logic [3:0] pad_data = 4'd0;

    function automatic bit lane_bit(input int lane, input longint lane_bit_number);
        int     frame_epoch;
        longint offset;
        longint number;
        int     position;
        logic [287:0] payload;
        logic [7:0]   sync_word;
        frame_epoch = -1;
        foreach (origin_bit[candidate])
            if (origin_bit[candidate] <= lane_bit_number) frame_epoch = candidate;
        if (frame_epoch < 0) return 1'b0;
        offset   = lane_bit_number - origin_bit[frame_epoch];
        number   = offset / 80;
        position = int'(offset % 80);
        if (!frames.exists(frame_key(frame_epoch, number)))
            frames[frame_key(frame_epoch, number)] = make_frame(frame_epoch, number);
        if (!clock_running)
            frames[frame_key(frame_epoch, number)].damaged = 1;
        frames[frame_key(frame_epoch, number)].finish_time = $realtime;
        sync_word = 8'hF0 | (8'h01 << lane);
        // Dead lanes send zeros, which spoil a frame only where it has a one
        if (position < 8) begin
            if (!lanes_alive && sync_word[7 - position]) frames[frame_key(frame_epoch, number)].damaged = 1;
            return sync_word[7 - position];
        end
        payload = frames[frame_key(frame_epoch, number)].payload;
        if (!lanes_alive && payload[287 - 72 * lane - (position - 8)])
            frames[frame_key(frame_epoch, number)].damaged = 1;
        return payload[287 - 72 * lane - (position - 8)];
    endfunction

    initial begin : bit_source
        if ($value$plusargs("phase=%f", sender_phase)) ;
        if ($value$plusargs("drift=%f", drift_step)) ;
        bit_time = SLOT_TIME + sender_phase;
        forever begin
            #(bit_time - $realtime);
            // The sender's new frame 0 is 10 bits per BC of grid shift after
            // one of its own old frame starts, near slot 0 plus its phase.
            if (pending_origin >= 0.0 && bit_time >= pending_origin - 100.0
                    && (bit_number - origin_bit[pending_epoch - 1] - pending_shift) % 80 == 0) begin
                origin_bit[pending_epoch] = bit_number;
                pending_origin = -1.0;
            end
            // Dead lanes from the first bit of new frame 0 on the latest lane
            if (kill_new_grid && origin_bit.exists(kill_epoch)
                    && bit_number >= origin_bit[kill_epoch] + 8) begin
                lanes_alive = 0;
                kill_new_grid = 0;
            end
            for (int lane = 0; lane < 4; lane++)
                pad_data[lane] = lanes_alive ? lane_bit(lane, bit_number - skew[lane]) : 1'b0;
            if (!lanes_alive || !clock_running)
                for (int lane = 0; lane < 4; lane++) void'(lane_bit(lane, bit_number - skew[lane]));
            fork
                begin
                    #1.25;
                    if (clock_running) pad_clk = ~pad_clk;
                end
            join_none
            bit_number++;
            drift += drift_sign * drift_step;
            if (drift > drift_limit || drift < -drift_limit) drift_sign = -drift_sign;
            bit_time += 2.5 + drift_sign * drift_step;
        end
    end

    initial origin_bit[0] = -80;

    // -----------------------------------------------------------------------
    // DUT
    // -----------------------------------------------------------------------
    wire        phy_rst;
    wire        sclk;
    wire [15:0] data;
    bit         divider_phase = 0;
    wire        rd_strobe, rd_present, rd_missing;
    wire [255:0] rd_record;
    wire        link_present, link_aligned, link_joined;
    logic       bus_req = 1'b0, bus_we = 1'b0;
    logic [23:0] bus_addr = 24'd0;
    logic [31:0] bus_wdata = 32'd0;
    wire        bus_ack, bus_err;
    wire [31:0] bus_rdata;

    tb_link_phy phy (
        .pad_clk (pad_clk), .pad_data (pad_data), .rst (phy_rst),
        .start_phase (divider_phase), .sclk (sclk), .data (data)
    );

`ifdef CHAIN1
    localparam int CHAIN = 1;
`else
    localparam int CHAIN = 0;
`endif

    link_rx #(
        .CHAIN (CHAIN)
    ) dut (
        .clk (clk), .rst (rst), .core_slot (core_slot), .core_cycle (core_cycle),
        .resync (resync), .resync_soon (resync_soon),
        .cfg_k (3'(K)), .cfg_c (5'(C)), .cfg_win_off (9'(WIN_OFF)),
        .sclk (sclk), .data (data), .phy_rst (phy_rst),
        .rd_strobe (rd_strobe), .rd_present (rd_present), .rd_missing (rd_missing),
        .rd_record (rd_record), .link_present (link_present), .link_aligned (link_aligned),
        .link_joined (link_joined),
        .bus_req (bus_req), .bus_we (bus_we), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_ack (bus_ack), .bus_err (bus_err), .bus_rdata (bus_rdata)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    int  failures = 0;
    int  checks   = 0;
    int  reads    = 0;
    int  present_count = 0;
    int  missing_count = 0;
    int  exact_reads   = 0;
    longint join_slot  = -1;
    int  join_epoch    = -1;
    bit  was_joined    = 0;
    real join_time     = -1.0;
    int  presented [longint];

    task automatic fail(input string text);
        failures++;
        if (failures < 30) $display("FAIL  %0t  %s", $time, text);
    endtask

    always @(posedge clk) begin
        #0.001;
        if (rd_strobe) begin
            longint read_slot;
            longint number;
            longint key;
            bit     exact;
            frame_t frame;
            bit     expect_present;
            bit     expect_missing;
            reads++;
            checks++;
            if (core_cycle != 5'(C + 2))
                fail($sformatf("rd_strobe in cycle %0d, expected %0d", core_cycle, C + 2));
            read_slot = grid_slot;
            number    = read_slot - K;
            key       = frame_key(epoch, number);
            if (rd_present) present_count++;
            if (rd_missing) missing_count++;
            if (rd_present && rd_missing) fail("rd_present and rd_missing together");

            if (link_joined && !was_joined) begin
                join_slot  = read_slot;
                join_epoch = epoch;
                join_time  = $realtime;
            end
            was_joined = link_joined;

            // Every presented record is the sender's frame for this read slot
            if (rd_present) begin
                if (number < 0 || !frames.exists(key))
                    fail($sformatf("slot %0d presented with no frame of this grid", read_slot));
                else if (frames[key].ftype != 8'h01 || frames[key].crc_bad || frames[key].damaged)
                    fail($sformatf("slot %0d presented from a bad frame", read_slot));
                else if (rd_record !== frames[key].record)
                    fail($sformatf("slot %0d presented a record other than frame %0d", read_slot, number));
                else
                    presented[key] = 1;
            end

            // Joined reads are exact
            if (!link_joined) begin
                if (!rd_missing) fail($sformatf("slot %0d not missing before the join", read_slot));
            end else begin
                exact = 1;
                expect_present = 0;
                expect_missing = 1;
                if (number >= 0 && frames.exists(key)) begin
                    frame = frames[key];
                    if (!frame.damaged && !frame.crc_bad && frame.ftype == 8'h00) begin
                        expect_missing = 0;
                    end else if (!frame.damaged && !frame.crc_bad && frame.ftype == 8'h01
                                 && frame.event_slot >= 0) begin
                        expect_present = 1;
                        expect_missing = 0;
                        if (epoch == join_epoch && read_slot < join_slot + 8
                                && frame.event_slot + WIN_OFF < join_slot) begin
                            expect_present = 0;
                            expect_missing = 1;
                        end
                    end
                end
                if (number >= 0 && frames.exists(key) && frames[key].uncertain && !frames[key].damaged)
                    exact = 0;
                if (exact) exact_reads++;
                if (exact && (rd_present !== expect_present || rd_missing !== expect_missing))
                    fail($sformatf("slot %0d (frame %0d): present %0b missing %0b, expected %0b %0b",
                                   read_slot, number, rd_present, rd_missing, expect_present,
                                   expect_missing));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    task automatic read_register(input [23:0] address, output [31:0] value);
        @(negedge clk);
        bus_req = 1'b1; bus_we = 1'b0; bus_addr = address;
        @(negedge clk);
        bus_req = 1'b0;
        if (!bus_ack) fail($sformatf("no bus_ack for 0x%06x", address));
        value = bus_rdata;
    endtask

    // -----------------------------------------------------------------------
    // Phase helpers
    // -----------------------------------------------------------------------
    // Frames still in the gearing when the clock stops never come out
    task automatic stop_clock();
        clock_running = 0;
        lanes_alive = 0;
        foreach (frames[key])
            if (frames[key].finish_time > $realtime - 100.0) frames[key].uncertain = 1;
    endtask

    task automatic wait_slots(input int count);
        repeat (count * 24) @(posedge clk);
    endtask

    task automatic wait_join(input string name, input real since, input real limit);
        real start;
        start = $realtime;
        while (!link_joined && $realtime - start < limit) @(posedge clk);
        checks++;
        if (!link_joined)
            fail($sformatf("%s: no join within %.1f us", name, limit / 1000.0));
        else
            $display("INFO  %s: joined %.2f us after the link returned", name, ($realtime - since) / 1000.0);
    endtask

    // Resync that moves the grid by shift BCs
    task automatic start_resync(input int shift);
        resync_request = shift;
        wait (resync === 1'b1);
        @(posedge clk);
    endtask

    // Event completeness for one grid from a read slot on
    task automatic check_events(input int grid, input longint from_slot, input longint to_slot);
        int sent [longint];
        int shown [longint];
        int partial;
        foreach (frames[key]) begin
            if ((key >> 32) != grid) continue;
            if (frames[key].ftype != 8'h01 || frames[key].event_slot < 0) continue;
            if ((key & 32'hFFFFFFFF) + K < from_slot || (key & 32'hFFFFFFFF) + K > to_slot) continue;
            if (frames[key].damaged || frames[key].crc_bad) continue;
            sent[frames[key].event_slot]++;
            if (presented.exists(key)) shown[frames[key].event_slot]++;
        end
        partial = 0;
        foreach (sent[event_slot])
            if (shown.exists(event_slot) && shown[event_slot] != sent[event_slot]) partial++;
        checks++;
        if (partial != 0) fail($sformatf("%0d events reported with part of their candidates", partial));
        else $display("INFO  %0d events checked for completeness, none partial", sent.num());
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        logic [31:0] value;
        int crc_before, crc_injected;
        int dead_resync_at [4] = '{254, 255, 0, 2};
        int dead_resync_shift [4] = '{0, 3, 6, 1};
        real lost_at, returned_at;
        longint first_slot;

        if ($test$plusargs("fault")) fault_stale = 1;

        repeat (10) @(posedge clk);
        rst = 1'b0;

        // Start-up
        wait_join("start-up", 0.0, 20000.0);
        wait_slots(40);

        // CRC, type and sector errors in steady traffic
        read_register(24'h000101 + 24'(CHAIN) * 24'h100, value);
        crc_before = value;
        crc_injected = 0;
        for (int index = 0; index < 6; index++) begin
            crc_error_at[frame_key(epoch, grid_slot + 10 + 7 * index)] = 1;
            crc_injected++;
        end
        type_error_at[frame_key(epoch, grid_slot + 12)] = 1;
        sector_error_at[frame_key(epoch, grid_slot + 20)] = 1;
        wait_slots(60);
        read_register(24'h000101 + 24'(CHAIN) * 24'h100, value);
        checks++;
        if (value - crc_before != crc_injected)
            fail($sformatf("CRC error count rose by %0d, expected %0d", value - crc_before, crc_injected));
        read_register(24'h000102 + 24'(CHAIN) * 24'h100, value);
        checks++;
        if (value != 1) fail($sformatf("type error count %0d, expected 1", value));
        read_register(24'h000103 + 24'(CHAIN) * 24'h100, value);
        checks++;
        if (value != 1) fail($sformatf("sector error count %0d, expected 1", value));
        read_register(24'h000105 + 24'(CHAIN) * 24'h100, value);
        $display("INFO  minimum arrival margin %0d core cycles", value);
        checks++;
        if (value == 0 || value > 8'd200) fail("implausible arrival margin");

        // Resync with old slot numbers 250 to 5, new frames delivered
        while (grid_slot % 256 != 2) @(posedge clk);
        start_resync(5);
        wait_slots(30);
        read_register(24'h000100 + 24'(CHAIN) * 24'h100, value);
        checks++;
        if (value[2] != 1'b1) fail("a resync dropped the join");

        // Resync with old slot numbers 250 to 5, lanes dead from new frame 0
        foreach (dead_resync_at[index]) begin
            while (grid_slot % 256 != dead_resync_at[index]) @(posedge clk);
            kill_new_grid = 1;
            kill_epoch = epoch + 1;
            start_resync(dead_resync_shift[index]);
            wait_slots(20);
            lanes_alive = 1;
            returned_at = $realtime;
            wait_join($sformatf("dead lanes after resync %0d", index), returned_at, 20000.0);
            wait_slots(10);
        end

        // Resync that moves the grid by 7 BCs
        start_resync(7);
        wait_slots(30);

        // Resyncs at which the sender keeps its frame boundary and only
        // restarts its numbering, as at the first resync after power-up. A
        // move of j BCs puts frame 0 at phase - 25 j ns, and a second move of
        // 8 - j BCs restores the phase. Pairs that would leave frame 0
        // outside the input window are skipped.
        sender_moves = 0;
        for (int shift = 1; shift < 8; shift++) begin
            real base, effective;
            base      = sender_phase + drift;
            effective = base - 25.0 * shift;
            if (effective < base - 100.0) effective += 200.0;
            if (effective < -25.0 || effective > 125.0) continue;
            for (int step = 0; step < 2; step++) begin
                start_resync(step == 0 ? shift : 8 - shift);
                wait_slots(12);
                read_register(24'h000100 + 24'(CHAIN) * 24'h100, value);
                checks++;
                if (value[2] != 1'b1)
                    fail($sformatf("a resync of %0d BCs with the sender in place dropped the join",
                                   step == 0 ? shift : 8 - shift));
                else
                    $display("INFO  sender in place, grid moved %0d BCs, frame 0 at %.1f ns: joined",
                             step == 0 ? shift : 8 - shift, step == 0 ? effective : base);
            end
        end
        sender_moves = 1;

        // Loss of the link clock for 40 us, events interleaved with idles
        idle_percent = 50;
        stop_clock();
        lost_at = $realtime;
        #40us;
        clock_running = 1;
        lanes_alive = 1;
        returned_at = $realtime;
        stale_epoch = epoch;
        stale_from  = grid_slot + 40;
        wait_join("40 us clock loss", returned_at, 100000.0);
        first_slot = join_slot;
        wait_slots(60);
        check_events(epoch, first_slot, grid_slot - 2);

        // Clock present, lanes dead for 200 us
        lanes_alive = 0;
        #200us;
        lanes_alive = 1;
        returned_at = $realtime;
        wait_join("200 us dead lanes", returned_at, 100000.0);
        first_slot = join_slot;
        wait_slots(40);
        check_events(epoch, first_slot, grid_slot - 2);

        // Core reset alone in mid-traffic, with a register read in the first
        // cycle after it
        @(negedge clk);
        rst = 1'b1;
        repeat (30) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        bus_req = 1'b1; bus_we = 1'b0; bus_addr = 24'h000100 + 24'(CHAIN) * 24'h100;
        @(negedge clk);
        bus_req = 1'b0;
        checks++;
        if (!bus_ack || bus_rdata !== 32'd0)
            fail($sformatf("status read after core reset: ack %0b data 0x%0x", bus_ack, bus_rdata));
        returned_at = $realtime;
        wait_join("core reset", returned_at, 20000.0);
        wait_slots(30);

        // Rejoin at the other divider phase and a different sender phase
        divider_phase = 1;
        skew = '{6, 0, 2, 8};
        stop_clock();
        #5us;
        clock_running = 1;
        lanes_alive = 1;
        returned_at = $realtime;
        wait_join("divider phase 1", returned_at, 100000.0);
        wait_slots(40);

        $display("INFO  %0d reads, %0d exact, %0d present, %0d missing", reads, exact_reads,
                 present_count, missing_count);
        $display("%0d checks, %0d failures", checks + reads, failures);
        if (failures != 0)
            $fatal(1, "tb_link_rx failed");
        $display("PASS  tb_link_rx");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
