// ===========================================================================
// crc16_update.v  CRC-16/CCITT-FALSE update as a constant XOR matrix
// ===========================================================================
`default_nettype none

// next_state = A^(WIDTH+STATE_SHIFT) state  ^  A^DATA_SHIFT D data, where A
// advances the register by one zero bit and D feeds WIDTH data bits, most
// significant first. A negative shift steps the register backwards, so a
// CRC can be assembled from segments that arrive in parallel.
module crc16_update #(
    parameter integer WIDTH       = 4,
    parameter integer STATE_SHIFT = 0,
    parameter integer DATA_SHIFT  = 0
) (
    input  wire [15:0]      state,
    input  wire [WIDTH-1:0] data,
    output wire [15:0]      next_state
);

    localparam integer INPUTS = 16 + WIDTH;

    // -----------------------------------------------------------------------
    // Matrix construction
    // -----------------------------------------------------------------------
    function [15:0] advance;
        input [15:0]  value;
        input integer steps;
        integer       step;
        reg           feedback;
        begin
            advance = value;
            for (step = 0; step < steps; step = step + 1) begin
                feedback = advance[15];
                advance  = {advance[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
            for (step = 0; step < -steps; step = step + 1) begin
                feedback = advance[0];
                advance  = {feedback, advance[15:1]} ^ (feedback ? 16'h0810 : 16'h0000);
            end
        end
    endfunction

    function [INPUTS-1:0] row_mask;
        input [3:0]   output_bit;
        integer       column;
        reg [15:0]    response;
        begin
            row_mask = {INPUTS{1'b0}};
            for (column = 0; column < 16; column = column + 1) begin
                response = advance(16'd1 << column, WIDTH + STATE_SHIFT);
                row_mask[WIDTH + column] = response[output_bit];
            end
            for (column = 0; column < WIDTH; column = column + 1) begin
                response = advance(16'h1021, column + DATA_SHIFT);
                row_mask[column] = response[output_bit];
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // XOR rows
    // -----------------------------------------------------------------------
    wire [INPUTS-1:0] inputs = {state, data};

    genvar output_bit;
    generate
        for (output_bit = 0; output_bit < 16; output_bit = output_bit + 1) begin : rows
            localparam [INPUTS-1:0] MASK = row_mask(output_bit);
            assign next_state[output_bit] = ^(inputs & MASK);
        end
    endgenerate

endmodule

`default_nettype wire
