// ============================================================================
// fit_coef_ram.v   Coefficient RAM of one multiplier, 1024 x 18
// ============================================================================

`default_nettype none

module fit_coef_ram (
  input  wire        clk,

  // Reads, by the fit or by the coefficient port
  input  wire [9:0]  read_address,
  input  wire        read_clear,
  output reg  [17:0] read_data,

  // Writes from the coefficient port
  input  wire        write,
  input  wire [9:0]  write_address,
  input  wire [17:0] write_word
);

  // The two ports never address one word in the same cycle, because the
  // coefficient port is refused while the engine runs.
  (* no_rw_check *)
  reg [17:0] memory [0:1023];

  // Zero words, as configured in the bitstream
  integer word;
  initial
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = 18'd0;

  // The clear maps to the output reset of the EBR. It zeroes every RAM
  // except the one read by the coefficient port, so the engine can OR the
  // outputs of all 40.
  always @(posedge clk)
    if (read_clear)
      read_data <= 18'd0;
    else
      read_data <= memory[read_address];

  always @(posedge clk)
    if (write)
      memory[write_address] <= write_word;

endmodule

`default_nettype wire
