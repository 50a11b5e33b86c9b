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
    // Frame count since the resync
    // =======================================================================
    reg [6:0] count_upper;

    always @(posedge clk or posedge rst)
        if (rst)
            count_upper <= 7'd0;
        else if (resync)
            count_upper <= 7'd0;
        else if (core_cycle == 5'd23 && core_slot == 9'd511)
            count_upper <= count_upper + 7'd1;

    wire [15:0] frame_count = {count_upper, core_slot};

    // =======================================================================
    // Bus decode
    // =======================================================================
    wire        region_hit = bus_req && (bus_addr[23:20] == 4'h4);
    wire [3:0]  block      = bus_addr[19:16];
    wire [11:0] bus_entry  = bus_addr[15:4];
    wire [3:0]  bus_word   = bus_addr[3:0];
    wire        control    = (block == 4'hF) && (bus_addr[15:6] == 10'd0);
    wire [1:0]  control_memory = bus_addr[5:4];

    wire entry_listed = (block == 4'h2) ? (bus_entry[11:8] == 4'd0) : (bus_entry[11:9] == 3'd0);
    wire memory_hit   = (block <= 4'h2) && entry_listed && (bus_word <= 4'd8);

    // Bus word w starts at payload bit 287 - 32w, which is bit 35 - offset
    // of RAM word first_word.
    reg [2:0] first_word;
    reg [5:0] word_offset;

    always @* begin
        case (bus_word)
        4'd0:    begin first_word = 3'd0; word_offset = 6'd0;  end
        4'd1:    begin first_word = 3'd0; word_offset = 6'd32; end
        4'd2:    begin first_word = 3'd1; word_offset = 6'd28; end
        4'd3:    begin first_word = 3'd2; word_offset = 6'd24; end
        4'd4:    begin first_word = 3'd3; word_offset = 6'd20; end
        4'd5:    begin first_word = 3'd4; word_offset = 6'd16; end
        4'd6:    begin first_word = 3'd5; word_offset = 6'd12; end
        4'd7:    begin first_word = 3'd6; word_offset = 6'd8;  end
        default: begin first_word = 3'd7; word_offset = 6'd4;  end
        endcase
    end

    // =======================================================================
    // Bus engine
    // =======================================================================
    // A memory access reads the two RAM words that hold the bus word, which
    // arrive three cycles later. A write then writes them back with the bus
    // word merged, the second only when the bus word reaches into it. The
    // engine takes a memory only while no burst of that memory runs, and a
    // capture burst never starts while the engine reads or writes, so a read
    // never sees half of a capture.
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
    reg  [1:0]  access_memory;
    reg  [8:0]  access_entry;
    reg  [2:0]  access_first;
    reg  [5:0]  access_offset;
    reg  [8:0]  access_slice;
    reg         access_write;
    reg  [31:0] access_data;
    reg  [35:0] access_high;
    reg  [71:0] merged;
    reg         answer_ack;
    reg         answer_err;
    reg  [31:0] answer_data;

    reg  [1:0]  enable;
    reg  [2:0]  armed;

    wire [2:0]  capturing;
    wire [2:0]  done;
    wire [47:0] entry0_counts;
    wire [2:0]  burst_fetch;
    wire [2:0]  burst_running;
    wire [36*MEMORIES-1:0] read_data_all;
    wire [1:0]  playback_active;
    wire [575:0] playback_payloads;

    wire [35:0] read_data_selected = (access_memory == 2'd0) ? read_data_all[35:0]
                                   : (access_memory == 2'd1) ? read_data_all[71:36] : read_data_all[107:72];
    wire [71:0] window             = {access_high, read_data_selected};
    wire        reaches_second     = (access_offset > 6'd4);

    // The offset is a multiple of 4 up to 32, so each case is a fixed
    // slice, picked by a one-hot copy of the offset. The read select and
    // each third of the merge take their own registered copy of the slice,
    // because the single register drove over a hundred LUTs across the
    // unit. The copies follow access_slice one cycle later, and it is
    // loaded only in BUS_IDLE, at least four cycles before BUS_TAKE reads
    // them.
    wire [8:0]  slice_read;
    wire [26:0] slice_merge;

    fit_tap #(.WIDTH(9)) slice_read_tap (.clk(clk), .d(access_slice), .q(slice_read));

    genvar third;
    generate
        for (third = 0; third < 3; third = third + 1) begin : merge_taps
            fit_tap #(.WIDTH(9)) slice_tap (.clk(clk), .d(access_slice), .q(slice_merge[9*third +: 9]));
        end
    endgenerate

    reg  [31:0] window_word;
    reg  [71:0] window_merged;

    integer shift;
    integer position;

    always @* begin
        window_word = 32'd0;
        for (shift = 0; shift <= 8; shift = shift + 1)
            if (slice_read[shift])
                window_word = window_word | window[71 - 4 * shift -: 32];

        // Slice s covers window bits 40 - 4s to 71 - 4s
        for (position = 0; position < 72; position = position + 1) begin
            window_merged[position] = window[position];
            for (shift = 0; shift <= 8; shift = shift + 1)
                if (position >= 40 - 4 * shift && position <= 71 - 4 * shift
                    && slice_merge[9 * (position / 24) + shift])
                    window_merged[position] = access_data[position - 40 + 4 * shift];
        end
    end

    // A waiting capture lets the engine go first, because its payload is
    // held for 22 cycles, but a fetch has to end by cycle 23. A request
    // that finds its memory free starts at once and holds back any burst
    // of that memory in its first cycle, which keeps every answer within
    // 16 cycles.
    wire take_memory = (bus_state == BUS_WAIT) && !burst_fetch[access_memory]
                                                && !burst_running[access_memory];
    wire memory_free = !burst_fetch[block[1:0]] && !burst_running[block[1:0]];
    wire [2:0] request_here = (bus_state == BUS_IDLE && region_hit && memory_hit)
                            ? (3'd1 << block[1:0]) : 3'd0;
    wire playback_memory = (block <= 4'h1) && (enable[block[0]] || playback_active[block[0]]);

    // Arming an input in playback is ignored
    wire control_write = (bus_state == BUS_IDLE) && region_hit && control && bus_we
                      && (control_memory != 2'd3) && (bus_word == 4'd0);
    wire arm_refused   = (control_memory != 2'd2)
                      && (enable[control_memory[0]] || playback_active[control_memory[0]]);
    wire [2:0] arm     = (control_write && bus_wdata[1] && !arm_refused) ? (3'd1 << control_memory) : 3'd0;

    integer memory;

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_state     <= BUS_IDLE;
            access_memory <= 2'd0;
            access_write  <= 1'b0;
            answer_ack    <= 1'b0;
            answer_err    <= 1'b0;
            answer_data   <= 32'd0;
            enable        <= 2'd0;
            armed         <= 3'd0;
        end else begin
            answer_ack  <= 1'b0;
            answer_err  <= 1'b0;
            answer_data <= 32'd0;

            // Arming starts the capture at the next slot boundary
            for (memory = 0; memory < MEMORIES; memory = memory + 1)
                if (arm[memory])
                    armed[memory] <= 1'b1;
                else if (core_cycle == 5'd0)
                    armed[memory] <= 1'b0;

            case (bus_state)
            BUS_IDLE:
                if (region_hit) begin
                    if (control) begin
                        answer_ack <= 1'b1;
                        if (control_write && control_memory != 2'd2)
                            enable[control_memory[0]] <= bus_wdata[0];
                        if (!bus_we && control_memory != 2'd3) begin
                            if (bus_word == 4'd0)
                                answer_data <= {30'd0, armed[control_memory] || capturing[control_memory],
                                                control_memory != 2'd2 && enable[control_memory[0]]};
                            else if (bus_word == 4'd1)
                                answer_data <= {entry0_counts[16*control_memory +: 16], 15'd0,
                                                done[control_memory]};
                        end
                    end else if (!memory_hit) begin
                        answer_ack <= 1'b1;
                    end else if (bus_we && playback_memory) begin
                        answer_err <= 1'b1;
                    end else begin
                        bus_state     <= memory_free ? BUS_FIRST : BUS_WAIT;
                        access_memory <= block[1:0];
                        access_write  <= bus_we;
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
                    answer_data <= window_word;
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

    // Access fields, qualified by the engine state
    always @(posedge clk) begin
        if (bus_state == BUS_IDLE) begin
            access_entry  <= bus_entry[8:0];
            access_first  <= first_word;
            access_offset <= word_offset;
            access_slice  <= 9'd1 << word_offset[5:2];
            access_data   <= bus_wdata;
        end
        if (bus_state == BUS_HIGH)
            access_high <= read_data_selected;
        if (bus_state == BUS_TAKE)
            merged <= window_merged;
    end

    // A unit in reset refuses at once and changes nothing
    always @* begin
        bus_ack   = answer_ack && !rst;
        bus_err   = rst ? region_hit : answer_err;
        bus_rdata = rst ? 32'd0 : answer_data;
    end

    // The RAM word of a bus read is registered from the next engine state,
    // so the read address has a single select in front of the EBRs.
    wire       first_next = take_memory || (bus_state == BUS_IDLE && region_hit && !control && memory_hit
                                            && !(bus_we && playback_memory) && memory_free);
    wire [2:0] word_next  = (bus_state == BUS_IDLE) ? first_word : access_first;
    reg  [2:0] bus_read_word;

    always @(posedge clk)
        bus_read_word <= first_next ? word_next : word_next + 3'd1;

    wire [2:0] bus_write_word = (bus_state == BUS_WRITE) ? access_first : access_first + 3'd1;
    wire [35:0] bus_write_data = (bus_state == BUS_WRITE) ? merged[71:36] : merged[35:0];
    wire        bus_writing    = (bus_state == BUS_WRITE) || (bus_state == BUS_LAST);

    // =======================================================================
    // Memories
    // =======================================================================
    wire [2:0]   strobe = {frame_we, rd_strobe_b, rd_strobe_a};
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
            reg                  waiting;
            reg                  running;
            reg                  fetching;
            reg  [2:0]           burst_word;
            reg                  fetch_issued;
            reg                  fetch_stored;
            reg                  fetch_data;
            reg  [2:0]           issued_word;
            reg  [2:0]           stored_word;
            reg  [2:0]           fetch_word;
            reg  [ENTRY_BITS-1:0] burst_entry;
            reg  [ENTRY_BITS-1:0] next_entry;
            reg                  count_pending;
            reg                  capture_on;
            reg                  capture_done;
            reg  [15:0]          entry0_count;

            // An arm restarts the capture at entry 0, also in mid-capture
            wire restart     = armed[index] && (core_cycle == 5'd0);
            wire capture_now = (capture_on || restart) && strobe[index] && !active;
            wire [ENTRY_BITS-1:0] capture_entry = restart ? {ENTRY_BITS{1'b0}} : next_entry;
            wire fetch_now   = (index < 2) && active && (core_cycle == 5'd8);
            // A burst waits while the engine uses a port of this memory
            wire bus_blocks  = request_here[index] || ((access_memory == index)
                             && (access_write ? (bus_state >= BUS_FIRST)
                                              : (bus_state == BUS_FIRST || bus_state == BUS_SECOND)));
            wire start       = waiting && !running && !bus_blocks;
            wire [8:0] fetch_entry = core_slot + 9'd1 - {6'd0, cfg_k};

            assign capturing[index]                = capture_on;
            assign done[index]                     = capture_done;
            assign entry0_counts[16*index +: 16]   = entry0_count;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    active        <= 1'b0;
                    waiting       <= 1'b0;
                    running       <= 1'b0;
                    fetching      <= 1'b0;
                    burst_word    <= 3'd0;
                    fetch_issued  <= 1'b0;
                    fetch_stored  <= 1'b0;
                    fetch_data    <= 1'b0;
                    next_entry    <= {ENTRY_BITS{1'b0}};
                    count_pending <= 1'b0;
                    capture_on    <= 1'b0;
                    capture_done  <= 1'b0;
                    entry0_count  <= 16'd0;
                end else begin
                    if (resync)
                        active <= (index < 2) && enable[index % 2];

                    if (arm[index])
                        capture_done <= 1'b0;
                    if (restart) begin
                        capture_on <= 1'b1;
                        next_entry <= {ENTRY_BITS{1'b0}};
                    end

                    if (capture_now) begin
                        waiting     <= 1'b1;
                        fetching    <= 1'b0;
                        burst_entry <= capture_entry;
                        next_entry  <= capture_entry + 1'b1;
                        if (capture_entry == {ENTRY_BITS{1'b0}}) begin
                            if (index < 2)
                                entry0_count <= frame_count - {15'd0, core_cycle < 5'd2}
                                              - {13'd0, cfg_k};
                            else
                                count_pending <= 1'b1;
                        end
                        if (capture_entry == {ENTRY_BITS{1'b1}}) begin
                            capture_on   <= 1'b0;
                            capture_done <= 1'b1;
                        end
                    end else if (fetch_now) begin
                        waiting     <= 1'b1;
                        fetching    <= 1'b1;
                        burst_entry <= fetch_entry[ENTRY_BITS-1:0];
                    end else if (start) begin
                        waiting <= 1'b0;
                        running <= 1'b1;
                    end

                    // The output memory counts frame N in slot N
                    if (count_pending && core_cycle == 5'd1) begin
                        entry0_count  <= frame_count;
                        count_pending       <= 1'b0;
                    end

                    if (running) begin
                        burst_word <= burst_word + 3'd1;
                        if (burst_word == 3'd7)
                            running <= 1'b0;
                    end
                    fetch_issued <= running && fetching;
                    fetch_stored <= fetch_issued;
                    fetch_data   <= fetch_stored;
                    issued_word  <= burst_word;
                    stored_word  <= issued_word;
                    fetch_word   <= stored_word;

                    // Playback leaves a memory that is still capturing
                    if (resync && (index < 2) && enable[index % 2]) begin
                        capture_on <= 1'b0;
                        waiting    <= waiting && fetching;
                    end
                end

            assign burst_fetch[index] = waiting && fetching;
            assign burst_running[index] = running;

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
            // the next burst cycle writes: it rests at word 0 between bursts
            // (burst_word returns to 0 after word 7) and turns with every
            // cycle of running_next. The payload is final by the cycle that
            // starts a burst.
            reg [35:0] capture_word;
            reg [7:0]  capture_pick;

            integer select;

            always @(posedge clk)
                for (select = 0; select < 8; select = select + 1)
                    if (capture_pick[select])
                        capture_word <= capture_source[index][287 - 36 * select -: 36];

            // The fetch select is registered from the next burst state
            wire start_taken   = start && !capture_now && !fetch_now;
            wire running_next  = start_taken || (running && burst_word != 3'd7);
            wire fetching_next = capture_now ? 1'b0 : fetch_now ? 1'b1 : fetching;

            reg fetch_reading;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    fetch_reading <= 1'b0;
                    capture_pick  <= 8'd1;
                end else begin
                    fetch_reading <= running_next && fetching_next;
                    if (running_next)
                        capture_pick <= {capture_pick[6:0], capture_pick[7]};
                end

            wire [ENTRY_BITS+2:0] read_address =
                fetch_reading ? {burst_entry, burst_word}
                              : {access_entry[ENTRY_BITS-1:0], bus_read_word};

            reg [BANKS-1:0] bank_read;

            always @(posedge clk)
                bank_read <= {{(BANKS-1){1'b0}}, 1'b1} << read_address[ENTRY_BITS+2:9];

            wire                  write_burst   = running && !fetching;
            wire                  write_enable  = write_burst || (bus_writing && bus_here);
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
            reg [35:0] read_data;

            integer bank_index;

            always @* begin
                bank_word = 36'd0;
                for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
                    bank_word = bank_word | bank_data[36 * bank_index +: 36];
            end

            always @(posedge clk)
                read_data <= bank_word;

            assign read_data_all[36*index +: 36] = read_data;

            // ---------------------------------------------------------------
            // Playback payload
            // ---------------------------------------------------------------
            if (index < 2) begin : playback
                reg [287:0] fetched;
                reg [287:0] payload;

                // Cycle 23 is decoded a cycle ahead in a tap for every word,
                // because the load reaches all 288 payload bits. Only a
                // resync cuts a slot, so cycle 22 is followed by 23 unless
                // resync is high.
                wire [7:0] ending;

                genvar copy;
                for (copy = 0; copy < 8; copy = copy + 1) begin : load_taps
                    fit_tap load_tap (
                        .clk (clk),
                        .d   (core_cycle == 5'd22),
                        .q   (ending[copy])
                    );
                end

                integer part;

                always @(posedge clk) begin
                    for (part = 0; part < 8; part = part + 1) begin
                        if (fetch_data && fetch_word == part[2:0])
                            fetched[287 - 36 * part -: 36] <= read_data;
                        if (ending[part] && !resync)
                            payload[287 - 36 * part -: 36] <= fetched[287 - 36 * part -: 36];
                    end
                end

                assign playback_payloads[288*index +: 288] = payload;
                assign playback_active[index]             = active;
            end else begin : capture_only
                /* verilator lint_off UNUSEDSIGNAL */
                wire unused = &{1'b0, fetch_data, fetch_word, fetch_entry};
                /* verilator lint_on UNUSEDSIGNAL */
            end
        end
    endgenerate

    assign pb_active_a  = playback_active[0];
    assign pb_active_b  = playback_active[1];
    assign pb_payload_a = playback_payloads[287:0];
    assign pb_payload_b = playback_payloads[575:288];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, bus_entry[11:9]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
