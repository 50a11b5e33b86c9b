// ===========================================================================
// daq_builder.v  Accept pipeline, derandomiser and DAQ record builder
// ===========================================================================
`default_nettype none

module daq_builder (
    input  wire         clk,
    input  wire         rst,
    input  wire         counter_clear,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire [11:0]  core_bc,
    input  wire         resync,
    input  wire         slot_start,
    input  wire [7:0]   cfg_acc_delay,
    input  wire [8:0]   cfg_dec_delay,
    input  wire         accept,
    input  wire [11:0]  accept_bc,

    input  wire         daq_present_a,
    input  wire [11:0]  daq_tag_a,
    input  wire [479:0] daq_entry_a,
    input  wire         daq_present_b,
    input  wire [11:0]  daq_tag_b,
    input  wire [479:0] daq_entry_b,

    input  wire         frame_we,
    input  wire [271:0] frame_bits,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg          bus_err,
    output reg  [31:0]  bus_rdata,

    input  wire         eth_tx_clk,
    input  wire         eth_tx_rst,
    output wire         daq_empty,
    output wire [63:0]  daq_data,
    input  wire         daq_pop
);

    localparam [15:0] LAST_START  = 16'd92;
    localparam [11:0] LARGEST     = 12'd123;
    localparam [11:0] HEADER_ROWS = 12'd3;
    localparam [11:0] FIFO_ROWS   = 12'd2048;

    // -----------------------------------------------------------------------
    // Grid position
    // -----------------------------------------------------------------------
    // grid_slot extends core_slot to the 16 bits of the decision frame
    // number, and grid_age counts slots since slot 0 up to 255.
    reg        started;
    reg  [6:0] slot_high;
    reg  [7:0] grid_age;

    wire        grid_restart = resync || (slot_start && !started);
    wire [15:0] grid_slot    = {slot_high, core_slot};
    wire [7:0]  grid_age_now = grid_restart ? 8'd0
                             : (slot_start && grid_age != 8'd255) ? grid_age + 8'd1
                             : grid_age;

    always @(posedge clk or posedge rst)
        if (rst) begin
            started   <= 1'b0;
            slot_high <= 7'd0;
            grid_age  <= 8'd0;
        end else begin
            grid_age <= grid_age_now;
            if (slot_start)
                started <= 1'b1;
            if (grid_restart)
                slot_high <= 7'd0;
            else if (slot_start && core_slot == 9'd0)
                slot_high <= slot_high + 7'd1;
        end

    // -----------------------------------------------------------------------
    // Accepts
    // -----------------------------------------------------------------------
    // An accept is registered once and then numbered and queued. The accept
    // of BC b names event b - acc_delay. While the grid is younger than 32
    // slots, b is below 4096 and the accepts of the old grid are those with
    // b < acc_delay, which is the carry out of accept_bc + acc_delay.
    reg         daq_enable;
    reg  [31:0] accept_number;

    reg         accept_taken;
    reg         accept_queued;
    reg         accept_resync;
    reg  [11:0] accept_tag;
    reg  [8:0]  accept_age;
    reg  [15:0] accept_base;

    wire [12:0] accept_sum = {1'b0, accept_bc} + {5'd0, cfg_acc_delay};
    wire        old_grid   = (grid_age_now[7:5] == 3'd0) && accept_sum[12];

    always @(posedge clk or posedge rst)
        if (rst) begin
            accept_taken  <= 1'b0;
            accept_queued <= 1'b0;
            accept_resync <= 1'b0;
            accept_tag    <= 12'd0;
            accept_age    <= 9'd0;
            accept_base   <= 16'd0;
        end else begin
            accept_taken  <= accept && started && !old_grid;
            accept_queued <= accept && started && !old_grid && daq_enable;
            accept_resync <= resync;
            accept_tag    <= accept_bc;
            accept_age    <= core_slot - accept_bc[11:3];
            accept_base   <= grid_slot + {7'd0, cfg_dec_delay};
        end

    wire [15:0] decision_frame = accept_base - {7'd0, accept_age};

    always @(posedge clk or posedge rst)
        if (rst)
            accept_number <= 32'd0;
        else if (resync)
            accept_number <= 32'd0;
        else if (accept_taken && !accept_resync)
            accept_number <= accept_number + 32'd1;

    // -----------------------------------------------------------------------
    // Derandomiser
    // -----------------------------------------------------------------------
    // Sixteen accepts, the head being the one built. An entry is
    // {tag, decision frame, accept number}. An accept sampled with a resync,
    // or still in the register stage at one, belongs to the old grid.
    (* ram_style = "distributed" *)
    reg  [59:0] queue [0:15];
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    reg  [4:0]  occupancy;

    wire queue_full  = occupancy[4];
    wire push        = accept_queued && !accept_resync && !resync && !queue_full;
    wire lost_accept = accept_queued && (accept_resync || resync || queue_full);

    always @(posedge clk)
        if (push)
            queue[queue_tail] <= {accept_tag, decision_frame, accept_number};

    // record finished or dropped, and record kept through a resync
    wire pop;
    wire building;
    wire keep = building && !pop;

    // The stepped values are formed from the registers alone, so pop only
    // selects among them.
    wire [3:0] head_step      = queue_head + 4'd1;
    wire [3:0] tail_step      = queue_tail + 4'd1;
    wire [4:0] occupancy_up   = occupancy + 5'd1;
    wire [4:0] occupancy_down = occupancy - 5'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            occupancy  <= 5'd0;
        end else begin
            if (pop)
                queue_head <= head_step;
            if (resync) begin
                queue_tail <= building ? head_step : queue_head;
                occupancy  <= {4'd0, keep};
            end else begin
                if (push)
                    queue_tail <= tail_step;
                if (push && !pop)
                    occupancy <= occupancy_up;
                else if (pop && !push)
                    occupancy <= occupancy_down;
            end
        end

    // At a resync every waiting accept is lost, and an accept in the
    // register stage with it.
    reg [4:0] lost_pending;

    always @(posedge clk or posedge rst)
        if (rst)
            lost_pending <= 5'd0;
        else if (resync)
            lost_pending <= occupancy - {4'd0, building} + {4'd0, lost_accept};
        else
            lost_pending <= {4'd0, lost_accept};

    // -----------------------------------------------------------------------
    // Head of the derandomiser
    // -----------------------------------------------------------------------
    // The head entry and its start decisions are registered, so they trail
    // a change of the head, the grid or the FIFO level by up to three
    // cycles. head_settle holds the ready flags off for that time, and
    // settled, which mirrors head_settle == 0, blocks the flags of the
    // cycle after a change. The flags also carry the FIFO level and the
    // eth_tx reset.
    reg  [59:0] head_word;
    reg         head_early;
    reg         head_late;
    reg  [8:0]  head_first;
    reg  [5:0]  head_even;
    reg  [5:0]  head_odd;
    reg  [1:0]  head_settle;
    reg         settled;
    reg         ready_scan;
    reg         ready_late;
    reg         ready_no_room;
    reg         ready_tx_reset;
    reg         ready_drop;
    reg         room_header;
    reg         room_full;
    wire [11:0] used_rows;
    wire        tx_in_reset;

    wire [11:0] head_tag    = head_word[59:48];
    wire [15:0] head_frame  = head_word[47:32];
    wire [15:0] start_delay = grid_slot - head_frame;
    wire [8:0]  window_low  = head_frame[8:0] - 9'd35;
    wire [6:0]  window_next = head_frame[6:0] - 7'd34;

    always @(posedge clk) begin
        head_word   <= queue[queue_head];
        head_early  <= start_delay[15];
        head_late   <= !start_delay[15] && (start_delay > LAST_START);
        head_first  <= window_low;
        head_even   <= window_next[6:1];
        head_odd    <= window_low[6:1];
        room_header <= (used_rows <= FIFO_ROWS - HEADER_ROWS);
        room_full   <= (used_rows <= FIFO_ROWS - LARGEST);
    end

    wire head_changes = pop || resync || slot_start || (push && occupancy == 5'd0);
    wire head_ready   = (head_settle == 2'd0) && (occupancy != 5'd0) && !head_early;

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_settle    <= 2'd2;
            settled        <= 1'b0;
            ready_scan     <= 1'b0;
            ready_late     <= 1'b0;
            ready_no_room  <= 1'b0;
            ready_tx_reset <= 1'b0;
            ready_drop     <= 1'b0;
        end else begin
            if (head_changes)
                head_settle <= 2'd2;
            else if (head_settle != 2'd0)
                head_settle <= head_settle - 2'd1;
            settled <= !head_changes && (head_settle[1] == 1'b0);

            ready_scan     <= head_ready && !tx_in_reset && room_header && !head_late;
            ready_late     <= head_ready && !tx_in_reset && room_header && head_late;
            ready_no_room  <= head_ready && !tx_in_reset && !room_header;
            ready_tx_reset <= head_ready && tx_in_reset;
            ready_drop     <= head_ready && (tx_in_reset || !room_header);
        end

    // -----------------------------------------------------------------------
    // Decision history
    // -----------------------------------------------------------------------
    // Row {frame mod 128, bc} holds {dec_miss_a, dec_miss_b, decision byte}.
    // A frame is written over the eight cycles after frame_we, which end
    // long before a record of that frame reads it.
    (* no_rw_check *)
    reg [9:0] decisions [0:1023];

    reg [63:0] decision_bytes;
    reg [1:0]  decision_misses;
    reg [6:0]  decision_index;
    reg [2:0]  decision_bc;
    reg        decision_writing;

    always @(posedge clk or posedge rst)
        if (rst) begin
            decision_bytes   <= 64'd0;
            decision_misses  <= 2'd0;
            decision_index   <= 7'd0;
            decision_bc      <= 3'd0;
            decision_writing <= 1'b0;
        end else if (frame_we) begin
            decision_bytes   <= frame_bits[255:192];
            decision_misses  <= frame_bits[259:258];
            decision_index   <= frame_bits[270:264];
            decision_bc      <= 3'd0;
            decision_writing <= 1'b1;
        end else if (decision_writing) begin
            decision_bytes   <= {decision_bytes[55:0], 8'd0};
            decision_bc      <= decision_bc + 3'd1;
            decision_writing <= (decision_bc != 3'd7);
        end

    always @(posedge clk)
        if (decision_writing)
            decisions[{decision_index, decision_bc}] <= {decision_misses, decision_bytes[63:56]};

    reg  [9:0]  decision_read;
    reg  [9:0]  decision_row;
    reg  [11:0] record_tag;
    reg  [15:0] record_frame;

    always @(posedge clk) begin
        decision_read <= decisions[{record_frame[6:0], record_tag[2:0]}];
        decision_row  <= decision_read;
    end

    // -----------------------------------------------------------------------
    // Candidate history
    // -----------------------------------------------------------------------
    wire [6:0]   capture_slot = core_slot[6:0] - 7'd3;
    reg  [5:0]   even_address;
    reg  [5:0]   odd_address;
    reg          scan_odd;
    wire [25:0]  first_tags;
    wire [25:0]  second_tags;
    reg  [8:0]   copy_address;
    wire [239:0] copy_data;

    daq_history history (
        .clk          (clk),
        .capture      (slot_start),
        .capture_slot (capture_slot),
        .present_a    (daq_present_a),
        .tag_a        (daq_tag_a),
        .entry_a      (daq_entry_a),
        .present_b    (daq_present_b),
        .tag_b        (daq_tag_b),
        .entry_b      (daq_entry_b),
        .even_address (even_address),
        .odd_address  (odd_address),
        .odd_first    (scan_odd),
        .first_tags   (first_tags),
        .second_tags  (second_tags),
        .copy_address (copy_address),
        .copy_data    (copy_data)
    );

    // -----------------------------------------------------------------------
    // FIFO
    // -----------------------------------------------------------------------
    reg  [3:0]  write_enable;
    reg  [43:0] write_row;
    wire [63:0] write_data;
    wire        commit;
    wire [6:0]  commit_rows;
    wire [10:0] base_row;
    /* verilator lint_off SYNCASYNCNET */
    wire        tx_reset;
    /* verilator lint_on SYNCASYNCNET */

    daq_fifo fifo (
        .clk          (clk),
        .tx_reset     (tx_reset),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .commit       (commit),
        .commit_rows  (commit_rows),
        .base_row     (base_row),
        .used_rows    (used_rows),
        .eth_tx_clk   (eth_tx_clk),
        .eth_tx_rst   (eth_tx_rst),
        .daq_empty    (daq_empty),
        .daq_data     (daq_data),
        .daq_pop      (daq_pop)
    );

    // The FIFO reset is asserted asynchronously, so the builder looks at a
    // synchronised copy. A record committed in the two cycles between them
    // is emptied with the rest of the FIFO.
    sync_bit #(.RESET_VALUE(1)) tx_reset_sync (
        .clk  (clk),
        .arst (rst),
        .d    (tx_reset),
        .q    (tx_in_reset)
    );

    // -----------------------------------------------------------------------
    // Record state
    // -----------------------------------------------------------------------
    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SCAN   = 3'd1;
    localparam [2:0] COPY   = 3'd2;
    localparam [2:0] HEADER = 3'd3;
    localparam [2:0] PAD    = 3'd4;

    reg  [2:0]  state;
    reg  [1:0]  header_step;
    reg         full_record;
    reg         cut_full;
    reg         cut_history;
    reg         tx_seen;
    reg  [31:0] record_number;
    reg  [4:0]  listed;
    reg         over_limit;
    reg  [15:0] record_length;
    reg  [9:0]  units_end;
    reg  [6:0]  record_rows;
    reg  [10:0] end_row;

    wire may_start  = (state == IDLE) && settled && !resync;
    wire drop_room  = may_start && ready_no_room;
    wire drop_tx    = may_start && ready_tx_reset;
    wire drop_now   = may_start && ready_drop;
    wire scan_start = may_start && ready_scan;
    wire late_start = may_start && ready_late;

    // An odd candidate count leaves the last row half filled.
    wire pad_needed = full_record && listed[0];
    reg  last_write;
    wire aborting   = resync && building && !last_write;

    assign building    = (state != IDLE);
    assign pop         = (last_write && !aborting) || drop_now;
    assign commit      = last_write && !tx_seen && !tx_in_reset;
    assign commit_rows = full_record ? record_rows : 7'd3;

    // Sizes follow the count one and two cycles later, well before the
    // header rows that use them.
    always @(posedge clk) begin
        record_length <= full_record ? 16'd16 + {5'd0, listed, 6'd0} - {9'd0, listed, 2'd0}
                                     : 16'd16;
        units_end     <= 10'd12 + {listed, 5'd0} - {4'd0, listed, 1'b0};
        record_rows   <= units_end[8:2] + {6'd0, units_end[1:0] != 2'd0};
        end_row       <= base_row + {4'd0, units_end[8:2]};
    end

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------
    // Read slots N_E - 35 to N_E - 4 are examined two at a time in the
    // stages address, tag read, compare, place and append. An entry counts
    // when it was written in this grid (its age is within grid_age), is
    // present and carries the record's tag.
    reg  [3:0]  scan_count;
    reg  [8:0]  scan_grid;
    reg         read_stage;
    reg  [6:0]  read_row;
    reg  [8:0]  read_age;
    reg  [8:0]  second_age;
    reg  [7:0]  read_limit;
    reg         compare_stage;
    reg  [6:0]  compare_row;
    reg  [3:0]  scan_matches;
    reg         append_stage;

    wire        first_live  = (read_age <= {1'b0, read_limit});
    wire        second_live = (second_age <= {1'b0, read_limit});

    wire [3:0] scan_hits = {second_live && second_tags[25] && second_tags[24:13] == record_tag,
                            second_live && second_tags[12] && second_tags[11:0]  == record_tag,
                            first_live  && first_tags[25]  && first_tags[24:13]  == record_tag,
                            first_live  && first_tags[12]  && first_tags[11:0]   == record_tag};

    // Up to four members per cycle are appended in order A, B of the first
    // slot, then A, B of the second. The place stage turns the matches into
    // one-hot offsets from the next free place, so the append stage only
    // shifts next_member, which is one-hot with bit 16 meaning all sixteen
    // places are taken.
    reg         place_stage;
    reg  [6:0]  place_row;
    reg  [6:0]  append_row;
    reg  [15:0] append_first;
    reg  [15:0] append_second;
    reg  [15:0] append_chain_b;
    reg         lands0;
    reg  [3:0]  lands1;
    reg  [3:0]  lands2;
    reg  [3:0]  lands3;
    reg  [4:0]  place_step;
    reg  [2:0]  place_count;

    wire [1:0] before2 = {1'b0, scan_matches[0]} + {1'b0, scan_matches[1]};
    wire [1:0] before3 = before2 + {1'b0, scan_matches[2]};
    wire [2:0] total   = {1'b0, before3} + {2'd0, scan_matches[3]};

    reg  [7:0]  members [0:15];
    reg  [16:0] next_member;
    reg  [6:0]  match_count;

    wire [18:0] padded   = {next_member[15:0], 3'd0};
    wire [6:0]  next_row = append_row + 7'd1;
    wire [20:0] grown    = ({4'd0, next_member}       & {21{place_step[0]}})
                         | ({3'd0, next_member, 1'd0} & {21{place_step[1]}})
                         | ({2'd0, next_member, 2'd0} & {21{place_step[2]}})
                         | ({1'd0, next_member, 3'd0} & {21{place_step[3]}})
                         | ({next_member, 4'd0}       & {21{place_step[4]}});

    // near[j] is the one-hot bit j places below a member
    integer     place;
    reg  [3:0]  near;
    reg  [15:0] from0;
    reg  [15:0] from1;
    reg  [15:0] from2;
    reg  [15:0] from3;

    always @* begin
        for (place = 0; place < 16; place = place + 1) begin
            near = {padded[place], padded[place + 1], padded[place + 2], padded[place + 3]};
            from0[place] = lands0 && near[0];
            from1[place] = |(lands1 & near);
            from2[place] = |(lands2 & near);
            from3[place] = |(lands3 & near);
        end
    end

    integer member;

    // Members are written in the append stage, a cycle after match_count
    // counts them, and available follows match_count a cycle later still,
    // so a member is never issued before it is written.
    always @(posedge clk)
        if (append_stage)
            for (member = 0; member < 16; member = member + 1) begin
                if (append_first[member])
                    members[member] <= {append_row, append_chain_b[member]};
                if (append_second[member])
                    members[member] <= {next_row, append_chain_b[member]};
            end

    // -----------------------------------------------------------------------
    // Copy
    // -----------------------------------------------------------------------
    // A half entry is read at most every four cycles and leaves as four
    // chunks of 16-bit units (4, 4, 4 and 3 units). Entry k starts at unit
    // 12 + 30k of the record, so a chunk can land on any lane. The history
    // address is registered after the member select.
    reg  [1:0]   copy_gap;
    reg  [4:0]   copy_index;
    reg          copy_half;
    reg  [8:0]   copy_unit;
    reg          waiting;
    reg          available;
    reg          copy_busy;
    reg  [7:0]   picked [0:3];
    reg          address_loaded;
    reg  [8:0]   address_unit;
    reg          memory_loaded;
    reg  [8:0]   memory_unit;
    reg          read_loaded;
    reg  [10:0]  read_row_base;
    reg  [1:0]   read_offset;
    reg  [239:0] half_data;
    reg  [1:0]   lane_offset;
    reg  [10:0]  row_low;
    reg  [10:0]  row_high;
    reg  [1:0]   chunk;
    reg          chunk_active;

    // The member at copy_index is picked from its group of four a cycle
    // ahead, so available trails copy_index and match_count by two cycles.
    // copy_gap covers the cycles after an issue. copy_busy is set when a
    // scan or copy stage will hold work in the next cycle, so the end of
    // the copy is a single flop.
    wire copying        = (state == SCAN || state == COPY) && full_record;
    wire member_waiting = full_record && !copy_index[4] && ({2'd0, copy_index} < match_count);
    wire issue          = copying && (copy_gap == 2'd0) && available;

    integer group;

    always @(posedge clk)
        for (group = 0; group < 4; group = group + 1)
            picked[group] <= members[{group[1:0], copy_index[1:0]}];

    wire [63:0]  chunk_data  = half_data[239:176];
    wire [127:0] doubled     = {chunk_data, chunk_data} >> (16 * lane_offset);
    wire [63:0]  rotated     = doubled[63:0];
    wire [2:0]   chunk_units = (chunk == 2'd3) ? 3'd3 : 3'd4;

    // -----------------------------------------------------------------------
    // Header
    // -----------------------------------------------------------------------
    // The length word is written last, after the count has settled.
    wire [7:0] flags      = cut_history ? 8'h10
                          : {4'd0, over_limit, decision_row[8], decision_row[9], cut_full};
    wire [7:0] count_byte = cut_history ? 8'd0 : {3'd0, listed};
    wire [7:0] decision   = cut_history ? 8'd0 : decision_row[7:0];

    reg [63:0] header_data;
    reg [1:0]  header_offset;
    reg [10:0] header_rows [0:2];

    always @* begin
        case (header_step)
            2'd0: begin
                header_data   = {16'h4C54, 8'h01, flags, record_number};
                header_offset = 2'd1;
            end
            2'd1: begin
                header_data   = {4'd0, record_tag, decision, count_byte, record_frame, 16'd0};
                header_offset = 2'd2;
            end
            default: begin
                header_data   = {48'd0, record_length};
                header_offset = 2'd0;
            end
        endcase
    end

    always @(posedge clk) begin
        header_rows[0] <= base_row;
        header_rows[1] <= base_row + 11'd1;
        header_rows[2] <= base_row + 11'd2;
    end

    wire [10:0] header_row = header_rows[header_offset];

    // -----------------------------------------------------------------------
    // Record sequence
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= IDLE;
            header_step    <= 2'd0;
            last_write     <= 1'b0;
            full_record    <= 1'b0;
            cut_full       <= 1'b0;
            cut_history    <= 1'b0;
            tx_seen        <= 1'b0;
            record_tag     <= 12'd0;
            record_frame   <= 16'd0;
            record_number  <= 32'd0;
            listed         <= 5'd0;
            over_limit     <= 1'b0;
            scan_count     <= 4'd0;
            scan_grid      <= 9'd0;
            scan_odd       <= 1'b0;
            even_address   <= 6'd0;
            odd_address    <= 6'd0;
            read_stage     <= 1'b0;
            read_row       <= 7'd0;
            read_age       <= 9'd0;
            second_age     <= 9'd0;
            read_limit     <= 8'd0;
            compare_stage  <= 1'b0;
            compare_row    <= 7'd0;
            scan_matches   <= 4'd0;
            place_stage    <= 1'b0;
            place_row      <= 7'd0;
            append_row     <= 7'd0;
            append_first   <= 16'd0;
            append_second  <= 16'd0;
            append_chain_b <= 16'd0;
            lands0         <= 1'b0;
            lands1         <= 4'd0;
            lands2         <= 4'd0;
            lands3         <= 4'd0;
            place_step     <= 5'd0;
            place_count    <= 3'd0;
            append_stage   <= 1'b0;
            next_member    <= 17'd1;
            match_count    <= 7'd0;
            copy_gap       <= 2'd0;
            copy_index     <= 5'd0;
            copy_half      <= 1'b0;
            copy_unit      <= 9'd0;
            waiting        <= 1'b0;
            available      <= 1'b0;
            copy_address   <= 9'd0;
            address_loaded <= 1'b0;
            address_unit   <= 9'd0;
            memory_loaded  <= 1'b0;
            memory_unit    <= 9'd0;
            read_row_base  <= 11'd0;
            copy_busy      <= 1'b0;
            read_loaded    <= 1'b0;
            read_offset    <= 2'd0;
            half_data      <= 240'd0;
            lane_offset    <= 2'd0;
            row_low        <= 11'd0;
            row_high       <= 11'd0;
            chunk          <= 2'd0;
            chunk_active   <= 1'b0;
        end else begin
            tx_seen      <= building && (tx_seen || tx_in_reset);
            listed       <= (match_count > 7'd16) ? 5'd16 : match_count[4:0];
            over_limit   <= (match_count > 7'd16);

            // scan address stage
            if (state == SCAN) begin
                scan_count   <= scan_count + 4'd1;
                scan_grid    <= scan_grid + 9'd2;
                even_address <= even_address + 6'd1;
                odd_address  <= odd_address + 6'd1;
            end

            // tag read stage
            read_stage <= (state == SCAN);
            read_row   <= scan_grid[6:0];
            read_age   <= core_slot - scan_grid;
            second_age <= core_slot + ~scan_grid;
            read_limit <= grid_age_now;

            // compare stage
            compare_stage <= read_stage;
            compare_row   <= read_row;
            scan_matches  <= scan_hits;

            // place stage
            place_stage <= compare_stage;
            place_row   <= compare_row;
            lands0      <= scan_matches[0];
            lands1      <= scan_matches[1] ? {2'd0, scan_matches[0], !scan_matches[0]} : 4'd0;
            lands2      <= scan_matches[2] ? 4'd1 << before2 : 4'd0;
            lands3      <= scan_matches[3] ? 4'd1 << before3 : 4'd0;
            place_step  <= 5'd1 << total;
            place_count <= total;

            // append stage
            append_stage   <= place_stage;
            append_row     <= place_row;
            append_first   <= (from0 | from1) & {16{place_stage}};
            append_second  <= (from2 | from3) & {16{place_stage}};
            append_chain_b <= from1 | from3;
            if (place_stage) begin
                next_member <= {|grown[20:16], grown[15:0]};
                match_count <= match_count + {4'd0, place_count};
            end

            // copy
            waiting        <= member_waiting;
            available      <= waiting;
            address_loaded <= issue;
            memory_loaded  <= address_loaded;
            memory_unit    <= address_unit;
            read_loaded    <= memory_loaded;
            read_offset    <= memory_unit[1:0];
            read_row_base  <= base_row + {4'd0, memory_unit[8:2]};
            copy_busy      <= (state == SCAN) || read_stage || compare_stage || place_stage
                           || member_waiting || issue || address_loaded || memory_loaded
                           || read_loaded || (chunk_active && chunk != 2'd3);
            if (issue) begin
                copy_gap     <= 2'd3;
                copy_address <= {picked[copy_index[3:2]], copy_half};
                address_unit <= copy_unit;
                copy_unit    <= copy_unit + 9'd15;
                copy_half    <= ~copy_half;
                copy_index   <= copy_index + {4'd0, copy_half};
            end else if (copy_gap != 2'd0) begin
                copy_gap <= copy_gap - 2'd1;
            end
            if (read_loaded) begin
                half_data    <= copy_data;
                lane_offset  <= read_offset;
                row_low      <= read_row_base;
                row_high     <= read_row_base + 11'd1;
                chunk        <= 2'd0;
                chunk_active <= 1'b1;
            end else if (chunk_active) begin
                half_data    <= {half_data[175:0], 64'd0};
                row_low      <= row_high;
                row_high     <= row_high + 11'd1;
                chunk        <= chunk + 2'd1;
                chunk_active <= (chunk != 2'd3);
            end

            case (state)
                // The record registers follow the head while the builder is
                // idle, so a start only moves the state.
                IDLE: begin
                    header_step   <= 2'd0;
                    record_tag    <= head_tag;
                    record_frame  <= head_frame;
                    record_number <= head_word[31:0];
                    full_record   <= ready_scan && room_full;
                    cut_full      <= ready_scan && !room_full;
                    cut_history   <= ready_late;
                    scan_count    <= 4'd0;
                    scan_grid     <= head_first;
                    scan_odd      <= head_first[0];
                    even_address  <= head_even;
                    odd_address   <= head_odd;
                    next_member   <= 17'd1;
                    match_count   <= 7'd0;
                    copy_gap      <= 2'd0;
                    waiting       <= 1'b0;
                    available     <= 1'b0;
                    copy_index    <= 5'd0;
                    copy_half     <= 1'b0;
                    copy_unit     <= 9'd12;
                    if (scan_start)
                        state <= SCAN;
                    else if (late_start)
                        state <= HEADER;
                end
                SCAN:
                    if (scan_count == 4'd15)
                        state <= COPY;
                COPY:
                    if (!copy_busy && !(full_record && available))
                        state <= HEADER;
                HEADER: begin
                    header_step <= header_step + 2'd1;
                    if (header_step == 2'd2)
                        state <= pad_needed ? PAD : IDLE;
                end
                default:
                    state <= IDLE;
            endcase
            last_write <= (state == HEADER) && (header_step == (pad_needed ? 2'd2 : 2'd1));

            // A resync cuts the record being built to its header. The copy
            // stops at once, and rows already written beyond the header are
            // never committed.
            if (aborting) begin
                state         <= HEADER;
                header_step   <= 2'd0;
                full_record   <= 1'b0;
                cut_full      <= 1'b0;
                cut_history   <= 1'b1;
                read_stage    <= 1'b0;
                compare_stage <= 1'b0;
                place_stage   <= 1'b0;
                append_stage  <= 1'b0;
                address_loaded <= 1'b0;
                memory_loaded <= 1'b0;
                read_loaded   <= 1'b0;
                chunk_active  <= 1'b0;
                last_write    <= 1'b0;
            end
        end

    // -----------------------------------------------------------------------
    // FIFO write port
    // -----------------------------------------------------------------------
    // Chunks, header rows and the pad row never overlap in time. Rows that
    // an aborted record writes beyond its header are never committed. The
    // chunk and header words and rows are registered apart and selected
    // after the flops, which keeps the header multiplexers off the chunk
    // path.
    reg [43:0] chunk_rows;
    reg [63:0] chunk_word;
    reg [10:0] header_target;
    reg [63:0] header_word;
    reg        header_mode;

    integer lane;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_enable  <= 4'd0;
            chunk_rows    <= 44'd0;
            chunk_word    <= 64'd0;
            header_target <= 11'd0;
            header_word   <= 64'd0;
            header_mode   <= 1'b0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (chunk_active)
                    write_enable[lane] <= ((lane[1:0] - lane_offset) < chunk_units[1:0])
                                       || chunk_units[2];
                else
                    write_enable[lane] <= (state == HEADER)
                                       || (state == PAD && lane[1:0] >= units_end[1:0]);
                chunk_rows[11*lane +: 11] <= (lane[1:0] < lane_offset) ? row_high : row_low;
            end
            chunk_word    <= rotated;
            header_target <= (state == PAD) ? end_row : header_row;
            header_word   <= (state == PAD) ? 64'd0 : header_data;
            header_mode   <= !chunk_active;
        end

    always @* write_row = header_mode ? {4{header_target}} : chunk_rows;

    assign write_data = header_mode ? header_word : chunk_word;

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    // Counter strobes are registered to keep the saturation logic off the
    // record sequence.
    reg record_written;
    reg count_cut_full;
    reg count_cut_history;
    reg count_dropped;

    always @(posedge clk or posedge rst)
        if (rst) begin
            record_written    <= 1'b0;
            count_cut_full    <= 1'b0;
            count_cut_history <= 1'b0;
            count_dropped     <= 1'b0;
        end else begin
            record_written    <= commit;
            count_cut_full    <= (commit && cut_full) || drop_room;
            count_cut_history <= commit && cut_history;
            count_dropped     <= (last_write && (tx_seen || tx_in_reset)) || drop_tx;
        end

    wire [31:0] built_count;
    wire [31:0] cut_full_count;
    wire [31:0] cut_history_count;
    wire [31:0] dropped_count;

    sat_counter built_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (record_written),
        .count     (built_count)
    );

    sat_counter cut_full_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (count_cut_full),
        .count     (cut_full_count)
    );

    sat_counter cut_history_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (count_cut_history),
        .count     (cut_history_count)
    );

    sat_counter dropped_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (count_dropped),
        .count     (dropped_count)
    );

    // Up to 17 accepts are lost in one cycle at a resync, so this counter
    // adds rather than counts.
    reg  [31:0] lost_count;
    wire [32:0] lost_sum = {1'b0, lost_count} + {28'd0, lost_pending};

    always @(posedge clk or posedge rst)
        if (rst)
            lost_count <= 32'd0;
        else if (counter_clear)
            lost_count <= 32'd0;
        else
            lost_count <= lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];

    reg [4:0]  queue_peak;
    reg [11:0] fifo_peak;

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue_peak <= 5'd0;
            fifo_peak  <= 12'd0;
        end else if (counter_clear) begin
            queue_peak <= 5'd0;
            fifo_peak  <= 12'd0;
        end else begin
            if (occupancy > queue_peak)
                queue_peak <= occupancy;
            if (used_rows > fifo_peak)
                fifo_peak <= used_rows;
        end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    // A request is registered once before it is decoded, so the answer
    // comes two cycles after bus_req.
    wire bus_hit = bus_req && (bus_addr[23:8] == 16'h0006);

    reg        request_read;
    reg        request_write;
    reg  [8:0] request_register;
    reg        request_enable;
    reg        request_in_range;

    // request_register is one-hot over registers 0x00 to 0x08
    wire [8:0] register_select = (bus_addr[7:4] == 4'd0) ? 9'd1 << bus_addr[3:0] : 9'd0;

    wire [31:0] read_value = ({31'd0, daq_enable}         & {32{request_register[0]}})
                           | (accept_number               & {32{request_register[1]}})
                           | (built_count                 & {32{request_register[2]}})
                           | (cut_full_count              & {32{request_register[3]}})
                           | (cut_history_count           & {32{request_register[4]}})
                           | (lost_count                  & {32{request_register[5]}})
                           | (dropped_count               & {32{request_register[6]}})
                           | ({27'd0, queue_peak}         & {32{request_register[7]}})
                           | ({17'd0, fifo_peak, 3'd0}    & {32{request_register[8]}});

    always @* bus_err = bus_hit && rst;

    always @(posedge clk or posedge rst)
        if (rst) begin
            request_read     <= 1'b0;
            request_write    <= 1'b0;
            request_register <= 9'd0;
            request_enable   <= 1'b0;
            request_in_range <= 1'b0;
            bus_ack          <= 1'b0;
            bus_rdata        <= 32'd0;
            daq_enable       <= 1'b0;
        end else begin
            request_read     <= bus_hit && !bus_we;
            request_write    <= bus_hit && bus_we;
            request_register <= register_select;
            request_enable   <= bus_wdata[0];
            request_in_range <= (bus_wdata[31:1] == 31'd0);
            bus_ack          <= request_read || request_write;
            bus_rdata        <= request_read ? read_value : 32'd0;
            if (request_write && request_register[0] && request_in_range)
                daq_enable <= request_enable;
        end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, core_cycle, core_bc, units_end[9], fifo_peak[11], doubled[127:64],
                     accept_sum[11:0], window_next[0], frame_bits[271], frame_bits[263:260],
                     frame_bits[257:256], frame_bits[191:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
