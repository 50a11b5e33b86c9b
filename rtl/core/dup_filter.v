// ===========================================================================
// dup_filter.v  Duplicate removal and track result for one chain
// ===========================================================================
`default_nettype none

module dup_filter (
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
    input  wire [2:0]   in_lane,
    input  wire [4:0]   in_pattern,
    input  wire [12:0]  in_invpt,
    input  wire [12:0]  in_phi0,
    input  wire [11:0]  in_tanl,
    input  wire [11:0]  in_z0,
    input  wire [12:0]  in_d0,
    input  wire [11:0]  in_chi2,
    input  wire [6:0]   in_ran,
    input  wire [6:0]   in_parity_error,
    input  wire [83:0]  in_lane_chi2,
    input  wire [27:0]  in_lane_dof,

    output reg  [95:0]  track_word,
    output reg  [11:0]  track_tag,
    output reg          track_duplicate,
    output reg          track_missing,

    output reg  [255:0] daq_record,
    output reg  [2:0]   daq_lane,
    output reg  [12:0]  daq_d0,
    output reg  [6:0]   daq_ran,
    output reg  [6:0]   daq_parity_error,
    output reg  [83:0]  daq_chi2,
    output reg  [27:0]  daq_dof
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

    wire is_track = in_present & ~in_missing;
    wire fallback = in_short | ~in_found;
    wire [5:0] selected_layers = pattern_layers(in_pattern);

    reg [2:0]   read_position;
    reg [2:0]   read_age;
    reg         read_valid;
    reg [214:0] entry;
    reg         entry_kept;
    reg [2:0]   entry_age;
    reg         entry_valid;

    always @(posedge clk) begin
        read_position <= write_position - (core_cycle[2:0] + 3'd1);
        read_age      <= core_cycle[2:0] + 3'd1;
        read_valid    <= (core_cycle <= 5'd6);

        entry         <= hist_mem[read_position];
        entry_kept    <= hist_kept[read_position];
        entry_age     <= read_age;
        entry_valid   <= read_valid;
    end

    wire same_event = entry_kept && (entry[214:203] == tag) && (entry[202:198] == sector);

    reg [5:0] same_now;
    integer layer;
    always @* begin
        for (layer = 0; layer < 6; layer = layer + 1)
            same_now[layer] = same_event && entry[192+layer]
                           && (entry[32*layer +: 32] == in_record[32*layer +: 32]);
    end

    // -----------------------------------------------------------------------
    // Shared stubs
    // -----------------------------------------------------------------------
    reg [5:0]       same_stub [0:DEPTH-1];
    reg [DEPTH-1:0] shared_enough;

    always @(posedge clk) begin
        if (entry_valid)
            same_stub[entry_age - 3'd1] <= same_now;
    end

    // The fit is final by cycle 21 of the slot (fit_done by cycle 12), so
    // a registered layer mask still leaves the counts ready in cycle 23.
    reg [5:0] layers_q;

    always @(posedge clk)
        layers_q <= selected_layers;

    genvar h;
    generate
        for (h = 0; h < DEPTH; h = h + 1) begin : gen_count
            wire [5:0] common = same_stub[h] & layers_q;
            wire [2:0] count = {2'b00, common[0]} + {2'b00, common[1]} + {2'b00, common[2]}
                             + {2'b00, common[3]} + {2'b00, common[4]} + {2'b00, common[5]};

            always @(posedge clk)
                shared_enough[h] <= (count >= dup_shared);
        end
    endgenerate

    wire duplicate = is_track && !fallback && (dup_shared != 3'd0) && (shared_enough != 0);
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

    always @(posedge clk) begin
        if (slot_end)
            hist_mem[write_position] <= {tag, sector, selected_layers, in_record[191:0]};
    end

    // -----------------------------------------------------------------------
    // Track result, held in the following slot
    // -----------------------------------------------------------------------
    wire [95:0] selected_word = {1'b1, 1'b0, 1'b0, in_pattern, tag[7:0], sector,
                                 in_invpt, in_phi0, in_tanl, in_z0, in_chi2, 13'd0};
    wire [95:0] default_word  = {1'b1, 1'b1, 1'b0, 5'd31, tag[7:0], sector,
                                 13'd0, 13'd0, 12'd0, 12'd0, 12'd4095, 13'd0};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            track_word       <= 96'd0;
            track_tag        <= 12'd0;
            track_duplicate  <= 1'b0;
            track_missing    <= 1'b1;
            daq_record       <= 256'd0;
            daq_lane         <= 3'd7;
            daq_d0           <= 13'd0;
            daq_ran          <= 7'd0;
            daq_parity_error <= 7'd0;
            daq_chi2         <= 84'd0;
            daq_dof          <= 28'd0;
        end else if (resync) begin
            track_word       <= 96'd0;
            track_duplicate  <= 1'b0;
            track_missing    <= 1'b1;
            daq_lane         <= 3'd7;
            daq_ran          <= 7'd0;
            daq_parity_error <= 7'd0;
        end else if (slot_end) begin
            track_word       <= !is_track ? 96'd0 : fallback ? default_word : selected_word;
            track_tag        <= tag;
            track_duplicate  <= duplicate;
            track_missing    <= in_missing;
            daq_record       <= in_record;
            daq_lane         <= (is_track && !fallback) ? in_lane : 3'd7;
            daq_d0           <= (is_track && !fallback) ? in_d0 : 13'd0;
            daq_ran          <= in_ran;
            daq_parity_error <= in_parity_error;
            daq_chi2         <= in_lane_chi2;
            daq_dof          <= in_lane_dof;
        end
    end

endmodule

`default_nettype wire
