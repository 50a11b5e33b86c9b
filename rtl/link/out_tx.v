// ===========================================================================
// out_tx.v  Output link frame buffer, slot strobe and serialiser feed
// ===========================================================================
`default_nettype none

module out_tx #(
    parameter integer PIPELINE_BITS = 26
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_locked,
    input  wire [8:0]   core_slot,
    input  wire         slot_start,
    input  wire         resync,
    input  wire         resync_soon,
    input  wire         frame_we,
    input  wire [271:0] frame_bits,
    input  wire         counter_clear,

    input  wire         out_sclk,
    input  wire         out_rst,
    output reg  [15:0]  data,
    output wire [3:0]   clk_pattern,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg          bus_err,
    output reg  [31:0]  bus_rdata
);

    // =======================================================================
    // Core clock domain
    // =======================================================================

    // -----------------------------------------------------------------------
    // Crossings into the core
    // -----------------------------------------------------------------------
    reg  out_tick;
    reg  out_armed;
    reg  margin_toggle;
    reg  [5:0] margin_report;
    wire late_frame;

    wire out_domain_rst;
    wire tick_synced;
    wire armed_synced;
    wire margin_synced;
    wire locked_synced;
    wire late_event;

    reg  out_alive;
    wire out_running;

    sync_bit out_alive_sync (
        .clk  (clk),
        .arst (rst),
        .d    (out_alive),
        .q    (out_running)
    );

    sync_bit #(
        .WIDTH (4)
    ) status_sync (
        .clk  (clk),
        .arst (rst),
        .d    ({out_tick, out_armed, margin_toggle, core_locked}),
        .q    ({tick_synced, armed_synced, margin_synced, locked_synced})
    );

    // -----------------------------------------------------------------------
    // Out clock phase
    // -----------------------------------------------------------------------
    // Six core cycles hold exactly five out_sclk periods, so one cycle in
    // six sees no out_sclk rising edge. observed counts core cycles mod 6
    // and lags the core by two cycles, the depth of the synchroniser and
    // the edge register. The quiet count stops at 2 because only a count of
    // exactly one is used.
    reg [2:0]  observed;
    reg [1:0]  quiet_count;
    reg        phase_valid;
    reg        tick_previous;
    reg        measured;
    reg        group_discarded;
    wire [31:0] groups_discarded;

    wire       tick_change = tick_synced ^ tick_previous;
    wire       group_start = (observed == 3'd0);
    wire       group_end   = (observed == 3'd5);
    wire [1:0] count_base  = group_start ? 2'd0 : quiet_count;
    wire [1:0] count_now   = tick_change ? count_base : (count_base == 2'd0) ? 2'd1 : 2'd2;
    wire       one_quiet   = (count_now == 2'd1);

    always @(posedge clk or posedge rst)
        if (rst) begin
            observed        <= 3'd4;
            quiet_count     <= 2'd0;
            phase_valid     <= 1'b0;
            tick_previous   <= 1'b0;
            measured        <= 1'b0;
            group_discarded <= 1'b0;
        end else begin
            tick_previous   <= tick_synced;
            observed        <= (observed == 3'd5) ? 3'd0 : observed + 3'd1;
            quiet_count     <= count_now;
            measured        <= group_end && one_quiet;
            group_discarded <= group_end && !one_quiet && out_running;
            if (group_end)
                phase_valid <= one_quiet;
        end

    // -----------------------------------------------------------------------
    // Launch plan
    // -----------------------------------------------------------------------
    // The marker leaves on the edge that begins cycle c_L = 6 + (g + h) mod 6
    // of slot L, where g is the quiet position in the groups of the slot and
    // h (3 or 4) keeps the launch at least 3.3 ns from every out_sclk edge.
    // The frame starts Q bits after the capture edge, with
    //   Q = 100 - floor((10 c_L + 2 h) / 3)
    // and the out pipeline from the capture edge to the pins takes
    // PIPELINE_BITS of it, so the countdown is the rest in out_sclk cycles
    // and its remainder is the serialiser start offset.
    //
    // start_g counts down mod 6 and gives g for a group that begins in the
    // current cycle. quiet_g runs a cycle ahead of it for the last quiet
    // cycle seen. That cycle lies four cycles before the group that quiet_g
    // describes (two in the synchroniser and edge register, one in quiet_g
    // and one in the hand-over), so quiet_g is loaded with 6 - 4 = 2. A
    // valid group hands quiet_g to start_g. No subtraction is left on the
    // start path, and the plan still lags a new measurement by one cycle.
    reg        launch_choice;
    reg        plan_choice;
    reg        plan_valid;
    reg [2:0]  quiet_g;
    reg [2:0]  start_g;
    reg [2:0]  arm_g;
    reg [4:0]  arm_launch;
    reg [6:0]  arm_q;
    reg [6:0]  arm_bits;

    always @(posedge clk or posedge rst)
        if (rst) begin
            plan_choice <= 1'b0;
            plan_valid  <= 1'b0;
            quiet_g     <= 3'd0;
            start_g     <= 3'd0;
        end else begin
            plan_choice <= launch_choice;
            plan_valid  <= phase_valid;
            quiet_g     <= !tick_change ? 3'd2 : (quiet_g == 3'd0) ? 3'd5 : quiet_g - 3'd1;
            start_g     <= measured ? quiet_g : (start_g == 3'd0) ? 3'd5 : start_g - 3'd1;
        end

    /* verilator lint_off UNUSEDSIGNAL */
    function [6:0] preload;
        input integer launch;
        input integer h;
        integer       bits;
        begin
            bits    = 100 - (10 * (6 + launch) + 2 * h) / 3;
            preload = bits[6:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0] g_plus_h   = {1'b0, start_g} + (plan_choice ? 4'd4 : 4'd3);
    wire [2:0] start_slot = (g_plus_h >= 4'd6) ? g_plus_h[2:0] - 3'd6 : g_plus_h[2:0];

    reg [6:0] start_q;

    always @* begin
        case ({plan_choice, start_slot})
        4'b0_000: start_q = preload(0, 3);
        4'b0_001: start_q = preload(1, 3);
        4'b0_010: start_q = preload(2, 3);
        4'b0_011: start_q = preload(3, 3);
        4'b0_100: start_q = preload(4, 3);
        4'b0_101: start_q = preload(5, 3);
        4'b1_000: start_q = preload(0, 4);
        4'b1_001: start_q = preload(1, 4);
        4'b1_010: start_q = preload(2, 4);
        4'b1_011: start_q = preload(3, 4);
        4'b1_100: start_q = preload(4, 4);
        default:  start_q = preload(5, 4);
        endcase
    end

    localparam [6:0] PIPELINE = PIPELINE_BITS[6:0];

    wire [6:0] start_bits   = start_q - PIPELINE;
    wire [4:0] start_wait   = {2'b00, start_slot} + 5'd4;
    wire [4:0] start_launch = {2'b00, start_slot} + 5'd6;

    // -----------------------------------------------------------------------
    // Re-arm
    // -----------------------------------------------------------------------
    // A resync is armed from resync_soon, which is cycle 0 of the new grid's
    // slot -1, so frame 0 of the new grid is already placed. Any other
    // re-arm launches in the current slot and targets the next frame.
    reg        arming;
    reg [4:0]  launch_wait;
    reg [7:0]  arm_frame;
    reg        rearm_wanted;
    reg        resync_pending;
    reg [5:0]  holdoff;
    reg        holdoff_done;
    reg        launch_now;
    reg        locked_previous;
    reg        running_previous;
    wire [31:0] rearms;

    // A core reset alone flips a set marker while the out domain runs, so the
    // marker fields keep their reset. The zero delay never restarts the strobe.
    reg       marker;
    reg [7:0] marker_frame;
    reg [5:0] marker_delay;
    reg [1:0] marker_offset;

    wire measure_ok   = phase_valid && plan_valid && out_running;
    wire start_resync = resync_soon && measure_ok;
    wire start_normal = slot_start && rearm_wanted && measure_ok && !resync_pending && !arming;
    wire starting     = start_resync || start_normal;

    always @(posedge clk or posedge rst)
        if (rst) begin
            arming           <= 1'b0;
            launch_wait      <= 5'd0;
            arm_frame        <= 8'd0;
            arm_g            <= 3'd0;
            arm_launch       <= 5'd0;
            arm_q            <= 7'd0;
            arm_bits         <= 7'd0;
            rearm_wanted     <= 1'b1;
            resync_pending   <= 1'b0;
            holdoff          <= 6'd0;
            holdoff_done     <= 1'b1;
            launch_now       <= 1'b0;
            locked_previous  <= 1'b0;
            running_previous <= 1'b0;
            marker           <= 1'b0;
            marker_frame     <= 8'd0;
            marker_delay     <= 6'd0;
            marker_offset    <= 2'd0;
        end else begin
            locked_previous  <= locked_synced;
            running_previous <= out_running;

            if (resync_soon)
                resync_pending <= 1'b1;
            else if (resync)
                resync_pending <= 1'b0;

            if (holdoff != 6'd0)
                holdoff <= holdoff - 6'd1;
            holdoff_done <= !launch_now && (holdoff <= 6'd1);

            // launch_now is decoded a cycle ahead from launch_wait reaching 1
            launch_now <= !starting && !launch_now && arming && (launch_wait == 5'd1);

            if (starting) begin
                arming      <= 1'b1;
                launch_wait <= start_wait;
                arm_frame   <= start_resync ? 8'd0 : core_slot[7:0] + 8'd1;
                arm_g       <= start_g;
                arm_launch  <= start_launch;
                arm_q       <= start_q;
                arm_bits    <= start_bits;
            end else if (launch_now) begin
                marker        <= ~marker;
                marker_frame  <= arm_frame;
                marker_delay  <= {1'b0, arm_bits[6:2]};
                marker_offset <= arm_bits[1:0];
                arming        <= 1'b0;
                rearm_wanted  <= 1'b0;
                holdoff       <= 6'd63;
            end else if (arming) begin
                launch_wait <= launch_wait - 5'd1;
            end

            if ((locked_synced && !locked_previous) || (out_running && !running_previous)
                    || (resync_soon && !measure_ok)
                    || (out_running && !armed_synced && !arming && holdoff_done))
                rearm_wanted <= 1'b1;
        end

    sat_counter rearm_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (launch_now),
        .count     (rearms)
    );

    sat_counter discard_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (group_discarded),
        .count     (groups_discarded)
    );

    // -----------------------------------------------------------------------
    // Frame write
    // -----------------------------------------------------------------------
    // Entry N mod 8 holds ten words of 32 bits. Word p (0 to 8) carries
    // payload nibbles 2p and 2p+1 of every lane, as the out domain sends
    // them, and word 9 the frame number and CRC. Word 0 is written from
    // frame_bits in the frame_we cycle and the entry is marked at once,
    // because the out domain reads the words no faster than they follow.
    // The CRC is stepped from a registered copy of each word, so word 9 is
    // written one cycle after word 8 (step 10 of the sequence).
    reg [271:0] held;
    reg [7:0]   held_number;
    reg [2:0]   entry;
    reg [3:0]   word;
    reg         writing;
    reg         crc_wait;
    reg         crc_done;
    reg         drop_event;
    reg [15:0]  crc;
    reg [31:0]  crc_word;
    reg         crc_first;
    reg         crc_pending;
    reg [7:0]   entry_toggle;
    wire [31:0] dropped;

    wire accept_frame = frame_we && out_running;

    function [31:0] pair_word;
        input [31:0] lanes;
        begin
            pair_word = {lanes[3:0], lanes[11:8],  lanes[19:16], lanes[27:24],
                         lanes[7:4], lanes[15:12], lanes[23:20], lanes[31:28]};
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    // Leading byte of each lane, lane 0 in the top byte
    function [31:0] lane_heads;
        input [271:0] bits;
        begin
            lane_heads = {bits[271:264], bits[199:192], bits[127:120], bits[55:48]};
        end
    endfunction

    // Every lane moves up by one byte, so the next word is always at the
    // lane heads and no word select is needed.
    function [271:0] next_bytes;
        input [271:0] bits;
        begin
            next_bytes = {bits[263:200], 8'd0, bits[191:128], 8'd0, bits[119:56], 8'd0,
                          bits[47:0], 8'd0};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [31:0] first_word = pair_word(lane_heads(frame_bits));
    wire [31:0] held_word  = pair_word(lane_heads(held));
    wire [31:0] step_word  = frame_we ? first_word : held_word;
    wire [15:0] crc_base;
    wire [15:0] crc_state  = crc_first ? crc_base : crc;

    // CRC over the four lane bytes of one word. Lane 3 is stepped back 16
    // bits because its payload ends two words before the other lanes.
    wire [15:0] crc_lane0;
    wire [15:0] crc_lane1;
    wire [15:0] crc_lane2;
    wire [15:0] crc_lane3;

    crc16_update #(
        .WIDTH       (1),
        .STATE_SHIFT (199)
    ) crc_start (
        .state      (16'hFFFF),
        .data       (1'b0),
        .next_state (crc_base)
    );

    crc16_update #(
        .WIDTH      (8),
        .DATA_SHIFT (200)
    ) crc_step0 (
        .state      (crc_state),
        .data       ({crc_word[3:0], crc_word[19:16]}),
        .next_state (crc_lane0)
    );

    crc16_update #(
        .WIDTH      (8),
        .DATA_SHIFT (128)
    ) crc_step1 (
        .state      (16'h0000),
        .data       ({crc_word[7:4], crc_word[23:20]}),
        .next_state (crc_lane1)
    );

    crc16_update #(
        .WIDTH      (8),
        .DATA_SHIFT (56)
    ) crc_step2 (
        .state      (16'h0000),
        .data       ({crc_word[11:8], crc_word[27:24]}),
        .next_state (crc_lane2)
    );

    crc16_update #(
        .WIDTH      (8),
        .DATA_SHIFT (-16)
    ) crc_step3 (
        .state      (16'h0000),
        .data       ({crc_word[15:12], crc_word[31:28]}),
        .next_state (crc_lane3)
    );

    wire        ram_we    = accept_frame || (writing && !crc_wait);
    wire [6:0]  ram_waddr = accept_frame ? {frame_bits[266:264], 4'd0} :
                            crc_done     ? {entry, 4'd9} : {entry, word};
    wire [31:0] ram_wdata = (!accept_frame && crc_done) ? {8'd0, held_number, crc}
                                                          : step_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            entry       <= 3'd0;
            word        <= 4'd0;
            writing     <= 1'b0;
            crc_wait    <= 1'b0;
            crc_done    <= 1'b0;
            crc_first   <= 1'b0;
            crc_pending <= 1'b0;
            drop_event  <= 1'b0;
        end else begin
            // word 9 and word 10 decoded a cycle ahead
            crc_wait    <= !accept_frame && writing && (word == 4'd8);
            crc_done    <= !accept_frame && crc_wait;
            drop_event  <= frame_we && !out_running;
            crc_first   <= accept_frame;
            crc_pending <= accept_frame || (writing && word <= 4'd8);
            if (accept_frame) begin
                entry   <= frame_bits[266:264];
                word    <= 4'd1;
                writing <= 1'b1;
            end else if (writing) begin
                word <= word + 4'd1;
                if (crc_done)
                    writing <= 1'b0;
            end
        end

    // The frame shift register and the CRC are rewritten from frame_bits
    // before writing lets any of them reach the buffer, so they carry no
    // reset. The shift register also moves between frames, which saves an
    // enable on its 272 bits. Its select and the word select take frame_we
    // without out_running to keep that net off the 300 data loads. A frame
    // dropped while the out domain is down can only spoil words of an entry
    // whose mark is cleared, and a re-arm comes before any entry is read.
    always @(posedge clk) begin
        crc_word <= step_word;
        if (crc_pending)
            crc <= crc_lane0 ^ crc_lane1 ^ crc_lane2 ^ crc_lane3;
        held <= next_bytes(frame_we ? frame_bits : held);
        if (accept_frame)
            held_number <= frame_bits[271:264];
    end

    sat_counter drop_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (drop_event),
        .count     (dropped)
    );

    // The buffer is read one out_sclk cycle ahead of its use and its output
    // is registered in the fabric, because the EBR output alone takes 4 ns.
    reg [31:0] frame_store [0:127];
    reg [31:0] ram_read;
    reg [31:0] ram_data;
    wire [6:0] ram_raddr;

    integer address;

    initial begin
        for (address = 0; address < 128; address = address + 1)
            frame_store[address] = 32'd0;
        ram_read = 32'd0;
        ram_data = 32'd0;
    end

    // The write port is registered, and the entry is marked with the
    // registered write of word 0 so that the mark never leads the data.
    reg        store;
    reg        store_first;
    reg [6:0]  store_address;
    reg [31:0] store_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            store        <= 1'b0;
            store_first  <= 1'b0;
            entry_toggle <= 8'd0;
        end else begin
            store       <= ram_we;
            store_first <= accept_frame;
            if (!out_running)
                entry_toggle <= 8'd0;
            else if (store_first)
                entry_toggle[store_address[6:4]] <= ~entry_toggle[store_address[6:4]];
        end

    always @(posedge clk) begin
        store_address <= ram_waddr;
        store_data    <= ram_wdata;
    end

    always @(posedge clk)
        if (store)
            frame_store[store_address] <= store_data;

    always @(posedge out_sclk) begin
        ram_read <= frame_store[ram_raddr];
        ram_data <= ram_read;
    end

    // -----------------------------------------------------------------------
    // Core counters
    // -----------------------------------------------------------------------
    // The out domain reports the margin of every frame it takes, and the
    // minimum is kept here so that a counter clear restarts it.
    reg  [7:0]  margin_seen;
    reg         margin_previous;
    reg         late_counted;
    wire [31:0] late_frames;

    always @(posedge clk or posedge rst)
        if (rst) begin
            margin_seen     <= 8'hFF;
            margin_previous <= 1'b0;
            late_counted    <= 1'b0;
        end else begin
            margin_previous <= margin_synced;
            late_counted    <= late_event;
            if (counter_clear)
                margin_seen <= 8'hFF;
            else if (margin_synced != margin_previous && {2'b00, margin_report} < margin_seen)
                margin_seen <= {2'b00, margin_report};
        end

    sat_counter late_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (late_counted),
        .count     (late_frames)
    );

    // =======================================================================
    // Out clock domain
    // =======================================================================

    // -----------------------------------------------------------------------
    // Reset and crossings
    // -----------------------------------------------------------------------
    wire       marker_synced;
    wire [7:0] toggle_synced;

    sync_bit #(
        .RESET_VALUE (1)
    ) out_reset (
        .clk  (out_sclk),
        .arst (out_rst),
        .d    (1'b0),
        .q    (out_domain_rst)
    );

    sync_bit #(
        .WIDTH (9)
    ) marker_sync (
        .clk  (out_sclk),
        .arst (out_domain_rst),
        .d    ({marker, entry_toggle}),
        .q    ({marker_synced, toggle_synced})
    );

    event_sync late_crossing (
        .source_clk   (out_sclk),
        .source_rst   (out_domain_rst),
        .source_event (late_frame),
        .dest_clk     (clk),
        .dest_rst     (rst),
        .dest_event   (late_event)
    );

    always @(posedge out_sclk or posedge out_domain_rst)
        if (out_domain_rst) begin
            out_tick  <= 1'b0;
            out_alive <= 1'b0;
        end else begin
            out_tick  <= ~out_tick;
            out_alive <= 1'b1;
        end

    // -----------------------------------------------------------------------
    // Slot strobe
    // -----------------------------------------------------------------------
    // The marker fields are stable for a slot around each toggle. Changes
    // seen in the first cycles after reset are taken as the starting state.
    reg [1:0] settling;
    reg       marker_previous;
    reg [5:0] countdown;
    reg [7:0] next_frame;
    reg [1:0] next_offset;
    reg [4:0] position;
    reg [7:0] number;

    wire marker_seen = (settling == 2'd0) && (marker_synced != marker_previous);
    wire restart     = (countdown == 6'd1);

    always @(posedge out_sclk or posedge out_domain_rst)
        if (out_domain_rst) begin
            settling        <= 2'd3;
            marker_previous <= 1'b0;
            countdown       <= 6'd0;
            next_frame      <= 8'd0;
            next_offset     <= 2'd0;
            position        <= 5'd0;
            number          <= 8'd0;
            out_armed       <= 1'b0;
        end else begin
            if (settling != 2'd0)
                settling <= settling - 2'd1;
            marker_previous <= marker_synced;
            if (marker_seen) begin
                countdown   <= marker_delay;
                next_frame  <= marker_frame;
                next_offset <= marker_offset;
            end else if (countdown != 6'd0) begin
                countdown <= countdown - 6'd1;
            end
            if (restart) begin
                position  <= 5'd0;
                number    <= next_frame;
                out_armed <= 1'b1;
            end else if (position == 5'd19) begin
                position <= 5'd0;
                number   <= number + 8'd1;
            end else begin
                position <= position + 5'd1;
            end
        end

    // -----------------------------------------------------------------------
    // Entry readiness and margin
    // -----------------------------------------------------------------------
    // An entry is fresh when it has been written since its last visit, so a
    // frame written twice before its turn is still taken. A re-arm clears
    // every entry, and the frame number must match as well. Frames are
    // written a slot ahead.
    //
    // Only a mark seen before the check cycle counts. Word 0 is read on the
    // edge at which the first synchroniser flop takes the mark, so a write
    // first seen in the check cycle can meet that read in the same EBR cycle,
    // and its frame goes out idle instead.
    //
    // The check flag, the fresh bit and the stamp of the current entry are
    // registered in the cycle before the check. The entry cannot change
    // between the two cycles, so they equal the direct values in the check
    // cycle, the only cycle in which they are used.
    reg [7:0]  fresh;
    reg [7:0]  toggle_previous;
    reg [5:0]  now;
    reg [5:0]  stamp [0:7];
    reg        check;
    reg        fresh_current;
    reg [5:0]  stamp_current;
    reg        frame_real;
    reg        margin_check;
    reg [5:0]  margin_waited;
    reg [15:0] crc_held;
    reg [15:0] upper_held;

    wire [2:0] current    = number[2:0];
    wire [7:0] written    = toggle_synced ^ toggle_previous;
    wire [7:0] stored     = {ram_data[3:0], ram_data[19:16]};
    wire       take_entry = out_armed && fresh_current && (stored == number);
    wire       use_entry  = check ? take_entry : frame_real;
    wire [5:0] waited     = now - stamp_current;
    wire       clearing   = (settling != 2'd0) || marker_seen;

    assign late_frame = check && out_armed && !take_entry;

    integer slot;
    integer stamp_slot;

    always @(posedge out_sclk or posedge out_domain_rst)
        if (out_domain_rst) begin
            fresh           <= 8'd0;
            toggle_previous <= 8'd0;
            now             <= 6'd0;
            check           <= 1'b0;
            fresh_current   <= 1'b0;
            frame_real      <= 1'b0;
            margin_check    <= 1'b0;
            margin_toggle   <= 1'b0;
        end else begin
            now             <= now + 6'd1;
            toggle_previous <= toggle_synced;
            check           <= !restart && (position == 5'd1);
            fresh_current   <= !clearing && (written[current] || fresh[current]);
            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (clearing)
                    fresh[slot] <= 1'b0;
                else if (written[slot])
                    fresh[slot] <= 1'b1;
                else if (check && current == slot[2:0])
                    fresh[slot] <= 1'b0;
            end
            if (margin_check)
                margin_toggle <= ~margin_toggle;
            margin_check <= check && take_entry && !marker_seen;
            if (check)
                frame_real <= take_entry;
        end

    // Stamps and held words are used only under fresh, frame_real and the
    // margin toggle
    always @(posedge out_sclk) begin
        for (stamp_slot = 0; stamp_slot < 8; stamp_slot = stamp_slot + 1)
            if (written[stamp_slot])
                stamp[stamp_slot] <= now;
        stamp_current <= written[current] ? now : stamp[current];
        margin_waited <= waited;
        if (margin_check)
            margin_report <= margin_waited;
        if (position == 5'd15)
            crc_held <= ram_data[15:0];
        upper_held <= ram_data[31:16];
    end

    // -----------------------------------------------------------------------
    // Frame stream
    // -----------------------------------------------------------------------
    // Odd positions read the word for the next two nibbles, even positions
    // read word 9, whose CRC is kept at position 15. The address is that of
    // the next position.
    wire [4:0] position_next = (restart || position == 5'd19) ? 5'd0 : position + 5'd1;
    wire [2:0] current_next  = restart                ? next_frame[2:0] :
                               (position == 5'd19)    ? current + 3'd1  : current;
    wire [3:0] pair_index    = (position_next[0]) ? position_next[4:1] : 4'd9;
    wire [4:0] nibble        = position - 5'd2;

    assign ram_raddr = {current_next, pair_index};

    wire [15:0] idle_crc;

    crc16_update #(
        .WIDTH       (16),
        .STATE_SHIFT (256),
        .DATA_SHIFT  (256)
    ) idle_crc_calc (
        .state      (16'hFFFF),
        .data       ({number, 8'h40}),
        .next_state (idle_crc)
    );

    wire [15:0] crc_value = use_entry ? crc_held : idle_crc;
    reg  [3:0]  crc_nibble;
    reg  [15:0] idle_word;
    reg  [15:0] stream_word;

    always @* begin
        case (nibble[1:0])
        2'd2:    crc_nibble = crc_value[15:12];
        2'd3:    crc_nibble = crc_value[11:8];
        2'd0:    crc_nibble = crc_value[7:4];
        default: crc_nibble = crc_value[3:0];
        endcase
    end

    always @* begin
        case (nibble)
        5'd0:    idle_word = {12'd0, number[7:4]};
        5'd1:    idle_word = {12'd0, number[3:0]};
        5'd2:    idle_word = 16'h0004;
        default: idle_word = 16'h0000;
        endcase
    end

    always @* begin
        if (position == 5'd0)
            stream_word = 16'hEEEE;
        else if (position == 5'd1)
            stream_word = 16'h8421;
        else if (!use_entry)
            stream_word = idle_word;
        else if (nibble[0])
            stream_word = upper_held;
        else
            stream_word = ram_data[15:0];
        if (nibble >= 5'd14 && position > 5'd1)
            stream_word[15:12] = crc_nibble;
    end

    // -----------------------------------------------------------------------
    // Start offset
    // -----------------------------------------------------------------------
    // stream_word feeds the offset mux without a register of its own. That
    // keeps the write-to-read margin at two out cycles next to the five ECLK
    // cycles that the serialisers take.
    reg [15:0] stream_previous;
    reg [1:0]  frame_offset;

    integer lane;

    always @(posedge out_sclk or posedge out_domain_rst)
        if (out_domain_rst) begin
            stream_previous <= 16'd0;
            frame_offset    <= 2'd0;
            data            <= 16'd0;
        end else begin
            if (restart)
                frame_offset <= next_offset;
            stream_previous <= stream_word;
            for (lane = 0; lane < 4; lane = lane + 1)
                case (frame_offset)
                2'd0:    data[4*lane +: 4] <= stream_word[4*lane +: 4];
                2'd1:    data[4*lane +: 4] <= {stream_previous[4*lane],     stream_word[4*lane+3 -: 3]};
                2'd2:    data[4*lane +: 4] <= {stream_previous[4*lane +: 2], stream_word[4*lane+3 -: 2]};
                default: data[4*lane +: 4] <= {stream_previous[4*lane +: 3], stream_word[4*lane+3]};
                endcase
        end

    assign clk_pattern = 4'b1010;

    // =======================================================================
    // Register bus
    // =======================================================================
    wire       bus_hit  = bus_req && (bus_addr[23:8] == 16'h0005);
    wire [7:0] register = bus_addr[7:0];

    always @* bus_err = bus_hit && rst;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, core_slot[8]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [31:0] read_value;

    always @* begin
        case (register)
        8'h00:   read_value = {13'd0, arm_q, arm_q[1:0], arm_launch, launch_choice, arm_g,
                               armed_synced};
        8'h01:   read_value = {24'd0, margin_seen};
        8'h02:   read_value = dropped;
        8'h03:   read_value = rearms;
        8'h04:   read_value = {31'd0, launch_choice};
        8'h05:   read_value = groups_discarded;
        8'h06:   read_value = late_frames;
        default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_ack       <= 1'b0;
            bus_rdata     <= 32'd0;
            launch_choice <= 1'b0;
        end else begin
            bus_ack   <= bus_hit;
            bus_rdata <= (bus_hit && !bus_we) ? read_value : 32'd0;
            if (bus_hit && bus_we && register == 8'h04 && bus_wdata[31:1] == 31'd0)
                launch_choice <= bus_wdata[0];
        end

endmodule

`default_nettype wire
