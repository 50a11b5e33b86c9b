// ===========================================================================
// link_rx.v  Input link receiver and slot buffer
// ===========================================================================
`default_nettype none

module link_rx #(
    parameter integer CHAIN = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire         resync_soon,
    input  wire [2:0]   cfg_k,
    input  wire [4:0]   cfg_c,
    input  wire [8:0]   cfg_win_off,

    input  wire         sclk,
    input  wire [15:0]  data,
    output reg          phy_rst,

    output reg          rd_strobe,
    output reg          rd_present,
    output reg          rd_missing,
    output reg  [255:0] rd_record,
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
    reg  [1:0]  adopt_entry  [0:3];
    wire [3:0]  lane_locked;
    wire [3:0]  lane_done;
    wire [2:0]  lane_moved   [0:3];
    wire [20:0] lane_shift   [0:3];
    wire [71:0] lane_payload [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            link_lane #(
                .SYNC_WORD   (8'hF0 | (8'h01 << lane))
            ) aligner (
                .clk         (sclk),
                .rst         (link_rst),
                .nibble      (data[4*lane+3:4*lane]),
                .hunt        (hunting),
                .cancel      (adopt),
                .adopt       (adopt),
                .adopt_entry (adopt_entry[lane]),
                .locked      (lane_locked[lane]),
                .done        (lane_done[lane]),
                .moved       (lane_moved[lane]),
                .moved_shift (lane_shift[lane]),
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
    // The decision is registered and the lanes move one cycle later, to
    // keep the lane search apart from the cross-lane comparison. The adopt
    // cycle withdraws the reports, ends the hunt and discards any frame of
    // the old boundary that completed after the decision.
    reg       hunt_seen;
    reg       locked_seen;
    reg [2:0] shows [0:3][0:3];
    reg [3:0] agree;
    reg [1:0] entry_taken [0:3];

    integer lead, other, report;

    always @* begin
        for (lead = 0; lead < 4; lead = lead + 1)
            for (other = 0; other < 4; other = other + 1)
                for (report = 0; report < 3; report = report + 1)
                    shows[lead][other][report] = lane_moved[other][report]
                        && (lane_shift[other][7*report +: 7] == lane_shift[lead][6:0]);
        for (lead = 0; lead < 4; lead = lead + 1) begin
            agree[lead] = lane_moved[lead][0];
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

    assign adopt_now = hunt_seen && locked_seen && (|agree) && !adopt;

    integer taken;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            hunt_seen   <= 1'b0;
            locked_seen <= 1'b0;
            adopt       <= 1'b0;
            for (taken = 0; taken < 4; taken = taken + 1)
                adopt_entry[taken] <= 2'd0;
        end else begin
            hunt_seen   <= hunting;
            locked_seen <= all_locked;
            adopt       <= adopt_now;
            for (taken = 0; taken < 4; taken = taken + 1)
                adopt_entry[taken] <= entry_taken[taken];
        end

    // -----------------------------------------------------------------------
    // Deskew and frame assembly
    // -----------------------------------------------------------------------
    // Each lane hands over its payload when its own frame ends. The four
    // hand-overs of one frame must fall within four cycles (12 bits of
    // skew, against 8 allowed).
    reg [287:0] frame;
    reg [63:0]  crc_terms;
    wire [15:0] lane_crc [0:3];
    reg [3:0]   pending;
    reg [1:0]   skew_cycles;
    reg         frame_end;
    reg         skew_error;
    reg         first_dropped;
    reg         ready_dropped;
    wire        dropping;

    wire [3:0] gathered       = pending | lane_done;
    wire       frame_complete = all_locked && (gathered == 4'hF) && !adopt;
    wire       frame_ready    = frame_end && !adopt;

    // Each lane's CRC term is taken from its payload at the hand-over and is
    // pre-shifted to its place in the 272-bit message, so the four terms
    // and the constant from the initial value are simply XORed.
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
        .next_state (lane_crc[3])
    );

    integer part;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            frame         <= 288'd0;
            crc_terms     <= 64'd0;
            pending       <= 4'd0;
            skew_cycles   <= 2'd0;
            frame_end     <= 1'b0;
            skew_error    <= 1'b0;
            first_dropped <= 1'b0;
            ready_dropped <= 1'b0;
        end else begin
            for (part = 0; part < 4; part = part + 1)
                if (lane_done[part]) begin
                    frame[287-72*part -: 72] <= lane_payload[part];
                    crc_terms[16*part +: 16] <= lane_crc[part];
                end
            frame_end   <= frame_complete;
            skew_error  <= 1'b0;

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
                    skew_error  <= 1'b1;
                end else begin
                    pending     <= gathered;
                    skew_cycles <= skew_cycles + 2'd1;
                end
            end
        end

    // -----------------------------------------------------------------------
    // Frame checks
    // -----------------------------------------------------------------------
    wire [15:0] crc_start_term;

    crc16_update #(
        .WIDTH       (1),
        .STATE_SHIFT (271)
    ) crc_start (
        .state      (16'hFFFF),
        .data       (1'b0),
        .next_state (crc_start_term)
    );

    wire [15:0]  crc_computed = crc_terms[15:0] ^ crc_terms[31:16] ^ crc_terms[47:32]
                              ^ crc_terms[63:48] ^ crc_start_term;
    wire [7:0]   frame_slot   = frame[287:280];
    wire [7:0]   frame_type   = frame[279:272];

    wire crc_ok     = (crc_computed == frame[15:0]);
    wire type_ok    = (frame_type[7:1] == 7'd0);
    wire candidate  = (frame_type == 8'h01);
    wire sector_ok  = !candidate || (frame[259] == CHAIN[0]);

    wire crc_error    = frame_ready && !crc_ok;
    wire type_error   = frame_ready && crc_ok && !type_ok;
    wire sector_error = frame_ready && crc_ok && type_ok && !sector_ok;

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
    reg       checked;
    reg       checked_crc_ok;
    reg       checked_good;
    reg       checked_candidate;
    reg       checked_continuous;
    reg       checked_drop;
    reg [7:0] checked_slot;
    reg [7:0] last_slot;
    reg       have_last;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            checked            <= 1'b0;
            checked_crc_ok     <= 1'b0;
            checked_good       <= 1'b0;
            checked_candidate  <= 1'b0;
            checked_continuous <= 1'b0;
            checked_drop       <= 1'b0;
            checked_slot       <= 8'd0;
            last_slot          <= 8'd0;
            have_last          <= 1'b0;
        end else begin
            checked <= frame_ready;
            if (frame_ready) begin
                checked_crc_ok     <= crc_ok;
                checked_good       <= crc_ok && type_ok && sector_ok;
                checked_candidate  <= candidate;
                checked_continuous <= have_last && (frame_slot == last_slot + 8'd1);
                checked_drop       <= ready_dropped;
                checked_slot       <= frame_slot;
                if (crc_ok) begin
                    last_slot <= frame_slot;
                    have_last <= 1'b1;
                end
            end
        end

    // -----------------------------------------------------------------------
    // Slot buffer write
    // -----------------------------------------------------------------------
    // A frame goes to entry slot mod 8. Entries skipped on the way are
    // written first as empty, so the write pointer passes only entries that
    // hold a frame of the current run. Frames with a bad CRC are not written
    // because their slot number cannot be trusted. A resync fills up to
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

    wire write_real   = writing && (write_pointer == target);
    wire frame_busy   = (|gathered) || frame_ready || writing;
    wire write_filler = prefill && !frame_busy && (write_pointer != 3'd0);
    wire write_enable = writing || write_filler;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            writing <= 1'b0;
            prefill <= 1'b0;
            target  <= 3'd0;
        end else begin
            if (frame_ready && crc_ok && !ready_dropped) begin
                writing <= 1'b1;
                target  <= frame_slot[2:0];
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

    (* ram_style = "distributed" *)
    reg  [265:0] slot_buffer [0:7];
    wire [265:0] write_word = {checked_slot, checked_good && store_real, checked_candidate,
                               frame[271:16]};

    integer initial_entry;

    initial
        for (initial_entry = 0; initial_entry < 8; initial_entry = initial_entry + 1)
            slot_buffer[initial_entry] = 266'd0;

    always @(posedge sclk)
        if (store)
            slot_buffer[store_entry] <= write_word;

    // -----------------------------------------------------------------------
    // Fresh frame count
    // -----------------------------------------------------------------------
    reg [3:0] fresh_count;
    reg       fresh_full;
    reg       ready;

    always @(posedge sclk or posedge link_rst)
        if (link_rst) begin
            fresh_count <= 4'd0;
            fresh_full  <= 1'b0;
            ready       <= 1'b0;
        end else begin
            if (!all_locked || skew_error || (checked && (!checked_crc_ok || checked_drop)))
                fresh_count <= 4'd0;
            else if (store_real)
                fresh_count <= !checked_continuous ? 4'd1 :
                               (fresh_count == 4'd8) ? 4'd8 : fresh_count + 4'd1;
            fresh_full <= (fresh_count == 4'd8);
            ready      <= fresh_full;
        end

    // =======================================================================
    // Core clock domain
    // =======================================================================

    // -----------------------------------------------------------------------
    // Crossings
    // -----------------------------------------------------------------------
    wire       clock_synced;
    wire       aligned_synced;
    wire       ready_synced;
    wire [2:0] pointer_gray_synced;
    wire [2:0] pointer_synced;
    wire       crc_event;
    wire       type_event;
    wire       sector_event;

    sync_bit #(
        .WIDTH (6)
    ) status_sync (
        .clk  (clk),
        .arst (rst),
        .d    ({clock_toggle, all_locked, ready, published_gray}),
        .q    ({clock_synced, aligned_synced, ready_synced, pointer_gray_synced})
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

    event_sync type_crossing (
        .source_clk   (sclk),
        .source_rst   (link_rst),
        .source_event (type_error),
        .dest_clk     (clk),
        .dest_rst     (rst),
        .dest_event   (type_event)
    );

    event_sync sector_crossing (
        .source_clk   (sclk),
        .source_rst   (link_rst),
        .source_event (sector_error),
        .dest_clk     (clk),
        .dest_rst     (rst),
        .dest_event   (sector_event)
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

    // -----------------------------------------------------------------------
    // Entry valid bits
    // -----------------------------------------------------------------------
    reg  [2:0] read_pointer;
    reg  [7:0] valid;
    reg  [7:0] stamp [0:7];
    reg  [7:0] now;

    wire       pass       = running && (read_pointer != pointer_synced);
    wire       read_now   = (core_cycle == cfg_c);
    wire [2:0] read_entry = core_slot[2:0] - cfg_k;

    integer entry;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_pointer <= 3'd0;
            valid        <= 8'd0;
            now          <= 8'd0;
            for (entry = 0; entry < 8; entry = entry + 1)
                stamp[entry] <= 8'd0;
        end else begin
            now <= now + 8'd1;
            if (!running)
                read_pointer <= pointer_synced;
            else if (pass)
                read_pointer <= read_pointer + 3'd1;
            if (!running || resync) begin
                valid <= 8'd0;
            end else begin
                if (read_now)
                    valid[read_entry] <= 1'b0;
                if (pass) begin
                    valid[read_pointer] <= 1'b1;
                    stamp[read_pointer] <= now;
                end
            end
        end

    // -----------------------------------------------------------------------
    // Read
    // -----------------------------------------------------------------------
    // Cycle C reads the entry, cycle C+1 judges it and rd_strobe is high in
    // cycle C+2. The buffer output is taken straight into rd_record.
    wire [265:0] read_word = slot_buffer[read_entry];

    reg       joined;
    reg       ready_seen;
    reg       judging;
    reg       read_valid;
    reg       read_good;
    reg       read_candidate;
    reg [7:0] read_number;
    reg [7:0] read_expected;
    reg [8:0] read_slot;
    reg [7:0] read_margin;
    reg       read_joins;

    always @(posedge clk or posedge rst)
        if (rst) begin
            judging        <= 1'b0;
            read_valid     <= 1'b0;
            read_good      <= 1'b0;
            read_candidate <= 1'b0;
            read_number    <= 8'd0;
            read_expected  <= 8'd0;
            read_slot      <= 9'd0;
            read_margin    <= 8'd0;
            read_joins     <= 1'b0;
            rd_record      <= 256'd0;
        end else begin
            judging <= read_now;
            if (read_now) begin
                read_valid     <= running && valid[read_entry];
                read_number    <= read_word[265:258];
                read_good      <= read_word[257];
                read_candidate <= read_word[256];
                rd_record      <= read_word[255:0];
                read_expected  <= core_slot[7:0] - {5'd0, cfg_k};
                read_slot      <= core_slot;
                read_margin    <= now - stamp[read_entry];
                read_joins     <= !joined && ready_seen;
            end
        end

    // -----------------------------------------------------------------------
    // Join
    // -----------------------------------------------------------------------
    // The join read slot J is the first read after the eighth fresh frame
    // is in the buffer. For the next eight reads a candidate is used only
    // if its event window opened at or after J, so no event is reported
    // with part of its candidates.
    reg [8:0] join_slot;
    reg [2:0] guard_reads;

    wire [8:0] window_slot  = rd_record[255:247] + cfg_win_off;
    wire [8:0] window_start = read_joins ? read_slot : join_slot;
    wire [8:0] window_age   = window_slot - window_start;
    wire       guarded      = read_joins || (guard_reads != 3'd0);
    wire       window_ok    = !guarded || !window_age[8];

    wire entry_hit  = read_valid && read_good && (read_number == read_expected)
                   && (joined || read_joins);
    wire use_record = entry_hit && (!read_candidate || window_ok);

    always @(posedge clk or posedge rst)
        if (rst) begin
            joined      <= 1'b0;
            ready_seen  <= 1'b0;
            join_slot   <= 9'd0;
            guard_reads <= 3'd0;
        end else if (!running || !aligned_synced) begin
            joined      <= 1'b0;
            ready_seen  <= 1'b0;
            guard_reads <= 3'd0;
        end else begin
            if (ready_synced && !joined)
                ready_seen <= 1'b1;
            if (resync) begin
                guard_reads <= 3'd0;
            end else if (judging && read_joins) begin
                joined      <= 1'b1;
                join_slot   <= read_slot;
                guard_reads <= 3'd7;
            end else if (judging && guard_reads != 3'd0) begin
                guard_reads <= guard_reads - 3'd1;
            end
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            rd_strobe  <= 1'b0;
            rd_present <= 1'b0;
            rd_missing <= 1'b0;
        end else begin
            rd_strobe <= judging;
            if (judging) begin
                rd_present <= use_record && read_candidate;
                rd_missing <= !use_record;
            end
        end

    assign link_present = running;
    assign link_aligned = running && aligned_synced;
    assign link_joined  = joined;

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    reg [15:0] crc_errors;
    reg [15:0] type_errors;
    reg [15:0] sector_errors;
    reg [15:0] missing_slots;
    reg [7:0]  margin_minimum;
    reg        was_running;

    wire margin_clear;

    always @(posedge clk or posedge rst)
        if (rst) begin
            crc_errors     <= 16'd0;
            type_errors    <= 16'd0;
            sector_errors  <= 16'd0;
            missing_slots  <= 16'd0;
            margin_minimum <= 8'hFF;
            was_running    <= 1'b0;
        end else begin
            was_running <= running;
            if (running && crc_event)
                crc_errors <= crc_errors + 16'd1;
            if (running && type_event)
                type_errors <= type_errors + 16'd1;
            if (running && sector_event)
                sector_errors <= sector_errors + 16'd1;
            if (judging && !use_record)
                missing_slots <= missing_slots + 16'd1;
            if (margin_clear || (running && !was_running))
                margin_minimum <= 8'hFF;
            else if (judging && entry_hit && joined && read_margin < margin_minimum)
                margin_minimum <= read_margin;
        end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    localparam [15:0] REGION = (CHAIN == 0) ? 16'h0001 : 16'h0002;

    wire       bus_hit  = bus_req && (bus_addr[23:8] == REGION);
    wire [7:0] register = bus_addr[7:0];

    assign margin_clear = bus_hit && bus_we && (register == 8'h05);

    always @* bus_err = bus_hit && rst;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, bus_wdata, window_age[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [31:0] read_value;

    always @* begin
        case (register)
        8'h00:   read_value = {29'd0, link_joined, link_aligned, link_present};
        8'h01:   read_value = {16'd0, crc_errors};
        8'h02:   read_value = {16'd0, type_errors};
        8'h03:   read_value = {16'd0, sector_errors};
        8'h04:   read_value = {16'd0, missing_slots};
        8'h05:   read_value = {24'd0, margin_minimum};
        default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_ack   <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            bus_ack   <= bus_hit;
            bus_rdata <= (bus_hit && !bus_we) ? read_value : 32'd0;
        end

endmodule

`default_nettype wire
