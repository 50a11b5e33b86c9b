// ============================================================================
// tb_fit_engine.sv   Self-checking testbench of the fit engine
// ============================================================================

`default_nettype none

module tb_fit_engine;

  localparam integer LATENCY      = 36;
  localparam integer SLOT         = 24;
  localparam integer ACK_LIMIT    = 8;
  localparam integer MAX_COMMANDS = 32768;
  localparam integer RESULT_BITS  = 602;

  localparam logic [7:0] OP_WRITE     = 8'd1;
  localparam logic [7:0] OP_READ      = 8'd2;
  localparam logic [7:0] OP_RUN       = 8'd3;
  localparam logic [7:0] OP_CANDIDATE = 8'd4;
  localparam logic [7:0] OP_IDLE      = 8'd5;
  localparam logic [7:0] OP_PARITY    = 8'd6;
  localparam logic [7:0] OP_RESET     = 8'd7;
  localparam logic [7:0] OP_END       = 8'd8;
  localparam logic [7:0] OP_CLEAR     = 8'd9;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst;
  logic         counter_clear;
  logic         start_next;
  logic [215:0] residuals;
  logic [5:0]   hitmap_next;
  logic [3:0]   sector;
  logic [7:0]   seed;
  logic [107:0] roles;
  logic         run;
  logic         parity_inject;
  logic         coef_req;
  logic         coef_we;
  logic [5:0]   coef_ram;
  logic [9:0]   coef_addr;
  logic [16:0]  coef_wdata;

  wire          fit_done;
  wire  [6:0]   lane_ran;
  wire  [6:0]   lane_parity_error;
  wire  [34:0]  lane_pattern;
  wire  [90:0]  lane_invpt;
  wire  [90:0]  lane_phi0;
  wire  [83:0]  lane_tanl;
  wire  [83:0]  lane_z0;
  wire  [90:0]  lane_d0;
  wire  [83:0]  lane_chi2;
  wire  [27:0]  lane_dof;
  wire          coef_ack;
  wire  [17:0]  coef_rdata;
  wire  [15:0]  parity_errors;

  fit_engine dut (
    .clk               (clk),
    .rst               (rst),
    .counter_clear     (counter_clear),
    .start_next        (start_next),
    .residuals         (residuals),
    .hitmap_next       (hitmap_next),
    .sector            (sector),
    .seed              (seed),
    .roles             (roles),
    .fit_done          (fit_done),
    .lane_ran          (lane_ran),
    .lane_parity_error (lane_parity_error),
    .lane_pattern      (lane_pattern),
    .lane_invpt        (lane_invpt),
    .lane_phi0         (lane_phi0),
    .lane_tanl         (lane_tanl),
    .lane_z0           (lane_z0),
    .lane_d0           (lane_d0),
    .lane_chi2         (lane_chi2),
    .lane_dof          (lane_dof),
    .run               (run),
    .parity_inject     (parity_inject),
    .coef_req          (coef_req),
    .coef_we           (coef_we),
    .coef_ram          (coef_ram),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata),
    .parity_errors     (parity_errors)
  );

  wire [RESULT_BITS-1:0] result = {lane_dof, lane_chi2, lane_d0, lane_z0, lane_tanl, lane_phi0,
                                   lane_invpt, lane_pattern, lane_parity_error, lane_ran};

  // ==========================================================================
  // Checks
  // ==========================================================================

  int                    cycle = 0;
  int                    errors = 0;
  int                    results_checked = 0;
  int                    reads_checked = 0;
  int                    candidates_started = 0;
  int                    candidates_aborted = 0;
  int                    due[$];
  logic [RESULT_BITS-1:0] expected[$];
  logic [RESULT_BITS-1:0] held = '0;
  logic                  ack_expected = 1'b0;
  logic                  in_reset = 1'b1;
  int                    residual_release = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // One clock, then every per-cycle check on the registered outputs
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;

    // The last beat reads the residuals of cycle 19 of the candidate
    if (cycle == residual_release)
      scramble_residuals();

    if (fit_done) begin
      if (due.size() == 0 || due[0] != cycle) begin
        fail("fit_done without a candidate due");
      end else begin
        if (result !== expected[0])
          fail($sformatf("result of candidate due at %0d\n  got      %h\n  expected %h",
                         due[0], result, expected[0]));
        results_checked++;
        void'(due.pop_front());
        void'(expected.pop_front());
      end
      held = result;
    end else begin
      if (due.size() != 0 && due[0] == cycle) begin
        fail("fit_done missing");
        void'(due.pop_front());
        void'(expected.pop_front());
      end
      if (!in_reset && result !== held)
        fail("lane outputs changed between fit_done pulses");
    end

    if (coef_ack && !ack_expected)
      fail("coef_ack without a request");
    if (!coef_ack && coef_rdata !== 18'd0)
      fail("coef_rdata not zero outside an answer");
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic scramble_residuals();
    residuals = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic scramble_candidate();
    hitmap_next = 6'($urandom);
    sector    = 4'($urandom);
    seed      = 8'($urandom);
    roles     = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic coefficient_access(input logic write, input logic [5:0] ram,
                                    input logic [9:0] address, input logic [17:0] data,
                                    input logic inject, input logic check);
    int waited;
    coef_req      = 1'b1;
    coef_we       = write;
    coef_ram      = ram;
    coef_addr     = address;
    coef_wdata    = data[16:0];
    parity_inject = inject;
    ack_expected  = 1'b1;
    tick();
    coef_req      = 1'b0;
    coef_we       = 1'($urandom);
    coef_ram      = 6'($urandom);
    coef_addr     = 10'($urandom);
    coef_wdata    = 17'($urandom);
    parity_inject = 1'($urandom);
    waited        = 1;
    while (!coef_ack && waited <= ACK_LIMIT) begin
      tick();
      waited++;
    end
    if (!coef_ack) begin
      fail($sformatf("no coef_ack within %0d cycles", ACK_LIMIT));
    end else if (check) begin
      if (coef_rdata !== data)
        fail($sformatf("read ram %0d address %h: got %h expected %h",
                       ram, address, coef_rdata, data));
      reads_checked++;
    end
    tick();
    ack_expected = 1'b0;
    if (coef_ack)
      fail("coef_ack longer than one cycle");
  endtask

  logic [1023:0] commands [0:MAX_COMMANDS-1];
  string         command_file;
  int            origin = 0;
  int            last_start = 0;
  logic          finished = 1'b0;

  // The engine leaves reset one cycle after rst falls. The origin is set so
  // that a candidate can start in that first cycle.
  task automatic release_reset();
    rst = 1'b0;
    tick();
    in_reset = 1'b0;
    held     = result;
    origin   = cycle - (SLOT - 1);
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", command_file))
      $fatal(1, "no +commands=FILE given");
    for (int index = 0; index < MAX_COMMANDS; index++)
      commands[index] = '0;
    $readmemh(command_file, commands);
    if (commands[0][1023:1016] == 8'd0)
      $fatal(1, "no commands read from %s", command_file);

    rst           = 1'b1;
    counter_clear = 1'b0;
    start_next    = 1'b0;
    run           = 1'b0;
    coef_req      = 1'b0;
    coef_we       = 1'b0;
    coef_ram      = '0;
    coef_addr     = '0;
    coef_wdata    = '0;
    parity_inject = 1'b0;
    scramble_candidate();
    scramble_residuals();
    repeat (4) tick();
    release_reset();

    for (int index = 0; index < MAX_COMMANDS && !finished; index++) begin : execute
      logic [1023:0] word;
      word = commands[index];

      case (word[1023:1016])
        OP_WRITE:
          coefficient_access(1'b1, word[5:0], word[15:6], {1'b0, word[32:16]}, word[33], 1'b0);

        OP_READ:
          coefficient_access(1'b0, word[5:0], word[15:6], word[33:16], 1'b0, 1'b1);

        OP_RUN:
          run = word[0];

        // The roles come a cycle ahead of start_next, because each row unit
        // takes them through its own register. The hit map comes with
        // start_next, the other candidate inputs in the cycle after it, and
        // the residuals are held until the last beat
        OP_CANDIDATE: begin
          while ((cycle - origin) % SLOT != SLOT - 2)
            tick();
          roles = word[107:0];
          tick();
          start_next  = 1'b1;
          hitmap_next = word[329:324];
          tick();
          start_next = 1'b0;
          hitmap_next = 6'($urandom);
          residuals  = word[323:108];
          sector     = word[333:330];
          seed       = word[341:334];
          due.push_back(cycle + LATENCY);
          expected.push_back(word[943:342]);
          last_start = cycle;
          candidates_started++;
          residual_release = cycle + 20;
          tick();
          scramble_candidate();
        end

        OP_IDLE:
          repeat (SLOT * int'(word[15:0])) tick();

        OP_PARITY: begin
          while (due.size() != 0)
            tick();
          repeat (8) tick();
          if (parity_errors !== word[15:0])
            fail($sformatf("parity_errors %0d, expected %0d", parity_errors, word[15:0]));
        end

        OP_RESET: begin
          while (cycle < last_start + int'(word[7:0]))
            tick();
          rst = 1'b1;
          while (due.size() != 0 && due[due.size() - 1] > cycle) begin
            void'(due.pop_back());
            void'(expected.pop_back());
            candidates_aborted++;
          end
          in_reset = 1'b1;
          repeat (int'(word[15:8])) tick();
          release_reset();
        end

        // Counter clear held for a number of cycles from an offset after
        // the last start
        OP_CLEAR: begin
          while (cycle < last_start + int'(word[7:0]))
            tick();
          counter_clear = 1'b1;
          repeat (int'(word[15:8])) tick();
          counter_clear = 1'b0;
        end

        OP_END: begin
          while (due.size() != 0)
            tick();
          repeat (SLOT) tick();
          finished = 1'b1;
        end

        default:
          $fatal(1, "unknown command %h at index %0d", word[1023:1016], index);
      endcase
    end

    if (!finished)
      fail("command list ended without an end command");
    if (results_checked + candidates_aborted != candidates_started)
      fail($sformatf("%0d candidates started, %0d results checked, %0d aborted",
                     candidates_started, results_checked, candidates_aborted));
    $display("%s: %0d results, %0d aborted by reset, %0d coefficient reads, %0d errors",
             errors == 0 ? "PASS" : "FAIL", results_checked, candidates_aborted,
             reads_checked, errors);
    if (errors != 0)
      $fatal(1, "fit engine testbench failed");
    $finish;
  end

endmodule

`default_nettype wire
