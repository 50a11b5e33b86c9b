// ===========================================================================
// fit_select.v  Best-fit selection over the seven lanes
// ===========================================================================
`default_nettype none

module fit_select (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   core_cycle,
    input  wire         resync,

    input  wire         in_present,
    input  wire         in_missing,
    input  wire         in_short,
    input  wire [255:0] in_record,

    input  wire         fit_done,
    input  wire [6:0]   lane_ran,
    input  wire [6:0]   lane_parity_error,
    input  wire [34:0]  lane_pattern,
    input  wire [90:0]  lane_invpt,
    input  wire [90:0]  lane_phi0,
    input  wire [83:0]  lane_tanl,
    input  wire [83:0]  lane_z0,
    input  wire [83:0]  lane_chi2,
    input  wire [27:0]  lane_dof,

    input  wire [31:0]  score_dof4,
    input  wire [31:0]  score_dof6,
    input  wire [31:0]  score_dof8,

    output reg          cand_present,
    output reg          cand_missing,
    output reg          cand_short,
    output reg  [255:0] cand_record,

    output reg          fit_found,
    output wire [4:0]   fit_pattern,
    output reg  [12:0]  fit_invpt,
    output reg  [12:0]  fit_phi0,
    output reg  [11:0]  fit_tanl,
    output reg  [11:0]  fit_z0,
    output reg  [11:0]  fit_chi2,

    output reg  [6:0]   fit_ran,
    output reg  [6:0]   fit_parity_error,
    output reg  [83:0]  fit_lane_chi2,
    output reg  [27:0]  fit_lane_dof
);

    wire slot_end = (core_cycle == 5'd23);
    wire flush    = slot_end | resync;

    // -----------------------------------------------------------------------
    // Candidate context and lane results
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cand_present <= 1'b0;
            cand_missing <= 1'b1;
            cand_short   <= 1'b0;
        end else if (resync) begin
            cand_present <= 1'b0;
            cand_missing <= 1'b1;
            cand_short   <= 1'b0;
        end else if (slot_end) begin
            cand_present <= in_present;
            cand_missing <= in_missing;
            cand_short   <= in_short;
        end
    end

    // Data loads
    // Eight registered copies of the slot end, one per group of data bits,
    // so no enable is decoded from the slot timing. A copy also fires in
    // the first cycle of a resync when the old grid stood at cycle 22,
    // which changes only data that the cleared valid bits mask.
    wire [7:0] data_load;

    genvar copy;
    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : gen_load
            fit_tap load_copy (
                .clk (clk),
                .d   (core_cycle == 5'd22),
                .q   (data_load[copy])
            );
        end
    endgenerate

    integer part;
    always @(posedge clk)
        for (part = 0; part < 8; part = part + 1)
            if (data_load[part])
                cand_record[32*part +: 32] <= in_record[32*part +: 32];

    // -----------------------------------------------------------------------
    // Local copies of the settings and lane results
    // -----------------------------------------------------------------------
    // Each selector keeps its own registered score settings. Both chains take
    // the same register outputs, and without the copies synthesis shares the
    // setting decode between them, which places it across the die from one
    // of the engines. The register unit changes the settings only at the end
    // of cycle 23 and the lanes are scored in cycles 13 to 21, so all lanes
    // of a candidate see one setting.
    wire [74:0] settings;

    fit_tap #(.WIDTH(75)) score_copy (
        .clk (clk),
        .d   ({score_dof8[31:16], score_dof8[8:0],
               score_dof6[31:16], score_dof6[8:0],
               score_dof4[31:16], score_dof4[8:0]}),
        .q   (settings)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_settings = &{1'b0, score_dof4[15:9], score_dof6[15:9], score_dof8[15:9]};
    /* verilator lint_on UNUSEDSIGNAL */

    // The engine holds its lane outputs from one fit_done to the next, so the
    // copies load in every cycle and trail the engine by exactly one cycle.
    // Every score and result below reads the copies only. The score setting
    // and eligibility of each lane are decoded on the way in.
    reg        done_copy;
    reg [24:0] setting_copy [0:6];
    reg [6:0]  eligible_copy;
    reg [6:0]  ran_copy;
    reg [6:0]  parity_copy;
    reg [34:0] pattern_copy;
    reg [90:0] invpt_copy;
    reg [90:0] phi0_copy;
    reg [83:0] tanl_copy;
    reg [83:0] z0_copy;
    reg [83:0] chi2_copy;
    reg [27:0] dof_copy;

    always @(posedge clk or posedge rst)
        if (rst)
            done_copy <= 1'b0;
        else
            done_copy <= fit_done && !flush;

    always @(posedge clk) begin
        ran_copy     <= lane_ran;
        parity_copy  <= lane_parity_error;
        pattern_copy <= lane_pattern;
        invpt_copy   <= lane_invpt;
        phi0_copy    <= lane_phi0;
        tanl_copy    <= lane_tanl;
        z0_copy      <= lane_z0;
        chi2_copy    <= lane_chi2;
        dof_copy     <= lane_dof;
    end

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 7; lane_index = lane_index + 1) begin : gen_setting
            wire [3:0] dof = lane_dof[4*lane_index +: 4];

            always @(posedge clk) begin
                setting_copy[lane_index]  <= (dof == 4'd4) ? settings[24:0]  :
                                             (dof == 4'd6) ? settings[49:25] :
                                             (dof == 4'd8) ? settings[74:50] : 25'd6;
                eligible_copy[lane_index] <= lane_ran[lane_index] & ~lane_parity_error[lane_index];
            end
        end
    endgenerate

    // Lane results for the DAQ entry, cleared at every slot end so that a
    // slot without fit_done reports no lane
    always @(posedge clk)
        if (flush) begin
            fit_ran          <= 7'd0;
            fit_parity_error <= 7'd0;
            fit_lane_chi2    <= 84'd0;
            fit_lane_dof     <= 28'd0;
        end else if (done_copy) begin
            fit_ran          <= ran_copy;
            fit_parity_error <= parity_copy;
            fit_lane_chi2    <= chi2_copy;
            fit_lane_dof     <= dof_copy;
        end

    // -----------------------------------------------------------------------
    // Scores, two lanes a cycle
    // -----------------------------------------------------------------------
    // Groups g = 0 to 3 carry lanes 2g and 2g+1 (lane 7 is empty). The key is
    // {not eligible, score}, so an ineligible lane never beats an eligible
    // one and a plain compare does the rest.
    // Group 0 is fed in the cycle after fit_done, when the copies hold
    // the new results
    reg       feed_now;
    reg [1:0] feed_group;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            feed_now   <= 1'b0;
            feed_group <= 2'd0;
        end else if (flush) begin
            feed_now   <= 1'b0;
            feed_group <= 2'd0;
        end else if (fit_done) begin
            feed_now   <= 1'b1;
            feed_group <= 2'd0;
        end else if (feed_now) begin
            feed_now   <= (feed_group != 2'd3);
            feed_group <= feed_group + 2'd1;
        end
    end

    reg  [11:0] chi2_l    [0:1];
    reg  [3:0]  shift_a_l [0:1];
    reg  [3:0]  shift_b_l [0:1];
    reg  [1:0]  enable_b_l;
    reg  [15:0] offset_l  [0:1];
    reg  [1:0]  eligible_l;
    reg  [17:0] shifted_a [0:1];
    reg  [17:0] shifted_b [0:1];
    reg  [15:0] offset_s1 [0:1];
    reg  [1:0]  eligible_s1;
    reg  [20:0] key       [0:1];
    reg  [4:0]  pattern   [0:1];

    reg [3:0] valid_stage;
    reg [1:0] group_l, group_s1, group_key, group_pair;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_score
            wire [2:0]  slot_lane = {feed_group, p[0]};
            wire        present   = (slot_lane != 3'd7);
            wire [2:0]  lane      = present ? slot_lane : 3'd0;
            wire [24:0] setting   = setting_copy[lane];
            wire [17:0] scaled    = {chi2_l[p], 6'd0};

            wire [2:0]  pattern_slot = {group_s1, p[0]};
            wire [2:0]  pattern_lane = (pattern_slot == 3'd7) ? 3'd0 : pattern_slot;

            always @(posedge clk) begin
                chi2_l[p]      <= chi2_copy[12*lane +: 12];
                shift_a_l[p]   <= setting[3:0];
                shift_b_l[p]   <= setting[7:4];
                enable_b_l[p]  <= setting[8];
                offset_l[p]    <= setting[24:9];
                eligible_l[p]  <= present & eligible_copy[lane];

                shifted_a[p]   <= scaled >> shift_a_l[p];
                shifted_b[p]   <= enable_b_l[p] ? (scaled >> shift_b_l[p]) : 18'd0;
                offset_s1[p]   <= offset_l[p];
                eligible_s1[p] <= eligible_l[p];

                key[p]         <= {~eligible_s1[p], {2'd0, shifted_a[p]} + {2'd0, shifted_b[p]}
                                                    + {4'd0, offset_s1[p]}};
                pattern[p]     <= pattern_copy[5*pattern_lane +: 5];
            end
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            valid_stage <= 4'd0;
        else
            valid_stage <= flush ? 4'd0 : {valid_stage[2:0], feed_now};
    end

    always @(posedge clk) begin
        group_l    <= feed_group;
        group_s1   <= group_l;
        group_key  <= group_s1;
        group_pair <= group_key;
    end

    // -----------------------------------------------------------------------
    // Lowest key, ties to the lower lane
    // -----------------------------------------------------------------------
    // The lower key of each group is registered with its lane and pattern,
    // and the running best then takes a group only when it is strictly
    // lower. Lanes arrive in ascending order, so every tie goes to the
    // lower lane.
    reg [20:0] pair_key;
    reg [2:0]  pair_lane;
    reg [4:0]  pair_pattern;
    reg [20:0] best_key;
    reg [2:0]  best_lane;
    reg [4:0]  best_pattern;

    wire even_wins = (key[0] <= key[1]);

    always @(posedge clk) begin
        pair_key     <= even_wins ? key[0] : key[1];
        pair_lane    <= {group_key, ~even_wins};
        pair_pattern <= even_wins ? pattern[0] : pattern[1];
    end

    wire first_group = (group_pair == 2'd0);
    wire last_group  = valid_stage[3] && (group_pair == 2'd3);
    wire best_wins   = !first_group && (best_key <= pair_key);

    always @(posedge clk)
        if (valid_stage[3] && !best_wins) begin
            best_key     <= pair_key;
            best_lane    <= pair_lane;
            best_pattern <= pair_pattern;
        end

    // The lowest key is eligible when any key is, so the found flag needs no
    // compare
    always @(posedge clk or posedge rst) begin
        if (rst)
            fit_found <= 1'b0;
        else if (flush)
            fit_found <= 1'b0;
        else if (last_group)
            fit_found <= !(best_key[20] && pair_key[20]);
    end

    // -----------------------------------------------------------------------
    // Selected fit
    // -----------------------------------------------------------------------
    // For a fit_done in cycle 12 the pattern is final in cycle 21, as the
    // duplicate count needs. The other fields come from the copies through
    // a registered lane select, one copy per field, and are then valid in
    // cycle 23 only, when the duplicate filter takes them.
    wire [14:0] pick;

    genvar field;
    generate
        for (field = 0; field < 5; field = field + 1) begin : gen_pick
            fit_tap #(.WIDTH(3)) pick_copy (
                .clk (clk),
                .d   ((best_lane == 3'd7) ? 3'd0 : best_lane),
                .q   (pick[3*field +: 3])
            );
        end
    endgenerate

    assign fit_pattern = best_pattern;

    always @(posedge clk) begin
        fit_invpt <= invpt_copy[13*pick[2:0] +: 13];
        fit_phi0  <= phi0_copy[13*pick[5:3] +: 13];
        fit_tanl  <= tanl_copy[12*pick[8:6] +: 12];
        fit_z0    <= z0_copy[12*pick[11:9] +: 12];
        fit_chi2  <= chi2_copy[12*pick[14:12] +: 12];
    end

endmodule

`default_nettype wire
