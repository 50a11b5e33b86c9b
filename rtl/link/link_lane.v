// ===========================================================================
// link_lane.v  Word alignment and payload capture of one input lane
// ===========================================================================
`default_nettype none

module link_lane #(
    parameter [7:0] SYNC_WORD = 8'hF1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  nibble,
    input  wire        hunt,
    input  wire        cancel,
    input  wire        adopt,
    input  wire [1:0]  adopt_entry,

    output wire        locked,
    output wire        done,
    output wire [2:0]  moved,
    output wire [20:0] moved_shift,
    output reg  [71:0] payload
);

    // -----------------------------------------------------------------------
    // Sync search
    // -----------------------------------------------------------------------
    // A sync word may end at any of the four bits of the newest nibble. The
    // window keeps four nibbles more than that, for the payload of a
    // boundary that is adopted up to four cycles after its sync word.
    reg  [14:0] history;
    wire [18:0] window = {history, nibble};

    wire [3:0] match;
    assign match[0] = (window[7:0]  == SYNC_WORD);
    assign match[1] = (window[8:1]  == SYNC_WORD);
    assign match[2] = (window[9:2]  == SYNC_WORD);
    assign match[3] = (window[10:3] == SYNC_WORD);

    wire [1:0] found_offset = match[0] ? 2'd0 :
                             match[1] ? 2'd1 :
                             match[2] ? 2'd2 : 2'd3;

    always @(posedge clk or posedge rst)
        if (rst)
            history <= 15'd0;
        else
            history <= window[14:0];

    function [3:0] aligned_nibble;
        input [6:0]  source;
        input [1:0]  shift;
        begin
            case (shift)
            2'd0:    aligned_nibble = source[3:0];
            2'd1:    aligned_nibble = source[4:1];
            2'd2:    aligned_nibble = source[5:2];
            default: aligned_nibble = source[6:3];
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Lock state
    // -----------------------------------------------------------------------
    // position 0 is the cycle in which the sync word completes.
    localparam [1:0] HUNT   = 2'd0;
    localparam [1:0] VERIFY = 2'd1;
    localparam [1:0] LOCKED = 2'd2;

    reg [1:0] state;
    reg [1:0] offset;
    reg [4:0] position;
    reg [1:0] hits;
    reg [1:0] misses;

    wire expected = (position == 5'd0);
    wire hit      = match[offset];

    // -----------------------------------------------------------------------
    // Boundary moves
    // -----------------------------------------------------------------------
    // While hunting, a sync word away from the lock is reported with the
    // move of the boundary in bits (1 to 79) for three cycles after it was
    // seen. The four candidate moves, one per sync offset, come straight
    // from the lock registers, so the search result only selects one.
    wire [6:0] lock_bits = {position, offset};

    reg [6:0] shift_candidate [0:3];
    reg [3:0] shift_zero;

    integer candidate;

    always @* begin
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
            shift_candidate[candidate] = (lock_bits >= candidate[6:0])
                                       ? lock_bits - candidate[6:0]
                                       : lock_bits + 7'd80 - candidate[6:0];
            shift_zero[candidate]      = (lock_bits == candidate[6:0]);
        end
    end

    wire [6:0] shift_now = shift_candidate[found_offset];
    wire       moved_now = hunt && (state == LOCKED) && (|match) && !shift_zero[found_offset];

    reg        moved_one, moved_two, moved_three;
    reg [6:0]  shift_one, shift_two, shift_three;
    reg [1:0]  offset_one, offset_two, offset_three, offset_four;

    always @(posedge clk or posedge rst)
        if (rst) begin
            moved_one    <= 1'b0;
            moved_two    <= 1'b0;
            moved_three  <= 1'b0;
            shift_one    <= 7'd0;
            shift_two    <= 7'd0;
            shift_three  <= 7'd0;
            offset_one   <= 2'd0;
            offset_two   <= 2'd0;
            offset_three <= 2'd0;
            offset_four  <= 2'd0;
        end else begin
            moved_one    <= moved_now && !cancel;
            moved_two    <= moved_one && !cancel;
            moved_three  <= moved_two && !cancel;
            shift_one    <= shift_now;
            shift_two    <= shift_one;
            shift_three  <= shift_two;
            offset_one   <= found_offset;
            offset_two   <= offset_one;
            offset_three <= offset_two;
            offset_four  <= offset_three;
        end

    assign moved       = {moved_three, moved_two, moved_one};
    assign moved_shift = {shift_three, shift_two, shift_one};

    // -----------------------------------------------------------------------
    // Adopted boundary
    // -----------------------------------------------------------------------
    // The receiver names the report (entry 0 to 2 of moved, one cycle ago)
    // that all four lanes agreed on, so the sync word completed two to four
    // cycles before this one. The payload nibbles since then are rebuilt
    // from the window for every entry, and the entry only selects.
    wire [1:0] adopt_offset = (adopt_entry == 2'd0) ? offset_two :
                              (adopt_entry == 2'd1) ? offset_three : offset_four;
    wire [2:0] adopt_age    = {1'b0, adopt_entry} + 3'd2;

    wire [71:0] late_two_cycles   = {payload[63:0],
                                     aligned_nibble(window[10:4],  offset_two),
                                     aligned_nibble(window[6:0],   offset_two)};
    wire [71:0] late_three_cycles = {payload[59:0],
                                     aligned_nibble(window[14:8],  offset_three),
                                     aligned_nibble(window[10:4],  offset_three),
                                     aligned_nibble(window[6:0],   offset_three)};
    wire [71:0] late_four_cycles  = {payload[55:0],
                                     aligned_nibble(window[18:12], offset_four),
                                     aligned_nibble(window[14:8],  offset_four),
                                     aligned_nibble(window[10:4],  offset_four),
                                     aligned_nibble(window[6:0],   offset_four)};

    always @(posedge clk or posedge rst)
        if (rst) begin
            state    <= HUNT;
            offset   <= 2'd0;
            position <= 5'd0;
            hits     <= 2'd0;
            misses   <= 2'd0;
        end else if (adopt) begin
            state    <= LOCKED;
            offset   <= adopt_offset;
            position <= {2'd0, adopt_age} + 5'd1;
            misses   <= 2'd0;
        end else begin
            position <= (position == 5'd19) ? 5'd0 : position + 5'd1;
            case (state)
            HUNT:
                if (|match) begin
                    state    <= VERIFY;
                    offset   <= found_offset;
                    position <= 5'd1;
                    hits     <= 2'd1;
                end
            VERIFY:
                if (expected) begin
                    if (!hit)
                        state <= HUNT;
                    else if (hits == 2'd3)
                        state <= LOCKED;
                    hits   <= hits + 2'd1;
                    misses <= 2'd0;
                end
            default:
                if (expected) begin
                    if (hit)
                        misses <= 2'd0;
                    else if (misses == 2'd3)
                        state <= HUNT;
                    else
                        misses <= misses + 2'd1;
                end
            endcase
        end

    assign locked = (state == LOCKED);

    // -----------------------------------------------------------------------
    // Payload
    // -----------------------------------------------------------------------
    // Positions 1 to 18 carry payload nibbles 0 to 17. The old boundary's
    // frame end is withheld in the adopt cycle.
    wire [3:0] aligned    = aligned_nibble(window[6:0], offset);
    wire       in_payload = (position != 5'd0) && (position != 5'd19);

    always @(posedge clk or posedge rst)
        if (rst) begin
            payload <= 72'd0;
        end else if (adopt) begin
            case (adopt_entry)
            2'd0:    payload <= late_two_cycles;
            2'd1:    payload <= late_three_cycles;
            default: payload <= late_four_cycles;
            endcase
        end else if (in_payload) begin
            payload <= {payload[67:0], aligned};
        end

    // The frame end is decoded a cycle ahead, because it drives the write
    // gating of the slot buffer.
    reg ending;

    always @(posedge clk or posedge rst)
        if (rst)
            ending <= 1'b0;
        else
            ending <= locked && (position == 5'd18) && !adopt;

    assign done = ending && !adopt;

endmodule

`default_nettype wire
