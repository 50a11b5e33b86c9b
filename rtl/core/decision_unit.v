// ===========================================================================
// decision_unit.v  Cuts, decision bits, late tracks and frame payload
// ===========================================================================
`default_nettype none

module decision_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire         resync_soon,
    input  wire         run_armed,
    input  wire         counter_clear,
    input  wire [8:0]   cfg_dec_delay,
    input  wire [3:0]   cfg_window,
    input  wire [8:0]   cfg_win_off,
    input  wire [8:0]   cfg_history_offset,

    output wire [2:0]   cut_select,
    input  wire [48:0]  cut_limits,
    input  wire [15:0]  cut_mult,

    input  wire [95:0]  track_a_word,
    input  wire [11:0]  track_a_tag,
    input  wire         track_a_duplicate,
    input  wire         track_a_missing,
    input  wire [95:0]  track_b_word,
    input  wire [11:0]  track_b_tag,
    input  wire         track_b_duplicate,
    input  wire         track_b_missing,

    output reg          frame_we,
    output reg  [271:0] frame_bits,
    output reg          late_a,
    output reg          late_b,
    output wire [31:0]  late_tracks,
    output wire [31:0]  duplicate_tracks
);

    // -----------------------------------------------------------------------
    // Slot schedule
    // -----------------------------------------------------------------------
    // Cycle numbers within slot N-1, in which the tracks of read slot N-4
    // are held at the inputs.
    localparam [4:0] CYCLE_TAKE       = 5'd0;
    localparam [4:0] CYCLE_COUNT_LATE = 5'd1;
    localparam [4:0] CYCLE_READ_A     = 5'd9;
    localparam [4:0] CYCLE_WRITE_A    = 5'd11;
    localparam [4:0] CYCLE_READ_B     = 5'd12;
    localparam [4:0] CYCLE_WRITE_B    = 5'd14;
    localparam [4:0] CYCLE_READ_EVEN  = 5'd15;
    localparam [4:0] CYCLE_READ_ODD   = 5'd16;
    localparam [4:0] CYCLE_CLEAR_EVEN = 5'd17;
    localparam [4:0] CYCLE_CLEAR_ODD  = 5'd18;
    localparam [4:0] CYCLE_FRAME      = 5'd19;

    // core_slot changes only on the edge into cycle 0 and the cfg values
    // only with a resync, so a value registered from them is exact from
    // cycle 1 on.
    wire [8:0] frame_number = core_slot + 9'd1;

    reg [8:0] frame_held;

    always @(posedge clk)
        frame_held <= frame_number;

    // -----------------------------------------------------------------------
    // Track intake
    // -----------------------------------------------------------------------
    // A resync arrives in cycle 0 of slot 0, so the inputs of that cycle
    // still belong to the old grid and are taken as missing.
    reg [95:0] word_a, word_b;
    reg [7:0]  tag_a, tag_b;
    reg        missing_a, missing_b;
    reg        sent_a, sent_b;
    reg        count_a, count_b;
    reg        duplicate_a, duplicate_b;
    reg [12:0] abs_invpt_a, abs_invpt_b;
    reg [11:0] abs_tanl_a, abs_tanl_b;
    reg [11:0] abs_z0_a, abs_z0_b;

    wire present_a = track_a_word[95] & ~track_a_duplicate & ~track_a_missing & ~resync;
    wire present_b = track_b_word[95] & ~track_b_duplicate & ~track_b_missing & ~resync;
    wire removed_a = track_a_duplicate & ~track_a_missing & ~resync;
    wire removed_b = track_b_duplicate & ~track_b_missing & ~resync;

    // The distance is tag + dec_delay - (core_slot + 1) in the take cycle.
    // Its delay part is registered in every cycle from the slot before, so
    // the take has one adder. core_slot changes only on the edge into cycle
    // 0, and the take of a resync cycle is masked.
    reg [8:0] late_base;

    always @(posedge clk)
        late_base <= cfg_dec_delay - core_slot - 9'd2;

    wire [8:0] distance_a = track_a_tag[11:3] + late_base;
    wire [8:0] distance_b = track_b_tag[11:3] + late_base;
    wire       too_late_a = (distance_a > 9'd31);
    wire       too_late_b = (distance_b > 9'd31);

    function [12:0] magnitude13;
        input [12:0] value;
        magnitude13 = value[12] ? (~value + 13'd1) : value;
    endfunction

    function [11:0] magnitude12;
        input [11:0] value;
        magnitude12 = value[11] ? (~value + 12'd1) : value;
    endfunction

    // Track words and magnitudes are used only under sent and count, so
    // they carry no reset.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            missing_a   <= 1'b1;
            missing_b   <= 1'b1;
            sent_a      <= 1'b0;
            sent_b      <= 1'b0;
            late_a      <= 1'b0;
            late_b      <= 1'b0;
            count_a     <= 1'b0;
            count_b     <= 1'b0;
            duplicate_a <= 1'b0;
            duplicate_b <= 1'b0;
        end else if (core_cycle == CYCLE_TAKE) begin
            missing_a   <= track_a_missing | resync;
            missing_b   <= track_b_missing | resync;
            sent_a      <= present_a;
            sent_b      <= present_b;
            late_a      <= present_a & too_late_a;
            late_b      <= present_b & too_late_b;
            count_a     <= present_a & ~too_late_a & ~track_a_word[94];
            count_b     <= present_b & ~too_late_b & ~track_b_word[94];
            duplicate_a <= removed_a;
            duplicate_b <= removed_b;
        end
    end

    // Six registered copies of cycle 23 load the data in cycle 0, so no
    // enable of 280 flops is decoded from core_cycle. After a resync that
    // met the old grid at another cycle the copies stay low in slot 0, which
    // holds only data that sent_a, sent_b, count_a and count_b mask.
    wire [5:0] take;

    genvar copy;
    generate
        for (copy = 0; copy < 6; copy = copy + 1) begin : gen_take
            fit_tap take_copy (
                .clk (clk),
                .d   (core_cycle == 5'd23),
                .q   (take[copy])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (take[0]) word_a[95:48] <= track_a_word[95:48];
        if (take[1]) word_a[47:0]  <= track_a_word[47:0];
        if (take[2]) word_b[95:48] <= track_b_word[95:48];
        if (take[3]) word_b[47:0]  <= track_b_word[47:0];

        if (take[4]) begin
            tag_a       <= track_a_tag[7:0];
            abs_invpt_a <= magnitude13(track_a_word[74:62]);
            abs_tanl_a  <= magnitude12(track_a_word[48:37]);
            abs_z0_a    <= magnitude12(track_a_word[36:25]);
        end

        if (take[5]) begin
            tag_b       <= track_b_tag[7:0];
            abs_invpt_b <= magnitude13(track_b_word[74:62]);
            abs_tanl_b  <= magnitude12(track_b_word[48:37]);
            abs_z0_b    <= magnitude12(track_b_word[36:25]);
        end
    end

    // Late and duplicate tracks, chain A in cycle 1 and chain B in cycle 2.
    // Each event is registered before its counter, so the cycle decode is
    // not on the enable of the 33 counter flops.
    reg late_event, duplicate_event;

    always @(posedge clk) begin
        late_event      <= (core_cycle == CYCLE_COUNT_LATE && late_a)
                        || (core_cycle == CYCLE_COUNT_LATE + 5'd1 && late_b);
        duplicate_event <= (core_cycle == CYCLE_COUNT_LATE && duplicate_a)
                        || (core_cycle == CYCLE_COUNT_LATE + 5'd1 && duplicate_b);
    end

    sat_counter late_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (late_event),
        .count     (late_tracks)
    );

    sat_counter duplicate_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_clear),
        .increment (duplicate_event),
        .count     (duplicate_tracks)
    );

    // -----------------------------------------------------------------------
    // Cuts, one per cycle in cycles 3 to 10
    // -----------------------------------------------------------------------
    // cut_limits is {chi2_max, z0_max, tanl_max, invpt_max} of cut_select,
    // whose select and limits are registered beside the register unit's
    // table, and the limits once more here ahead of the compares. The
    // register unit writes the table and cut_mult only at the end of cycle
    // 23, so one slot uses one setting.
    reg [48:0] limits;

    assign cut_select = core_cycle[2:0];

    always @(posedge clk)
        limits <= cut_limits;

    wire pass_now_a = (abs_invpt_a <= limits[12:0]) && (abs_tanl_a <= limits[24:13])
                   && (abs_z0_a <= limits[36:25]) && (word_a[24:13] <= limits[48:37]);
    wire pass_now_b = (abs_invpt_b <= limits[12:0]) && (abs_tanl_b <= limits[24:13])
                   && (abs_z0_b <= limits[36:25]) && (word_b[24:13] <= limits[48:37]);

    reg [7:0] pass_a, pass_b;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pass_a <= 8'd0;
            pass_b <= 8'd0;
        end else if (core_cycle >= 5'd3 && core_cycle <= 5'd10) begin
            pass_a <= {pass_now_a & count_a, pass_a[7:1]};
            pass_b <= {pass_now_b & count_b, pass_b[7:1]};
        end
    end

    // -----------------------------------------------------------------------
    // Decision counters
    // -----------------------------------------------------------------------
    // Word w holds BCs 4w to 4w+3 (mod 256), 16 bits each, two saturating
    // bits per cut. After a reset or resync every word is swept to zero
    // before the first track can be counted (slot 4 at the earliest). Read
    // data is registered twice because the EBR output is slow.
    reg [63:0] counter_mem [0:63];
    reg [63:0] counter_read;
    reg [63:0] counter_data;
    reg [5:0]  counter_raddr;
    reg        counter_we;
    reg [5:0]  counter_waddr;
    reg [63:0] counter_wdata;

    reg        sweep_active;
    reg [5:0]  sweep_addr;

    always @(posedge clk) begin
        if (counter_we)
            counter_mem[counter_waddr] <= counter_wdata;
        counter_read <= counter_mem[counter_raddr];
        counter_data <= counter_read;
    end

    reg [8:0] decided_full;

    always @(posedge clk)
        decided_full <= frame_number - cfg_dec_delay;

    wire [4:0] decided_slot = decided_full[4:0];

    function [63:0] counted;
        input [63:0] word;
        input [1:0]  bc;
        input [7:0]  pass;
        integer b, j;
        reg [1:0] value;
        begin
            counted = word;
            for (b = 0; b < 4; b = b + 1)
                for (j = 0; j < 8; j = j + 1) begin
                    value = word[16*b + 2*j +: 2];
                    if (bc == b[1:0] && pass[j] && value != 2'd3)
                        counted[16*b + 2*j +: 2] = value + 2'd1;
                end
        end
    endfunction

    // Read address, registered in the cycle before each read. A read
    // cycle is never the first of a grid, and tag_a, tag_b and
    // decided_slot hold from cycle 1 on.
    always @(posedge clk)
        case (core_cycle)
            CYCLE_READ_A - 5'd1:    counter_raddr <= tag_a[7:2];
            CYCLE_READ_B - 5'd1:    counter_raddr <= tag_b[7:2];
            CYCLE_READ_EVEN - 5'd1: counter_raddr <= {decided_slot, 1'b0};
            CYCLE_READ_ODD - 5'd1:  counter_raddr <= {decided_slot, 1'b1};
            default:                counter_raddr <= 6'd0;
        endcase

    // Write cycles, decoded in the cycle before. A write cycle is never the
    // first of a grid, and a copy that a resync cuts off is dropped with
    // the resync.
    reg write_a_cycle, write_b_cycle, clear_even_cycle, clear_odd_cycle;

    always @(posedge clk) begin
        write_a_cycle    <= (core_cycle == CYCLE_WRITE_A - 5'd1);
        write_b_cycle    <= (core_cycle == CYCLE_WRITE_B - 5'd1);
        clear_even_cycle <= (core_cycle == CYCLE_CLEAR_EVEN - 5'd1);
        clear_odd_cycle  <= (core_cycle == CYCLE_CLEAR_ODD - 5'd1);
    end

    wire       update_b     = write_b_cycle;
    wire [7:0] update_tag   = update_b ? tag_b : tag_a;
    wire [7:0] update_pass  = update_b ? pass_b : pass_a;
    wire       update_count = update_b ? count_b : count_a;

    always @* begin
        counter_we    = 1'b0;
        counter_waddr = 6'd0;
        counter_wdata = 64'd0;
        if (sweep_active) begin
            counter_we    = 1'b1;
            counter_waddr = sweep_addr;
        end else if (!resync) begin
            if (write_a_cycle || write_b_cycle) begin
                counter_we    = update_count;
                counter_waddr = update_tag[7:2];
                counter_wdata = counted(counter_data, update_tag[1:0], update_pass);
            end else if (clear_even_cycle) begin
                counter_we    = 1'b1;
                counter_waddr = {decided_slot, 1'b0};
            end else if (clear_odd_cycle) begin
                counter_we    = 1'b1;
                counter_waddr = {decided_slot, 1'b1};
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep_active <= 1'b1;
            sweep_addr   <= 6'd0;
        end else if (resync) begin
            sweep_active <= 1'b1;
            sweep_addr   <= 6'd0;
        end else if (sweep_active) begin
            sweep_addr   <= sweep_addr + 6'd1;
            sweep_active <= (sweep_addr != 6'd63);
        end
    end

    // -----------------------------------------------------------------------
    // Decision bits of slot e = N - dec_delay
    // -----------------------------------------------------------------------
    reg [63:0] counters_even;
    reg [63:0] decisions;

    function [7:0] decide;
        input [15:0] counts;
        input [15:0] mult;
        input        enable;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                decide[j] = enable && (mult[2*j +: 2] != 2'd0)
                         && (counts[2*j +: 2] >= mult[2*j +: 2]);
        end
    endfunction

    // Frame type, sampled once per slot in cycle 17 (soon_cycle 17 while a
    // resync is pending) from the armed run state, for the decision bits of
    // cycle 18 and the status and track words of cycle 19. A run clear
    // therefore never splits one frame. Each of the eight frame groups and
    // the decision bits has its own copy beside it.
    localparam integer TYPE_COPIES = 9;

    reg                    resync_pending;
    reg  [4:0]             soon_cycle;
    wire                   pending_following = resync_soon || (resync_pending && !resync);
    reg                    type_sample;
    wire [TYPE_COPIES-1:0] data_frames;

    always @(posedge clk)
        type_sample <= pending_following ? (soon_cycle == CYCLE_CLEAR_EVEN - 5'd1)
                                         : (core_cycle == CYCLE_CLEAR_EVEN - 5'd1);

    generate
        for (copy = 0; copy < TYPE_COPIES; copy = copy + 1) begin : gen_type
            fit_tap type_copy (
                .clk (clk),
                .d   (!rst && (type_sample ? run_armed : data_frames[copy])),
                .q   (data_frames[copy])
            );
        end
    endgenerate

    // An idle frame carries no decisions, tracks or flags
    wire decide_enable = data_frames[8] & ~sweep_active;

    // Both are rewritten in every slot before the frame cycle reads them
    always @(posedge clk) begin
        if (resync) begin
            decisions <= 64'd0;
        end else begin
            if (clear_even_cycle)
                counters_even <= counter_data;
            if (clear_odd_cycle)
                decisions <= {decide(counters_even[15:0],  cut_mult, decide_enable),
                              decide(counters_even[31:16], cut_mult, decide_enable),
                              decide(counters_even[47:32], cut_mult, decide_enable),
                              decide(counters_even[63:48], cut_mult, decide_enable),
                              decide(counter_data[15:0],   cut_mult, decide_enable),
                              decide(counter_data[31:16],  cut_mult, decide_enable),
                              decide(counter_data[47:32],  cut_mult, decide_enable),
                              decide(counter_data[63:48],  cut_mult, decide_enable)};
        end
    end

    // -----------------------------------------------------------------------
    // Missing read slots
    // -----------------------------------------------------------------------
    // Entry r mod 512 holds {chain A, chain B} missing for read slot r. An
    // entry older than the resync is not read from the RAM but taken as
    // missing, so the RAM needs no clearing. The window of up to 16 read
    // slots is read in cycles 1 to 16 and complete in cycle 19.

    // The RAM is written in cycle 0 only and no read of cycle 0 is used, so
    // Yosys is told to leave out its read-during-write bypass.
    (* no_rw_check *)
    reg [1:0]  history_mem [0:511];
    reg [1:0]  history_read;
    reg [1:0]  history_data;
    reg [9:0]  history_count;
    reg [3:0]  index_read, index_data;
    reg [8:0]  age_read, age_data;
    reg        active_read, active_data;
    reg [1:0]  window_missing;

    wire       history_we    = (core_cycle == CYCLE_TAKE);
    wire [8:0] history_waddr = core_slot - 9'd3;
    wire [1:0] history_wdata = {track_a_missing | resync, track_b_missing | resync};
    wire [3:0] read_index    = core_cycle[3:0] - 4'd1;
    wire       read_cycle    = (core_cycle >= 5'd1) && (core_cycle <= 5'd16);

    // Read address and age base, one cycle ahead. The first address of a
    // slot is core_slot + win_off - dec_delay + 1, and cfg_history_offset
    // is the cfg part, set by the slot timer with the other cfg values, and
    // window_offset its copy from the cycle before. They change only in the
    // resync cycle, whose core_slot is 0, so that cycle takes the cfg part
    // alone and at once.
    reg [8:0] history_raddr;
    reg [8:0] age_first;
    reg [8:0] window_offset;

    always @(posedge clk) begin
        window_offset <= cfg_history_offset;
        if (core_cycle == 5'd0)
            history_raddr <= resync ? cfg_history_offset : core_slot + window_offset;
        else
            history_raddr <= history_raddr + 9'd1;
    end

    always @(posedge clk)
        age_first <= cfg_dec_delay - cfg_win_off - 9'd4;

    always @(posedge clk) begin
        if (history_we)
            history_mem[history_waddr] <= history_wdata;
        history_read <= history_mem[history_raddr];
        history_data <= history_read;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            history_count  <= 10'd0;
            index_read     <= 4'd0;
            index_data     <= 4'd0;
            age_read       <= 9'd0;
            age_data       <= 9'd0;
            active_read    <= 1'b0;
            active_data    <= 1'b0;
            window_missing <= 2'b00;
        end else begin
            // The resync cycle writes the entry of read slot -3 and counts it
            if (resync)
                history_count <= 10'd1;
            else if (history_we && history_count != 10'd512)
                history_count <= history_count + 10'd1;

            active_read <= read_cycle;
            index_read  <= read_index;
            age_read    <= age_first - {5'd0, read_index};
            active_data <= active_read;
            index_data  <= index_read;
            age_data    <= age_read;

            if (resync)
                window_missing <= {2{cfg_window != 4'd0}};
            else if (core_cycle == 5'd2)
                window_missing <= 2'b00;
            else if (active_data && index_data < cfg_window)
                window_missing <= window_missing
                                | (({1'b0, age_data} >= history_count) ? 2'b11 : history_data);
        end
    end

    // -----------------------------------------------------------------------
    // Frame payload
    // -----------------------------------------------------------------------
    // Frame 0 of a new grid is written in cycle 19 of its slot -1, which
    // begins with resync_soon, like any frame in the slot before its own.
    // Its content is fixed: every slot it reports precedes the new grid.
    // The old grid's own write in that slot is held back so that no second
    // frame races frame 0 into the output buffer. The output strobe is
    // re-armed earlier in that slot, and a re-arm clears the entries that
    // the out domain has seen written.
    wire soon_frame = resync_pending && (soon_cycle == CYCLE_FRAME);

    wire [95:0] sent_word_a = sent_a ? {word_a[95:94], late_a, word_a[92:0]} : 96'd0;
    wire [95:0] sent_word_b = sent_b ? {word_b[95:94], late_b, word_b[92:0]} : 96'd0;

    // One group of 34 frame bits, of frame 0 or of a frame built in its own
    // slot, under the frame type of that group's copy
    function [33:0] frame_group;
        input integer group;
        input         data_frame;
        input         zero_frame;
        reg   [7:0]   status;
        reg   [271:0] bits;
        begin
            if (!data_frame)
                status = 8'h40;
            else if (zero_frame)
                status = {2'b00, 2'b11, {2{cfg_window != 4'd0}}, 2'b00};
            else
                status = {2'b00, missing_a, missing_b, window_missing, 2'b00};
            if (zero_frame)
                bits = {8'd0, status, 256'd0};
            else
                bits = {frame_held[7:0], status, decisions,
                        data_frame ? {sent_word_a, sent_word_b} : 192'd0};
            frame_group = bits[34*group +: 34];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, word_a[93], word_b[93], decided_full[8:5], frame_held[8]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire frame_due = core_cycle == CYCLE_FRAME && !resync_pending && !resync_soon;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            resync_pending <= 1'b0;
            soon_cycle     <= 5'd0;
            frame_we       <= 1'b0;
        end else begin
            if (resync_soon)
                resync_pending <= 1'b1;
            else if (resync)
                resync_pending <= 1'b0;
            soon_cycle <= resync_soon ? 5'd1 : soon_cycle + 5'd1;
            frame_we   <= soon_frame || frame_due;
        end
    end

    // Frame bits in eight groups of 34, each with its own registered copies
    // of soon_frame and of cycle 19 without resync_pending, so neither
    // drives 272 loads. Every reader takes the bits in the frame_we cycle
    // only, so they carry no reset, and a load of cycle 19 that meets a
    // resync or resync_soon is left unmasked: frame_we stays low for it, and
    // frame 0 is loaded after it and read before the next one.
    wire [7:0]   due_load, soon_load;

    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : gen_frame
            fit_tap due_copy (
                .clk (clk),
                .d   (core_cycle == CYCLE_FRAME - 5'd1 && !pending_following),
                .q   (due_load[copy])
            );

            fit_tap soon_copy (
                .clk (clk),
                .d   (resync_pending && !resync_soon && !resync
                      && soon_cycle == CYCLE_FRAME - 5'd1),
                .q   (soon_load[copy])
            );

            always @(posedge clk)
                if (soon_load[copy] || due_load[copy])
                    frame_bits[34*copy +: 34] <= frame_group(copy, data_frames[copy], soon_load[copy]);
        end
    endgenerate

endmodule

`default_nettype wire
