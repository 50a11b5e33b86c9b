// ============================================================================
// fit_engine.v   Seven-lane track fit engine of one chain
// ============================================================================

`default_nettype none

module fit_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         counter_clear,

  // Candidate
  input  wire         start_next,
  input  wire [215:0] residuals,
  input  wire [5:0]   hitmap_next,
  input  wire [3:0]   sector,
  input  wire [7:0]   seed,
  input  wire [107:0] roles,

  // Lane results
  output reg          fit_done,
  output reg  [6:0]   lane_ran,
  output reg  [6:0]   lane_parity_error,
  output reg  [34:0]  lane_pattern,
  output reg  [90:0]  lane_invpt,
  output reg  [90:0]  lane_phi0,
  output reg  [83:0]  lane_tanl,
  output reg  [83:0]  lane_z0,
  output reg  [90:0]  lane_d0,
  output reg  [83:0]  lane_chi2,
  output reg  [27:0]  lane_dof,

  // Coefficient port
  input  wire         run,
  input  wire         parity_inject,
  input  wire         coef_req,
  input  wire         coef_we,
  input  wire [5:0]   coef_ram,
  input  wire [9:0]   coef_addr,
  input  wire [16:0]  coef_wdata,
  output reg          coef_ack,
  output reg  [17:0]  coef_rdata,
  output reg  [15:0]  parity_errors
);

  `include "fit_patterns.vh"

  // ==========================================================================
  // Candidate capture and schedule
  // ==========================================================================

  // The engine and each row unit take their own copy of the domain reset,
  // so rst itself only drives the nine taps.
  wire       engine_rst;
  wire [7:0] unit_rst;

  reset_tap engine_reset (
    .clk  (clk),
    .arst (rst),
    .rst  (engine_rst)
  );

  // stage[k] is high k cycles after start. The units are configured from the
  // candidate inputs in the start cycle and issue their beats from cycle 1.
  // Their last results settle in cycle 35, when the lane outputs are loaded,
  // and fit_done is high in cycle 36.
  localparam integer SEED_STAGE   = 6;
  localparam integer RESULT_STAGE = 12;
  localparam integer DONE_STAGE   = 35;

  reg                 start;
  reg  [DONE_STAGE:1] stage;
  reg  [5:0]          hitmap_held;
  reg  [7:0]          seed_held;

  always @(posedge clk) begin
    start <= !engine_rst && start_next;

    if (engine_rst)
      stage <= {DONE_STAGE{1'b0}};
    else
      stage <= {stage[DONE_STAGE - 1:1], start};

    if (start_next)
      hitmap_held <= hitmap_next;
    if (start)
      seed_held <= seed;
  end

  // The rows of one candidate reach their accumulators between cycles 9
  // and 28, and the next candidate's from cycle 33, so the seed is copied
  // once in between.
  reg  [7:0] row_seed;

  always @(posedge clk)
    if (stage[SEED_STAGE])
      row_seed <= seed_held;

  // ==========================================================================
  // Coefficient port
  // ==========================================================================

  reg         request;
  reg         write_go;
  reg         read_go;
  reg  [5:0]  request_ram;
  reg  [9:0]  request_address;
  reg  [17:0] request_word;

  // Request capture. The RAM strobes are decoded from registered go
  // flags, because the 80 strobes sit in the row units across the die.
  always @(posedge clk) begin
    request  <= coef_req && !engine_rst;
    write_go <= coef_req && !engine_rst && !run && coef_we;
    read_go  <= coef_req && !engine_rst && !run && !coef_we;
    if (coef_req) begin
      request_ram     <= coef_ram;
      request_address <= coef_addr;
      request_word    <= {^coef_wdata ^ parity_inject, coef_wdata};
    end
  end

  reg         port_busy;
  reg  [39:0] port_write;
  reg  [39:0] port_read;
  reg  [9:0]  port_address;
  reg  [17:0] port_word;
  reg  [4:0]  answer;
  reg  [3:0]  reading;

  // RAM strobes
  integer ram;
  always @(posedge clk) begin
    for (ram = 0; ram < 40; ram = ram + 1) begin
      port_write[ram] <= !engine_rst && write_go && request_ram == ram[5:0];
      port_read[ram]  <= !engine_rst && read_go && request_ram == ram[5:0];
    end
    port_busy    <= !engine_rst && read_go;
    port_address <= request_address;
    port_word    <= request_word;

    answer  <= engine_rst ? 5'd0 : {answer[3:0], request};
    reading <= {reading[2:0], port_busy};
  end

  // ==========================================================================
  // Row units
  // ==========================================================================

  wire [143:0] unit_port_data;
  wire [23:0]  unit_bad_words;
  wire [207:0] unit_chi_sum;
  wire [7:0]   unit_parity_error;
  wire [519:0] unit_parameters;
  wire [39:0]  unit_written;
  wire [159:0] unit_written_row;

  // Residual copies for units 0 to 3 and 4 to 7, the first level of the
  // residual tree whose second level sits in every unit. The first beat
  // reads the unit copy in cycle 2, two registers after cycle 0.
  wire [431:0] residual_half;
  wire [863:0] unit_roles;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : residual_copy
      fit_tap #(.WIDTH(216)) copy (
        .clk (clk),
        .d   (residuals),
        .q   (residual_half[216 * half +: 216])
      );
    end
  endgenerate

  genvar unit;
  generate
    for (unit = 0; unit < 8; unit = unit + 1) begin : row
      reset_tap unit_reset (
        .clk  (clk),
        .arst (rst),
        .rst  (unit_rst[unit])
      );

      // Each unit has its own copy of the role table, so its role list is
      // loaded beside the unit and not beside the register block. The
      // table can be written only while run is clear, so no candidate of a
      // run sees the copy's cycle of delay.
      fit_tap #(.WIDTH(108)) roles_copy (
        .clk (clk),
        .d   (roles),
        .q   (unit_roles[108 * unit +: 108])
      );

      fit_row_unit #(
        .UNIT (unit)
      ) row_unit (
        .clk          (clk),
        .rst          (unit_rst[unit]),
        .start_next   (start_next),
        .hitmap_next  (hitmap_next),
        .sector       (sector),
        .roles        (unit_roles[108 * unit +: 108]),
        .residuals    (residual_half[216 * (unit / 4) +: 216]),
        .seed         (row_seed),
        .port_busy    (port_busy),
        .port_write   (port_write[5 * unit +: 5]),
        .port_read    (port_read[5 * unit +: 5]),
        .port_address (port_address),
        .port_word    (port_word),
        .port_data    (unit_port_data[18 * unit +: 18]),
        .bad_words    (unit_bad_words[3 * unit +: 3]),
        .chi_sum      (unit_chi_sum[26 * unit +: 26]),
        .parity_error (unit_parity_error[unit]),
        .parameters   (unit_parameters[65 * unit +: 65]),
        .written      (unit_written[5 * unit +: 5]),
        .written_row  (unit_written_row[20 * unit +: 20])
      );
    end
  endgenerate

  // ==========================================================================
  // Coefficient read-back
  // ==========================================================================

  integer source;
  reg [17:0] read_back;

  always @* begin
    read_back = 18'd0;
    for (source = 0; source < 8; source = source + 1)
      read_back = read_back | unit_port_data[18 * source +: 18];
  end

  // The RAM outputs carry fit words unless a read was taken, so a refused
  // read answers zero.
  always @(posedge clk) begin
    coef_ack   <= answer[4] && !engine_rst;
    coef_rdata <= (answer[4] && reading[3] && !engine_rst) ? read_back : 18'd0;
  end

  // ==========================================================================
  // Parity error count
  // ==========================================================================

  // The eight unit counts are added in two stages, pairs first, because
  // one eight-input sum missed 160 MHz on some seeds
  reg [15:0] bad_pairs;
  reg [5:0]  bad_total;

  integer counted;
  always @(posedge clk) begin
    for (counted = 0; counted < 4; counted = counted + 1)
      bad_pairs[4 * counted +: 4] <= engine_rst ? 4'd0 :
        {1'b0, unit_bad_words[6 * counted +: 3]} + {1'b0, unit_bad_words[6 * counted + 3 +: 3]};
    bad_total <= engine_rst ? 6'd0 :
      {2'd0, bad_pairs[3:0]} + {2'd0, bad_pairs[7:4]} +
      {2'd0, bad_pairs[11:8]} + {2'd0, bad_pairs[15:12]};
  end

  wire [16:0] parity_sum = {1'b0, parity_errors} + {11'd0, bad_total};

  always @(posedge clk)
    if (engine_rst || counter_clear)
      parity_errors <= 16'd0;
    else
      parity_errors <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];

  // ==========================================================================
  // Lane results
  // ==========================================================================

  // Pattern id and degrees of freedom of every unit option
  /* verilator lint_off UNUSEDSIGNAL */
  function [159:0] pattern_table;
    input integer unused_argument;
    integer unit_number, option_number, value;
    begin
      pattern_table = 160'd0;
      for (unit_number = 0; unit_number < 8; unit_number = unit_number + 1)
        for (option_number = 0; option_number < 4; option_number = option_number + 1) begin
          value = unit_pattern(unit_number, option_number);
          pattern_table[5 * (4 * unit_number + option_number) +: 5] = value[4:0];
        end
    end
  endfunction

  function [127:0] dof_table;
    input integer unused_argument;
    integer unit_number, option_number, value;
    begin
      dof_table = 128'd0;
      for (unit_number = 0; unit_number < 8; unit_number = unit_number + 1)
        for (option_number = 0; option_number < unit_options(unit_number);
             option_number = option_number + 1) begin
          value = 2 * pattern_size(unit_pattern(unit_number, option_number)) - 4;
          dof_table[4 * (4 * unit_number + option_number) +: 4] = value[3:0];
        end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam [159:0] PATTERN_TABLE = pattern_table(0);
  localparam [127:0] DOF_TABLE     = dof_table(0);

  // The lane map is decoded again for the results and held from cycle 13
  // to cycle 36, past the output load in cycle 35.
  wire [7:0]  result_active;
  wire [15:0] result_option;

  fit_decode result_decode (
    .hitmap (hitmap_held),
    .active (result_active),
    .option (result_option)
  );

  reg  [6:0]  lane_active;
  reg  [34:0] lane_pattern_held;
  reg  [27:0] lane_dof_held;

  // Unit 1 always runs the same pattern as unit 0
  wire unused_unit_one = &{1'b0, result_option[3:2], result_active[1]};

  // Lane 0 takes each parameter from the higher row that carries its role,
  // which is unit 1 when both units wrote it and its local row is not lower.
  reg  [64:0] lane_zero_parameters;

  integer role;
  always @* begin
    lane_zero_parameters = 65'd0;
    for (role = 0; role < 5; role = role + 1)
      if (unit_written[5 + role] &&
          (!unit_written[role] ||
           unit_written_row[20 + 4 * role +: 4] >= unit_written_row[4 * role +: 4]))
        lane_zero_parameters[13 * role +: 13] = unit_parameters[65 + 13 * role +: 13];
      else if (unit_written[role])
        lane_zero_parameters[13 * role +: 13] = unit_parameters[13 * role +: 13];
  end

  wire [25:0] lane_zero_chi_sum = unit_chi_sum[25:0] + unit_chi_sum[51:26];

  // Done strobe
  always @(posedge clk)
    if (engine_rst)
      fit_done <= 1'b0;
    else
      fit_done <= stage[DONE_STAGE];

  // Unit 0 stands for lane 0, unit k + 1 for lane k. A lane that did not run
  // reports zero in every field.
  genvar lane;
  generate
    for (lane = 0; lane < 7; lane = lane + 1) begin : result
      localparam [2:0] UNIT = (lane == 0) ? 3'd0 : lane + 1;

      wire [1:0]  selected   = result_option[2 * UNIT +: 2];
      wire [25:0] chi_sum    = (lane == 0) ? lane_zero_chi_sum : unit_chi_sum[26 * UNIT +: 26];
      wire [64:0] parameters = (lane == 0) ? lane_zero_parameters :
                                             unit_parameters[65 * UNIT +: 65];
      wire        bad        = (lane == 0) ? |unit_parity_error[1:0] : unit_parity_error[UNIT];
      wire [11:0] chi2       = (chi_sum[25:16] != 10'd0) ? 12'hFFF : chi_sum[15:4];

      always @(posedge clk)
        if (stage[RESULT_STAGE]) begin
          lane_active[lane]                <= result_active[UNIT];
          lane_pattern_held[5 * lane +: 5] <= PATTERN_TABLE[5 * {UNIT, selected} +: 5];
          lane_dof_held[4 * lane +: 4]     <= DOF_TABLE[4 * {UNIT, selected} +: 4];
        end

      // Each lane has its own load and clear registers, placed beside its
      // outputs, because one control net to all 600 output registers is too
      // slow at 160 MHz. An idle lane is cleared through the synchronous
      // reset of its registers, which keeps the lane map off the data inputs.
      wire load;
      wire clear;

      fit_tap #(.WIDTH(2)) lane_control (
        .clk (clk),
        .d   ({!engine_rst && stage[DONE_STAGE - 1],
               !engine_rst && stage[DONE_STAGE - 1] && !lane_active[lane]}),
        .q   ({load, clear})
      );

      always @(posedge clk)
        if (clear) begin
          lane_ran[lane]               <= 1'b0;
          lane_parity_error[lane]      <= 1'b0;
          lane_pattern[5 * lane +: 5]  <= 5'd0;
          lane_dof[4 * lane +: 4]      <= 4'd0;
          lane_invpt[13 * lane +: 13]  <= 13'd0;
          lane_phi0[13 * lane +: 13]   <= 13'd0;
          lane_tanl[12 * lane +: 12]   <= 12'd0;
          lane_z0[12 * lane +: 12]     <= 12'd0;
          lane_d0[13 * lane +: 13]     <= 13'd0;
          lane_chi2[12 * lane +: 12]   <= 12'd0;
        end else if (load) begin
          lane_ran[lane]               <= 1'b1;
          lane_parity_error[lane]      <= bad;
          lane_pattern[5 * lane +: 5]  <= lane_pattern_held[5 * lane +: 5];
          lane_dof[4 * lane +: 4]      <= lane_dof_held[4 * lane +: 4];
          lane_invpt[13 * lane +: 13]  <= parameters[12:0];
          lane_phi0[13 * lane +: 13]   <= parameters[25:13];
          lane_tanl[12 * lane +: 12]   <= parameters[37:26];
          lane_z0[12 * lane +: 12]     <= parameters[50:39];
          lane_d0[13 * lane +: 13]     <= parameters[64:52];
          lane_chi2[12 * lane +: 12]   <= chi2;
        end

      wire unused_bits = &{1'b0, parameters[51], parameters[38], chi_sum[3:0]};
    end
  endgenerate

endmodule

`default_nettype wire
