// ===========================================================================
// dup_filter.v  Duplicate removal and track result for one chain
// ===========================================================================
`default_nettype none

module dup_filter #(
    parameter integer CHAIN = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire [2:0]   dup_shared,

    input  wire         in_present,
    input  wire         in_missing,
    input  wire         in_short,
    input  wire [255:0] in_record,
    input  wire         in_found,
    input  wire [4:0]   in_pattern,
    input  wire [12:0]  in_invpt,
    input  wire [12:0]  in_phi0,
    input  wire [11:0]  in_tanl,
    input  wire [11:0]  in_z0,
    input  wire [11:0]  in_chi2,
    input  wire [6:0]   in_ran,
    input  wire [6:0]   in_parity_error,
    input  wire [83:0]  in_lane_chi2,
    input  wire [27:0]  in_lane_dof,

    output reg  [95:0]  track_word,
    output reg  [11:0]  track_tag,
    output reg          track_duplicate,
    output reg          track_missing,

    output reg          daq_present,
    output wire [11:0]  daq_tag,
    output wire [479:0] daq_entry
);

    localparam integer DEPTH = 7;

    wire slot_end = (core_cycle == 5'd23);

    // -----------------------------------------------------------------------
    // Pattern layers
    // -----------------------------------------------------------------------
    function [5:0] pattern_layers;
        input [4:0] pattern;
        begin
            case (pattern)
                5'd0:    pattern_layers = 6'b111111;
                5'd1:    pattern_layers = 6'b111110;
                5'd2:    pattern_layers = 6'b111101;
                5'd3:    pattern_layers = 6'b111011;
                5'd4:    pattern_layers = 6'b110111;
                5'd5:    pattern_layers = 6'b101111;
                5'd6:    pattern_layers = 6'b011111;
                5'd7:    pattern_layers = 6'b111100;
                5'd8:    pattern_layers = 6'b111010;
                5'd9:    pattern_layers = 6'b110110;
                5'd10:   pattern_layers = 6'b101110;
                5'd11:   pattern_layers = 6'b011110;
                5'd12:   pattern_layers = 6'b111001;
                5'd13:   pattern_layers = 6'b110101;
                5'd14:   pattern_layers = 6'b101101;
                5'd15:   pattern_layers = 6'b011101;
                5'd16:   pattern_layers = 6'b110011;
                5'd17:   pattern_layers = 6'b101011;
                5'd18:   pattern_layers = 6'b011011;
                5'd19:   pattern_layers = 6'b100111;
                5'd20:   pattern_layers = 6'b010111;
                5'd21:   pattern_layers = 6'b001111;
                default: pattern_layers = 6'b000000;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // History of kept tracks
    // -----------------------------------------------------------------------
    // A ring of eight entries in LUT RAM, one per read slot. The entry at
    // age a (1 to 7 read slots back) is read in cycle a of the slot and
    // compared in cycle a+1, so one comparator serves all seven.
    reg [214:0] hist_mem [0:7];
    reg [7:0]   hist_kept;
    reg [2:0]   write_position;

    wire [11:0] tag    = in_record[255:244];
    wire [4:0]  sector = in_record[243:239];

    wire [5:0] selected_layers = pattern_layers(in_pattern);

    // The flags are registered in every cycle and used at the slot end
    // only. The candidate flags hold through the slot and in_found is final
    // by cycle 21, so the values of cycle 22 are those of the slot end, and
    // the duplicate and history decisions start from local registers.
    reg is_track;
    reg fallback;

    always @(posedge clk) begin
        is_track <= in_present & ~in_missing;
        fallback <= in_short | ~in_found;
    end

    reg [2:0]       read_position;
    reg [DEPTH-1:0] read_age;
    reg [214:0]     entry;
    reg             entry_kept;
    reg [DEPTH-1:0] entry_age;

    // The age travels one-hot, so each bit is the registered enable of its
    // own comparison result and no enable is decoded from a shared register
    always @(posedge clk) begin
        read_position <= write_position - (core_cycle[2:0] + 3'd1);
        read_age      <= (core_cycle <= 5'd6) ? (7'd1 << core_cycle[2:0]) : 7'd0;

        entry         <= hist_mem[read_position];
        entry_kept    <= hist_kept[read_position];
        entry_age     <= read_age;
    end

    // The compares of cycles 2 to 8 take a local copy of the record, which
    // the selector loads at the end of cycle 23 and holds for the slot, so
    // the route from the selector carries no logic.
    reg [208:0] compared;

    always @(posedge clk)
        compared <= {in_record[255:239], in_record[191:0]};

    wire same_event = entry_kept && (entry[214:203] == compared[208:197])
                   && (entry[202:198] == compared[196:192]);

    reg [5:0] same_now;
    integer layer;
    always @* begin
        for (layer = 0; layer < 6; layer = layer + 1)
            same_now[layer] = same_event && entry[192+layer]
                           && (entry[32*layer +: 32] == compared[32*layer +: 32]);
    end

    // -----------------------------------------------------------------------
    // Shared stubs
    // -----------------------------------------------------------------------
    reg [5:0]       same_stub [0:DEPTH-1];
    reg [DEPTH-1:0] shared_enough;

    genvar h;
    generate
        for (h = 0; h < DEPTH; h = h + 1) begin : gen_compare
            always @(posedge clk)
                if (entry_age[h])
                    same_stub[h] <= same_now;
        end
    endgenerate

    // The fit is final by cycle 21 of the slot (fit_done by cycle 12), so
    // a registered layer mask still leaves the counts ready in cycle 23.
    // The history takes the registered mask as well. The decode must drive
    // this register only, because synthesis maps the case as a ROM, and a
    // ROM without its own output register takes the selector's pattern
    // register as its address register, which moves the decode onto the
    // selector's compare path.
    reg [5:0] layers_q;

    always @(posedge clk)
        layers_q <= selected_layers;

    // The setting is decoded in the register unit, across the die from both
    // chains, so each filter compares against its own registered copy. It
    // changes only at the end of cycle 23, so the counts of cycle 22 and the
    // decision of cycle 23 use one value.
    wire [2:0] shared_setting;

    fit_tap #(.WIDTH(3)) shared_copy (
        .clk (clk),
        .d   (dup_shared),
        .q   (shared_setting)
    );

    generate
        for (h = 0; h < DEPTH; h = h + 1) begin : gen_count
            wire [5:0] common = same_stub[h] & layers_q;
            wire [2:0] count = {2'b00, common[0]} + {2'b00, common[1]} + {2'b00, common[2]}
                             + {2'b00, common[3]} + {2'b00, common[4]} + {2'b00, common[5]};

            always @(posedge clk)
                shared_enough[h] <= (count >= shared_setting);
        end
    endgenerate

    wire duplicate = is_track && !fallback && (shared_setting != 3'd0) && (shared_enough != 0);
    wire kept      = is_track && !fallback && !duplicate;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hist_kept      <= 8'd0;
            write_position <= 3'd0;
        end else if (resync) begin
            hist_kept      <= 8'd0;
        end else if (slot_end) begin
            hist_kept[write_position] <= kept;
            write_position            <= write_position + 3'd1;
        end
    end

    // The history write takes a registered copy of the slot end, because
    // the decode drove the write enables of 54 LUT RAMs. Like the data
    // loads below it also fires in the first cycle of a resync when the old
    // grid stood at cycle 22, and the entry it then writes is not kept.
    wire history_write;

    fit_tap history_copy (
        .clk (clk),
        .d   (core_cycle == 5'd22),
        .q   (history_write)
    );

    always @(posedge clk) begin
        if (history_write)
            hist_mem[write_position] <= {tag, sector, layers_q, in_record[191:0]};
    end

    // -----------------------------------------------------------------------
    // Track result, held in the following slot
    // -----------------------------------------------------------------------
    wire [95:0] selected_word = {1'b1, 1'b0, 1'b0, in_pattern, tag[7:0], sector,
                                 in_invpt, in_phi0, in_tanl, in_z0, in_chi2, 13'd0};
    wire [95:0] default_word  = {1'b1, 1'b1, 1'b0, 5'd31, tag[7:0], sector,
                                 13'd0, 13'd0, 12'd0, 12'd0, 12'd4095, 13'd0};

    // Valid state
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            track_duplicate <= 1'b0;
            track_missing   <= 1'b1;
            daq_present     <= 1'b0;
        end else if (resync) begin
            track_duplicate <= 1'b0;
            track_missing   <= 1'b1;
            daq_present     <= 1'b0;
        end else if (slot_end) begin
            track_duplicate <= duplicate;
            track_missing   <= in_missing;
            daq_present     <= is_track;
        end
    end

    // Data loads
    // Nine registered copies of the slot end, one per group of data bits,
    // so no enable is decoded from the slot timing. A copy also fires in
    // the first cycle of a resync when the old grid stood at cycle 22,
    // which changes only data that the cleared valid bits mask.
    wire [8:0] data_load;

    genvar copy;
    generate
        for (copy = 0; copy < 9; copy = copy + 1) begin : gen_load
            fit_tap load_copy (
                .clk (clk),
                .d   (core_cycle == 5'd22),
                .q   (data_load[copy])
            );
        end
    endgenerate

    localparam integer LANE_LOAD = 8;

    // Track word and DAQ fields, read only under the flags above
    reg [255:0] daq_record;
    reg         daq_parity;
    reg [111:0] daq_lanes;

    integer lane, part;
    always @(posedge clk) begin
        if (resync)
            track_word <= 96'd0;
        else if (slot_end)
            track_word <= !is_track ? 96'd0 : fallback ? default_word : selected_word;

        for (part = 0; part < 8; part = part + 1)
            if (data_load[part])
                daq_record[32*part +: 32] <= in_record[32*part +: 32];

        if (data_load[LANE_LOAD]) begin
            track_tag  <= tag;
            daq_parity <= |(in_parity_error & in_ran) && !in_short;
            for (lane = 0; lane < 7; lane = lane + 1)
                daq_lanes[16*(6-lane) +: 16] <= (in_ran[lane] && !in_short)
                    ? {in_lane_dof[4*lane +: 4], in_lane_chi2[12*lane +: 12]} : 16'd0;
        end
    end

    // -----------------------------------------------------------------------
    // DAQ candidate entry
    // -----------------------------------------------------------------------
    localparam [0:0] CHAIN_B = (CHAIN != 0);

    wire [7:0] entry_flags = {CHAIN_B, track_word[94], track_duplicate, 1'b0, daq_parity, 3'b000};

    assign daq_tag   = track_tag;
    assign daq_entry = {daq_record, entry_flags, 3'b000, track_word[92:88],
                        {3{track_word[74]}}, track_word[74:62],
                        {3{track_word[61]}}, track_word[61:49],
                        {4{track_word[48]}}, track_word[48:37],
                        {4{track_word[36]}}, track_word[36:25],
                        4'd0, track_word[24:13],
                        16'd0,
                        daq_lanes};

endmodule

`default_nettype wire
