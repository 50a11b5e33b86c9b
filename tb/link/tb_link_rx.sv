// ===========================================================================
// tb_link_rx.sv  Link receiver testbench with a 400 Mb/s bit source
// ===========================================================================
`default_nettype none

module tb_link_rx;

    localparam real CORE_PERIOD = 25.0 / 3.0;
    localparam real SLOT_TIME   = 200.0;
    localparam int  K           = 2;
    localparam int  W           = 3;
    localparam int  WIN_OFF     = 4;

`ifdef SHORT_COUNTERS
    localparam int  COUNTER_WIDTH = 4;
`else
    localparam int  COUNTER_WIDTH = 32;
`endif

    // Read cycle, 0 to 23, from +c
    int C = 12;
    initial if ($value$plusargs("c=%d", C)) ;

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
        bit          sync_bad;
        bit          misnumbered;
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

    // A frame that the receiver must never use
    function automatic bit spoiled(input frame_t frame);
        return frame.damaged || frame.crc_bad || frame.sync_bad || frame.misnumbered;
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

    // Sender faults: a frame numbered n + 8, every frame of one grid
    // numbered n + shift, a sync word sent XOR 0x5A on one lane
    int  number_error_at [longint];
    int  shifted_epoch = -1;
    int  number_shift  = 0;
    int  sync_error_at [longint];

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
        frame.sync_bad = sync_error_at.exists(frame_key(frame_epoch, number));
        frame.misnumbered = 0;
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
        if (number_error_at.exists(frame_key(frame_epoch, number))) begin
            message[271:264] = 8'(number + 8);
            frame.misnumbered = 1;
        end
        if (frame_epoch == shifted_epoch && 8'(number_shift) != 8'd0) begin
            message[271:264] = 8'(number + number_shift);
            frame.misnumbered = 1;
        end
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
        if (sync_error_at.exists(frame_key(frame_epoch, number)) && sync_error_at[frame_key(frame_epoch, number)] == lane)
            sync_word = sync_word ^ 8'h5A;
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
    wire [287:0] rd_payload;
    logic       counter_clear = 1'b0;
    logic       core_running  = 1'b0;
    logic       pb_active = 1'b0;
    logic [287:0] pb_payload = 288'd0;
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

    tb_divided_clock_check clock_check (.eclk (pad_clk), .sclk (sclk), .rst (phy_rst));

`ifdef CHAIN1
    localparam int CHAIN = 1;
`else
    localparam int CHAIN = 0;
