// ===========================================================================
// link_lane.v  Word alignment and payload capture of one input lane
// ===========================================================================
`default_nettype none

module link_lane #(
    parameter [7:0]   SYNC_WORD    = 8'hF1,
    parameter integer CRC_NIBBLES  = 18,
    parameter integer CRC_SHIFT    = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  nibble,
    input  wire        hunt,
    input  wire        adopt,
    input  wire [6:0]  adopt_shift,

    output wire        locked,
    output wire        done,
    output wire [2:0]  moved,
    output wire [20:0] moved_shift,
    output reg  [71:0] payload,
    output reg  [15:0] crc_part
);

    // -----------------------------------------------------------------------
    // Sync search
    // -----------------------------------------------------------------------
    // A sync word may end at any of the four bits of the newest nibble, so
    // the window keeps eleven bits.
    reg  [6:0]  history;
    wire [10:0] window = {history, nibble};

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
            history <= 7'd0;
        else
            history <= window[6:0];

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
    // move of the boundary in bits (1 to 79), now and for two more cycles.
    // The receiver adopts a move once all four lanes show it, which can be
    // up to two cycles after this lane saw it.
    wire [6:0] lock_bits  = {position, 2'b00} + {5'd0, offset};
    wire [6:0] raw_shift  = lock_bits - {5'd0, found_offset};
    wire [6:0] shift_now  = raw_shift[6] ? raw_shift + 7'd80 : raw_shift;
    wire       moved_now  = hunt && (state == LOCKED) && (|match) && (shift_now != 7'd0);

    reg        moved_one, moved_two;
    reg [6:0]  shift_one, shift_two;
    reg [1:0]  offset_one, offset_two;

    always @(posedge clk or posedge rst)
        if (rst) begin
            moved_one  <= 1'b0;
            moved_two  <= 1'b0;
            shift_one  <= 7'd0;
            shift_two  <= 7'd0;
            offset_one <= 2'd0;
            offset_two <= 2'd0;
        end else begin
            moved_one  <= moved_now && !adopt;
            moved_two  <= moved_one && !adopt;
            shift_one  <= shift_now;
            shift_two  <= shift_one;
            offset_one <= found_offset;
            offset_two <= offset_one;
        end

    assign moved       = {moved_two, moved_one, moved_now};
    assign moved_shift = {shift_two, shift_one, shift_now};

    wire take_now = moved_now && (shift_now == adopt_shift);
    wire take_one = moved_one && (shift_one == adopt_shift);

    wire [1:0] adopt_offset = take_now ? found_offset : take_one ? offset_one : offset_two;
    wire [1:0] adopt_age    = take_now ? 2'd0 : take_one ? 2'd1 : 2'd2;

    // Payload nibbles 0 and 1 of a boundary adopted one or two cycles late.
    // The nibble of the cycle before still sits in the top of the window.
    wire [3:0] late_first  = aligned_nibble(adopt_age == 2'd2 ? window[10:4] : window[6:0], adopt_offset);
    wire [3:0] late_second = aligned_nibble(window[6:0], adopt_offset);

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
            position <= {3'd0, adopt_age} + 5'd1;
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
    // Payload and partial CRC
    // -----------------------------------------------------------------------
    // Positions 1 to 18 carry payload nibbles 0 to 17. Each lane's CRC term
    // is pre-shifted to its place in the 272-bit message, so the four terms
    // of a frame and the constant from the initial value are simply XORed.
    wire [3:0] aligned = aligned_nibble(window[6:0], offset);

    wire in_payload = (position != 5'd0) && (position != 5'd19);
    localparam [4:0] CRC_LAST = CRC_NIBBLES[4:0];

    wire in_crc     = (position != 5'd0) && (position <= CRC_LAST);

    wire [15:0] crc_next;
    wire [15:0] crc_late_first;
    wire [15:0] crc_late_second;

    crc16_update #(
        .WIDTH      (4),
        .DATA_SHIFT (CRC_SHIFT)
    ) crc_step (
        .state      (crc_part),
        .data       (aligned),
        .next_state (crc_next)
    );

    crc16_update #(
        .WIDTH      (4),
        .DATA_SHIFT (CRC_SHIFT)
    ) crc_late_step1 (
        .state      (16'h0000),
        .data       (late_first),
        .next_state (crc_late_first)
    );

    crc16_update #(
        .WIDTH      (4),
        .DATA_SHIFT (CRC_SHIFT)
    ) crc_late_step2 (
        .state      (crc_late_first),
        .data       (late_second),
        .next_state (crc_late_second)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            payload  <= 72'd0;
            crc_part <= 16'h0000;
        end else if (adopt) begin
            case (adopt_age)
            2'd0: begin
                crc_part <= 16'h0000;
            end
            2'd1: begin
                payload  <= {payload[67:0], late_first};
                crc_part <= crc_late_first;
            end
            default: begin
                payload  <= {payload[63:0], late_first, late_second};
                crc_part <= crc_late_second;
            end
            endcase
        end else begin
            if (in_payload)
                payload <= {payload[67:0], aligned};
            if (expected)
                crc_part <= 16'h0000;
            else if (in_crc)
                crc_part <= crc_next;
        end

    assign done = locked && (position == 5'd19);

endmodule

`default_nettype wire
