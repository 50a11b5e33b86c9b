// ===========================================================================
// link_rx.v  Input link receiver and slot buffer
// ===========================================================================
`default_nettype none

module link_rx #(
    parameter integer CHAIN         = 0,
    parameter integer COUNTER_WIDTH = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         counter_clear,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire         resync_soon,
    input  wire         core_running,
    input  wire [2:0]   cfg_k,
    input  wire [4:0]   cfg_c,
    input  wire [8:0]   cfg_win_off,

    input  wire         sclk,
    input  wire [15:0]  data,
    output reg          phy_rst,

    output wire         rd_strobe,
    output reg          rd_present,
    output reg          rd_missing,
    output wire [255:0] rd_record,
    output reg  [287:0] rd_payload,
    input  wire         pb_active,
    input  wire [287:0] pb_payload,
    output wire         link_present,
    output wire         link_aligned,
    output wire         link_joined,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg          bus_err,
    output reg  [31:0]  bus_rdata
);

    // =======================================================================
    // Link clock domain
    // =======================================================================

    // -----------------------------------------------------------------------
    // Reset and clock watch
    // -----------------------------------------------------------------------
    // phy_rst also stops sclk, so the domain reset is asserted without a
    // clock and released on the second sclk edge.
    wire link_rst;

    sync_bit #(
        .RESET_VALUE (1)
    ) link_reset (
        .clk  (sclk),
        .arst (phy_rst),
        .d    (1'b0),
        .q    (link_rst)
    );

    reg clock_toggle;

    always @(posedge sclk or posedge link_rst)
        if (link_rst)
            clock_toggle <= 1'b0;
        else
            clock_toggle <= ~clock_toggle;

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------
    wire        resync_marker;
    wire        hunting;
    wire        adopt_now;
    reg         adopt;
    reg  [1:0]  adopt_take   [0:3];
    wire [3:0]  lane_locked;
    wire [3:0]  lane_done;
    wire [3:0]  lane_in_place;
    wire [2:0]  lane_moved   [0:3];
    wire [20:0] lane_shift   [0:3];
    wire [6:0]  lane_phase   [0:3];
    wire [71:0] lane_payload [0:3];
    wire [3:0]  lane_adopt;

    // Each lane takes the move from a copy of adopt of its own, because
    // adopt selects all 72 payload flops of every lane.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            link_copy adopt_copy (
                .clk (sclk),
                .rst (link_rst),
                .d   (adopt_now),
                .q   (lane_adopt[lane])
            );

            link_lane #(
                .SYNC_WORD   (8'hF0 | (8'h01 << lane))
            ) aligner (
                .clk         (sclk),
                .rst         (link_rst),
                .nibble      (data[4*lane+3:4*lane]),
                .hunt        (hunting),
                .cancel      (lane_adopt[lane]),
                .adopt       (lane_adopt[lane]),
                .adopt_take  (adopt_take[lane]),
                .locked      (lane_locked[lane]),
                .done        (lane_done[lane]),
                .in_place    (lane_in_place[lane]),
                .moved       (lane_moved[lane]),
                .moved_shift (lane_shift[lane]),
                .phase       (lane_phase[lane]),
                .payload     (lane_payload[lane])
            );
        end
    endgenerate

    wire all_locked = &lane_locked;

    // -----------------------------------------------------------------------
    // Boundary move at a resync
    // -----------------------------------------------------------------------
    // The sender may move its frame boundary by any number of bits at a
    // resync, so the lanes keep their lock and also hunt for the first frame
    // whose four sync words all sit at one new boundary, which keeps the
    // lane skews. A lead lane's newest report must be shown by every lane
    // within the three reports it keeps, which covers the 8 bits of
    // permitted skew.
    //
    // The comparisons and the decision are registered, and the lanes move
    // two cycles after the reports were compared, so the lane search, the
    // cross-lane comparison and the decision each have a cycle. The decision
    // uses the hunt and lock state of the cycle in which the newest report
    // was found. Every frame of the old boundary that completes from the
    // comparison to the move is discarded, and the move withdraws the
    // reports and ends the hunt. A frame that ends in the decision cycle is
    // withdrawn in the adopt cycle, one step into its checks, so the
    // decision does not reach the frame path.
    reg       hunt_seen;
    reg       hunt_compared;
    reg       hunt_decided;
    reg       locked_seen;
    reg       locked_compared;
    reg       locked_decided;
    reg [2:0] shows_now [0:3][0:3];
    reg [2:0] shows     [0:3][0:3];
    reg [3:0] agree;
    reg [1:0] entry_taken [0:3];

    integer lead, other, report;

    always @* begin
        for (lead = 0; lead < 4; lead = lead + 1)
            for (other = 0; other < 4; other = other + 1)
                for (report = 0; report < 3; report = report + 1)
                    shows_now[lead][other][report] = lane_moved[other][report]
                        && (lane_shift[other][7*report +: 7] == lane_shift[lead][6:0]);
    end

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            for (lead = 0; lead < 4; lead = lead + 1)
                for (other = 0; other < 4; other = other + 1)
                    shows[lead][other] <= 3'd0;
        end else begin
            for (lead = 0; lead < 4; lead = lead + 1)
                for (other = 0; other < 4; other = other + 1)
                    shows[lead][other] <= adopt ? 3'd0 : shows_now[lead][other];
        end

    always @* begin
        for (lead = 0; lead < 4; lead = lead + 1) begin
            agree[lead] = shows[lead][lead][0];
            for (other = 0; other < 4; other = other + 1)
                if (shows[lead][other] == 3'b000)
                    agree[lead] = 1'b0;
        end
        for (other = 0; other < 4; other = other + 1)
            entry_taken[other] = 2'd0;
        for (lead = 3; lead >= 0; lead = lead - 1)
            if (agree[lead])
                for (other = 0; other < 4; other = other + 1)
                    entry_taken[other] = shows[lead][other][0] ? 2'd0 :
                                         shows[lead][other][1] ? 2'd1 : 2'd2;
    end

    assign adopt_now = hunt_decided && locked_decided && (|agree) && !adopt;

    integer taken;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            hunt_seen       <= 1'b0;
            hunt_compared   <= 1'b0;
            hunt_decided    <= 1'b0;
            locked_seen     <= 1'b0;
            locked_compared <= 1'b0;
            locked_decided  <= 1'b0;
            adopt           <= 1'b0;
            for (taken = 0; taken < 4; taken = taken + 1)
                adopt_take[taken] <= 2'b01;
        end else begin
            hunt_seen       <= hunting;
            hunt_compared   <= hunt_seen;
            hunt_decided    <= hunt_compared;
            locked_seen     <= all_locked;
            locked_compared <= locked_seen;
            locked_decided  <= locked_compared;
            adopt           <= adopt_now;
            for (taken = 0; taken < 4; taken = taken + 1)
                adopt_take[taken] <= {entry_taken[taken] == 2'd1, entry_taken[taken] == 2'd0};
        end

    // -----------------------------------------------------------------------
    // Deskew and frame assembly
    // -----------------------------------------------------------------------
    // Each lane hands over its payload when its own frame ends. The four
    // hand-overs of one frame must fall within four cycles (12 bits of
    // skew, against 8 allowed).
    reg [287:0] frame;
    reg [63:0]  crc_terms;
    reg [3:0]   sync_found;
    wire [15:0] lane_crc [0:3];
    wire [15:0] last_lane_crc;
    reg [3:0]   pending;
    reg [1:0]   skew_cycles;
    reg         frame_end;
    reg         first_dropped;
    reg         ready_dropped;
    wire        dropping;

    wire [3:0] gathered       = pending | lane_done;
    wire       frame_complete = all_locked && (gathered == 4'hF) && !adopt;
    wire       frame_ready    = frame_end && !adopt;

    // Each lane's CRC term is taken from its payload at the hand-over and is
    // pre-shifted to its place in the 272-bit message. Lane 3 also folds in
    // the received CRC and the constant of the initial value, so a good
    // frame has four terms that XOR to zero.
    wire [15:0] crc_start_term;

    crc16_update #(
        .WIDTH       (1),
        .STATE_SHIFT (271)
    ) crc_start (
        .state      (16'hFFFF),
        .data       (1'b0),
        .next_state (crc_start_term)
    );

    genvar term;
    generate
        for (term = 0; term < 3; term = term + 1) begin : crc_lanes
            crc16_update #(
                .WIDTH      (72),
                .DATA_SHIFT (200 - 72 * term)
            ) crc_lane (
                .state      (16'h0000),
                .data       (lane_payload[term]),
                .next_state (lane_crc[term])
            );
        end
    endgenerate

    crc16_update #(
        .WIDTH      (56)
    ) crc_last_lane (
        .state      (16'h0000),
        .data       (lane_payload[3][71:16]),
        .next_state (last_lane_crc)
    );

    assign lane_crc[3] = last_lane_crc ^ crc_start_term ^ lane_payload[3][15:0];

    integer part;

    always @(posedge sclk)
        for (part = 0; part < 4; part = part + 1)
            if (lane_done[part] && !adopt) begin
                frame[287-72*part -: 72] <= lane_payload[part];
                crc_terms[16*part +: 16] <= lane_crc[part];
                sync_found[part]         <= lane_in_place[part];
            end

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            pending       <= 4'd0;
            skew_cycles   <= 2'd0;
            frame_end     <= 1'b0;
            first_dropped <= 1'b0;
            ready_dropped <= 1'b0;
        end else begin
            frame_end  <= frame_complete;

            // A frame's place in the resync drop window is taken from its
            // first lane, so lane skew does not move the window edges.
            if (pending == 4'd0)
                first_dropped <= dropping;
            ready_dropped <= (pending == 4'd0) ? dropping : first_dropped;

            if (frame_complete || !all_locked || adopt) begin
                pending     <= 4'd0;
                skew_cycles <= 2'd0;
            end else if (|gathered) begin
                if (skew_cycles == 2'd3) begin
                    pending     <= 4'd0;
                    skew_cycles <= 2'd0;
                end else begin
                    pending     <= gathered;
                    skew_cycles <= skew_cycles + 2'd1;
                end
            end
        end

    // -----------------------------------------------------------------------
    // Lane skews at alignment
    // -----------------------------------------------------------------------
    // A lane's phase is the number of bits since its sync word ended, so
    // the earliest lane has the largest phase. Phases are taken relative to
    // lane 0 with an offset of 40 bits, which keeps every difference within
    // 0 to 79 for skews far beyond the 8 bits permitted. The result is
    // stable four cycles after the lanes lock and is marked by skew_ready.
    reg [6:0]  phase_taken    [0:3];
    reg [6:0]  phase_relative [0:3];
    reg [6:0]  phase_latest;
    reg [15:0] lane_skew_bits;
    reg [2:0]  skew_stage;
    reg        skew_ready;

    wire [7:0] phase_sum      [0:3];
    wire [7:0] phase_less_80  [0:3];
    wire [7:0] phase_less_160 [0:3];
    wire [6:0] skew_value [0:3];

    // Latest phase from all six pairwise compares side by side. A lane
    // wins against a lower lane only if it is larger, so exactly one lane
    // wins, and the winner's phase is the maximum.
    reg [3:0] phase_wins;
    reg [6:0] phase_maximum;

    integer first, second;

    always @* begin
        phase_wins = 4'hF;
        for (first = 0; first < 4; first = first + 1)
            for (second = first + 1; second < 4; second = second + 1)
                if (phase_relative[first] >= phase_relative[second])
                    phase_wins[second] = 1'b0;
                else
                    phase_wins[first] = 1'b0;
        phase_maximum = 7'd0;
        for (first = 0; first < 4; first = first + 1)
            phase_maximum = phase_maximum | ({7{phase_wins[first]}} & phase_relative[first]);
    end

    genvar skew_lane;
    generate
        for (skew_lane = 0; skew_lane < 4; skew_lane = skew_lane + 1) begin : skews
            assign phase_sum[skew_lane]      = {1'b0, phase_taken[skew_lane]} + 8'd120 - {1'b0, phase_taken[0]};
            assign phase_less_80[skew_lane]  = phase_sum[skew_lane] - 8'd80;
            assign phase_less_160[skew_lane] = phase_sum[skew_lane] - 8'd160;
            assign skew_value[skew_lane] = phase_latest - phase_relative[skew_lane];
        end
    endgenerate

    integer lane_index;

    always @(posedge sclk) begin
        if (all_locked && !locked_seen)
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                phase_taken[lane_index] <= lane_phase[lane_index];
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            phase_relative[lane_index] <= (phase_sum[lane_index] >= 8'd160) ? phase_less_160[lane_index][6:0]
                                        : (phase_sum[lane_index] >= 8'd80)  ? phase_less_80[lane_index][6:0]
                                        : phase_sum[lane_index][6:0];
        phase_latest <= phase_maximum;
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            lane_skew_bits[4*lane_index +: 4] <= (skew_value[lane_index] > 7'd15) ? 4'd15
                                                : skew_value[lane_index][3:0];
    end

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            skew_stage <= 3'd0;
            skew_ready <= 1'b0;
        end else begin
            if (!all_locked)
                skew_stage <= 3'd0;
            else if (!locked_seen)
                skew_stage <= 3'd1;
            else if (skew_stage != 3'd0 && skew_stage != 3'd5)
                skew_stage <= skew_stage + 3'd1;
            skew_ready <= all_locked && (skew_stage == 3'd5);
        end

    // -----------------------------------------------------------------------
    // Frame checks
    // -----------------------------------------------------------------------
    wire [15:0]  crc_syndrome = crc_terms[15:0] ^ crc_terms[31:16] ^ crc_terms[47:32]
                              ^ crc_terms[63:48];
    wire [2:0]   frame_entry  = frame[282:280];
    wire [7:0]   frame_type   = frame[279:272];

    wire crc_ok    = (crc_syndrome == 16'd0);
    wire sync_ok   = (sync_found == 4'hF);
    wire type_ok   = (frame_type[7:1] == 7'd0);
    wire candidate = (frame_type == 8'h01);

    reg crc_failed;

    always @(posedge sclk or posedge link_rst)
        if (link_rst)
            crc_failed <= 1'b0;
        else
            crc_failed <= frame_ready && !crc_ok;

    wire crc_error = crc_failed && !adopt;

    // -----------------------------------------------------------------------
    // Resync drop window
    // -----------------------------------------------------------------------
    // The marker arrives about 170 ns before slot 0 of the new grid (B).
    // Frames whose first lane ends between B - 100 ns and B + 150 ns are
    // not written. Such a frame started more than 50 ns before slot 0, so
    // it belongs to the old grid, and its entry would become valid after
    // the resync has cleared the buffer. Earlier frames are written and
    // passed before B, because the old grid still reads them. The hunt for
    // a moved boundary runs from the marker to B + 200 ns, past the latest
    // sync word of a frame 0 that starts inside the input window.
    localparam [3:0] WAIT_CYCLES = 4'd11;
    localparam [3:0] DROP_START  = 4'd5;
    localparam [4:0] DROP_CYCLES = 5'd25;
    localparam [5:0] HUNT_CYCLES = 6'd40;

    reg [3:0] wait_count;
    reg [4:0] drop_count;
    reg [5:0] hunt_count;

    wire resync_fill = (wait_count == 4'd1);

    assign dropping = (drop_count != 5'd0);
    assign hunting  = (hunt_count != 6'd0);

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            wait_count <= 4'd0;
            drop_count <= 5'd0;
            hunt_count <= 6'd0;
        end else begin
            if (resync_marker)
                wait_count <= WAIT_CYCLES;
            else if (wait_count != 4'd0)
                wait_count <= wait_count - 4'd1;
            if (wait_count == DROP_START)
                drop_count <= DROP_CYCLES;
            else if (drop_count != 5'd0)
                drop_count <= drop_count - 5'd1;
            if (resync_marker)
                hunt_count <= HUNT_CYCLES;
            else if (adopt || !all_locked)
                hunt_count <= 6'd0;
            else if (hunt_count != 6'd0)
                hunt_count <= hunt_count - 6'd1;
        end

    // -----------------------------------------------------------------------
    // Checked frame
    // -----------------------------------------------------------------------
    reg checked_type_ok;
    reg checked_candidate;

    always @(posedge sclk)
        if (frame_ready) begin
            checked_type_ok   <= type_ok;
            checked_candidate <= candidate;
        end

    // -----------------------------------------------------------------------
    // Slot buffer write
    // -----------------------------------------------------------------------
    // A frame goes to entry slot mod 8. Entries skipped on the way are
    // written first as empty, so the write pointer passes only entries that
    // hold a frame of the current run. Frames with a bad CRC are not written
    // because their slot number cannot be trusted, and neither are frames
    // with a sync word out of place. A resync fills up to
    // entry 0 inside the drop window, so frame 0 of the new grid needs no
    // fill and keeps its margin. The fill waits for a frame still in
    // assembly, so that frame is never pushed past the resync by the fill.
    //
    // The buffer write and the published pointer are registered once more,
    // because the write enable fans out to every buffer column. The write
    // sequence starts straight from the checks to keep the latency.
    reg        writing;
    reg        prefill;
    reg  [2:0] target;
    wire [2:0] write_pointer;
    wire [2:0] write_gray;

    wire write_real   = writing && !adopt && (write_pointer == target);
    wire frame_busy   = (|gathered) || frame_ready || writing;
    wire write_filler = prefill && !frame_busy && (write_pointer != 3'd0);
    wire write_enable = (writing && !adopt) || write_filler;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            writing <= 1'b0;
            prefill <= 1'b0;
            target  <= 3'd0;
        end else begin
            if (adopt) begin
                writing <= 1'b0;
            end else if (frame_ready && crc_ok && sync_ok && !ready_dropped) begin
                writing <= 1'b1;
                target  <= frame_entry;
            end else if (write_real) begin
                writing <= 1'b0;
            end
            if (resync_fill)
                prefill <= 1'b1;
            else if (!frame_busy && write_pointer == 3'd0)
                prefill <= 1'b0;
        end

    gray_counter #(
        .WIDTH (3)
    ) write_count (
        .clk    (sclk),
        .rst    (link_rst),
        .enable (write_enable),
        .binary (write_pointer),
        .gray   (write_gray)
    );

    // The core reads an entry only after the pointer has passed it, and in
    // normal traffic the link writes it again eight frames later. A jump
    // back in the sender's slot numbers can fill an entry that is still
    // waiting to be read.
    reg       store;
    reg [2:0] store_entry;
    reg       store_real;
    reg [2:0] published_gray;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            store          <= 1'b0;
            store_entry    <= 3'd0;
            store_real     <= 1'b0;
            published_gray <= 3'd0;
        end else begin
            store          <= write_enable;
            store_entry    <= write_pointer;
            store_real     <= write_real;
            published_gray <= write_gray;
        end

    // Entry flags above the payload: written frame, type 0x00 or 0x01,
    // candidate. Entries skipped by a write or a fill have no written flag.
    //
    // The buffer is kept in four column groups, and the core reads each
    // group with a copy of the entry of its own, because one address
    // register cannot reach all 73 RAMs in a core cycle. Group 3 holds the
    // flags and the slot number.
    wire [290:0] write_word = {store_real, checked_type_ok, checked_candidate, frame};
    wire [290:0] read_word;
    wire [2:0]   buffer_entry [0:3];

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : buffer_groups
            localparam integer LOW  = 72 * group;
            localparam integer BITS = (group == 3) ? 75 : 72;

            (* ram_style = "distributed" *)
            reg [BITS-1:0] columns [0:7];

            integer initial_entry;

            initial
                for (initial_entry = 0; initial_entry < 8; initial_entry = initial_entry + 1)
                    columns[initial_entry] = {BITS{1'b0}};

            always @(posedge sclk)
                if (store)
                    columns[store_entry] <= write_word[LOW +: BITS];

            assign read_word[LOW +: BITS] = columns[buffer_entry[group]];
        end
    endgenerate

    // =======================================================================
    // Core clock domain
    // =======================================================================

    // -----------------------------------------------------------------------
    // Crossings
    // -----------------------------------------------------------------------
    wire       clock_synced;
    wire       aligned_synced;
    wire [2:0] pointer_gray_synced;
    wire [2:0] pointer_synced;
    wire       crc_event;
    wire       skew_synced;
    wire [15:0] skew_bits_synced;

    sync_bit #(
        .WIDTH (6)
    ) status_sync (
        .clk  (clk),
        .arst (rst),
        .d    ({clock_toggle, all_locked, published_gray, skew_ready}),
        .q    ({clock_synced, aligned_synced, pointer_gray_synced, skew_synced})
    );

    // The skews are held from four sclk cycles before skew_ready rises, so
    // they are settled when the core sees it.
    sync_bit #(
        .WIDTH (16)
    ) skew_sync (
        .clk  (clk),
        .arst (rst),
        .d    (lane_skew_bits),
        .q    (skew_bits_synced)
    );

    gray_to_binary #(
        .WIDTH (3)
    ) pointer_decode (
        .gray   (pointer_gray_synced),
        .binary (pointer_synced)
    );

    event_sync crc_crossing (
        .source_clk   (sclk),
        .source_rst   (link_rst),
        .source_event (crc_error),
        .dest_clk     (clk),
        .dest_rst     (rst),
        .dest_event   (crc_event)
    );

    event_sync resync_crossing (
        .source_clk   (clk),
        .source_rst   (rst),
        .source_event (resync_soon),
        .dest_clk     (sclk),
        .dest_rst     (link_rst),
        .dest_event   (resync_marker)
    );

    // -----------------------------------------------------------------------
    // Loss and return of the link clock
    // -----------------------------------------------------------------------
    // sclk stops while phy_rst is held, so the return of the clock is found
    // by releasing phy_rst for a probe window every HOLD_CYCLES.
    localparam [1:0] HOLD  = 2'd0;
    localparam [1:0] PROBE = 2'd1;
    localparam [1:0] RUN   = 2'd2;

    localparam [7:0] HOLD_CYCLES  = 8'd127;
    localparam [7:0] PROBE_START  = 8'd32;
    localparam [7:0] PROBE_CYCLES = 8'd96;

    reg  [1:0] link_state;
    reg  [7:0] state_timer;
    reg  [4:0] quiet;
    reg        clock_previous;

    wire clock_tick = clock_synced ^ clock_previous;
    wire clock_gone = (quiet == 5'd16);

    always @(posedge clk or posedge rst)
        if (rst) begin
            link_state     <= HOLD;
            state_timer    <= 8'd0;
            quiet          <= 5'd0;
            clock_previous <= 1'b0;
            phy_rst        <= 1'b1;
        end else begin
            clock_previous <= clock_synced;
            if (clock_tick)
                quiet <= 5'd0;
            else if (!clock_gone)
                quiet <= quiet + 5'd1;
            state_timer <= state_timer + 8'd1;
            case (link_state)
            HOLD:
                if (state_timer == HOLD_CYCLES) begin
                    link_state  <= PROBE;
                    state_timer <= 8'd0;
                    quiet       <= 5'd0;
                    phy_rst     <= 1'b0;
                end
            PROBE:
                if (state_timer >= PROBE_START && clock_gone) begin
                    link_state  <= HOLD;
                    state_timer <= 8'd0;
                    phy_rst     <= 1'b1;
                end else if (state_timer == PROBE_CYCLES) begin
                    link_state  <= RUN;
                end
            default:
                if (clock_gone) begin
                    link_state  <= HOLD;
                    state_timer <= 8'd0;
                    phy_rst     <= 1'b1;
                end
            endcase
        end

    wire running = (link_state == RUN);
    wire link_up = running && aligned_synced;

    // -----------------------------------------------------------------------
    // Entry valid bits
    // -----------------------------------------------------------------------
    reg  [2:0] read_pointer;
    reg  [7:0] valid;
    reg  [7:0] stamp [0:7];
    reg  [7:0] now;

    wire       pass     = running && (read_pointer != pointer_synced);

    // The read is decoded a cycle ahead, because cfg_c comes from the slot
    // timer across the die. Only a resync breaks the count of core_cycle,
    // and the timer loads the new cfg_c in the resync cycle itself, so a
    // read there (C = 0) is decoded from cfg_c directly. While the timer
    // waits for its first grid it holds cycle 0 with the reset C of 12, so
    // no read falls due.
    reg  last_cycle;
    reg  read_due;

    // Cycle 23 follows cycle 22 unless resync is high
    wire       slot_ending     = last_cycle && !resync;
    wire [4:0] cycle_following = slot_ending ? 5'd0 : core_cycle + 5'd1;

    always @(posedge clk) begin
        last_cycle <= (core_cycle == 5'd22);
        read_due   <= (cycle_following == cfg_c);
    end

    wire read_now = resync ? (cfg_c == 5'd0) : read_due;

    // The entry and the slot number it must carry are registered from the
    // slot of the next cycle, because they drive every column of the slot
    // buffer and the read checks. They are wrong only in the resync cycle,
    // whose read finds every entry cleared. A read there (C = 0) is missing
    // either way, but its rd_payload comes from another stale entry than
    // (0 - K) mod 8.
    wire [7:0] slot_ahead = slot_ending ? core_slot[7:0] + 8'd1 : core_slot[7:0];

    // The entry is worked out in gates, because a carry chain for three
    // bits and its routing are slower than two LUT levels. The valid bits
    // take a one-hot copy of it.
    wire [2:0] low_ahead  = {core_slot[2] ^ (slot_ending && core_slot[1] && core_slot[0]),
                             core_slot[1] ^ (slot_ending && core_slot[0]),
                             core_slot[0] ^ slot_ending};
    wire [1:0] borrow     = {(!low_ahead[1] && cfg_k[1]) || (!(low_ahead[1] ^ cfg_k[1]) && !low_ahead[0] && cfg_k[0]),
                             !low_ahead[0] && cfg_k[0]};
    wire [2:0] entry_ahead = low_ahead ^ cfg_k ^ {borrow, 1'b0};

    reg  [2:0] read_entry;
    reg  [7:0] entry_select;
    reg  [7:0] expected_number;

    always @(posedge clk) begin
        read_entry      <= entry_ahead;
        entry_select    <= 8'd1 << entry_ahead;
        expected_number <= slot_ahead - {5'd0, cfg_k};
    end

    assign buffer_entry[3] = read_entry;

    generate
        for (group = 0; group < 3; group = group + 1) begin : entry_copies
            fit_tap #(
                .WIDTH (3)
            ) entry_copy (
                .clk (clk),
                .d   (entry_ahead),
                .q   (buffer_entry[group])
            );
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_pointer <= 3'd0;
            valid        <= 8'd0;
            now          <= 8'd0;
        end else begin
            now <= now + 8'd1;
            if (!running)
                read_pointer <= pointer_synced;
            else if (pass)
                read_pointer <= read_pointer + 3'd1;
            if (!link_up || resync) begin
                valid <= 8'd0;
            end else begin
                if (read_due)
                    valid <= valid & ~entry_select;
                if (pass)
                    valid[read_pointer] <= 1'b1;
            end
        end

    always @(posedge clk)
        if (pass)
            stamp[read_pointer] <= now;

    // -----------------------------------------------------------------------
    // Read
    // -----------------------------------------------------------------------
    // Cycle C reads the entry, cycle C + 1 judges it and rd_strobe is high
    // in cycle C + 2, which is cycle 0 or 1 of the next slot for C = 22 or
    // 23. A read in the resync cycle finds every entry cleared, and a read
    // whose judgement or strobe falls in the resync cycle is withdrawn with
    // the rest of the pipeline.
    //
    // In playback the entry comes from pb_payload. Its CRC is run over all
    // 288 bits, received CRC included, so a good entry leaves zero, and the
    // judgement only tests the registered syndrome. One XOR row per bit is
    // shallower than the sum of four lane terms. Read slot 0 of a grid is
    // missing in playback because its entry is fetched during slot -1,
    // before the resync sets K.
    wire [15:0]  playback_syndrome;

    crc16_update #(
        .WIDTH      (288)
    ) playback_check (
        .state      (16'hFFFF),
        .data       (pb_payload),
        .next_state (playback_syndrome)
    );

    reg        grid_start;
    reg        joined;
    reg        judging;
    reg        strobe_pending;
    reg        playback_read;
    reg        playback_clean;
    reg        live_written;
    reg        live_read;
    reg        live_in_sector;
    reg        read_candidate;
    reg        read_type_ok;
    reg        read_sector_ok;
    reg [15:0] read_syndrome;
    reg [8:0]  read_slot;
    reg [7:0]  read_margin;
    reg        live_clean;
    reg        live_fits;
    reg [8:0]  join_slot;
    reg [8:0]  window_from_read;
    reg [8:0]  window_from_join;

    // The fields of the judgement hold every check that needs neither the
    // CRC of a played-back entry nor the join state. A played-back entry's
    // slot number is tested in the read cycle. A live entry's slot number
    // is tested apart from its other checks (live_fits), because the live
    // fields already follow the slot buffer read.
    wire [7:0] playback_type  = pb_payload[279:272];
    wire       type_ok_now    = pb_active ? (playback_type[7:1] == 7'd0) : read_word[289];
    wire       sector_ok_now  = pb_active ? (playback_type != 8'h01) || (pb_payload[259] == CHAIN[0])
                                          : !read_word[288] || (read_word[259] == CHAIN[0]);
    wire       playback_now   = pb_active && !resync && !grid_start
                                && (pb_payload[287:280] == expected_number);
    wire       live_valid_now = !resync && running && (|(valid & entry_select));
    wire       live_clean_now = live_valid_now && read_word[290] && read_word[289];

    // The read fields are taken in every cycle and used only in the cycle
    // after a read, so read_now enables nothing but judging and the payload.
    // rd_payload is loaded at C + 1 from its copies, one cycle before the
    // strobe, to keep read_now off its 288 enables. The live and the
    // played-back payload are both registered and picked at the load, to
    // keep pb_active off 288 selects in the read cycle.
    reg [287:0] read_live;
    reg [287:0] read_played;

    always @(posedge clk or posedge rst)
        if (rst) begin
            grid_start <= 1'b0;
            judging    <= 1'b0;
        end else begin
            if (resync)
                grid_start <= 1'b1;
            else if (slot_ending)
                grid_start <= 1'b0;
            judging <= read_now;
        end

    always @(posedge clk) begin
        playback_read   <= playback_now;
        playback_clean  <= playback_now && type_ok_now && sector_ok_now;
        live_written    <= !pb_active && live_valid_now && read_word[290];
        live_read       <= !pb_active && live_clean_now;
        live_in_sector  <= !pb_active && live_clean_now && sector_ok_now;
        live_clean      <= live_clean_now;
        live_fits       <= (read_word[287:280] == expected_number);
        read_candidate  <= pb_active ? (playback_type == 8'h01) : read_word[288];
        read_type_ok    <= type_ok_now;
        read_sector_ok  <= sector_ok_now;
        window_from_read <= core_slot - cfg_win_off;
        window_from_join <= join_slot - cfg_win_off;
        read_syndrome   <= playback_syndrome;
        read_live       <= read_word[287:0];
        read_played     <= pb_payload;
        read_slot       <= core_slot;
        read_margin     <= now - stamp[read_entry];
    end

    // Each quarter of rd_payload is loaded by a copy of judging and picks
    // its source by a copy of pb_active, because one flop cannot reach all
    // 288 enables or selects in a cycle.
    wire [3:0] payload_load;
    wire [3:0] payload_played;

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : payload_loads
            link_copy load_copy (
                .clk (clk),
                .rst (rst),
                .d   (read_now),
                .q   (payload_load[quarter])
            );

            fit_tap source_copy (
                .clk (clk),
                .d   (pb_active),
                .q   (payload_played[quarter])
            );

            always @(posedge clk)
                if (payload_load[quarter])
                    rd_payload[72*quarter +: 72] <= payload_played[quarter] ? read_played[72*quarter +: 72]
                                                                            : read_live[72*quarter +: 72];
        end
    endgenerate

    assign rd_record = rd_payload[271:16];

    // The window ages are against the read slot and against J. Only a
    // live entry is tested.
    wire [8:0] age_from_read   = read_live[271:263] - window_from_read;
    wire [8:0] age_from_join   = read_live[271:263] - window_from_join;
    wire       read_window_new = !age_from_read[8];
    wire       read_window_old = !age_from_join[8];

    wire playback_crc_ok = (read_syndrome == 16'd0);
    wire judge           = judging && !resync;

    // -----------------------------------------------------------------------
    // Join
    // -----------------------------------------------------------------------
    // The live entry is judged apart from the played-back one, so the live
    // link can join beneath playback. The read that brings the fresh count
    // to eight is J, and it is used. From J for eight reads a candidate is
    // used only if its event window opened at or after J, so no event is
    // reported with part of its candidates. Playback counts as joined and
    // skips the window test.
    //
    // A live read that fits is fresh, so the use of the read at J needs
    // only the count. The fresh test is registered and the count and the
    // join follow with the strobe, a cycle after the judgement, to keep the
    // slot number compare off the join registers.
    reg       live_fresh;
    reg [8:0] judged_slot;
    reg [2:0] fresh_count;
    reg [2:0] guard_reads;

    always @(posedge clk) begin
        live_fresh  <= live_clean && live_fits;
        judged_slot <= read_slot;
    end

    wire join_armed = !joined && (fresh_count == 3'd7);

    wire guarded   = join_armed || (guard_reads != 3'd0);
    wire window_ok = !guarded || (join_armed ? read_window_new : read_window_old);

    wire join_now  = link_up && rd_strobe && join_armed && live_fresh;

    always @(posedge clk or posedge rst)
        if (rst) begin
            joined      <= 1'b0;
            fresh_count <= 3'd0;
            join_slot   <= 9'd0;
            guard_reads <= 3'd0;
        end else if (!link_up) begin
            joined      <= 1'b0;
            fresh_count <= 3'd0;
            guard_reads <= 3'd0;
        end else begin
            if (resync || joined)
                fresh_count <= 3'd0;
            else if (rd_strobe)
                fresh_count <= live_fresh ? fresh_count + 3'd1 : 3'd0;
            if (resync) begin
                guard_reads <= 3'd0;
            end else if (join_now) begin
                joined      <= 1'b1;
                join_slot   <= judged_slot;
                guard_reads <= 3'd7;
            end else if (judge && guard_reads != 3'd0) begin
                guard_reads <= guard_reads - 3'd1;
            end
        end

    // Read results are counted with the strobe, so a read withdrawn by a
    // resync is not counted. Only the first failed check of a read counts,
    // in the order slot number, CRC, type and sector. A live entry was
    // written only with a good CRC and its sector counts only once joined.
    reg read_crc_failed;
    reg read_type_failed;
    reg read_sector_failed;
    reg read_dropped;

    // Each result is a playback term, which ends in the CRC zero test, or a
    // live term, which ends in the join and window tests. The two meet only
    // in the last gate.
    wire join_ready  = joined || (fresh_count == 3'd7);
    wire live_hit    = live_fits && live_read && join_ready;
    wire live_good   = live_fits && live_in_sector && join_ready && (!read_candidate || window_ok);
    wire use_record  = playback_clean && playback_crc_ok || live_good;

    wire type_fits   = playback_read && playback_crc_ok || live_fits && live_written;
    wire sector_fits = playback_read && read_type_ok && playback_crc_ok || live_hit;

    always @(posedge clk or posedge rst)
        if (rst) begin
            strobe_pending <= 1'b0;
            rd_present     <= 1'b0;
            rd_missing     <= 1'b0;
        end else begin
            strobe_pending <= judge;
            if (judge) begin
                rd_present <= use_record && read_candidate;
                rd_missing <= !use_record;
            end
        end

    always @(posedge clk)
        if (judge) begin
            read_crc_failed    <= playback_read && !playback_crc_ok;
            read_type_failed   <= type_fits && !read_type_ok;
            read_sector_failed <= sector_fits && !read_sector_ok;
            read_dropped       <= live_fits && live_in_sector && join_ready && read_candidate && !window_ok;
        end

    assign rd_strobe    = strobe_pending && !resync;
    assign link_present = running;
    assign link_aligned = link_up;
    assign link_joined  = joined || pb_active;

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    // While the link is in playback its error counters count the checks of
    // the played-back entries and ignore the live frames.
    wire live_events = running && !pb_active;

    wire crc_increment     = (live_events && crc_event) || (rd_strobe && read_crc_failed);
    wire type_increment    = rd_strobe && read_type_failed;
    wire sector_increment  = rd_strobe && read_sector_failed;
    wire dropped_increment = rd_strobe && read_dropped;

    // core_running comes from the register block across the die, so each
    // receiver takes it into a flop of its own and delays the missing
    // strobe to match. A missing slot counts when the core runs in its
    // strobe cycle.
    reg running_copy;
    reg missing_strobe;

    always @(posedge clk or posedge rst)
        if (rst) begin
            running_copy   <= 1'b0;
            missing_strobe <= 1'b0;
        end else begin
            running_copy   <= core_running;
            missing_strobe <= rd_strobe && rd_missing;
        end

    wire missing_increment = missing_strobe && running_copy;

    reg was_up;

    always @(posedge clk or posedge rst)
        if (rst)
            was_up <= 1'b0;
        else
            was_up <= link_up;

    wire [COUNTER_WIDTH-1:0] crc_count;
    wire [COUNTER_WIDTH-1:0] type_count;
    wire [COUNTER_WIDTH-1:0] sector_count;
    wire [COUNTER_WIDTH-1:0] missing_count;
    wire [COUNTER_WIDTH-1:0] loss_count;
    wire [COUNTER_WIDTH-1:0] join_count;
    wire [COUNTER_WIDTH-1:0] dropped_count;

    // The counters see their events and the clear one cycle late, in their
    // own order, because the saturation test and the increment meet at the
    // enable of every count bit. The register read is a cycle later too.
    reg [6:0] events_held;
    reg       clear_held;

    always @(posedge clk or posedge rst)
        if (rst) begin
            events_held <= 7'd0;
            clear_held  <= 1'b0;
        end else begin
            events_held <= {dropped_increment, join_now, was_up && !link_up, missing_increment,
                            sector_increment, type_increment, crc_increment};
            clear_held  <= counter_clear;
        end

    sat_counter #(.WIDTH(COUNTER_WIDTH)) crc_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[0]), .count (crc_count)
    );

    sat_counter #(.WIDTH(COUNTER_WIDTH)) type_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[1]), .count (type_count)
    );

    sat_counter #(.WIDTH(COUNTER_WIDTH)) sector_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[2]), .count (sector_count)
    );

    sat_counter #(.WIDTH(COUNTER_WIDTH)) missing_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[3]), .count (missing_count)
    );

    sat_counter #(.WIDTH(COUNTER_WIDTH)) loss_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[4]), .count (loss_count)
    );

    sat_counter #(.WIDTH(COUNTER_WIDTH)) join_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[5]), .count (join_count)
    );

    sat_counter #(.WIDTH(COUNTER_WIDTH)) dropped_counter (
        .clk (clk), .rst (rst), .clear (clear_held), .increment (events_held[6]), .count (dropped_count)
    );

    // -----------------------------------------------------------------------
    // Margin and lane skews
    // -----------------------------------------------------------------------
    // The minimum is kept a cycle late, like the counters, so the compare
    // does not follow the judgement in one cycle.
    reg [7:0]  margin_minimum;
    reg        margin_restart;
    reg        margin_taken;
    reg [7:0]  margin_value;
    reg        was_running;
    reg        skew_seen;
    reg [15:0] lane_skews;

    always @(posedge clk)
        margin_value <= read_margin;

    always @(posedge clk or posedge rst)
        if (rst) begin
            margin_minimum <= 8'hFF;
            margin_restart <= 1'b0;
            margin_taken   <= 1'b0;
            was_running    <= 1'b0;
            skew_seen      <= 1'b0;
            lane_skews     <= 16'd0;
        end else begin
            was_running    <= running;
            margin_restart <= counter_clear || (running && !was_running);
            margin_taken   <= judge && live_fits && live_read && joined;
            if (margin_restart)
                margin_minimum <= 8'hFF;
            else if (margin_taken && margin_value < margin_minimum)
                margin_minimum <= margin_value;
            skew_seen <= skew_synced;
            if (skew_synced && !skew_seen)
                lane_skews <= skew_bits_synced;
        end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    localparam [15:0] REGION = (CHAIN == 0) ? 16'h0001 : 16'h0002;

    wire       bus_hit  = bus_req && (bus_addr[23:8] == REGION);
    wire [7:0] register = bus_addr[7:0];

    always @* bus_err = bus_hit && rst;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, bus_wdata, age_from_read[7:0], age_from_join[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // A read is decoded in the request cycle and answered two cycles after
    // it. The counters and the margin run a cycle late and the other
    // registers are read from copies of the cycle before, so a read returns
    // the state of its request cycle.
    reg        answer_pending;
    reg        read_request;
    reg [10:0] read_select;
    reg [2:0]  status_held;
    reg [8:0]  join_slot_held;
    reg [15:0] skews_held;

    always @(posedge clk) begin
        status_held    <= {link_joined, link_aligned, link_present};
        join_slot_held <= join_slot;
        skews_held     <= lane_skews;
    end

    // The register select is decoded from the address alone and the hit
    // gates the answer, so the region compare and the register decode run
    // side by side.
    integer decoded;

    always @(posedge clk or posedge rst)
        if (rst) begin
            answer_pending <= 1'b0;
            read_request   <= 1'b0;
            read_select    <= 11'd0;
        end else begin
            answer_pending <= bus_hit;
            read_request   <= bus_hit && !bus_we;
            for (decoded = 0; decoded < 11; decoded = decoded + 1)
                read_select[decoded] <= (register == decoded[7:0]);
        end

    // Counters narrower than 32 bits, as in some testbenches, read
    // zero-extended.
    wire [31:0] register_value [0:10];

    /* verilator lint_off WIDTHEXPAND */
    assign register_value[0]  = {29'd0, status_held};
    assign register_value[1]  = crc_count;
    assign register_value[2]  = type_count;
    assign register_value[3]  = sector_count;
    assign register_value[4]  = missing_count;
    assign register_value[5]  = {24'd0, margin_minimum};
    assign register_value[6]  = loss_count;
    assign register_value[7]  = join_count;
    assign register_value[8]  = {23'd0, join_slot_held};
    assign register_value[9]  = dropped_count;
    assign register_value[10] = {16'd0, skews_held};
    /* verilator lint_on WIDTHEXPAND */

    reg [31:0] read_value;

    integer selected;

    always @* begin
        read_value = 32'd0;
        for (selected = 0; selected < 11; selected = selected + 1)
            read_value = read_value | ({32{read_select[selected]}} & register_value[selected]);
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_ack   <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            bus_ack   <= answer_pending;
            bus_rdata <= read_request ? read_value : 32'd0;
        end

endmodule

`default_nettype wire
