// ============================================================================
// fit_decode.v   Hit map to the pattern of every row unit
// ============================================================================

`default_nettype none

module fit_decode (
  input  wire [5:0]  hitmap,
  output wire [7:0]  active,
  output wire [15:0] option
);

  `include "fit_patterns.vh"

  wire [2:0] layers = {2'd0, hitmap[0]} + {2'd0, hitmap[1]} + {2'd0, hitmap[2]} +
                      {2'd0, hitmap[3]} + {2'd0, hitmap[4]} + {2'd0, hitmap[5]};

  // A pattern is fitted when all its layers are hit and the candidate has at
  // most one layer more. Four-layer patterns need no minimum because they are
  // the smallest. No unit ever has two options.
  genvar unit, choice;
  generate
    for (unit = 0; unit < 8; unit = unit + 1) begin : decode_unit
      wire [3:0] fits;

      for (choice = 0; choice < 4; choice = choice + 1) begin : decode_option
        if (choice < unit_options(unit)) begin : present
          localparam [5:0]   MASK = pattern_mask(unit_pattern(unit, choice));
          localparam integer SIZE = pattern_size(unit_pattern(unit, choice));
          localparam [2:0]   MOST = SIZE[2:0] + 3'd1;
          if (MASK == 6'h3F) begin : full
            assign fits[choice] = (hitmap == 6'h3F);
          end else begin : partial
            assign fits[choice] = ((MASK & ~hitmap) == 6'd0) && (layers <= MOST);
          end
        end else begin : absent
          assign fits[choice] = 1'b0;
        end
      end

      assign active[unit]           = |fits;
      assign option[2 * unit +: 2]  = {fits[3] | fits[2], fits[3] | fits[1]};
    end
  endgenerate

endmodule

`default_nettype wire
