// ============================================================================
// mult18.v   Signed 18x18 multiplier, fully registered
// ============================================================================

`default_nettype none

module mult18 (
  input  wire        clk,
  input  wire [17:0] a,
  input  wire [17:0] b,
  output wire [35:0] p
);

  wire [17:0] zero = 18'd0;
  wire [17:0] unused_shift_a, unused_shift_b, unused_a, unused_b, unused_c;
  wire        unused_signed;

  // Input, pipeline and output registers are all on CLK0, so the product of
  // the operands registered at one edge appears three edges later. The shift
  // inputs and the other clock, enable and reset pins stay open, because
  // nextpnr cannot route a constant to the cascade pins.
  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTA_CE    ("CE0"),
    .REG_INPUTA_RST   ("RST0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_INPUTB_CE    ("CE0"),
    .REG_INPUTB_RST   ("RST0"),
    .REG_INPUTC_CLK   ("NONE"),
    .REG_PIPELINE_CLK ("CLK0"),
    .REG_PIPELINE_CE  ("CE0"),
    .REG_PIPELINE_RST ("RST0"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .REG_OUTPUT_CE    ("CE0"),
    .REG_OUTPUT_RST   ("RST0"),
    .RESETMODE        ("SYNC"),
    .MULT_BYPASS      ("DISABLED"),
    .GSR              ("DISABLED")
  ) multiplier (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]),
    .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]),
    .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]),
    .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]),
    .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .C17(zero[17]), .C16(zero[16]), .C15(zero[15]), .C14(zero[14]), .C13(zero[13]),
    .C12(zero[12]), .C11(zero[11]), .C10(zero[10]), .C9(zero[9]), .C8(zero[8]), .C7(zero[7]),
    .C6(zero[6]), .C5(zero[5]), .C4(zero[4]), .C3(zero[3]), .C2(zero[2]), .C1(zero[1]),
    .C0(zero[0]),
    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]),
    .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]),
    .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]),
    .P14(p[14]), .P13(p[13]), .P12(p[12]), .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]),
    .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .SROA17(unused_shift_a[17]), .SROA16(unused_shift_a[16]), .SROA15(unused_shift_a[15]),
    .SROA14(unused_shift_a[14]), .SROA13(unused_shift_a[13]), .SROA12(unused_shift_a[12]),
    .SROA11(unused_shift_a[11]), .SROA10(unused_shift_a[10]), .SROA9(unused_shift_a[9]),
    .SROA8(unused_shift_a[8]), .SROA7(unused_shift_a[7]), .SROA6(unused_shift_a[6]),
    .SROA5(unused_shift_a[5]), .SROA4(unused_shift_a[4]), .SROA3(unused_shift_a[3]),
    .SROA2(unused_shift_a[2]), .SROA1(unused_shift_a[1]), .SROA0(unused_shift_a[0]),
    .SROB17(unused_shift_b[17]), .SROB16(unused_shift_b[16]), .SROB15(unused_shift_b[15]),
    .SROB14(unused_shift_b[14]), .SROB13(unused_shift_b[13]), .SROB12(unused_shift_b[12]),
    .SROB11(unused_shift_b[11]), .SROB10(unused_shift_b[10]), .SROB9(unused_shift_b[9]),
    .SROB8(unused_shift_b[8]), .SROB7(unused_shift_b[7]), .SROB6(unused_shift_b[6]),
    .SROB5(unused_shift_b[5]), .SROB4(unused_shift_b[4]), .SROB3(unused_shift_b[3]),
    .SROB2(unused_shift_b[2]), .SROB1(unused_shift_b[1]), .SROB0(unused_shift_b[0]),
    .ROA17(unused_a[17]), .ROA16(unused_a[16]), .ROA15(unused_a[15]), .ROA14(unused_a[14]),
    .ROA13(unused_a[13]), .ROA12(unused_a[12]), .ROA11(unused_a[11]), .ROA10(unused_a[10]),
    .ROA9(unused_a[9]), .ROA8(unused_a[8]), .ROA7(unused_a[7]), .ROA6(unused_a[6]),
    .ROA5(unused_a[5]), .ROA4(unused_a[4]), .ROA3(unused_a[3]), .ROA2(unused_a[2]),
    .ROA1(unused_a[1]), .ROA0(unused_a[0]),
    .ROB17(unused_b[17]), .ROB16(unused_b[16]), .ROB15(unused_b[15]), .ROB14(unused_b[14]),
    .ROB13(unused_b[13]), .ROB12(unused_b[12]), .ROB11(unused_b[11]), .ROB10(unused_b[10]),
    .ROB9(unused_b[9]), .ROB8(unused_b[8]), .ROB7(unused_b[7]), .ROB6(unused_b[6]),
    .ROB5(unused_b[5]), .ROB4(unused_b[4]), .ROB3(unused_b[3]), .ROB2(unused_b[2]),
    .ROB1(unused_b[1]), .ROB0(unused_b[0]),
    .ROC17(unused_c[17]), .ROC16(unused_c[16]), .ROC15(unused_c[15]), .ROC14(unused_c[14]),
    .ROC13(unused_c[13]), .ROC12(unused_c[12]), .ROC11(unused_c[11]), .ROC10(unused_c[10]),
    .ROC9(unused_c[9]), .ROC8(unused_c[8]), .ROC7(unused_c[7]), .ROC6(unused_c[6]),
    .ROC5(unused_c[5]), .ROC4(unused_c[4]), .ROC3(unused_c[3]), .ROC2(unused_c[2]),
    .ROC1(unused_c[1]), .ROC0(unused_c[0]),
    .SIGNEDP(unused_signed)
  );
  /* verilator lint_on PINMISSING */

endmodule

`default_nettype wire
