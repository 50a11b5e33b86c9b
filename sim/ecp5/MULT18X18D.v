// ============================================================================
// MULT18X18D.v   Behavioural model of the ECP5 18x18 multiplier
// ============================================================================

`default_nettype none

module MULT18X18D (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0,
  input  wire CE3, CE2, CE1, CE0,
  input  wire RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
              SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
              SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
              SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
              SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
              ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
              ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
              ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
              P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2,
              P1, P0,
  output wire SIGNEDP
);

  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTA_CE    = "CE0";
  parameter REG_INPUTA_RST   = "RST0";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTB_CE    = "CE0";
  parameter REG_INPUTB_RST   = "RST0";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_INPUTC_CE    = "CE0";
  parameter REG_INPUTC_RST   = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE  = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter REG_OUTPUT_CE    = "CE0";
  parameter REG_OUTPUT_RST   = "RST0";
  // Accepted for compatibility, no effect in this model
  /* verilator lint_off UNUSEDPARAM */
  parameter CLK0_DIV         = "ENABLED";
  parameter CLK1_DIV         = "ENABLED";
  parameter CLK2_DIV         = "ENABLED";
  parameter CLK3_DIV         = "ENABLED";
  parameter HIGHSPEED_CLK    = "NONE";
  parameter GSR              = "ENABLED";
  parameter CAS_MATCH_REG    = "FALSE";
  parameter SOURCEB_MODE     = "B_SHIFT";
  /* verilator lint_on UNUSEDPARAM */
  parameter MULT_BYPASS      = "DISABLED";
  parameter RESETMODE        = "SYNC";

  // ==========================================================================
  // Supported configuration
  // ==========================================================================

  // Every register stage is clocked by CLK0 or bypassed, with a synchronous
  // reset. Other settings stop the simulation rather than model them wrongly.
  localparam A_REGISTERED        = (REG_INPUTA_CLK == "CLK0");
  localparam B_REGISTERED        = (REG_INPUTB_CLK == "CLK0");
  localparam C_REGISTERED        = (REG_INPUTC_CLK == "CLK0");
  localparam PIPELINE_REGISTERED = (REG_PIPELINE_CLK == "CLK0");
  localparam OUTPUT_REGISTERED   = (REG_OUTPUT_CLK == "CLK0");

  initial begin
    if ((!A_REGISTERED && REG_INPUTA_CLK != "NONE") ||
        (!B_REGISTERED && REG_INPUTB_CLK != "NONE") ||
        (!C_REGISTERED && REG_INPUTC_CLK != "NONE") ||
        (!PIPELINE_REGISTERED && REG_PIPELINE_CLK != "NONE") ||
        (!OUTPUT_REGISTERED && REG_OUTPUT_CLK != "NONE")) begin
      $display("MULT18X18D %m: only CLK0 or NONE is modelled for a register clock");
      $finish;
    end
    if (RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE") begin
      $display("MULT18X18D %m: unsupported RESETMODE, MULT_BYPASS or HIGHSPEED_CLK");
      $finish;
    end
  end

  always @(posedge CLK0)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1) begin
      $display("MULT18X18D %m: shift inputs (SOURCEA, SOURCEB) are not modelled");
      $finish;
    end

  // ==========================================================================
  // Controls per stage
  // ==========================================================================

  // A control is named by its last character (CE0 to CE3, RST0 to RST3).
  function select_pin;
    input [7:0] index;
    input [3:0] pins;
    begin
      case (index)
        "1":     select_pin = pins[1];
        "2":     select_pin = pins[2];
        "3":     select_pin = pins[3];
        default: select_pin = pins[0];
      endcase
    end
  endfunction

  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets  = {RST3, RST2, RST1, RST0};

  wire a_enable        = select_pin(REG_INPUTA_CE[7:0], enables);
  wire b_enable        = select_pin(REG_INPUTB_CE[7:0], enables);
  wire c_enable        = select_pin(REG_INPUTC_CE[7:0], enables);
  wire pipeline_enable = select_pin(REG_PIPELINE_CE[7:0], enables);
  wire output_enable   = select_pin(REG_OUTPUT_CE[7:0], enables);
  wire a_reset         = select_pin(REG_INPUTA_RST[7:0], resets);
  wire b_reset         = select_pin(REG_INPUTB_RST[7:0], resets);
  wire c_reset         = select_pin(REG_INPUTC_RST[7:0], resets);
  wire pipeline_reset  = select_pin(REG_PIPELINE_RST[7:0], resets);
  wire output_reset    = select_pin(REG_OUTPUT_RST[7:0], resets);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  reg  [17:0] a_reg;
  reg  [17:0] b_reg;
  reg  [17:0] c_reg;
  reg         a_signed_reg;
  reg         b_signed_reg;

  // Reset takes priority over the clock enable.
  always @(posedge CLK0) begin
    if (a_reset) begin
      a_reg        <= 18'd0;
      a_signed_reg <= 1'b0;
    end else if (a_enable) begin
      a_reg        <= a_in;
      a_signed_reg <= SIGNEDA;
    end

    if (b_reset) begin
      b_reg        <= 18'd0;
      b_signed_reg <= 1'b0;
    end else if (b_enable) begin
      b_reg        <= b_in;
      b_signed_reg <= SIGNEDB;
    end

    if (c_reset)
      c_reg <= 18'd0;
    else if (c_enable)
      c_reg <= c_in;
  end

  wire [17:0] a_value  = A_REGISTERED ? a_reg : a_in;
  wire [17:0] b_value  = B_REGISTERED ? b_reg : b_in;
  wire [17:0] c_value  = C_REGISTERED ? c_reg : c_in;
  wire        a_signed = A_REGISTERED ? a_signed_reg : SIGNEDA;
  wire        b_signed = B_REGISTERED ? b_signed_reg : SIGNEDB;

  // ==========================================================================
  // Product, pipeline and output registers
  // ==========================================================================

  wire signed [18:0] a_extended   = {a_signed & a_value[17], a_value};
  wire signed [18:0] b_extended   = {b_signed & b_value[17], b_value};
  wire signed [37:0] product_full = a_extended * b_extended;
  wire        [35:0] product      = product_full[35:0];

  reg  [35:0] pipeline_reg;
  reg         pipeline_signed_reg;
  reg  [35:0] output_reg;
  reg         output_signed_reg;

  // Registers start at zero, as after GSR at configuration
  initial begin
    a_reg               = 18'd0;
    b_reg               = 18'd0;
    c_reg               = 18'd0;
    a_signed_reg        = 1'b0;
    b_signed_reg        = 1'b0;
    pipeline_reg        = 36'd0;
    pipeline_signed_reg = 1'b0;
    output_reg          = 36'd0;
    output_signed_reg   = 1'b0;
  end

  wire [35:0] pipeline_value  = PIPELINE_REGISTERED ? pipeline_reg : product;
  wire        pipeline_signed = PIPELINE_REGISTERED ? pipeline_signed_reg : (a_signed | b_signed);

  always @(posedge CLK0) begin
    if (pipeline_reset) begin
      pipeline_reg        <= 36'd0;
      pipeline_signed_reg <= 1'b0;
    end else if (pipeline_enable) begin
      pipeline_reg        <= product;
      pipeline_signed_reg <= a_signed | b_signed;
    end

    if (output_reset) begin
      output_reg        <= 36'd0;
      output_signed_reg <= 1'b0;
    end else if (output_enable) begin
      output_reg        <= pipeline_value;
      output_signed_reg <= pipeline_signed;
    end
  end

  wire [35:0] p_value = OUTPUT_REGISTERED ? output_reg : pipeline_value;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
          P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2,
          P1, P0} = p_value;
  assign SIGNEDP = OUTPUT_REGISTERED ? output_signed_reg : pipeline_signed;

  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
          ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_value;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
          ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_value;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
          ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_value;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
          SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_value;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
          SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_value;

  // Shift inputs and the other clocks are not modelled
  wire unused = &{1'b0, SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
                  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
                  CLK1, CLK2, CLK3, product_full[37:36]};

endmodule

`default_nettype wire
