// ============================================================================
// fit_row_unit.v   Five multipliers, row accumulator and chi-square row
// ============================================================================

`default_nettype none

// The hierarchy is kept so that synthesis cannot merge the residual and
// start copies of the eight units back into one register.
(* keep_hierarchy *)
module fit_row_unit #(
  parameter integer UNIT = 0
) (
  input  wire         clk,
  input  wire         rst,

  // Candidate
  input  wire         start_next,
  input  wire [5:0]   hitmap_next,
  input  wire [3:0]   sector,
  input  wire [107:0] roles,
  input  wire [215:0] residuals,
  input  wire [7:0]   seed,

  // Coefficient port
  input  wire         port_busy,
  input  wire [4:0]   port_write,
  input  wire [4:0]   port_read,
  input  wire [9:0]   port_address,
  input  wire [17:0]  port_word,
  output reg  [17:0]  port_data,

  // Results
  output reg  [2:0]   bad_words,
  output reg  [25:0]  chi_sum,
  output reg          parity_error,
  output reg  [64:0]  parameters,
  output reg  [4:0]   written,
  output reg  [19:0]  written_row
);

  `include "fit_patterns.vh"

  localparam integer OPTIONS = unit_options(UNIT);

  // Each unit reads the roles of its own rows only
  wire unused_roles = &{1'b0, roles};

  // ==========================================================================
  // Option tables
  // ==========================================================================

  // Per option: beats of the candidate less one at [5 o +: 5], last beat of
  // a row at [20 + 2 o +: 2] and first local index at [28 + 6 o +: 6].
  // Units 2 to 7 have three options, and their fourth repeats option 0.
  /* verilator lint_off UNUSEDSIGNAL */
  function [51:0] option_table;
    input integer unused_argument;
    integer selected, used, value;
    begin
      option_table = 52'd0;
      for (selected = 0; selected < 4; selected = selected + 1) begin
        used  = (selected < OPTIONS) ? selected : 0;
        value = unit_rows(UNIT, used) * unit_row_beats(UNIT, used) - 1;
        option_table[5 * selected +: 5]      = value[4:0];
        value = unit_row_beats(UNIT, used) - 1;
        option_table[20 + 2 * selected +: 2] = value[1:0];
        value = unit_base(UNIT, used);
        option_table[28 + 6 * selected +: 6] = value[5:0];
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // One-hot residual select of the five multipliers, 12 bits each, for
  // option o in beat t at [60 (4 o + t) +: 60]
  function [959:0] select_table;
    input integer unused_argument;
    integer selected, beat_number, multiplier_number, source;
    begin
      select_table = 960'd0;
      for (selected = 0; selected < OPTIONS; selected = selected + 1)
        for (beat_number = 0; beat_number < 3; beat_number = beat_number + 1)
          for (multiplier_number = 0; multiplier_number < 5;
               multiplier_number = multiplier_number + 1) begin
            source = residual_source(UNIT, selected, beat_number, multiplier_number);
            if (source < 12)
              select_table[60 * (4 * selected + beat_number) + 12 * multiplier_number +
                           source] = 1'b1;
          end
    end
  endfunction

  localparam [51:0]  OPTION_TABLE = option_table(0);
  localparam [959:0] SELECT_TABLE = select_table(0);

  // ==========================================================================
  // Role list of each option
  // ==========================================================================

  // Role of local row ql for option o at [36 o + 3 ql +: 3]. The table
  // comes from the register block across the die, so each unit takes it
  // with the hit map and picks the role of each row from its copy.
  wire [143:0] option_roles;
  reg  [143:0] option_roles_held;

  always @(posedge clk)
    if (start_next)
      option_roles_held <= option_roles;

  genvar option_index, row_index;
  generate
    for (option_index = 0; option_index < 4; option_index = option_index + 1) begin : role_option
      for (row_index = 0; row_index < 12; row_index = row_index + 1) begin : role_row
        localparam integer USED = (option_index < OPTIONS) ? option_index : 0;
        localparam integer SIZE = pattern_size(unit_pattern(UNIT, USED));
        localparam integer ROW  = unit_row(UNIT, row_index);
        if (ROW < 2 * SIZE) begin : present
          assign option_roles[36 * option_index + 3 * row_index +: 3] =
                 roles[3 * (12 * (SIZE - 4) + ROW) +: 3];
        end else begin : absent
          assign option_roles[36 * option_index + 3 * row_index +: 3] = 3'd5;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Beat issue
  // ==========================================================================

  // The unit's own copy of the start pulse and its own pattern decode, so
  // that no candidate control net leaves the unit. The hit map is decoded
  // before it is registered, which keeps the decode off the loads of the
  // configure cycle.
  reg         configure;
  reg         active;
  reg  [1:0]  option;
  wire [7:0]  decoded_active;
  wire [15:0] decoded_option;

  fit_decode pattern_decode (
    .hitmap (hitmap_next),
    .active (decoded_active),
    .option (decoded_option)
  );

  always @(posedge clk) begin
    configure <= !rst && start_next;
    if (start_next) begin
      active <= decoded_active[UNIT];
      option <= decoded_option[2 * UNIT +: 2];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_decode = &{1'b0, decoded_active, decoded_option};
  /* verilator lint_on UNUSEDSIGNAL */

  reg         issuing;
  reg  [4:0]  beats_left;
  reg  [1:0]  beat;
  reg  [1:0]  last_beat;
  reg  [3:0]  local_row;
  reg  [1:0]  option_held;
  reg  [9:0]  address;
  reg  [59:0] select;
  reg  [35:0] role_list;

  wire [1:0]  next_beat = (beat == last_beat) ? 2'd0 : beat + 2'd1;

  // Only issuing carries the reset. configure is low in reset, and the
  // other registers are read only while issuing, so the unit reset is kept
  // off their enables.
  always @(posedge clk)
    if (rst)
      issuing <= 1'b0;
    else if (configure)
      issuing <= active;
    else if (issuing)
      issuing <= beats_left != 5'd0;

  always @(posedge clk) begin
    if (configure) begin
      beats_left  <= OPTION_TABLE[5 * option +: 5];
      beat        <= 2'd0;
      last_beat   <= OPTION_TABLE[20 + 2 * option +: 2];
      local_row   <= 4'd0;
      option_held <= option;
      address     <= {sector, OPTION_TABLE[28 + 6 * option +: 6]};
      role_list   <= option_roles_held[36 * option +: 36];
      select      <= SELECT_TABLE[60 * {option, 2'd0} +: 60];
    end else if (issuing) begin
      beats_left    <= beats_left - 5'd1;
      beat          <= next_beat;
      address[5:0]  <= address[5:0] + 6'd1;
      select        <= SELECT_TABLE[60 * {option_held, next_beat} +: 60];
      if (beat == last_beat) begin
        local_row <= local_row + 4'd1;
        role_list <= {3'd0, role_list[35:3]};
      end
    end
  end

  // ==========================================================================
  // Beat token
  // ==========================================================================

  // Token fields: [10:7] local row, [6:4] role, [3] first row, [2] last beat
  // of the row, [1] first beat of the row, [0] valid. token[k] travels k
  // cycles behind the beat's address.
  localparam integer TOKEN_STAGES = 9;

  wire [10:0] issue_token = {local_row, role_list[2:0], local_row == 4'd0,
                             beat == last_beat, beat == 2'd0, issuing};

  reg  [10:0] token [1:TOKEN_STAGES];

  integer stage;
  always @(posedge clk) begin
    token[1] <= issue_token;
    for (stage = 2; stage <= TOKEN_STAGES; stage = stage + 1)
      token[stage] <= token[stage - 1];
    if (rst)
      for (stage = 1; stage <= TOKEN_STAGES; stage = stage + 1)
        token[stage][0] <= 1'b0;
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  wire [174:0] products;
  wire [89:0]  held_words;
  reg  [4:0]   bad_bits;
  reg  [59:0]  select_held;

  // The RAM output (4.1 ns clock to output) is registered in the fabric
  // before the multiplier, because the route from an EBR row to a DSP row
  // alone takes about 3 ns. The residual is registered to match.
  always @(posedge clk)
    select_held <= select;

  // Each unit keeps its own copy of the residuals. One shared copy fanned
  // out to all 40 multiplier selects of the engine and was the most
  // congested net group of the whole design. The residual unit holds its
  // outputs through slot r + 1, and they reach this copy through one more
  // register in the engine, so the copy needs no enable and the last beat
  // reads residuals of cycle 19.
  reg [215:0] residuals_local;

  always @(posedge clk)
    residuals_local <= residuals;

  // Each unit registers the coefficient port beside its own RAMs, because
  // one set of port registers driving all 40 RAMs gave the longest routes
  // of the chain. A write already issued is dropped by a unit reset.
  reg         local_busy;
  reg  [4:0]  local_write;
  reg  [4:0]  local_read;
  reg  [9:0]  local_address;
  reg  [17:0] local_word;

  always @(posedge clk) begin
    local_busy    <= port_busy;
    local_write   <= rst ? 5'd0 : port_write;
    local_read    <= port_read;
    local_address <= port_address;
    local_word    <= port_word;
  end

  // The coefficient port reads through the fit address while it is busy
  wire [9:0] read_address = local_busy ? local_address : address;

  genvar multiplier;
  generate
    for (multiplier = 0; multiplier < 5; multiplier = multiplier + 1) begin : multiply
      wire [17:0] word;
      reg  [17:0] word_held;
      reg  [17:0] operand;
      reg  [17:0] operand_held;
      wire [35:0] product;

      fit_coef_ram coefficients (
        .clk           (clk),
        .read_address  (read_address),
        .read_clear    (local_busy && !local_read[multiplier]),
        .read_data     (word),
        .write         (local_write[multiplier]),
        .write_address (local_address),
        .write_word    (local_word)
      );

      // Residual select
      integer source;
      always @* begin
        operand = 18'd0;
        for (source = 0; source < 12; source = source + 1)
          if (select_held[12 * multiplier + source])
            operand = operand | residuals_local[18 * source +: 18];
      end

      always @(posedge clk) begin
        word_held    <= word;
        operand_held <= operand;
      end

      mult18 product_unit (
        .clk (clk),
        .a   ({word_held[16], word_held[16:0]}),
        .b   (operand_held),
        .p   (product)
      );

      // Parity
      always @(posedge clk)
        bad_bits[multiplier] <= !rst && token[2][0] && ^word_held;

      assign products[35 * multiplier +: 35]   = product[34:0];
      assign held_words[18 * multiplier +: 18] = word_held;

      wire unused_product = product[35];
    end
  endgenerate

  // ==========================================================================
  // Coefficient read-back
  // ==========================================================================

  always @(posedge clk)
    port_data <= held_words[17:0] | held_words[35:18] | held_words[53:36] |
                 held_words[71:54] | held_words[89:72];

  // ==========================================================================
  // Parity count
  // ==========================================================================

  reg  [4:0] beat_bad;

  always @(posedge clk) begin
    if (rst)
      bad_words <= 3'd0;
    else
      bad_words <= {2'd0, bad_bits[0]} + {2'd0, bad_bits[1]} + {2'd0, bad_bits[2]} +
                   {2'd0, bad_bits[3]} + {2'd0, bad_bits[4]};
    beat_bad <= {beat_bad[3:0], |bad_bits};
  end

  // ==========================================================================
  // Adder tree and row accumulator
  // ==========================================================================

  // Every sum is sign-extended by hand, so no unsigned operand can turn an
  // addition unsigned.
  wire [34:0] product_0 = products[34:0];
  wire [34:0] product_1 = products[69:35];
  wire [34:0] product_2 = products[104:70];
  wire [34:0] product_3 = products[139:105];
  wire [34:0] product_4 = products[174:140];

  reg  [35:0] sum_01, sum_23;
  reg  [34:0] product_4_held, product_4_late;
  reg  [36:0] sum_0123;
  reg  [37:0] beat_sum;
  reg  [39:0] accumulator;
  reg         row_bad;

  // An invpt row starts from seed x 2^21, which adds exactly seed x 32 after
  // the shift by 16. The start value is registered from token[7], a cycle
  // ahead of its use, because the seed comes from the engine across the
  // unit. The engine copies the seed in cycle 6, before the first token[7]
  // of a candidate in cycle 8 and after the last of the one before.
  reg  [39:0] row_start;

  always @(posedge clk) begin
    row_start      <= (token[7][6:4] == 3'd0) ? {{11{seed[7]}}, seed, 21'd0} : 40'd0;
    sum_01         <= {product_0[34], product_0} + {product_1[34], product_1};
    sum_23         <= {product_2[34], product_2} + {product_3[34], product_3};
    product_4_held <= product_4;

    sum_0123       <= {sum_01[35], sum_01} + {sum_23[35], sum_23};
    product_4_late <= product_4_held;

    beat_sum       <= {sum_0123[36], sum_0123} + {{3{product_4_late[34]}}, product_4_late};

    if (token[8][0]) begin
      accumulator <= (token[8][1] ? row_start : accumulator) + {{2{beat_sum[37]}}, beat_sum};
      row_bad     <= (token[8][1] ? 1'b0 : row_bad) | beat_bad[4];
    end
  end

  // ==========================================================================
  // Row result
  // ==========================================================================

  // Rows of roles tanl, z0 and chi saturate to 12 bits, the others to 13.
  // The width is decoded a cycle early to keep the role off the saturation
  // path.
  reg         twelve_bit;

  always @(posedge clk)
    twelve_bit <= (token[8][6:4] == 3'd2) || (token[8][6:4] == 3'd3) ||
                  (token[8][6:4] == 3'd7);

  wire        sign       = accumulator[39];
  wire        fits_13    = (accumulator[39:28] == {12{accumulator[28]}});
  wire        fits_12    = fits_13 && (accumulator[27] == accumulator[28]);
  wire [12:0] value_13   = fits_13 ? accumulator[28:16] : {sign, {12{~sign}}};
  wire [12:0] value_12   = fits_12 ? {accumulator[27], accumulator[27:16]} :
                                     {sign, sign, {11{~sign}}};

  reg         result_valid;
  reg         result_first_row;
  reg         result_bad;
  reg  [2:0]  result_role;
  reg  [3:0]  result_row;
  reg  [12:0] result_value;

  always @(posedge clk) begin
    result_valid     <= !rst && token[9][0] && token[9][2];
    result_first_row <= token[9][3];
    result_bad       <= row_bad;
    result_role      <= token[9][6:4];
    result_row       <= token[9][10:7];
    result_value     <= twelve_bit ? value_12 : value_13;
  end

  wire unused_accumulator = &{1'b0, accumulator[15:0]};

  // ==========================================================================
  // Track parameters
  // ==========================================================================

  integer role;
  always @(posedge clk)
    if (result_valid)
      for (role = 0; role < 5; role = role + 1)
        if (result_role == role[2:0]) begin
          parameters[13 * role +: 13] <= result_value;
          written[role]               <= 1'b1;
          written_row[4 * role +: 4]  <= result_row;
        end else if (result_first_row) begin
          parameters[13 * role +: 13] <= 13'd0;
          written[role]               <= 1'b0;
        end

  // ==========================================================================
  // Chi-square sum
  // ==========================================================================

  reg  [11:0] magnitude;
  reg  [3:0]  square_valid, square_first_row, square_chi, square_bad;
  wire [22:0] square;

  always @(posedge clk) begin
    magnitude        <= result_value[12] ? 12'd0 - result_value[11:0] : result_value[11:0];
    square_valid     <= rst ? 4'd0 : {square_valid[2:0], result_valid};
    square_first_row <= {square_first_row[2:0], result_first_row};
    square_chi       <= {square_chi[2:0], result_role == 3'd7};
    square_bad       <= {square_bad[2:0], result_bad};
  end

  fit_square chi_square (
    .clk       (clk),
    .magnitude (magnitude),
    .square    (square)
  );

  always @(posedge clk)
    if (square_valid[3]) begin
      chi_sum      <= (square_first_row[3] ? 26'd0 : chi_sum) +
                      (square_chi[3] ? {3'd0, square} : 26'd0);
      parity_error <= (square_first_row[3] ? 1'b0 : parity_error) | square_bad[3];
    end

endmodule

`default_nettype wire
