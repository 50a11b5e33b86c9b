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
    input  wire        shift_apply,
    input  wire [2:0]  shift_bcs,

    output wire        locked,
    output wire        done,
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

    // A resync that moves the slot grid by j BCs moves every frame start
    // 10 j bits later, because the link is locked in frequency to the
    // reference. The lock is moved with it instead of being found again.
    wire [6:0] shifted_bit  = {5'd0, 2'd3 - offset} + {shift_bcs, 3'd0} + {3'd0, shift_bcs, 1'b0};
    wire [4:0] shift_cycles = shifted_bit[6:2];
    wire [5:0] shifted_next = {1'b0, position} + 6'd1 - {1'b0, shift_cycles};
    wire [4:0] moved_position = shifted_next[5]        ? shifted_next[4:0] + 5'd20 :
                                (shifted_next == 6'd20) ? 5'd0 : shifted_next[4:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            state    <= HUNT;
            offset   <= 2'd0;
            position <= 5'd0;
            hits     <= 2'd0;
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
            if (shift_apply && state != HUNT) begin
                position <= moved_position;
                offset   <= 2'd3 - shifted_bit[1:0];
            end
        end

    assign locked = (state == LOCKED);

    // -----------------------------------------------------------------------
    // Payload and partial CRC
    // -----------------------------------------------------------------------
    // Positions 1 to 18 carry payload nibbles 0 to 17. Each lane's CRC term
    // is pre-shifted to its place in the 272-bit message, so the four terms
    // of a frame and the constant from the initial value are simply XORed.
    reg [3:0] aligned;

    always @* begin
        case (offset)
        2'd0:    aligned = window[3:0];
        2'd1:    aligned = window[4:1];
        2'd2:    aligned = window[5:2];
        default: aligned = window[6:3];
        endcase
    end

    wire in_payload = (position != 5'd0) && (position != 5'd19);
    localparam [4:0] CRC_LAST = CRC_NIBBLES[4:0];

    wire in_crc     = (position != 5'd0) && (position <= CRC_LAST);

    wire [15:0] crc_next;

    crc16_update #(
        .WIDTH      (4),
        .DATA_SHIFT (CRC_SHIFT)
    ) crc_step (
        .state      (crc_part),
        .data       (aligned),
        .next_state (crc_next)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            payload  <= 72'd0;
            crc_part <= 16'h0000;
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
