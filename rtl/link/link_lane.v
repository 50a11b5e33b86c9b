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
    input  wire [1:0]  adopt_take,

    output wire        locked,
    output wire        done,
    output reg         in_place,
    output wire [2:0]  moved,
    output wire [20:0] moved_shift,
    output wire [6:0]  phase,
    output reg  [71:0] payload
);

    // -----------------------------------------------------------------------
    // Sync search
    // -----------------------------------------------------------------------
    // A sync word may end at any of the four bits of the newest nibble. The
    // window keeps six nibbles more than that, for the payload of a
    // boundary that is adopted up to six cycles after its sync word.
    reg  [22:0] history;
    wire [26:0] window = {history, nibble};

    // The part of each match that lies in the history is compared a cycle
    // ahead, so only the newest nibble is compared in the cycle of the match.
    reg  [3:0] match_high;
    wire [3:0] match;

    always @(posedge clk or posedge rst)
        if (rst)
            match_high <= 4'd0;
        else
            match_high <= {window[6:0] == SYNC_WORD[7:1], window[5:0] == SYNC_WORD[7:2],
                           window[4:0] == SYNC_WORD[7:3], window[3:0] == SYNC_WORD[7:4]};

    assign match[0] = match_high[0] && (window[3:0] == SYNC_WORD[3:0]);
    assign match[1] = match_high[1] && (window[3:1] == SYNC_WORD[2:0]);
    assign match[2] = match_high[2] && (window[3:2] == SYNC_WORD[1:0]);
    assign match[3] = match_high[3] && (window[3]   == SYNC_WORD[0]);

    wire [1:0] found_offset = match[0] ? 2'd0 :
                             match[1] ? 2'd1 :
                             match[2] ? 2'd2 : 2'd3;

    always @(posedge clk or posedge rst)
        if (rst)
            history <= 23'd0;
        else
            history <= window[22:0];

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
    // move of the boundary in bits (1 to 79) for three cycles. The search
    // result and the lock are registered first and the move is worked out
    // from them a cycle later, so a report reaches moved one to three cycles
    // after the cycle that follows the sync word.
    wire [6:0] lock_bits = {position, offset};

    reg       detected;
    reg [1:0] detected_offset;
    reg [6:0] detected_lock;

    always @(posedge clk or posedge rst)
        if (rst)
            detected <= 1'b0;
        else
            detected <= hunt && (state == LOCKED) && (|match) && !cancel;

    always @(posedge clk) begin
        detected_offset <= found_offset;
        detected_lock   <= lock_bits;
    end

    wire [6:0] lock_less    = detected_lock - {5'd0, detected_offset};
    wire [6:0] shift_now    = (detected_lock >= {5'd0, detected_offset}) ? lock_less : lock_less + 7'd80;
    wire       moved_now    = detected && (detected_lock != {5'd0, detected_offset});

    reg        moved_one, moved_two, moved_three;
    reg [6:0]  shift_one, shift_two, shift_three;
    reg [1:0]  offset_one, offset_two, offset_three, offset_four, offset_five, offset_six;

    always @(posedge clk or posedge rst)
        if (rst) begin
            moved_one   <= 1'b0;
            moved_two   <= 1'b0;
            moved_three <= 1'b0;
        end else begin
            moved_one   <= moved_now && !cancel;
            moved_two   <= moved_one && !cancel;
            moved_three <= moved_two && !cancel;
        end

    // Report data, qualified by the moved bits
    always @(posedge clk) begin
        shift_one    <= shift_now;
        shift_two    <= shift_one;
        shift_three  <= shift_two;
        offset_one   <= found_offset;
        offset_two   <= offset_one;
        offset_three <= offset_two;
        offset_four  <= offset_three;
        offset_five  <= offset_four;
        offset_six   <= offset_five;
    end

    assign moved       = {moved_three, moved_two, moved_one};
    assign moved_shift = {shift_three, shift_two, shift_one};

    // -----------------------------------------------------------------------
    // Adopted boundary
    // -----------------------------------------------------------------------
    // The receiver names the report (entry 0 to 2 of moved, two cycles ago)
    // that all four lanes agreed on, so the sync word completed four to six
    // cycles before this one. The payload nibbles since then are rebuilt
    // from the window for every entry, and the entry only selects. The
    // entry comes decoded (adopt_take is 01, 10 or 00 for entry 0, 1 or 2),
    // so the 72 payload selects need no decode of their own.
    wire [1:0] adopt_offset = adopt_take[0] ? offset_four :
                              adopt_take[1] ? offset_five : offset_six;
    wire [2:0] adopt_age    = adopt_take[0] ? 3'd4 : adopt_take[1] ? 3'd5 : 3'd6;

    wire [71:0] late_four_cycles  = {payload[55:0],
                                     aligned_nibble(window[18:12], offset_four),
                                     aligned_nibble(window[14:8],  offset_four),
                                     aligned_nibble(window[10:4],  offset_four),
                                     aligned_nibble(window[6:0],   offset_four)};
    wire [71:0] late_five_cycles  = {payload[51:0],
                                     aligned_nibble(window[22:16], offset_five),
                                     aligned_nibble(window[18:12], offset_five),
                                     aligned_nibble(window[14:8],  offset_five),
                                     aligned_nibble(window[10:4],  offset_five),
                                     aligned_nibble(window[6:0],   offset_five)};
    wire [71:0] late_six_cycles   = {payload[47:0],
                                     aligned_nibble(window[26:20], offset_six),
                                     aligned_nibble(window[22:16], offset_six),
                                     aligned_nibble(window[18:12], offset_six),
                                     aligned_nibble(window[14:8],  offset_six),
                                     aligned_nibble(window[10:4],  offset_six),
                                     aligned_nibble(window[6:0],   offset_six)};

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
    assign phase  = lock_bits;

    // Sync word of the current frame
    always @(posedge clk or posedge rst)
        if (rst)
            in_place <= 1'b0;
        else if (adopt)
            in_place <= 1'b1;
        else if (expected)
            in_place <= hit;

    // -----------------------------------------------------------------------
    // Payload
    // -----------------------------------------------------------------------
    // Positions 1 to 18 carry payload nibbles 0 to 17. The old boundary's
    // frame end is withheld in the adopt cycle.
    //
    // in_payload is registered from the next position, because it enables
    // all 72 payload flops. An adopt moves to position 5 to 7, a found sync
    // word to position 1, and otherwise 18 and 19 lead out of the payload.
    wire [3:0] aligned = aligned_nibble(window[6:0], offset);
    reg        in_payload;

    always @(posedge clk or posedge rst)
        if (rst)
            in_payload <= 1'b0;
        else
            in_payload <= adopt || ((state == HUNT) && (|match))
                          || ((position != 5'd18) && (position != 5'd19));

    always @(posedge clk)
        if (adopt) begin
            if (adopt_take[0])
                payload <= late_four_cycles;
            else if (adopt_take[1])
                payload <= late_five_cycles;
            else
                payload <= late_six_cycles;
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

    // The receiver ignores a frame end that meets an adopt cycle
    assign done = ending;

endmodule

`default_nettype wire
