// ===========================================================================
// JTAGG.v  Behavioural model of the user JTAG port
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

// An IEEE 1149.1 TAP with an 8-bit instruction register. ER1 (0x32) and ER2
// (0x38) hand their data-register scans to the fabric. The pins TCK, TMS,
// TDI and TDO are the device's dedicated JTAG pins, so a design leaves them
// unconnected and a testbench drives them through this model's ports.
module JTAGG #(
    parameter ER1 = "ENABLED",
    parameter ER2 = "ENABLED"
) (
    input  wire TCK,
    input  wire TMS,
    input  wire TDI,
    input  wire JTDO2,
    input  wire JTDO1,
    output reg  TDO,
    output wire JTDI,
    output wire JTCK,
    output wire JRTI2,
    output wire JRTI1,
    output wire JSHIFT,
    output wire JUPDATE,
    output wire JRSTN,
    output wire JCE2,
    output wire JCE1
);

    localparam [3:0] RESET = 4'd0,  IDLE = 4'd1,  SELECT_DR = 4'd2, CAPTURE_DR = 4'd3,
                     SHIFT_DR = 4'd4, EXIT1_DR = 4'd5, PAUSE_DR = 4'd6, EXIT2_DR = 4'd7,
                     UPDATE_DR = 4'd8, SELECT_IR = 4'd9, CAPTURE_IR = 4'd10, SHIFT_IR = 4'd11,
                     EXIT1_IR = 4'd12, PAUSE_IR = 4'd13, EXIT2_IR = 4'd14, UPDATE_IR = 4'd15;

    localparam [7:0] CODE_ER1 = 8'h32, CODE_ER2 = 8'h38;

    // unconnected pins idle
    wire tck = (TCK === 1'b1);
    wire tms = (TMS !== 1'b0);
    wire tdi = (TDI === 1'b1);

    reg [3:0] state;
    reg [7:0] ir;
    reg [7:0] ir_shift;

    initial begin
        state = RESET;
        ir    = 8'hFF;
    end

    // TAP controller
    always @(posedge tck) begin
        case (state)
            RESET:      state <= tms ? RESET      : IDLE;
            IDLE:       state <= tms ? SELECT_DR  : IDLE;
            SELECT_DR:  state <= tms ? SELECT_IR  : CAPTURE_DR;
            CAPTURE_DR: state <= tms ? EXIT1_DR   : SHIFT_DR;
            SHIFT_DR:   state <= tms ? EXIT1_DR   : SHIFT_DR;
            EXIT1_DR:   state <= tms ? UPDATE_DR  : PAUSE_DR;
            PAUSE_DR:   state <= tms ? EXIT2_DR   : PAUSE_DR;
            EXIT2_DR:   state <= tms ? UPDATE_DR  : SHIFT_DR;
            UPDATE_DR:  state <= tms ? SELECT_DR  : IDLE;
            SELECT_IR:  state <= tms ? RESET      : CAPTURE_IR;
            CAPTURE_IR: state <= tms ? EXIT1_IR   : SHIFT_IR;
            SHIFT_IR:   state <= tms ? EXIT1_IR   : SHIFT_IR;
            EXIT1_IR:   state <= tms ? UPDATE_IR  : PAUSE_IR;
            PAUSE_IR:   state <= tms ? EXIT2_IR   : PAUSE_IR;
            EXIT2_IR:   state <= tms ? UPDATE_IR  : SHIFT_IR;
            UPDATE_IR:  state <= tms ? SELECT_DR  : IDLE;
            default:    state <= RESET;
        endcase

        if (state == CAPTURE_IR)
            ir_shift <= 8'h01;
        else if (state == SHIFT_IR)
            ir_shift <= {tdi, ir_shift[7:1]};

        if (state == RESET)
            ir <= 8'hFF;
        else if (state == UPDATE_IR)
            ir <= ir_shift;
    end

    wire er1 = (ER1 == "ENABLED") && (ir == CODE_ER1);
    wire er2 = (ER2 == "ENABLED") && (ir == CODE_ER2);

    // fabric side
    assign JTCK    = tck;
    assign JTDI    = tdi;
    assign JRSTN   = (state != RESET);
    assign JSHIFT  = (state == SHIFT_DR) && (er1 || er2);
    assign JUPDATE = (state == UPDATE_DR) && (er1 || er2);
    assign JCE1    = er1 && (state == CAPTURE_DR || state == SHIFT_DR);
    assign JCE2    = er2 && (state == CAPTURE_DR || state == SHIFT_DR);
    assign JRTI1   = er1 && (state == IDLE);
    assign JRTI2   = er2 && (state == IDLE);

    // TDO changes on the falling edge
    always @(negedge tck)
        TDO <= (state == SHIFT_IR) ? ir_shift[0] :
               (state == SHIFT_DR && er1) ? JTDO1 :
               (state == SHIFT_DR && er2) ? JTDO2 : 1'b0;

endmodule

`default_nettype wire
