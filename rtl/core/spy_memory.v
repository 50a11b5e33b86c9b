// ===========================================================================
// spy_memory.v  Playback and spy memories of both links and output
// ===========================================================================
`default_nettype none

module spy_memory (
    input  wire         clk,
    input  wire         rst,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire [2:0]   cfg_k,

    input  wire         rd_strobe_a,
    input  wire [287:0] rd_payload_a,
    input  wire         rd_strobe_b,
    input  wire [287:0] rd_payload_b,
    input  wire         frame_we,
    input  wire [271:0] frame_bits,

    output wire         pb_active_a,
    output wire [287:0] pb_payload_a,
    output wire         pb_active_b,
    output wire [287:0] pb_payload_b,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg          bus_err,
    output reg  [31:0]  bus_rdata
);

    // Memory 0 is input A, 1 input B and 2 the output. An entry is eight
    // 36-bit words, word j holding payload bits [287-36j : 252-36j].
    localparam integer MEMORIES = 3;

    // =======================================================================
    // Registered inputs
    // =======================================================================
    // The strobes come from units across the die and the slot timing fans
    // out over the whole unit, so both are registered here before any
    // decode. Captures, fetches and frame counts are decided from these
    // copies, a cycle behind the inputs.
    reg  [2:0] strobe_late;
    reg  [8:0] slot_late;
    reg        resync_late;
    reg  [2:0] k_late;

    // Cycle compares split at bit 4, one LUT on each side of the register
    reg        cycle_upper;
    reg        lower_0, lower_1, lower_5, lower_7, lower_8;

    wire late_cycle_0  = lower_0 && !cycle_upper;
    wire late_cycle_1  = lower_1 && !cycle_upper;
    wire late_cycle_8  = lower_8 && !cycle_upper;
    wire late_cycle_21 = lower_5 && cycle_upper;
    wire late_cycle_23 = lower_7 && cycle_upper;

    always @(posedge clk or posedge rst)
        if (rst)
            strobe_late <= 3'd0;
        else
            strobe_late <= {frame_we, rd_strobe_b, rd_strobe_a};

    always @(posedge clk) begin
        slot_late   <= core_slot;
        resync_late <= resync;
        k_late      <= cfg_k;
        cycle_upper <= core_cycle[4];
        lower_0     <= (core_cycle[3:0] == 4'd0);
        lower_1     <= (core_cycle[3:0] == 4'd1);
        lower_5     <= (core_cycle[3:0] == 4'd5);
        lower_7     <= (core_cycle[3:0] == 4'd7);
        lower_8     <= (core_cycle[3:0] == 4'd8);
    end

    // =======================================================================
    // Frame count since the resync
    // =======================================================================
    reg [6:0] count_upper;

    always @(posedge clk or posedge rst)
        if (rst)
            count_upper <= 7'd0;
        else if (resync_late)
            count_upper <= 7'd0;
        else if (late_cycle_23 && slot_late == 9'd511)
            count_upper <= count_upper + 7'd1;

    wire [15:0] frame_count = {count_upper, slot_late};

    // =======================================================================
    // Bus request
    // =======================================================================
    // A request is registered as it arrives and decoded in the next cycle.
    // The address compares are taken in every cycle. The fields that the
    // engine keeps through an access are held from the arrival on, because
    // the protocol gives them only in the request cycle.
    localparam [3:0] BUS_IDLE   = 4'd0;
    localparam [3:0] BUS_WAIT   = 4'd1;
    localparam [3:0] BUS_FIRST  = 4'd2;
    localparam [3:0] BUS_SECOND = 4'd3;
    localparam [3:0] BUS_GAP    = 4'd4;
    localparam [3:0] BUS_HIGH   = 4'd5;
    localparam [3:0] BUS_TAKE   = 4'd6;
    localparam [3:0] BUS_WRITE  = 4'd7;
    localparam [3:0] BUS_LAST   = 4'd8;

    reg  [3:0]  bus_state;
    reg         request_seen;
    reg         request_region;
    reg         request_control;
    reg  [2:0]  request_memory;
    reg         request_upper_zero;
    reg         request_middle_zero;
    reg         request_lower_zero;
    reg         request_word_fits;
    reg  [1:0]  access_memory;
    reg  [8:0]  access_entry;
    reg  [3:0]  access_word;
    reg         access_write;
    reg  [31:0] access_data;

    always @(posedge clk or posedge rst)
        if (rst)
            request_seen <= 1'b0;
        else
            request_seen <= bus_req;

    // Each compare is one LUT of at most four address bits. The word is
    // also kept raw and decoded from the held field, because synthesis
    // shared a term between compares of the word bits and so put a second
    // LUT behind the port.
    always @(posedge clk) begin
        request_region      <= (bus_addr[23:20] == 4'h4);
        request_control     <= (bus_addr[19:16] == 4'hF);
        request_memory      <= {bus_addr[19:16] == 4'h2, bus_addr[19:16] == 4'h1, bus_addr[19:16] == 4'h0};
        request_upper_zero  <= (bus_addr[15:13] == 3'd0);
        request_middle_zero <= (bus_addr[11:8] == 4'd0);
        request_lower_zero  <= (bus_addr[7:6] == 2'd0) && !bus_addr[12];
        request_word_fits   <= (bus_addr[3:0] <= 4'd8);
        if (bus_state == BUS_IDLE && !request_seen) begin
            access_memory <= bus_addr[17:16];
            access_entry  <= bus_addr[12:4];
            access_word   <= bus_addr[3:0];
            access_write  <= bus_we;
            access_data   <= bus_wdata;
        end
    end

    // Decode
    wire        request_hit    = request_seen && request_region;
    wire        decoding       = (bus_state == BUS_IDLE) && request_hit;
    wire [1:0]  control_memory = access_entry[1:0];
    wire        control        = request_control && request_upper_zero && request_middle_zero
                              && request_lower_zero;

    // An access of memory m is in its listed entries and words
    wire [2:0]  hit;

    assign hit[0] = request_memory[0] && request_upper_zero && request_word_fits;
    assign hit[1] = request_memory[1] && request_upper_zero && request_word_fits;
    assign hit[2] = request_memory[2] && request_upper_zero && request_word_fits && !access_entry[8];

    wire        memory_hit     = |hit;

    // Bus word w starts at payload bit 287 - 32w, which is bit 35 - offset
    // of RAM word first_word. Words above 8 take the values of word 8.
    wire [3:0] word_limited = (access_word > 4'd8) ? 4'd8 : access_word;
    wire [2:0] first_word   = (word_limited == 4'd0) ? 3'd0 : word_limited[2:0] - 3'd1;
    wire [5:0] word_offset  = (word_limited == 4'd0) ? 6'd0 : 6'd36 - {word_limited, 2'b00};

    // =======================================================================
    // Bus engine
    // =======================================================================
    // A memory access reads the two RAM words that hold the bus word, which
    // arrive three cycles later. A write then writes them back with the bus
    // word merged, the second only when the bus word reaches into it. The
    // engine takes a memory only while no burst of that memory reads or
    // writes, and a capture burst never starts while the engine reads or
    // writes, so a read never sees half of a capture.
    reg  [2:0]  access_first;
    reg  [5:0]  access_offset;
    reg  [8:0]  access_slice;
    reg  [35:0] access_high;
    reg  [71:0] merged;
    reg         answer_ack;
    reg         answer_err;
    reg  [31:0] answer_control;
    reg  [31:0] answer_read;

    reg  [1:0]  enable;
    reg  [2:0]  armed;

    wire [2:0]  capturing;
    wire [2:0]  done;
    wire [47:0] entry0_counts;
    wire [2:0]  burst_fetch;
    wire [2:0]  burst_running;
    wire [2:0]  burst_first;
    wire [36*MEMORIES-1:0] bank_words;
    wire [1:0]  playback_active;
    wire [1:0]  playback_late;
    wire [575:0] playback_payloads;

    // The engine takes its RAM word through its own flop, loaded from the
    // bank OR of the accessed memory, so the memory select comes before the
    // flop and the route from the EBR row of each memory ends there.
    reg  [35:0] bus_data;

    always @(posedge clk)
        bus_data <= (access_memory == 2'd0) ? bank_words[35:0]
                  : (access_memory == 2'd1) ? bank_words[71:36] : bank_words[107:72];

    wire [71:0] window             = {access_high, bus_data};
    wire        reaches_second     = (access_offset > 6'd4);

    // The offset is a multiple of 4 up to 32, so each case is a fixed
    // slice, picked by a one-hot copy of the offset. Each half of the read
    // select and each third of the merge take their own registered copy of
    // the slice, because the single register drove over a hundred LUTs
    // across the unit. The copies follow access_slice one cycle later, and
    // it is loaded only in the decode cycle, at least four cycles before
    // BUS_TAKE reads them.
    wire [17:0] slice_read;
    wire [26:0] slice_merge;

    genvar tap;
    generate
        for (tap = 0; tap < 2; tap = tap + 1) begin : read_taps
            fit_tap #(.WIDTH(9)) slice_tap (.clk(clk), .d(access_slice), .q(slice_read[9*tap +: 9]));
        end
        for (tap = 0; tap < 3; tap = tap + 1) begin : merge_taps
            fit_tap #(.WIDTH(9)) slice_tap (.clk(clk), .d(access_slice), .q(slice_merge[9*tap +: 9]));
        end
    endgenerate

    reg  [31:0] window_word;
    reg  [71:0] window_merged;
    reg         covered;
    reg         merged_bit;

    integer shift;
    integer position;

    always @* begin
        window_word = 32'd0;
        for (shift = 0; shift <= 8; shift = shift + 1) begin
            if (slice_read[shift])
                window_word[15:0]  = window_word[15:0]  | window[55 - 4 * shift -: 16];
            if (slice_read[9 + shift])
                window_word[31:16] = window_word[31:16] | window[71 - 4 * shift -: 16];
        end

        // Slice s covers window bits 40 - 4s to 71 - 4s. The slice is
        // one-hot, so the merge is an OR of the covering slices.
        for (position = 0; position < 72; position = position + 1) begin
            covered    = 1'b0;
            merged_bit = 1'b0;
            for (shift = 0; shift <= 8; shift = shift + 1)
                if (position >= 40 - 4 * shift && position <= 71 - 4 * shift) begin
                    covered    = covered | slice_merge[9 * (position / 24) + shift];
                    merged_bit = merged_bit | (slice_merge[9 * (position / 24) + shift]
                                               & access_data[position - 40 + 4 * shift]);
                end
            window_merged[position] = merged_bit | (!covered & window[position]);
        end
    end

    // A waiting capture lets the engine go first, because its payload is
    // held for 22 cycles, but a fetch has to end by cycle 23. A request
    // that finds its memory free in its decode cycle starts at once and
    // holds back any burst of that memory in that cycle. It also takes its
    // memory from a capture burst in the first cycle of the burst, before
    // the burst writes, and the burst waits again. That burst started in the
    // cycle the request arrived, and a write that waited for it would be
    // answered after 17 cycles.
    wire take_memory = (bus_state == BUS_WAIT) && !burst_fetch[access_memory]
                                                && !burst_running[access_memory];
    wire memory_free = !burst_fetch[access_memory]
                    && (!burst_running[access_memory] || burst_first[access_memory]);
    wire playback_memory = !access_memory[1] && (enable[access_memory[0]] || playback_late[access_memory[0]]);

    // Arming an input in playback is ignored
    wire control_write = decoding && control && access_write
                      && (control_memory != 2'd3) && (access_word == 4'd0);
    wire arm_refused   = (control_memory != 2'd2)
                      && (enable[control_memory[0]] || playback_late[control_memory[0]]);
    wire [2:0] arm     = (control_write && access_data[1] && !arm_refused) ? (3'd1 << control_memory) : 3'd0;

    // A resync also takes an enable written in its own cycle, so a control
    // write that arrives in the cycle before the resync still takes effect
    // there
    wire [1:0] enable_next;

    assign enable_next[0] = (control_write && control_memory == 2'd0) ? access_data[0] : enable[0];
    assign enable_next[1] = (control_write && control_memory == 2'd1) ? access_data[0] : enable[1];

    integer memory;

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_state      <= BUS_IDLE;
            answer_ack     <= 1'b0;
            answer_err     <= 1'b0;
            answer_control <= 32'd0;
            answer_read    <= 32'd0;
            enable         <= 2'd0;
            armed          <= 3'd0;
        end else begin
            // The read word and the control answer have their own flops,
            // which meet in the output OR, so the read select drives no
            // answer multiplexer
            answer_ack     <= 1'b0;
            answer_err     <= 1'b0;
            answer_control <= 32'd0;
            answer_read    <= 32'd0;

            // Arming starts the capture at the next slot boundary
            for (memory = 0; memory < MEMORIES; memory = memory + 1)
                if (arm[memory])
                    armed[memory] <= 1'b1;
                else if (late_cycle_0)
                    armed[memory] <= 1'b0;

            case (bus_state)
            BUS_IDLE:
                if (request_hit) begin
                    if (control) begin
                        answer_ack <= 1'b1;
                        if (control_write && control_memory != 2'd2)
                            enable[control_memory[0]] <= access_data[0];
                        if (!access_write && control_memory != 2'd3) begin
                            if (access_word == 4'd0)
                                answer_control <= {30'd0, armed[control_memory] || capturing[control_memory],
                                                   control_memory != 2'd2 && enable[control_memory[0]]};
                            else if (access_word == 4'd1)
                                answer_control <= {entry0_counts[16*control_memory +: 16], 15'd0,
                                                   done[control_memory]};
                        end
                    end else if (!memory_hit) begin
                        answer_ack <= 1'b1;
                    end else if (access_write && playback_memory) begin
                        answer_err <= 1'b1;
                    end else begin
                        bus_state <= memory_free ? BUS_FIRST : BUS_WAIT;
                    end
                end
            BUS_WAIT:
                if (take_memory)
                    bus_state <= BUS_FIRST;
            BUS_FIRST:
                bus_state <= BUS_SECOND;
            BUS_SECOND:
                bus_state <= BUS_GAP;
            BUS_GAP:
                bus_state <= BUS_HIGH;
            BUS_HIGH:
                bus_state <= BUS_TAKE;
            BUS_TAKE:
                if (access_write) begin
                    bus_state <= BUS_WRITE;
                end else begin
                    bus_state   <= BUS_IDLE;
                    answer_ack  <= 1'b1;
                    answer_read <= window_word;
                end
            BUS_WRITE:
                if (reaches_second) begin
                    bus_state <= BUS_LAST;
                end else begin
                    bus_state  <= BUS_IDLE;
                    answer_ack <= 1'b1;
                end
            default: begin
                bus_state  <= BUS_IDLE;
                answer_ack <= 1'b1;
            end
            endcase
        end

    always @(posedge clk) begin
        if (decoding) begin
            access_first  <= first_word;
            access_offset <= word_offset;
            access_slice  <= 9'd1 << word_offset[5:2];
        end
        if (bus_state == BUS_HIGH)
            access_high <= bus_data;
        if (bus_state == BUS_TAKE)
            merged <= window_merged;
    end

    // A unit in reset refuses at once and changes nothing
    wire region_hit = bus_req && (bus_addr[23:20] == 4'h4);

    always @* begin
        bus_ack   = answer_ack && !rst;
        bus_err   = rst ? region_hit : answer_err;
        bus_rdata = rst ? 32'd0 : (answer_control | answer_read);
    end

    // The RAM word of a bus read is registered from the next engine state,
    // so the read address has a single select in front of the EBRs.
    wire       accepting  = decoding && !control && memory_hit && !(access_write && playback_memory);
    wire       first_next = take_memory || (accepting && memory_free);
    reg  [2:0] bus_read_word;

    wire [2:0] word_next  = decoding ? first_word : access_first;

    always @(posedge clk)
        bus_read_word <= first_next ? word_next : word_next + 3'd1;

    wire [2:0] bus_write_word = (bus_state == BUS_WRITE) ? access_first : access_first + 3'd1;
    wire [35:0] bus_write_data = (bus_state == BUS_WRITE) ? merged[71:36] : merged[35:0];
    wire        bus_writing    = (bus_state == BUS_WRITE) || (bus_state == BUS_LAST);

    // The bursts see the engine through flops, one per memory: holding
    // while it reads the memory (BUS_FIRST, BUS_SECOND) or writes it (from
    // BUS_FIRST on), waiting while it is in BUS_WAIT for it
    reg  [2:0] engine_holds;
    reg  [2:0] engine_waits;

    wire holds_ending = access_write ? ((bus_state == BUS_WRITE && !reaches_second) || bus_state == BUS_LAST)
                                     : (bus_state == BUS_SECOND);

    always @(posedge clk or posedge rst)
        if (rst) begin
            engine_holds <= 3'd0;
            engine_waits <= 3'd0;
        end else begin
            if (first_next)
                engine_holds <= 3'd1 << access_memory;
            else if (holds_ending)
                engine_holds <= 3'd0;
            if (accepting && !memory_free)
                engine_waits <= 3'd1 << access_memory;
            else if (take_memory)
                engine_waits <= 3'd0;
        end

    // =======================================================================
    // Memories
    // =======================================================================
    wire [287:0] frame_payload;
    reg  [271:0] frame_held;

    assign frame_payload = {frame_held, 16'd0};

    // The receivers hold rd_payload until their next read, at least 22
    // cycles after the strobe, so the input bursts take it straight from
    // there. frame_bits has no such promise and is held here.
    always @(posedge clk)
        if (frame_we)
            frame_held <= frame_bits;

    wire [287:0] capture_source [0:2];
    assign capture_source[0] = rd_payload_a;
    assign capture_source[1] = rd_payload_b;
    assign capture_source[2] = frame_payload;

    genvar index;
    generate
        for (index = 0; index < MEMORIES; index = index + 1) begin : memories
            localparam integer ENTRY_BITS = (index < 2) ? 9 : 8;
            localparam integer WORDS      = 8 << ENTRY_BITS;

            // ---------------------------------------------------------------
            // Capture and fetch bursts
            // ---------------------------------------------------------------
            // A capture writes the eight words of the strobed payload. A
            // fetch reads entry (r - K) mod 512 in slot r - 1 from cycle 8
            // on, and pb_payload takes it at the end of the slot.
            reg                  active;
            reg                  active_late;
            reg                  waiting;
            reg                  running;
            reg                  fetching;
            reg                  first_cycle;
            reg  [2:0]           burst_word;
            reg                  fetch_issued;
            reg                  fetch_stored;
            reg  [2:0]           issued_word;
            reg  [2:0]           stored_word;
            reg  [ENTRY_BITS-1:0] burst_entry;
            reg  [ENTRY_BITS-1:0] next_entry;
            reg                  next_first;
            reg                  next_last;
            reg                  count_pending;
            reg                  capture_on;
            reg                  capture_done;
            reg  [15:0]          entry0_count;

            // Captures and fetches are decided a cycle late, from the
            // registered strobe and slot timing, so entry 0, the frame count
            // and the slot boundary of an arm are those of the strobe cycle.
            // A burst may start in the cycle of its decision, the first cycle
            // in which a burst decided on the inputs could start, so a fetch
            // seen in cycle 9 still ends by cycle 23. An arm restarts the
            // capture at entry 0, also in mid-capture.
            wire restart     = armed[index] && late_cycle_0;
            wire capture_now = (capture_on || restart) && strobe_late[index] && !active_late;
            wire [ENTRY_BITS-1:0] capture_entry = restart ? {ENTRY_BITS{1'b0}} : next_entry;
            wire                  entry_first   = restart || next_first;
            wire                  entry_last    = !restart && next_last;

            wire fetch_now   = (index < 2) && active_late && late_cycle_8;
            wire [8:0] fetch_entry = slot_late + 9'd1 - {6'd0, k_late};

            wire waiting_now  = waiting || capture_now || fetch_now;
            wire fetching_now = !capture_now && (fetch_now || fetching);

            // A fetch that is due or waits holds the memory against the
            // engine. A capture never meets a fetch in one memory, so the
            // engine sees this term without the capture decision.
            wire fetch_held   = fetch_now || (waiting && fetching);

            // Playback takes a memory that is still capturing, seen a cycle
            // after the resync
            wire leaving     = resync_late && active;

            // A burst waits while the engine uses a port of this memory.
            // A capture also waits while the engine decodes a request for
            // this memory or waits for it, because the engine takes the
            // memory next unless a fetch holds it.
            wire claimed     = (decoding && hit[index]) || engine_waits[index];
            wire bus_blocks  = (claimed && !fetch_held) || engine_holds[index];
            wire start       = waiting_now && !running && !bus_blocks;
            wire yielding    = decoding && hit[index] && burst_first[index];

            wire running_next  = start || (running && burst_word != 3'd7 && !yielding);

            assign capturing[index]                = capture_on;
            assign done[index]                     = capture_done;
            assign entry0_counts[16*index +: 16]   = entry0_count;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    active        <= 1'b0;
                    active_late   <= 1'b0;
                    waiting       <= 1'b0;
                    running       <= 1'b0;
                    fetching      <= 1'b0;
                    first_cycle   <= 1'b0;
                    burst_word    <= 3'd0;
                    fetch_issued  <= 1'b0;
                    fetch_stored  <= 1'b0;
                    next_entry    <= {ENTRY_BITS{1'b0}};
                    next_first    <= 1'b1;
                    next_last     <= 1'b0;
                    count_pending <= 1'b0;
                    capture_on    <= 1'b0;
                    capture_done  <= 1'b0;
                    entry0_count  <= 16'd0;
                end else begin
                    if (resync)
                        active <= (index < 2) && enable_next[index % 2];
                    active_late <= active;

                    if (arm[index])
                        capture_done <= 1'b0;
                    if (restart) begin
                        capture_on <= 1'b1;
                        next_entry <= {ENTRY_BITS{1'b0}};
                        next_first <= 1'b1;
                        next_last  <= 1'b0;
                    end

                    // The entry compares are kept in flops beside next_entry
                    if (capture_now) begin
                        next_entry <= capture_entry + 1'b1;
                        next_first <= entry_last;
                        next_last  <= !restart && (next_entry == {{(ENTRY_BITS-1){1'b1}}, 1'b0});
                        if (entry_first) begin
                            if (index < 2)
                                entry0_count <= frame_count - {15'd0, late_cycle_0 || late_cycle_1}
                                              - {13'd0, k_late};
                            else
                                count_pending <= 1'b1;
                        end
                        if (entry_last) begin
                            capture_on   <= 1'b0;
                            capture_done <= 1'b1;
                        end
                    end

                    // The output memory counts frame N in slot N
                    if (count_pending && late_cycle_1) begin
                        entry0_count  <= frame_count;
                        count_pending <= 1'b0;
                    end

                    waiting     <= (waiting_now && !start) || yielding;
                    fetching    <= fetching_now;
                    running     <= running_next;
                    first_cycle <= start && !fetching_now;
                    if (yielding)
                        burst_word <= 3'd0;
                    else if (running)
                        burst_word <= burst_word + 3'd1;

                    fetch_issued <= running && fetching;
                    fetch_stored <= fetch_issued;
                    issued_word  <= burst_word;
                    stored_word  <= issued_word;

                    if (leaving) begin
                        capture_on <= 1'b0;
                        waiting    <= waiting && fetching;
                    end
                end

            always @(posedge clk)
                if (capture_now)
                    burst_entry <= capture_entry;
                else if (fetch_now)
                    burst_entry <= fetch_entry[ENTRY_BITS-1:0];

            assign burst_fetch[index]   = fetch_held;
            assign burst_running[index] = running;
            assign burst_first[index]   = first_cycle;

            // ---------------------------------------------------------------
            // RAM, one write port and one registered read port
            // ---------------------------------------------------------------
            // Each EBR of 512 words is its own array and its output is
            // registered in the fabric before the bank select, because the
            // EBR output is not registered and takes about 4.3 ns.
            localparam integer BANKS = WORDS / 512;

            wire bus_here = (access_memory == index);

            // Word selects are written out per word, because a variable
            // part-select becomes a shifter in synthesis. The capture word is
            // picked a cycle ahead and registered, so the 8-to-1 select stays
            // off the EBR data input. capture_pick is one-hot at the word that
            // the next burst cycle writes, decoded from the burst flops: word
            // 0 between bursts and word w + 1 in the cycle that writes word w.
            // The payload is final by the cycle that starts a burst.
            reg  [35:0] capture_word;
            wire [2:0]  pick_word    = running ? burst_word + 3'd1 : 3'd0;
            wire [7:0]  capture_pick = 8'd1 << pick_word;

            // The word pairs are kept, so the payload from the far link
            // receivers passes two LUT levels rather than the three that
            // synthesis chooses for the smallest select.
            (* keep *) wire [143:0] picked_pairs;

            genvar pair;
            for (pair = 0; pair < 4; pair = pair + 1) begin : pick_pairs
                assign picked_pairs[36*pair +: 36] =
                      ({36{capture_pick[2*pair]}}     & capture_source[index][287 - 72 * pair -: 36])
                    | ({36{capture_pick[2*pair + 1]}} & capture_source[index][251 - 72 * pair -: 36]);
            end

            always @(posedge clk)
                capture_word <= picked_pairs[35:0] | picked_pairs[71:36]
                              | picked_pairs[107:72] | picked_pairs[143:108];

            // The fetch select is registered from the next burst state
            reg fetch_reading;

            always @(posedge clk or posedge rst)
                if (rst)
                    fetch_reading <= 1'b0;
                else
                    fetch_reading <= running_next && fetching_now;

            wire [ENTRY_BITS+2:0] read_address =
                fetch_reading ? {burst_entry, burst_word}
                              : {access_entry[ENTRY_BITS-1:0], bus_read_word};

            reg [BANKS-1:0] bank_read;

            always @(posedge clk)
                bank_read <= {{(BANKS-1){1'b0}}, 1'b1} << read_address[ENTRY_BITS+2:9];

            wire                  write_burst   = running && !fetching;
            wire                  write_enable  = (write_burst && !yielding) || (bus_writing && bus_here);
            wire [ENTRY_BITS+2:0] write_address =
                write_burst ? {burst_entry, burst_word} : {access_entry[ENTRY_BITS-1:0], bus_write_word};
            wire [35:0]           write_data    = write_burst ? capture_word : bus_write_data;

            // The write is registered once more beside the EBRs and lands a
            // cycle late, because the banks of one memory spread over a
            // whole EBR row. Every read that follows a write of the same
            // memory is issued at least one cycle after the write cycle
            // (BUS_FIRST after a burst, a burst start after BUS_LAST), so it
            // still sees the new word.
            reg  [BANKS-1:0]      bank_write;
            reg  [8:0]            write_row;
            reg  [35:0]           write_word;

            initial bank_write = {BANKS{1'b0}};

            always @(posedge clk) begin
                bank_write <= {BANKS{write_enable}} & ({{(BANKS-1){1'b0}}, 1'b1} << write_address[ENTRY_BITS+2:9]);
                write_row  <= write_address[8:0];
                write_word <= write_data;
            end

            wire [36*BANKS-1:0]   bank_data;

            genvar bank;
            // A read of the word that lands in the same cycle only happens
            // on a read port whose data is not used, so Yosys is told to
            // leave out its collision bypass, which sat between the EBR
            // output and ram_out.
            for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
                (* no_rw_check *)
                reg [35:0] ram [0:511];
                reg [35:0] ram_out;
                reg [35:0] out;

                integer word;

                initial
                    for (word = 0; word < 512; word = word + 1)
                        ram[word] = 36'd0;

                always @(posedge clk)
                    if (bank_write[bank])
                        ram[write_row] <= write_word;

                always @(posedge clk) begin
                    ram_out <= ram[read_address[8:0]];
                    out     <= bank_read[bank] ? ram_out : 36'd0;
                end

                assign bank_data[36*bank +: 36] = out;
            end

            // Each bank clears its own output flop unless it was read, so
            // the bank select stays beside its EBR and the banks meet in a
            // plain OR, three cycles after the read.
            reg [35:0] bank_word;

            integer bank_index;

            always @* begin
                bank_word = 36'd0;
                for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
                    bank_word = bank_word | bank_data[36 * bank_index +: 36];
            end

            assign bank_words[36*index +: 36] = bank_word;

            // ---------------------------------------------------------------
            // Playback payload
            // ---------------------------------------------------------------
            if (index < 2) begin : playback
                reg [35:0]  read_data;
                reg [287:0] fetched;
                reg [287:0] payload;

                always @(posedge clk)
                    read_data <= bank_word;

                // Cycle 23 is decoded two cycles ahead from the registered
                // cycle, in a tap for every word, because the load reaches
                // all 288 payload bits. Only a resync cuts a slot, so cycle
                // 21 is followed by 22 and 23 unless resync is high in one
                // of them. The fetched word that the read data fills is
                // decoded a cycle ahead in the same way.
                wire [7:0] ending;
                wire [7:0] filling;

                genvar copy;
                for (copy = 0; copy < 8; copy = copy + 1) begin : load_taps
                    fit_tap load_tap (
                        .clk (clk),
                        .d   (late_cycle_21),
                        .q   (ending[copy])
                    );

                    fit_tap fill_tap (
                        .clk (clk),
                        .d   (fetch_stored && stored_word == copy),
                        .q   (filling[copy])
                    );
                end

                integer part;

                always @(posedge clk) begin
                    for (part = 0; part < 8; part = part + 1) begin
                        if (filling[part])
                            fetched[287 - 36 * part -: 36] <= read_data;
                        if (ending[part] && !resync && !resync_late)
                            payload[287 - 36 * part -: 36] <= fetched[287 - 36 * part -: 36];
                    end
                end

                assign playback_payloads[288*index +: 288] = payload;
                assign playback_active[index]             = active;
                assign playback_late[index]               = active_late;
            end else begin : capture_only
                /* verilator lint_off UNUSEDSIGNAL */
                wire unused = &{1'b0, fetch_stored, stored_word, fetch_entry};
                /* verilator lint_on UNUSEDSIGNAL */
            end
        end
    endgenerate

    assign pb_active_a  = playback_active[0];
    assign pb_active_b  = playback_active[1];
    assign pb_payload_a = playback_payloads[287:0];
    assign pb_payload_b = playback_payloads[575:288];

endmodule

`default_nettype wire
