// ============================================================================
// fit_patterns.vh   Pattern, lane and storage tables of the engine
// ============================================================================

// Included inside a module body. Every function is evaluated with constant
// arguments only, so none of them becomes logic. Verilator reports each
// function's result variable as hiding the same function of the including
// parent module, which is intended here.
/* verilator lint_off VARHIDDEN */

// Layers of a pattern id, bit L set when layer L is used. Four-layer
// patterns follow in lexicographic order of their two missing layers.
function [5:0] pattern_mask;
  input integer pattern_id;
  begin
    case (pattern_id)
      1:       pattern_mask = 6'b111110;
      2:       pattern_mask = 6'b111101;
      3:       pattern_mask = 6'b111011;
      4:       pattern_mask = 6'b110111;
      5:       pattern_mask = 6'b101111;
      6:       pattern_mask = 6'b011111;
      7:       pattern_mask = 6'b111100;
      8:       pattern_mask = 6'b111010;
      9:       pattern_mask = 6'b110110;
      10:      pattern_mask = 6'b101110;
      11:      pattern_mask = 6'b011110;
      12:      pattern_mask = 6'b111001;
      13:      pattern_mask = 6'b110101;
      14:      pattern_mask = 6'b101101;
      15:      pattern_mask = 6'b011101;
      16:      pattern_mask = 6'b110011;
      17:      pattern_mask = 6'b101011;
      18:      pattern_mask = 6'b011011;
      19:      pattern_mask = 6'b100111;
      20:      pattern_mask = 6'b010111;
      21:      pattern_mask = 6'b001111;
      default: pattern_mask = 6'b111111;
    endcase
  end
endfunction

function integer pattern_size;
  input integer pattern_id;
  begin
    pattern_size = (pattern_id == 0) ? 6 : (pattern_id <= 6) ? 5 : 4;
  end
endfunction

// ============================================================================
// Row units
// ============================================================================

// Units 0 and 1 share lane 0, unit k + 1 serves lane k
function integer unit_lane;
  input integer unit_number;
  begin
    unit_lane = (unit_number < 2) ? 0 : unit_number - 1;
  end
endfunction

function integer unit_options;
  input integer unit_number;
  begin
    unit_options = (unit_number < 2) ? 4 : 3;
  end
endfunction

// Option 0 is the lane's long pattern, then its four-layer patterns in
// ascending id. The pattern without layers a and b is in lane
// 4 (a + b + 2) mod 7. Returns 31 for an option the unit does not have.
function integer unit_pattern;
  input integer unit_number;
  input integer option_number;
  begin
    case (4 * unit_lane(unit_number) + option_number)
      0:       unit_pattern = 0;
      1:       unit_pattern = 11;
      2:       unit_pattern = 14;
      3:       unit_pattern = 16;
      4:       unit_pattern = 1;
      5:       unit_pattern = 18;
      6:       unit_pattern = 19;
      8:       unit_pattern = 2;
      9:       unit_pattern = 8;
      10:      unit_pattern = 21;
      12:      unit_pattern = 3;
      13:      unit_pattern = 10;
      14:      unit_pattern = 13;
      16:      unit_pattern = 4;
      17:      unit_pattern = 15;
      18:      unit_pattern = 17;
      20:      unit_pattern = 5;
      21:      unit_pattern = 7;
      22:      unit_pattern = 20;
      24:      unit_pattern = 6;
      25:      unit_pattern = 9;
      26:      unit_pattern = 12;
      default: unit_pattern = 31;
    endcase
  end
endfunction

// Beats per row
function integer unit_row_beats;
  input integer unit_number;
  input integer option_number;
  begin
    unit_row_beats = (pattern_size(unit_pattern(unit_number, option_number)) == 6) ? 3 : 2;
  end
endfunction

// Rows computed by the unit
function integer unit_rows;
  input integer unit_number;
  input integer option_number;
  begin
    unit_rows = 2 * pattern_size(unit_pattern(unit_number, option_number));
    if (unit_number < 2)
      unit_rows = unit_rows / 2;
  end
endfunction

// First local index of the option in every RAM of the unit
function integer unit_base;
  input integer unit_number;
  input integer option_number;
  integer earlier_option;
  begin
    unit_base = 0;
    for (earlier_option = 0; earlier_option < option_number;
         earlier_option = earlier_option + 1)
      unit_base = unit_base + unit_rows(unit_number, earlier_option) *
                  unit_row_beats(unit_number, earlier_option);
  end
endfunction

// Row number q of local row ql
function integer unit_row;
  input integer unit_number;
  input integer local_row_number;
  begin
    unit_row = (unit_number < 2) ? 2 * local_row_number + unit_number : local_row_number;
  end
endfunction

// Residual (0 to 11, phi of layer L at 2L, z at 2L + 1) that multiplier m
// takes in beat t, or 12 when the slot is beyond the pattern and takes zero
function integer residual_source;
  input integer unit_number;
  input integer option_number;
  input integer beat_number;
  input integer multiplier_number;
  integer slot_number, layer_number, layer_count;
  reg [5:0] layer_mask;
  begin
    layer_mask      = pattern_mask(unit_pattern(unit_number, option_number));
    slot_number     = 5 * beat_number + multiplier_number;
    residual_source = 12;
    layer_count     = 0;
    for (layer_number = 0; layer_number < 6; layer_number = layer_number + 1)
      if (layer_mask[layer_number]) begin
        if (layer_count == slot_number / 2)
          residual_source = 2 * layer_number + slot_number % 2;
        layer_count = layer_count + 1;
      end
    if (beat_number >= unit_row_beats(unit_number, option_number))
      residual_source = 12;
  end
endfunction

/* verilator lint_on VARHIDDEN */