`endif

    link_rx #(
        .CHAIN         (CHAIN),
        .COUNTER_WIDTH (COUNTER_WIDTH)
    ) dut (
        .clk (clk), .rst (rst), .counter_clear (counter_clear),
        .core_slot (core_slot), .core_cycle (core_cycle),
        .resync (resync), .resync_soon (resync_soon), .core_running (core_running),
        .cfg_k (3'(K)), .cfg_c (5'(C)), .cfg_win_off (9'(WIN_OFF)),
        .sclk (sclk), .data (data), .phy_rst (phy_rst),
        .rd_strobe (rd_strobe), .rd_present (rd_present), .rd_missing (rd_missing),
        .rd_record (rd_record), .rd_payload (rd_payload),
        .pb_active (pb_active), .pb_payload (pb_payload),
        .link_present (link_present), .link_aligned (link_aligned),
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
    int  playback_reads = 0;
    longint join_slot  = -1;
    int  join_epoch    = -1;
    bit  was_joined    = 0;
    real join_time     = -1.0;
    int  presented [longint];

    // Counts since the last core reset or counter clear
    int  missing_seen  = 0;
    int  dropped_seen  = 0;
    int  joins_seen    = 0;
    int  sync_missing  = 0;

    task automatic fail(input string text);
        failures++;
        if (failures < 30) $display("FAIL  %0t  %s", $time, text);
    endtask

    // -----------------------------------------------------------------------
    // Playback entries
    // -----------------------------------------------------------------------
    // Entry i holds frame i with slot number i mod 256. Some entries carry a
    // CRC error, a bad type, a sector of the other chain or a wrong slot
    // number, and must be missing. Each error is counted unless the slot
    // number is also wrong.
    typedef enum {ENTRY_GOOD, ENTRY_CRC, ENTRY_TYPE, ENTRY_SECTOR, ENTRY_NUMBER,
                  ENTRY_NUMBER_CRC, ENTRY_NUMBER_TYPE, ENTRY_NUMBER_SECTOR} entry_kind_t;

    logic [287:0] playback_entry [0:511];
    entry_kind_t  playback_kind  [0:511];
    bit           playback_candidate [0:511];
    int           playback_errors [entry_kind_t];

    function automatic entry_kind_t kind_of(input int index);
        if (index % 37 == 5)  return ENTRY_CRC;
        if (index % 41 == 7)  return ENTRY_TYPE;
        if (index % 43 == 9)  return ENTRY_SECTOR;
        if (index % 47 == 11) return ENTRY_NUMBER;
        if (index % 53 == 13) return ENTRY_NUMBER_CRC;
        if (index % 59 == 15) return ENTRY_NUMBER_TYPE;
        if (index % 61 == 17) return ENTRY_NUMBER_SECTOR;
        return ENTRY_GOOD;
    endfunction

    initial begin
        for (int index = 0; index < 512; index++) begin
            logic [271:0] message;
            logic [7:0]   ftype;
            logic [255:0] record;
            ftype  = (index % 3 == 0) ? 8'h00 : 8'h01;
            record = (ftype == 8'h00) ? 256'd0
                   : {12'(index), 1'b0 ^ CHAIN[0], 4'(index % 16), 6'h3F, 8'(index), 33'd0,
                      {6{16'($urandom), 16'($urandom)}}};
            playback_kind[index] = kind_of(index);
            case (playback_kind[index])
            ENTRY_TYPE, ENTRY_NUMBER_TYPE:     ftype = 8'h05;
            ENTRY_SECTOR, ENTRY_NUMBER_SECTOR: begin ftype = 8'h01; record[243] = ~CHAIN[0]; end
            default: ;
            endcase
            message = {8'(index), ftype, record};
            if (playback_kind[index] inside {ENTRY_NUMBER, ENTRY_NUMBER_CRC, ENTRY_NUMBER_TYPE, ENTRY_NUMBER_SECTOR})
                message[271:264] = 8'(index + 1);
            playback_entry[index] = {message, crc16(message)
                                     ^ {15'd0, playback_kind[index] inside {ENTRY_CRC, ENTRY_NUMBER_CRC}}};
            playback_candidate[index] = (ftype == 8'h01);
        end
    end

    // The memory holds entry (r - K) mod 512 through read slot r
    always @(posedge clk) begin
        #0.002;
        if (core_cycle == 5'd0)
            pb_payload = playback_entry[9'(core_slot - 9'(K))];
    end

    // -----------------------------------------------------------------------
    // Read checks
    // -----------------------------------------------------------------------
    // rd_payload is held from the strobe to cycle 23 of its slot
    logic [287:0] held_payload;
    bit           holding     = 0;
    int           hold_checks = 0;
    bit           fault_hold  = 0;

    always @(posedge clk) begin
        #0.001;
        if (resync || core_cycle == 5'd0)
            holding = 0;
        if (holding) begin
            hold_checks++;
            if (rd_payload !== held_payload)
                fail($sformatf("rd_payload changed in cycle %0d after its strobe", core_cycle));
            // Planted fault, one bit flipped inside a hold
            if (fault_hold && hold_checks > 100 && core_cycle < 5'd20) begin
                force dut.rd_payload[7] = !held_payload[7];
                fault_hold = 0;
            end
        end
        if (rd_strobe) begin
            held_payload = rd_payload;
            holding      = 1;
        end
    end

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
            bit     live_joined;
            reads++;
            checks++;
            if (core_cycle != 5'((C + 2) % 24))
                fail($sformatf("rd_strobe in cycle %0d, expected %0d", core_cycle, (C + 2) % 24));
            if (resync)
                fail("rd_strobe in the resync cycle");
            read_slot = (C >= 22) ? grid_slot - 1 : grid_slot;
            number    = read_slot - K;
            key       = frame_key(epoch, number);
            if (rd_present) present_count++;
            if (rd_missing) begin
                missing_count++;
                if (core_running) missing_seen++;
            end
            if (rd_present && rd_missing) fail("rd_present and rd_missing together");
            if (rd_record !== rd_payload[271:16]) fail("rd_record differs from the record of rd_payload");

            // The live join is followed inside the receiver, because the
            // joined output also covers playback. The receiver joins with
            // the strobe of J.
            live_joined = dut.joined || dut.join_now;
            if (link_joined !== (dut.joined || pb_active))
                fail($sformatf("link_joined %0b with the live link joined %0b and playback %0b",
                               link_joined, dut.joined, pb_active));
            if (live_joined && !was_joined) begin
                int stale;
                join_slot  = read_slot;
                join_epoch = epoch;
                join_time  = $realtime;
                joins_seen++;

                // J must be the eighth of eight fresh reads in a row
                stale = 0;
                for (longint back = 0; back < 8; back++)
                    if (number - back < 0 || !frames.exists(frame_key(epoch, number - back))
                            || spoiled(frames[frame_key(epoch, number - back)])
                            || frames[frame_key(epoch, number - back)].ftype[7:1] != 7'd0)
                        stale++;
                if (stale != 0)
                    fail($sformatf("joined at slot %0d with %0d of the eight reads up to it not fresh",
                                   read_slot, stale));
            end
            was_joined = live_joined;

            if (pb_active) begin
                int          index;
                entry_kind_t kind;
                playback_reads++;
                index = int'(9'(read_slot - K));
                kind  = playback_kind[index];
                expect_missing = (read_slot == 0) || (kind != ENTRY_GOOD);
                expect_present = !expect_missing && playback_candidate[index];
                if (rd_payload !== playback_entry[index])
                    fail($sformatf("playback slot %0d: rd_payload is not entry %0d", read_slot, index));
                if (rd_present !== expect_present || rd_missing !== expect_missing)
                    fail($sformatf("playback slot %0d (entry %0d, %s): present %0b missing %0b, expected %0b %0b",
                                   read_slot, index, kind.name(), rd_present, rd_missing,
                                   expect_present, expect_missing));
                if (read_slot != 0 && kind inside {ENTRY_CRC, ENTRY_TYPE, ENTRY_SECTOR})
                    playback_errors[kind]++;
            end else begin
                // Every presented record is the sender's frame for this read slot
                if (rd_present) begin
                    if (number < 0 || !frames.exists(key))
                        fail($sformatf("slot %0d presented with no frame of this grid", read_slot));
                    else if (frames[key].ftype != 8'h01 || spoiled(frames[key]))
                        fail($sformatf("slot %0d presented from a bad frame", read_slot));
                    else if (rd_record !== frames[key].record)
                        fail($sformatf("slot %0d presented a record other than frame %0d", read_slot, number));
                    else
                        presented[key] = 1;
                end
                if (!rd_missing && frames.exists(key) && rd_payload !== frames[key].payload)
                    fail($sformatf("slot %0d: rd_payload is not the payload of frame %0d", read_slot, number));

                // Joined reads are exact
                if (!live_joined) begin
                    if (!rd_missing) fail($sformatf("slot %0d not missing before the join", read_slot));
                end else begin
                    exact = 1;
                    expect_present = 0;
                    expect_missing = 1;
                    if (number >= 0 && frames.exists(key)) begin
                        frame = frames[key];
                        if (!spoiled(frame) && frame.ftype == 8'h00) begin
                            expect_missing = 0;
                        end else if (!spoiled(frame) && frame.ftype == 8'h01
                                     && frame.event_slot >= 0) begin
                            expect_present = 1;
                            expect_missing = 0;
                            if (epoch == join_epoch && read_slot < join_slot + 8
                                    && frame.event_slot + WIN_OFF < join_slot) begin
                                expect_present = 0;
                                expect_missing = 1;
                                dropped_seen++;
                            end
                        end
                    end
                    if (number >= 0 && frames.exists(key) && frames[key].uncertain && !frames[key].damaged)
                        exact = 0;
                    if (number >= 0 && frames.exists(key) && frames[key].sync_bad && rd_missing)
                        sync_missing++;
                    if (exact) exact_reads++;
                    if (exact && (rd_present !== expect_present || rd_missing !== expect_missing))
                        fail($sformatf("slot %0d (frame %0d): present %0b missing %0b, expected %0b %0b",
                                       read_slot, number, rd_present, rd_missing, expect_present,
                                       expect_missing));
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    // The receiver answers exactly two cycles after the request
    task automatic read_register(input [23:0] address, output [31:0] value);
        @(negedge clk);
        bus_req = 1'b1; bus_we = 1'b0; bus_addr = address;
        @(negedge clk);
        bus_req = 1'b0;
        if (bus_ack) fail($sformatf("bus_ack for 0x%06x one cycle after the request", address));
        @(negedge clk);
        if (!bus_ack) fail($sformatf("no bus_ack for 0x%06x", address));
        value = bus_rdata;
    endtask

    function automatic [23:0] link_address(input int register);
        return 24'h000100 + 24'(CHAIN) * 24'h100 + 24'(register);
    endfunction

    // Counters are read away from the strobe, so no read is counted
    // between the expectation and the value
    task automatic check_counter(input int register, input longint expected, input string name);
        logic [31:0] value;
        longint      limit;
        limit = (longint'(1) << COUNTER_WIDTH) - 1;
        if (expected > limit) expected = limit;
        while (core_cycle != 5'((C + 8) % 24)) @(posedge clk);
        read_register(link_address(register), value);
        checks++;
        if (value != 32'(expected))
            fail($sformatf("%s (0x%06x) reads %0d, expected %0d", name, link_address(register), value, expected));
    endtask

    // The core runs from the next cycle, as the register block changes it
    task automatic set_running(input bit value);
        @(posedge clk);
        core_running <= value;
    endtask

    task automatic pulse_clear();
        @(negedge clk);
        counter_clear = 1'b1;
        @(negedge clk);
        counter_clear = 1'b0;
        missing_seen = 0;
        dropped_seen = 0;
        joins_seen   = 0;
    endtask

    // Clear in the cycle of an increment of the missing counter, which
    // must then read zero
    task automatic clear_with_increment();
        logic [31:0] value;
        do @(negedge clk); while (!dut.missing_increment);
        counter_clear = 1'b1;
        @(negedge clk);
        counter_clear = 1'b0;
        read_register(link_address(4), value);
        checks++;
        if (value != 32'd0)
            fail($sformatf("missing read slots read %0d after a clear that met an increment", value));
        else
            $display("INFO  clear and increment in one cycle: missing read slots read 0");
        missing_seen = 0;
        dropped_seen = 0;
        joins_seen   = 0;
    endtask

    // Playback from the next resync, until a resync with it off
    task automatic set_playback(input bit enable, input int shift);
        resync_request = shift;
        wait (resync_countdown == 0);
        @(posedge clk);
        pb_active <= enable;
        @(posedge clk);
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
        while (!dut.joined && $realtime - start < limit) @(posedge clk);
        checks++;
        if (!dut.joined)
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
            if (spoiled(frames[key])) continue;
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
    // Skews in bits from the earliest lane, as register 0x00010A shows them
    function automatic [31:0] expected_skews();
        int latest;
        logic [31:0] value;
        latest = skew[0];
        for (int lane = 1; lane < 4; lane++) if (skew[lane] < latest) latest = skew[lane];
        value = 32'd0;
        for (int lane = 0; lane < 4; lane++) value[4*lane +: 4] = 4'(skew[lane] - latest);
        return value;
    endfunction

    int    losses_seen = 0;
    string fault_name  = "";

    // Registers after a loss and rejoin
    task automatic check_rejoin(input string name);
        logic [31:0] value;
        wait_slots(10);
        check_counter(6, losses_seen, $sformatf("%s: link losses", name));
        check_counter(7, joins_seen, $sformatf("%s: joins", name));
        read_register(link_address(8), value);
        checks++;
        if (value != (32'(join_slot) & 32'h1FF))
            fail($sformatf("%s: join slot reads %0d, expected %0d", name, value, 32'(join_slot) & 32'h1FF));
        read_register(link_address(10), value);
        checks++;
        if (value != expected_skews())
            fail($sformatf("%s: lane skews read 0x%04x, expected 0x%04x", name, value, expected_skews()));
    endtask

    // Saturation, with counters of COUNTER_WIDTH bits
    task automatic saturation_sequence();
        logic [31:0] value;
        set_running(1'b1);
        wait_join("start-up", 0.0, 20000.0);
        wait_slots(10);
        check_counter(4, missing_seen, "missing read slots at the join");
        for (int index = 0; index < 20; index++)
            crc_error_at[frame_key(epoch, grid_slot + 4 + 3 * index)] = 1;
        if (fault_name == "saturate")
            fork
                begin
                    wait (dut.crc_count == 4'hF);
                    @(negedge clk);
                    force dut.crc_counter.count = 4'h0;
                    @(negedge clk);
                    release dut.crc_counter.count;
                end
            join_none
        wait_slots(70);
        check_counter(1, 20, "CRC errors after 20 with 4-bit counters");
        check_counter(4, missing_seen, "missing read slots");
        pulse_clear();
        check_counter(1, 0, "CRC errors after a clear");
        crc_error_at[frame_key(epoch, grid_slot + 4)] = 1;
        wait_slots(10);
        check_counter(1, 1, "CRC errors after a clear and one error");
        read_register(link_address(1), value);
        $display("INFO  4-bit counters saturate at 15 and count again after a clear");
    endtask

    initial begin
        logic [31:0] value;
        int crc_before, crc_injected;
        int dead_resync_at [4] = '{254, 255, 0, 2};
        int dead_resync_shift [4] = '{0, 3, 6, 1};
        int errors_before [entry_kind_t];
        int playback_before;
        logic [31:0] counts_before [1:3];
        real lost_at, returned_at;
        longint first_slot;

        // Planted faults, +fault alone for a stale frame
        if (!$value$plusargs("fault=%s", fault_name) && $test$plusargs("fault")) fault_name = "stale";
        case (fault_name)
        "":          ;
        "stale":     fault_stale = 1;
        "clear":     force dut.missing_counter.clear = 1'b0;
        "skew":      force dut.skew_synced = 1'b0;
        "loss":      force dut.was_up = 1'b0;
        "payload":   force dut.rd_payload[100] = 1'b1;
        "playback":  force dut.playback_crc_ok = 1'b1;
        "errors":    force dut.read_type_failed = 1'b0;
        "join":      force dut.join_counter.increment = 1'b0;
        "join_slot": force dut.join_slot = 9'd0;
        "drop":      force dut.read_dropped = 1'b0;
        "cycle":     force dut.cfg_c = 5'(C + 1);
        "hold":      fault_hold = 1;
        "fresh":     force dut.live_fresh = 1'b1;
        "sync":      force dut.sync_ok = 1'b1;
        "order":     force dut.type_fits = 1'b1;
        "running":   force dut.running_copy = 1'b1;
        "saturate":  ;
        default:     fail($sformatf("unknown fault %s", fault_name));
        endcase
        $display("INFO  read cycle C = %0d, counters of %0d bits", C, COUNTER_WIDTH);

        repeat (10) @(posedge clk);
        rst = 1'b0;

        if (COUNTER_WIDTH < 32) begin
            saturation_sequence();
        end else begin

        // Start-up with the sender numbering unrelated to the core grid and
        // the core not running, then the first resync, which starts the run
        shifted_epoch = 0;
        number_shift  = 100;
        wait_slots(10);
        pulse_clear();
        wait_slots(60);
        read_register(link_address(0), value);
        checks++;
        if (value[2:0] != 3'b011)
            fail($sformatf("status 0x%0x before the first resync, expected aligned and not joined", value));
        check_counter(4, 0, "missing read slots before the core runs");
        check_counter(7, 0, "joins before the first resync");
        $display("INFO  no join and no missing slot counted in 60 slots with unrelated numbers, %0d reads missing",
                 missing_count);
        resync_request = 3;
        wait (resync_countdown == 0);
        set_running(1'b1);
        @(posedge clk);
        returned_at = $realtime;
        wait_join("first resync", returned_at, 20000.0);
        checks++;
        if (join_epoch != epoch || join_slot != K + 7)
            fail($sformatf("first join at slot %0d of grid %0d, expected slot %0d of grid %0d",
                           join_slot, join_epoch, K + 7, epoch));
        wait_slots(40);
        check_rejoin("start-up");
        check_counter(4, missing_seen, "missing read slots after start-up");
        checks++;
        if (missing_seen != K + 7 + dropped_seen)
            fail($sformatf("%0d missing read slots from the first resync, expected %0d before J and %0d dropped",
                           missing_seen, K + 7, dropped_seen));

        // CRC, type and sector errors in steady traffic
        read_register(link_address(1), value);
        crc_before = value;
        crc_injected = 0;
        for (int index = 0; index < 6; index++) begin
            crc_error_at[frame_key(epoch, grid_slot + 10 + 7 * index)] = 1;
            crc_injected++;
        end
        type_error_at[frame_key(epoch, grid_slot + 12)] = 1;
        sector_error_at[frame_key(epoch, grid_slot + 20)] = 1;

        // A wrong slot number fails first, so these count only as missing
        for (int index = 0; index < 3; index++) begin
            number_error_at[frame_key(epoch, grid_slot + 25 + 2 * index)] = 1;
            type_error_at[frame_key(epoch, grid_slot + 25 + 2 * index)] = 1;
            number_error_at[frame_key(epoch, grid_slot + 32 + 2 * index)] = 1;
            sector_error_at[frame_key(epoch, grid_slot + 32 + 2 * index)] = 1;
        end
        wait_slots(60);
        read_register(link_address(1), value);
        checks++;
        if (value - crc_before != crc_injected)
            fail($sformatf("CRC error count rose by %0d, expected %0d", value - crc_before, crc_injected));
        check_counter(2, 1, "type errors");
        check_counter(3, 1, "sector errors");
        check_counter(4, missing_seen, "missing read slots after errors");
        read_register(link_address(5), value);
        $display("INFO  minimum arrival margin %0d core cycles", value);
        checks++;
        if (value == 0 || value > 8'd200) fail("implausible arrival margin");

        // Sync word of one lane out of place in one frame of every ten
        read_register(link_address(1), value);
        crc_before = value;
        sync_missing = 0;
        for (int index = 0; index < 12; index++)
            sync_error_at[frame_key(epoch, grid_slot + 10 + 10 * index)] = index % 4;
        wait_slots(140);
        checks++;
        if (sync_missing != 12)
            fail($sformatf("%0d of 12 frames with a sync word out of place read as missing", sync_missing));
        else
            $display("INFO  12 frames with a sync word out of place, every read slot missing");
        read_register(link_address(0), value);
        checks++;
        if (value[2:0] != 3'b111) fail($sformatf("status 0x%0x after sync word errors, expected 7", value));
        read_register(link_address(1), value);
        checks++;
        if (value != crc_before) fail("sync word errors counted as CRC errors");
        check_counter(6, losses_seen, "link losses after sync word errors");
        check_counter(4, missing_seen, "missing read slots after sync word errors");

        // Counter clear, alone and in the cycle of an increment
        crc_error_at[frame_key(epoch, grid_slot + 3)] = 1;
        clear_with_increment();
        while (core_cycle != 5'((C + 3) % 24)) @(posedge clk);
        pulse_clear();
        read_register(link_address(5), value);
        checks++;
        if (value != 32'd255) fail($sformatf("minimum arrival margin reads %0d after a clear", value));
        for (int register = 1; register <= 9; register++)
            if (register != 5 && register != 8)
                check_counter(register, 0, $sformatf("register %0d after a counter clear", register));
        losses_seen = 0;

        // Resync with old slot numbers 250 to 5, new frames delivered
        while (grid_slot % 256 != 2) @(posedge clk);
        start_resync(5);
        wait_slots(30);
        read_register(link_address(0), value);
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
            losses_seen++;
            returned_at = $realtime;
            wait_join($sformatf("dead lanes after resync %0d", index), returned_at, 20000.0);
            check_rejoin($sformatf("dead lanes after resync %0d", index));
        end
        check_counter(9, dropped_seen, "candidates dropped after joins");
        $display("INFO  %0d candidates dropped after joins so far", dropped_seen);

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
                read_register(link_address(0), value);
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

        // Playback from a resync, with the live lanes dead for a while
        set_playback(1'b1, 3);
        wait_slots(4);
        for (int register = 1; register <= 3; register++)
            read_register(link_address(register), counts_before[register]);
        errors_before = playback_errors;
        playback_before = playback_reads;
        lanes_alive = 0;
        wait_slots(40);
        read_register(link_address(0), value);
        checks++;
        if (value[2:0] != 3'b101)
            fail($sformatf("status 0x%0x in playback with dead lanes, expected joined, not aligned", value));
        lanes_alive = 1;
        losses_seen++;
        wait_join("dead lanes under playback", $realtime, 20000.0);
        wait_slots(540);
        begin
            int delta [1:3];
            entry_kind_t kinds [1:3] = '{ENTRY_CRC, ENTRY_TYPE, ENTRY_SECTOR};
            for (int register = 1; register <= 3; register++) begin
                while (core_cycle != 5'((C + 8) % 24)) @(posedge clk);
                read_register(link_address(register), value);
                delta[register] = playback_errors[kinds[register]] - errors_before[kinds[register]];
                checks++;
                if (value - counts_before[register] != delta[register])
                    fail($sformatf("playback: register %0d rose by %0d, expected %0d", register,
                                   value - counts_before[register], delta[register]));
            end
            $display("INFO  playback: %0d reads, %0d CRC, %0d type and %0d sector errors counted",
                     playback_reads - playback_before, delta[1], delta[2], delta[3]);
        end
        set_playback(1'b0, 5);
        wait_slots(30);
        check_rejoin("after playback");

        // Sender numbering n + 8 after a 2 us clock loss, so every frame
        // lands in its own entry and no read is fresh
        read_register(link_address(8), value);
        stop_clock();
        #2us;
        shifted_epoch = epoch;
        number_shift  = 8;
        clock_running = 1;
        lanes_alive = 1;
        losses_seen++;
        wait_slots(80);
        checks++;
        if (dut.joined) fail("joined with the sender numbering n + 8");
        begin
            logic [31:0] status;
            read_register(link_address(0), status);
            checks++;
            if (status[2:0] != 3'b011)
                fail($sformatf("status 0x%0x with the sender numbering n + 8, expected 3", status));
        end
        check_counter(6, losses_seen, "link losses with the sender numbering n + 8");
        check_counter(7, joins_seen, "joins with the sender numbering n + 8");
        check_counter(8, value, "join slot with the sender numbering n + 8");
        $display("INFO  sender numbering n + 8: no join in 80 slots");
        number_shift = 0;
        returned_at = $realtime;
        wait_join("numbering restored", returned_at, 20000.0);
        wait_slots(20);
        check_rejoin("numbering restored");

        // Loss of the link clock for 40 us, events interleaved with idles,
        // with the core stopped for the first 20 us
        idle_percent = 50;
        read_register(link_address(4), value);
        set_running(1'b0);
        stop_clock();
        lost_at = $realtime;
        #20us;
        check_counter(4, value, "missing read slots with the core stopped");
        set_running(1'b1);
        #20us;
        clock_running = 1;
        lanes_alive = 1;
        losses_seen++;
        returned_at = $realtime;
        stale_epoch = epoch;
        stale_from  = grid_slot + 40;
        wait_join("40 us clock loss", returned_at, 100000.0);
        first_slot = join_slot;
        wait_slots(60);
        check_events(epoch, first_slot, grid_slot - 2);
        check_rejoin("40 us clock loss");

        // Clock present, lanes dead for 200 us
        lanes_alive = 0;
        #200us;
        lanes_alive = 1;
        losses_seen++;
        returned_at = $realtime;
        wait_join("200 us dead lanes", returned_at, 100000.0);
        first_slot = join_slot;
        wait_slots(40);
        check_events(epoch, first_slot, grid_slot - 2);
        check_rejoin("200 us dead lanes");
        check_counter(9, dropped_seen, "candidates dropped after joins");
        check_counter(4, missing_seen, "missing read slots");

        // Core reset alone in mid-traffic, with a register read in the first
        // cycle after it
        @(negedge clk);
        rst = 1'b1;
        repeat (30) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        bus_req = 1'b1; bus_we = 1'b0; bus_addr = link_address(0);
        @(negedge clk);
        bus_req = 1'b0;
        @(negedge clk);
        checks++;
        if (!bus_ack || bus_rdata !== 32'd0)
            fail($sformatf("status read after core reset: ack %0b data 0x%0x", bus_ack, bus_rdata));
        missing_seen = 0;
        dropped_seen = 0;
        joins_seen   = 0;
        losses_seen  = 0;
        for (int register = 6; register <= 10; register++) begin
            read_register(link_address(register), value);
            checks++;
            if (value != 32'd0) fail($sformatf("register %0d reads %0d after a core reset", register, value));
        end
        returned_at = $realtime;
        wait_join("core reset", returned_at, 20000.0);
        wait_slots(30);
        check_rejoin("core reset");

        // Rejoin at the other divider phase and a different sender phase
        divider_phase = 1;
        skew = '{6, 0, 2, 8};
        stop_clock();
        #5us;
        clock_running = 1;
        lanes_alive = 1;
        losses_seen++;
        returned_at = $realtime;
        wait_join("divider phase 1", returned_at, 100000.0);
        wait_slots(40);
        check_rejoin("divider phase 1");
        check_counter(9, dropped_seen, "candidates dropped after joins");
        check_counter(4, missing_seen, "missing read slots");

        end

        $display("INFO  %0d reads, %0d exact, %0d present, %0d missing, %0d in playback", reads,
                 exact_reads, present_count, missing_count, playback_reads);
        if (hold_checks == 0) fail("rd_payload hold never checked");
        $display("INFO  sclk first rose on link clock rising edge%s after a phy reset", clock_check.starts_text());
        if (clock_check.errors != 0)
            fail($sformatf("%0d sclk edges not divided from the link clock", clock_check.errors));
        if (COUNTER_WIDTH == 32 && !clock_check.both_phases())
            fail("sclk did not start on both edges of the link clock");
        $display("INFO  rd_payload held after the strobe in %0d cycles", hold_checks);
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
