// ============================================================================
// tb_mult18x18d.sv   Self-checking test of the MULT18X18D model
// ============================================================================

`default_nettype none

module tb_mult18x18d;

  localparam integer CYCLES = 20000;

  logic        clk = 1'b0;
  logic [17:0] a, b;
  logic        signed_a, signed_b;
  logic [3:0]  ce, rst;

  always #5 clk = ~clk;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  // Full: every stage on CLK0, CE0 and RST0
  wire [35:0] full_p;
  wire        full_signed;

  // Short: input and output registers on CE1 and RST2, no pipeline register
  wire [35:0] short_p;
  wire        short_signed;

  // Bypass: no register at all
  wire [35:0] bypass_p;
  wire        bypass_signed;

  `define MULT_PORTS(P_BUS, SIGNED_OUT) \
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), \
    .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), \
    .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]), \
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), \
    .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), \
    .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]), \
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), \
    .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), \
    .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0), \
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0), \
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0), \
    .CE0(ce[0]), .CE1(ce[1]), .CE2(ce[2]), .CE3(ce[3]), \
    .RST0(rst[0]), .RST1(rst[1]), .RST2(rst[2]), .RST3(rst[3]), \
    .SRIA17(1'b0), .SRIA16(1'b0), .SRIA15(1'b0), .SRIA14(1'b0), .SRIA13(1'b0), \
    .SRIA12(1'b0), .SRIA11(1'b0), .SRIA10(1'b0), .SRIA9(1'b0), .SRIA8(1'b0), .SRIA7(1'b0), \
    .SRIA6(1'b0), .SRIA5(1'b0), .SRIA4(1'b0), .SRIA3(1'b0), .SRIA2(1'b0), .SRIA1(1'b0), \
    .SRIA0(1'b0), \
    .SRIB17(1'b0), .SRIB16(1'b0), .SRIB15(1'b0), .SRIB14(1'b0), .SRIB13(1'b0), \
    .SRIB12(1'b0), .SRIB11(1'b0), .SRIB10(1'b0), .SRIB9(1'b0), .SRIB8(1'b0), .SRIB7(1'b0), \
    .SRIB6(1'b0), .SRIB5(1'b0), .SRIB4(1'b0), .SRIB3(1'b0), .SRIB2(1'b0), .SRIB1(1'b0), \
    .SRIB0(1'b0), \
    .P35(P_BUS[35]), .P34(P_BUS[34]), .P33(P_BUS[33]), .P32(P_BUS[32]), .P31(P_BUS[31]), \
    .P30(P_BUS[30]), .P29(P_BUS[29]), .P28(P_BUS[28]), .P27(P_BUS[27]), .P26(P_BUS[26]), \
    .P25(P_BUS[25]), .P24(P_BUS[24]), .P23(P_BUS[23]), .P22(P_BUS[22]), .P21(P_BUS[21]), \
    .P20(P_BUS[20]), .P19(P_BUS[19]), .P18(P_BUS[18]), .P17(P_BUS[17]), .P16(P_BUS[16]), \
    .P15(P_BUS[15]), .P14(P_BUS[14]), .P13(P_BUS[13]), .P12(P_BUS[12]), .P11(P_BUS[11]), \
    .P10(P_BUS[10]), .P9(P_BUS[9]), .P8(P_BUS[8]), .P7(P_BUS[7]), .P6(P_BUS[6]), \
    .P5(P_BUS[5]), .P4(P_BUS[4]), .P3(P_BUS[3]), .P2(P_BUS[2]), .P1(P_BUS[1]), \
    .P0(P_BUS[0]), .SIGNEDP(SIGNED_OUT)

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_PIPELINE_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"), .GSR("DISABLED")
  ) full (`MULT_PORTS(full_p, full_signed));

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE1"), .REG_INPUTA_RST("RST2"),
    .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE1"), .REG_INPUTB_RST("RST2"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE1"), .REG_OUTPUT_RST("RST2")
  ) short (`MULT_PORTS(short_p, short_signed));

  MULT18X18D bypass (`MULT_PORTS(bypass_p, bypass_signed));

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic logic [36:0] reference(input logic [17:0] x, input logic [17:0] y,
                                           input logic sx, input logic sy);
    logic signed [37:0] product;
    product = $signed({sx & x[17], x}) * $signed({sy & y[17], y});
    return {sx | sy, product[35:0]};
  endfunction

  logic [36:0] full_pipe [0:2];
  logic [36:0] short_pipe [0:1];

  always @(posedge clk) begin
    if (rst[0]) begin
      full_pipe[0] <= '0;
      full_pipe[1] <= '0;
      full_pipe[2] <= '0;
    end else if (ce[0]) begin
      full_pipe[0] <= reference(a, b, signed_a, signed_b);
      full_pipe[1] <= full_pipe[0];
      full_pipe[2] <= full_pipe[1];
    end

    if (rst[2]) begin
      short_pipe[0] <= '0;
      short_pipe[1] <= '0;
    end else if (ce[1]) begin
      short_pipe[0] <= reference(a, b, signed_a, signed_b);
      short_pipe[1] <= short_pipe[0];
    end
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  function automatic logic [17:0] operand();
    case ($urandom_range(0, 7))
      0:       return 18'h20000;
      1:       return 18'h1FFFF;
      2:       return 18'h3FFFF;
      3:       return 18'h00000;
      4:       return 18'h00001;
      default: return 18'($urandom);
    endcase
  endfunction

  integer errors = 0;
  integer checks = 0;
  logic   break_check;

  task automatic compare(input string name, input logic [36:0] got, input logic [36:0] expected);
    checks = checks + 1;
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FAIL %s at %0t: got %h expected %h", name, $time, got, expected);
    end
  endtask

  initial begin
    break_check = $test$plusargs("break");
    a        = '0;
    b        = '0;
    signed_a = 1'b0;
    signed_b = 1'b0;
    ce       = 4'b0000;
    rst      = 4'b0101;

    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      compare("full", {full_signed, full_p}, full_pipe[2]);
      compare("short", {short_signed, short_p}, short_pipe[1]);

      a        = operand();
      b        = operand();
      signed_a = 1'($urandom_range(0, 3) != 0);
      signed_b = 1'($urandom_range(0, 3) != 0);
      ce       = {2'b00, $urandom_range(0, 7) != 0, $urandom_range(0, 7) != 0};
      rst      = {1'b0, $urandom_range(0, 63) == 0, 1'b0, $urandom_range(0, 63) == 0};

      #1;
      compare("bypass", {bypass_signed, bypass_p},
              reference(a, b, signed_a, signed_b) ^ {36'd0, break_check && cycle == CYCLES / 2});
      @(negedge clk);
    end

    $display("%s: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
    if (errors != 0)
      $fatal(1, "MULT18X18D model test failed");
    $finish;
  end

endmodule

`default_nettype wire
