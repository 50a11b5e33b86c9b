// ============================================================================
// fit_square.v   Three-stage square of a 12-bit magnitude
// ============================================================================

`default_nettype none

module fit_square (
  input  wire        clk,
  input  wire [11:0] magnitude,
  output reg  [22:0] square
);

  // Split x = 64 h + l, so x * x = 4096 h * h + 128 h * l + l * l and the
  // first and last terms do not overlap. The cross term h * l is built from
  // two 6 x 3 products to keep each stage to one carry chain.
  wire [5:0] high = magnitude[11:6];
  wire [5:0] low  = magnitude[5:0];

  // The magnitude is at most 2048, so h * h fits in 11 bits
  wire [10:0] high_product  = high * high;
  wire [11:0] low_product   = low * low;
  wire [8:0]  cross_product_low  = high * low[2:0];
  wire [8:0]  cross_product_high = high * low[5:3];

  reg  [10:0] high_square;
  reg  [11:0] low_square;
  reg  [8:0]  cross_low, cross_high;
  reg  [22:0] outer;
  reg  [11:0] cross_term;

  always @(posedge clk) begin
    high_square <= high_product;
    low_square  <= low_product;
    cross_low   <= cross_product_low;
    cross_high  <= cross_product_high;

    outer       <= {high_square, low_square};
    cross_term  <= {3'd0, cross_low} + {cross_high, 3'd0};

    square      <= outer + {4'd0, cross_term, 7'd0};
  end

endmodule

`default_nettype wire
