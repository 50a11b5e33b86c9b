// ===========================================================================
// tb_top.sv  Self-checking top-level testbench of the track fitter
// ===========================================================================
`timescale 1ns/1ps
`default_nettype none

`ifndef BACKDOOR
`define BACKDOOR dut.backdoor
`endif

module tb_top;

    // =======================================================================
    // Constants
    // =======================================================================
    localparam real    REF_START_NS = 10.0;
    localparam real    BC_NS        = 25.0;
    localparam real    SLOT_NS      = 200.0;
    localparam real    BIT_NS       = 2.5;
    localparam real    CORE_NS      = 25.0 / 3.0;
    localparam real    OUT_FIRST_NS = 50.0;
    localparam real    LIMIT_NS     = 2000.0;
    localparam real    PLACEMENT_NS = 5.0 / 3.0 + 0.001;

    localparam integer MAX_SLOTS    = 4096;
    localparam integer MAX_FRAMES   = 4096;
    localparam integer MAX_ACCEPTS  = 4096;
    localparam integer MAX_LATENCY  = 65536;
    localparam integer MAX_ITER     = 16;
    localparam integer LATTICE_BC   = 2048;
    localparam integer PRINT_LIMIT  = 40;

    localparam [31:0]  ID_VALUE     = 32'h4C544631;
    localparam [23:0]  ADDR_ID      = 24'h000000;
    localparam [23:0]  ADDR_CONTROL = 24'h000002;
    localparam [23:0]  ADDR_LINK_A  = 24'h000100;
    localparam [23:0]  ADDR_LINK_B  = 24'h000200;
    localparam [23:0]  COEF_BASE_A  = 24'h100000;
    localparam [23:0]  COEF_BASE_B  = 24'h200000;

    localparam [31:0]  INPUT_SYNC   = 32'hF1F2F4F8;
    localparam [31:0]  OUTPUT_SYNC  = 32'hE1E2E4E8;
    localparam [3:0]   CODE_RESYNC  = 4'h1;

    // =======================================================================
    // Device under test
    // =======================================================================
    reg        tc_clk     = 1'b0;
    reg        tc_accept  = 1'b0;
    reg        tc_command = 1'b0;
    reg        linka_clk  = 1'b0;
    reg  [3:0] linka_data = 4'd0;
    reg        linkb_clk  = 1'b0;
    reg  [3:0] linkb_data = 4'd0;
    wire       out_clk;
    wire [3:0] out_data;
    reg        eth_rxc    = 1'b0;
    wire       eth_txc;
    wire       eth_tx_ctl;
    wire [3:0] eth_txd;
    wire       eth_mdc;
    wire       eth_mdio;
    wire       eth_rst_n;
    wire       flash_cs_n;
    wire       flash_mosi;
    wire       flash_wp_n;
    wire       flash_hold_n;

    pullup (eth_mdio);

    ltf_top dut (
        .tc_clk       (tc_clk),
        .tc_accept    (tc_accept),
        .tc_command   (tc_command),
        .linka_clk    (linka_clk),
        .linka_data   (linka_data),
        .linkb_clk    (linkb_clk),
        .linkb_data   (linkb_data),
        .out_clk      (out_clk),
        .out_data     (out_data),
        .eth_rxc      (eth_rxc),
        .eth_rx_ctl   (1'b0),
        .eth_rxd      (4'd0),
        .eth_txc      (eth_txc),
        .eth_tx_ctl   (eth_tx_ctl),
        .eth_txd      (eth_txd),
        .eth_mdc      (eth_mdc),
        .eth_mdio     (eth_mdio),
        .eth_rst_n    (eth_rst_n),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (1'b1),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    // PHY receive clock, line idle
    always #4.0 eth_rxc = ~eth_rxc;

    // =======================================================================
    // Options
    // =======================================================================
    string  test_name     = "smoke";
    string  vector_dir    = "";
    real    timeout_us    = 5000.0;
    real    join_us       = 200.0;
    real    tc_delay      = 1.0;
    reg     trace_frames  = 1'b0;
    integer link_flip     = -1;
    integer detail_limit  = 4;

    real    link_a_offset = 12.3;
    real    link_b_offset = 47.9;
    real    link_a_drift  = 3.0;
    real    link_b_drift  = -4.0;
    real    drift_swing   = 2.0;

    real    link_offset [0:1];
    real    drift_rate  [0:1];
    real    drift_limit [0:1];
    integer lane_skew   [0:7];

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("vectors=%s", vector_dir));
        void'($value$plusargs("timeout_us=%f", timeout_us));
        void'($value$plusargs("join_us=%f", join_us));
        void'($value$plusargs("tc_delay=%f", tc_delay));
        void'($value$plusargs("link_a_offset=%f", link_a_offset));
        void'($value$plusargs("link_b_offset=%f", link_b_offset));
        void'($value$plusargs("link_a_drift=%f", link_a_drift));
        void'($value$plusargs("link_b_drift=%f", link_b_drift));
        void'($value$plusargs("drift_swing=%f", drift_swing));
        trace_frames = $test$plusargs("trace_frames");
        void'($value$plusargs("link_flip=%d", link_flip));
        void'($value$plusargs("details=%d", detail_limit));

        link_offset[0] = link_a_offset;
        link_offset[1] = link_b_offset;
        drift_rate[0]  = link_a_drift;
        drift_rate[1]  = link_b_drift;
        drift_limit[0] = drift_swing;
        drift_limit[1] = drift_swing;

        // Lane skew in bits, lane 0 first
        lane_skew[0] = 0;  lane_skew[1] = 1;  lane_skew[2] = 3;  lane_skew[3] = 2;
        lane_skew[4] = 2;  lane_skew[5] = 0;  lane_skew[6] = 1;  lane_skew[7] = 4;
    end

    // =======================================================================
    // Results
    // =======================================================================
    integer pass_count = 0;
    integer fail_count = 0;
    integer printed    = 0;
    reg     finished   = 1'b0;
    string  phase      = "start";

    function automatic void note_pass;
        pass_count = pass_count + 1;
    endfunction

    function automatic void note_fail(input string message);
        fail_count = fail_count + 1;
        if (printed < PRINT_LIMIT)
            $display("FAIL  %0.3f ns  %s", $realtime, message);
        else if (printed == PRINT_LIMIT)
            $display("FAIL  further failures counted but not printed");
        printed = printed + 1;
    endfunction

    function automatic void check(input reg condition, input string message);
        if (condition)
            note_pass();
        else
            note_fail(message);
    endfunction

    task automatic finish_run;
        if (!finished) begin
            finished = 1'b1;
            if (pass_count + fail_count == 0)
                note_fail("no check was run");
            $display("%0d passed, %0d failed", pass_count, fail_count);
            if (fail_count != 0)
                $fatal(1, "test %s failed", test_name);
            $finish;
        end
    endtask

    event never;

    task automatic abort_run(input string message);
        note_fail(message);
        finish_run();
        @(never);
    endtask

    // =======================================================================
    // Arithmetic helpers
    // =======================================================================
    function automatic integer mod_floor(input integer a, input integer b);
        mod_floor = ((a % b) + b) % b;
    endfunction

    function automatic integer div_floor(input integer a, input integer b);
        div_floor = (a - mod_floor(a, b)) / b;
    endfunction

    function automatic integer real_floor(input real x);
        integer t;
        begin
            t = $rtoi(x);
            if ($itor(t) > x)
                t = t - 1;
            real_floor = t;
        end
    endfunction

    function automatic real abs_real(input real x);
        abs_real = (x < 0.0) ? -x : x;
    endfunction

    function automatic real ref_time(input integer bc);
        ref_time = REF_START_NS + BC_NS * bc;
    endfunction

    task automatic wait_until(input real t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    function automatic [15:0] crc16(input [271:0] value);
        reg [15:0] crc;
        reg        feedback;
        integer    i;
        begin
            crc = 16'hFFFF;
            for (i = 271; i >= 0; i = i - 1) begin
                feedback = crc[15] ^ value[i];
                crc = {crc[14:0], 1'b0};
                if (feedback)
                    crc = crc ^ 16'h1021;
            end
            crc16 = crc;
        end
    endfunction

    // Lane l of a frame sits in [319-80l -: 80], first bit on the wire highest
    function automatic [319:0] frame_lanes(input [287:0] payload, input [31:0] sync);
        integer l;
        reg [319:0] frame;
        begin
            for (l = 0; l < 4; l = l + 1)
                frame[319-80*l -: 80] = {sync[31-8*l -: 8], payload[287-72*l -: 72]};
            frame_lanes = frame;
        end
    endfunction

    function automatic [287:0] frame_payload(input [319:0] frame);
        integer l;
        reg [287:0] payload;
        begin
            for (l = 0; l < 4; l = l + 1)
                payload[287-72*l -: 72] = frame[311-80*l -: 72];
            frame_payload = payload;
        end
    endfunction

    function automatic [31:0] frame_sync(input [319:0] frame);
        integer l;
        reg [31:0] sync;
        begin
            for (l = 0; l < 4; l = l + 1)
                sync[31-8*l -: 8] = frame[319-80*l -: 8];
            frame_sync = sync;
        end
    endfunction

    function automatic [319:0] idle_input_frame(input integer slot);
        reg [287:0] payload;
        begin
            payload = 288'd0;
            payload[287:280] = slot[7:0];
            payload[15:0] = crc16(payload[287:16]);
            idle_input_frame = frame_lanes(payload, INPUT_SYNC);
        end
    endfunction

    // =======================================================================
    // Vector files
    // =======================================================================
    integer meta_slots    = -1;
    integer meta_k        = -1;
    integer meta_c        = -1;
    integer meta_latency  = -1;
    integer meta_first    = -1;
    integer meta_last     = -1;
    string  meta_case     = "?";

    reg [319:0] link_frame     [0:2*MAX_SLOTS-1];
    reg [319:0] expected_frame [0:MAX_FRAMES-1];
    integer     expected_count = 0;
    integer     accept_offset  [0:MAX_ACCEPTS-1];
    integer     accept_count   = 0;

    function automatic string vector_path(input string name);
        vector_path = {vector_dir, "/", name};
    endfunction

    function automatic integer open_vector(input string name);
        integer fd;
        begin
            fd = $fopen(vector_path(name), "r");
            if (fd == 0)
                note_fail({"cannot open vector file ", vector_path(name)});
            open_vector = fd;
        end
    endfunction

    function automatic reg blank_line(input string line);
        reg [8*64-1:0] word;
        blank_line = ($sscanf(line, "%s", word) != 1);
    endfunction

    task automatic load_meta(output reg ok);
        integer fd, count, value;
        string line;
        reg [8*64-1:0]   key;
        reg [8*64-1:0]   text;
        begin
            ok = 1'b0;
            fd = open_vector("meta.txt");
            if (fd != 0) begin
                ok = 1'b1;
                while (!$feof(fd)) begin
                    line = "";
                    if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                        count = $sscanf(line, "%s %s", key, text);
                        if (count != 2) begin
                            note_fail($sformatf("meta.txt: unparsed line '%0s'", line));
                            ok = 1'b0;
                        end else if (key == "case") begin
                            meta_case = $sformatf("%0s", text);
                        end else if (key == "slots" || key == "latency_cycles" ||
                                     key == "first_checked_frame" || key == "last_checked_frame" ||
                                     key == "K" || key == "C") begin
                            // Register values are hex, counts and frame numbers decimal
                            if (key == "K" || key == "C")
                                count = $sscanf(line, "%s %h", key, value);
                            else
                                count = $sscanf(line, "%s %d", key, value);
                            if (count != 2) begin
                                note_fail($sformatf("meta.txt: unparsed line '%0s'", line));
                                ok = 1'b0;
                            end
                            if (key == "slots")               meta_slots   = value;
                            if (key == "K")                   meta_k       = value;
                            if (key == "C")                   meta_c       = value;
                            if (key == "latency_cycles")      meta_latency = value;
                            if (key == "first_checked_frame") meta_first   = value;
                            if (key == "last_checked_frame")  meta_last    = value;
                        end
                    end
                end
                $fclose(fd);
                if (meta_slots < 1 || meta_slots > MAX_SLOTS || meta_k < 1 || meta_k > 7 ||
                    meta_c < 0 || meta_c > 23 ||
                    meta_latency < 1 || meta_first < 0 || meta_last < meta_first ||
                    meta_last >= MAX_FRAMES) begin
                    note_fail($sformatf("meta.txt: missing or bad keys (slots %0d K %0d latency_cycles %0d frames %0d to %0d)",
                                        meta_slots, meta_k, meta_latency, meta_first, meta_last));
                    ok = 1'b0;
                end
            end
        end
    endtask

    // Lines "n l0 l1 l2 l3" with n counting from 0
    task automatic load_frames(input string name, input integer base, input integer limit,
                               input reg to_expected, output integer rows, output reg ok);
        integer fd, index;
        string line;
        reg [79:0] w0, w1, w2, w3;
        begin
            ok = 1'b0;
            rows = 0;
            fd = open_vector(name);
            if (fd != 0) begin
                ok = 1'b1;
                while (!$feof(fd) && ok) begin
                    line = "";
                    if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                        if ($sscanf(line, "%d %h %h %h %h", index, w0, w1, w2, w3) != 5 ||
                            index != rows || rows >= limit) begin
                            note_fail($sformatf("%s: unparsed or out-of-order line %0d", name, rows));
                            ok = 1'b0;
                        end else begin
                            if (to_expected)
                                expected_frame[rows] = {w0, w1, w2, w3};
                            else
                                link_frame[base + rows] = {w0, w1, w2, w3};
                            rows = rows + 1;
                        end
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic load_accepts(output reg ok);
        integer fd, value, previous;
        string line;
        begin
            ok = 1'b0;
            previous = -1;
            fd = open_vector("accepts.txt");
            if (fd != 0) begin
                ok = 1'b1;
                while (!$feof(fd) && ok) begin
                    line = "";
                    if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                        if ($sscanf(line, "%d", value) != 1 || value <= previous ||
                            accept_count >= MAX_ACCEPTS) begin
                            note_fail($sformatf("accepts.txt: unparsed or unsorted line %0d", accept_count));
                            ok = 1'b0;
                        end else begin
                            accept_offset[accept_count] = value;
                            accept_count = accept_count + 1;
                            previous = value;
                        end
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic load_vectors;
        reg ok_meta, ok_a, ok_b, ok_out, ok_acc;
        integer rows_a, rows_b;
        integer fd;
        begin
            if (vector_dir == "")
                abort_run("no vector directory given (+vectors=DIR)");

            load_meta(ok_meta);
            if (!ok_meta)
                abort_run("vector directory unusable");

            load_frames("link_a.txt", 0, MAX_SLOTS, 1'b0, rows_a, ok_a);
            load_frames("link_b.txt", MAX_SLOTS, MAX_SLOTS, 1'b0, rows_b, ok_b);
            load_frames("expected_out.txt", 0, MAX_FRAMES, 1'b1, expected_count, ok_out);
            load_accepts(ok_acc);

            // Coefficients and settings are streamed later, so only their presence is tested here
            fd = open_vector("settings.txt");  if (fd != 0) $fclose(fd); else ok_acc = 1'b0;
            fd = open_vector("coef_a.txt");    if (fd != 0) $fclose(fd); else ok_acc = 1'b0;
            fd = open_vector("coef_b.txt");    if (fd != 0) $fclose(fd); else ok_acc = 1'b0;

            if (ok_a && rows_a != meta_slots) begin
                note_fail($sformatf("link_a.txt has %0d slots, meta.txt says %0d", rows_a, meta_slots));
                ok_a = 1'b0;
            end
            if (ok_b && rows_b != meta_slots) begin
                note_fail($sformatf("link_b.txt has %0d slots, meta.txt says %0d", rows_b, meta_slots));
                ok_b = 1'b0;
            end
            if (ok_out && expected_count <= meta_last) begin
                note_fail($sformatf("expected_out.txt ends at frame %0d, before last_checked_frame %0d",
                                    expected_count - 1, meta_last));
                ok_out = 1'b0;
            end
            if (!(ok_a && ok_b && ok_out && ok_acc))
                abort_run("vector directory unusable");

            $display("INFO  case %0s: %0d slots, K %0d, latency %0d core cycles, frames %0d to %0d, %0d accepts",
                     meta_case, meta_slots, meta_k, meta_latency, meta_first, meta_last, accept_count);
        end
    endtask

    // =======================================================================
    // Slot grids
    // =======================================================================
    // A grid is named by the BC at which its slot 0 starts. The senders count
    // frames on sender_grid_bc. The first case is armed on a grid that differs
    // from it by whole 256-slot turns, so the links see no jump before the
    // first resync. Later resyncs move the senders to the new grid at its
    // slot 0, cutting off the frame in flight, as the boards upstream do.
    integer sender_grid_bc [0:1];
    integer pending_grid_bc = 0;
    reg     grid_pending [0:1];

    reg     case_armed = 1'b0;
    integer case_bc    = 0;
    real    case_t0    = 0.0;

    integer cmd_bc     = -1;
    reg [7:0] cmd_frame = 8'd0;
    integer accept_next = 0;

    function automatic [7:0] command_frame(input [3:0] code);
        command_frame = {1'b1, code, 2'b00, ^{1'b1, code}};
    endfunction

    // =======================================================================
    // Trigger control
    // =======================================================================
    integer bc_now = -1;

    function automatic reg command_bit(input integer bc);
        if (cmd_bc >= 0 && bc >= cmd_bc && bc < cmd_bc + 8)
            command_bit = cmd_frame[7 - (bc - cmd_bc)];
        else
            command_bit = 1'b0;
    endfunction

    initial begin : trigger_control
        integer bc;
        reg     accept;
        for (bc = 0; !finished; bc = bc + 1) begin
            wait_until(ref_time(bc));
            tc_clk = 1'b1;
            bc_now = bc;

            accept = 1'b0;
            if (case_armed) begin
                while (accept_next < accept_count && case_bc + accept_offset[accept_next] < bc)
                    accept_next = accept_next + 1;
                if (accept_next < accept_count && case_bc + accept_offset[accept_next] == bc)
                    accept = 1'b1;
            end

            wait_until(ref_time(bc) + tc_delay);
            tc_command = command_bit(bc);
            tc_accept  = accept;

            wait_until(ref_time(bc) + BC_NS / 2.0);
            tc_clk = 1'b0;
        end
    end

    // =======================================================================
    // Input links
    // =======================================================================
    reg link_clock_on [0:1];
    reg link_lanes_on [0:1];

    initial begin
        sender_grid_bc[0] = 0;      sender_grid_bc[1] = 0;
        grid_pending[0]   = 1'b0;   grid_pending[1]   = 1'b0;
        link_clock_on[0]  = 1'b1;   link_clock_on[1]  = 1'b1;
        link_lanes_on[0]  = 1'b1;   link_lanes_on[1]  = 1'b1;
    end

    // Triangle drift around the fixed offset, rate in ps per frame
    function automatic real link_phase(input integer link, input integer bit_slot);
        real travel, span, x, swing;
        begin
            swing  = drift_limit[link] * 1000.0;
            travel = abs_real(drift_rate[link]) * bit_slot / 80.0;
            span   = 4.0 * swing;
            x      = travel - span * real_floor(travel / span);
            if (x >= 3.0 * swing)
                x = x - span;
            else if (x >= swing)
                x = 2.0 * swing - x;
            if (drift_rate[link] < 0.0)
                x = -x;
            link_phase = link_offset[link] + x / 1000.0;
        end
    endfunction

    function automatic [319:0] sender_frame(input integer link, input integer frame);
        integer n;
        begin
            n = frame - div_floor(case_bc - sender_grid_bc[link], 8);
            if (case_armed && mod_floor(case_bc - sender_grid_bc[link], LATTICE_BC) == 0 &&
                n >= 0 && n < meta_slots) begin
                sender_frame = link_frame[link * MAX_SLOTS + n];

                // Self-test of the loopback check: one bit of one link A frame inverted
                if (link == 0 && n == link_flip)
                    sender_frame[200] = ~sender_frame[200];
            end else
                sender_frame = idle_input_frame(mod_floor(frame, 256));
        end
    endfunction

    task automatic set_link(input integer link, input reg clock, input reg [3:0] data, input reg drive_clock);
        if (link == 0) begin
            linka_data = data;
            if (drive_clock) linka_clk = clock;
        end else begin
            linkb_data = data;
            if (drive_clock) linkb_clk = clock;
        end
    endtask

    // One bit slot is 2.5 ns. Data change at the slot start and the forwarded
    // clock edge sits in the middle of the bit.
    task automatic drive_link(input integer link);
        integer     bit_slot, position, l;
        reg [319:0] frame;
        reg         in_frame;
        reg [15:0]  history [0:3];
        reg [3:0]   lanes;
        real        t;
        begin
            in_frame = 1'b0;
            frame = 320'd0;
            for (l = 0; l < 4; l = l + 1)
                history[l] = 16'd0;

            for (bit_slot = 0; !finished; bit_slot = bit_slot + 1) begin
                if (grid_pending[link] && bit_slot >= 10 * pending_grid_bc) begin
                    sender_grid_bc[link] = pending_grid_bc;
                    grid_pending[link] = 1'b0;
                    in_frame = 1'b0;
                end
                position = mod_floor(bit_slot - 10 * sender_grid_bc[link], 80);
                if (position == 0) begin
                    in_frame = 1'b1;
                    frame = sender_frame(link, div_floor(bit_slot - 10 * sender_grid_bc[link], 80));
                end

                for (l = 0; l < 4; l = l + 1) begin
                    history[l] = {history[l][14:0], in_frame & frame[319 - 80*l - position]};
                    lanes[l] = link_lanes_on[link] & history[l][lane_skew[4*link + l]];
                end

                // A phase step backwards drops the bit slots already in the past
                t = REF_START_NS + BIT_NS * bit_slot + link_phase(link, bit_slot);
                if (t >= $realtime) begin
                    wait_until(t);
                    set_link(link, 1'b0, link_clock_on[link] ? lanes : 4'd0, 1'b0);
                    wait_until(t + BIT_NS / 2.0);
                    set_link(link, bit_slot % 2 == 0, link_clock_on[link] ? lanes : 4'd0,
                             link_clock_on[link]);
                end
            end
        end
    endtask

    // =======================================================================
    // Input link loopback check
    // =======================================================================
    // The link streams are decoded here as a receiver would see them, so the
    // drivers are checked against the vector files whatever the DUT does.
    reg [95:0] link_shift [0:7];
    real       link_ring  [0:255];
    integer    link_bits  [0:1];
    integer    link_good  [0:1];
    integer    link_bad   [0:1];
    real       link_early [0:1];
    real       link_late  [0:1];

    task automatic clear_link_checks;
        integer link;
        for (link = 0; link < 2; link = link + 1) begin
            link_good[link]  = 0;
            link_bad[link]   = 0;
            link_early[link] = 1.0e9;
            link_late[link]  = -1.0e9;
        end
    endtask

    initial begin : link_check_reset
        integer i;
        for (i = 0; i < 8; i = i + 1)
            link_shift[i] = 96'd0;
        link_bits[0] = 0;
        link_bits[1] = 0;
        clear_link_checks();
    end

    task automatic take_link_bit(input integer link, input reg [3:0] lanes, input real t_edge);
        integer     l, n;
        reg [319:0] frame;
        real        t_first, offset, sender_phase;
        begin
            for (l = 0; l < 4; l = l + 1)
                link_shift[4*link + l] = {link_shift[4*link + l][94:0], lanes[l]};
            link_ring[128*link + link_bits[link] % 128] = t_edge;
            link_bits[link] = link_bits[link] + 1;

            if (link_bits[link] >= 96 &&
                link_shift[4*link][87 - lane_skew[4*link] -: 8] == INPUT_SYNC[31:24]) begin
                for (l = 0; l < 4; l = l + 1)
                    frame[319-80*l -: 80] = link_shift[4*link + l][87 - lane_skew[4*link + l] -: 80];
                t_first = link_ring[128*link + (link_bits[link] - 88) % 128] - BIT_NS / 2.0;
                // Frames are placed by the phase the driver was given. Frames that
                // start before frame 0 of the case belong to the earlier grid.
                sender_phase = link_phase(link, $rtoi((t_first - REF_START_NS) / BIT_NS));
                if (frame_sync(frame) == INPUT_SYNC && case_armed &&
                    t_first > case_t0 + sender_phase - 0.01) begin
                    n = real_floor((t_first - case_t0 - sender_phase + SLOT_NS / 2.0) / SLOT_NS);
                    offset = t_first - (case_t0 + SLOT_NS * n);

                    // Case frames may carry errors on purpose, so only idle frames must be sound
                    if (abs_real(offset - sender_phase) > 0.01) begin
                        link_bad[link] = link_bad[link] + 1;
                    end else if (n >= 0 && n < meta_slots) begin
                        if (frame == link_frame[link * MAX_SLOTS + n])
                            link_good[link] = link_good[link] + 1;
                        else
                            link_bad[link] = link_bad[link] + 1;
                        if (offset < link_early[link]) link_early[link] = offset;
                        if (offset > link_late[link])  link_late[link]  = offset;
                    end else if (n >= 0 && frame != idle_input_frame(n)) begin
                        link_bad[link] = link_bad[link] + 1;
                    end
                end
            end
        end
    endtask

    always @(linka_clk) take_link_bit(0, linka_data, $realtime);
    always @(linkb_clk) take_link_bit(1, linkb_data, $realtime);

    // =======================================================================
    // Output link monitor
    // =======================================================================
    reg [319:0] out_window = 320'd0;
    real        edge_ring [0:79];
    integer     out_bits     = 0;
    integer     out_unknown  = 0;
    integer     frames_seen  = 0;
    integer     early_crc_errors = 0;

    reg [319:0] rx_frame [0:MAX_FRAMES-1];
    real        rx_start [0:MAX_FRAMES-1];
    real        rx_end   [0:MAX_FRAMES-1];
    reg         rx_seen  [0:MAX_FRAMES-1];
    reg         rx_crc   [0:MAX_FRAMES-1];

    task automatic clear_received;
        integer n;
        for (n = 0; n < MAX_FRAMES; n = n + 1) begin
            rx_seen[n] = 1'b0;
            rx_crc[n]  = 1'b0;
        end
    endtask

    task automatic take_frame(input [319:0] frame, input real t_first, input real t_end);
        reg [287:0] payload;
        reg         crc_ok;
        real        offset;
        integer     n;
        begin
            frames_seen = frames_seen + 1;
            if (trace_frames)
                $display("TRACE frame at %0.3f ns, slot field %02h", t_first, frame[311:304]);
            payload = frame_payload(frame);
            crc_ok = (crc16(payload[287:16]) == payload[15:0]);

            offset = t_first - (case_t0 + OUT_FIRST_NS);
            if (!case_armed || offset < -BIT_NS + 0.001) begin
                // Frames of an earlier grid, including one torn by a resync
                if (!crc_ok)
                    early_crc_errors = early_crc_errors + 1;
            end else begin
                n = real_floor((offset + SLOT_NS / 2.0) / SLOT_NS);
                if (!crc_ok && (n < meta_first || n > meta_last))
                    note_fail($sformatf("output frame %0d (outside the checked range): CRC error", n));
                if (n >= meta_first && n <= meta_last) begin
                    if (rx_seen[n]) begin
                        note_fail($sformatf("output frame %0d received twice (%0.3f and %0.3f ns)",
                                            n, rx_start[n], t_first));
                    end else begin
                        rx_seen[n]  = 1'b1;
                        rx_frame[n] = frame;
                        rx_start[n] = t_first;
                        rx_end[n]   = t_end;
                        rx_crc[n]   = crc_ok;
                    end
                end
            end
        end
    endtask

    task automatic take_bit(input real t_edge);
        integer l;
        begin
            if ((^out_data) === 1'bx)
                out_unknown = out_unknown + 1;
            edge_ring[out_bits % 80] = t_edge;
            for (l = 0; l < 4; l = l + 1)
                out_window[319-80*l -: 80] = {out_window[318-80*l -: 79], out_data[l]};
            out_bits = out_bits + 1;
            if (out_bits >= 80 && frame_sync(out_window) === OUTPUT_SYNC)
                take_frame(out_window, edge_ring[out_bits % 80], t_edge + BIT_NS);
        end
    endtask

    // The forwarded clock is edge-aligned, so each bit is sampled a quarter
    // clock period after its edge.
    always @(out_clk) begin : output_sampler
        real t_edge;
        if (out_clk === 1'b0 || out_clk === 1'b1) begin
            t_edge = $realtime;
            #(BIT_NS / 2.0);
            take_bit(t_edge);
        end
    end

    // =======================================================================
    // Unknown outputs
    // =======================================================================
    // Counted only once the DUT has been configured, for four-state runs
    reg     configured      = 1'b0;
    integer unknown_outputs = 0;

    always @(posedge tc_clk)
        if (configured && (^{out_clk, out_data, eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n,
                             flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n}) === 1'bx) begin
            if (unknown_outputs == 0)
                $display("INFO  first unknown output at %0.3f ns: out_clk %b out_data %b eth_txc %b eth_tx_ctl %b eth_txd %b eth_mdc %b eth_rst_n %b flash %b%b%b%b",
                         $realtime, out_clk, out_data, eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n,
                         flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n);
            unknown_outputs = unknown_outputs + 1;
        end

    // =======================================================================
    // Register access
    // =======================================================================
    task automatic reg_write(input [23:0] addr, input [31:0] data, output reg ok);
        integer status;
        begin
            `BACKDOOR.bus_write(addr, data, status);
            ok = (status == 0);
            if (!ok)
                note_fail($sformatf("register write %06h = %08h: %s", addr, data,
                                    status == 1 ? "bus error" : "no answer"));
        end
    endtask

    task automatic reg_read(input [23:0] addr, output [31:0] data, output reg ok);
        integer status;
        begin
            `BACKDOOR.bus_read(addr, data, status);
            ok = (status == 0);
            if (!ok)
                note_fail($sformatf("register read %06h: %s", addr,
                                    status == 1 ? "bus error" : "no answer"));
        end
    endtask

    task automatic load_coefficients(input string name, input [23:0] base, input reg read_back);
        integer fd, ram, words, errors, bad;
        string line;
        reg [31:0] addr, word, data;
        reg ok;
        begin
            words = 0;
            errors = 0;
            bad = 0;
            fd = open_vector(name);
            if (fd == 0)
                abort_run("coefficient file missing");
            while (!$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                    if ($sscanf(line, "%d %h %h", ram, addr, word) != 3 || ram < 0 || ram > 39 ||
                        addr > 32'h3FF || word > 32'h3FFFF || (^word[17:0]) !== 1'b0) begin
                        note_fail($sformatf("%s: unparsed line %0d", name, words));
                        bad = bad + 1;
                    end else if (!read_back) begin
                        reg_write(base + 1024 * ram + addr[9:0], {15'd0, word[16:0]}, ok);
                        if (!ok) errors = errors + 1;
                    end else begin
                        reg_read(base + 1024 * ram + addr[9:0], data, ok);
                        if (!ok || data[17:0] !== word[17:0]) begin
                            if (ok && errors < 4)
                                $display("INFO  %s read back ram %0d word %03h: %05h, expected %05h",
                                         name, ram, addr[9:0], data[17:0], word[17:0]);
                            errors = errors + 1;
                        end
                    end
                    words = words + 1;
                end
            end
            $fclose(fd);
            check(errors == 0 && bad == 0 && words > 0,
                  $sformatf("%s %s: %0d of %0d words failed, %0d lines unparsed", name,
                            read_back ? "read-back" : "load", errors, words, bad));
            $display("INFO  %s %s: %0d words at %0.3f ns", name,
                     read_back ? "read back" : "written", words, $realtime);
        end
    endtask

    task automatic configure;
        reg [31:0] data, control;
        string line;
        reg [31:0] addr, value;
        integer fd, lines, errors;
        reg ok;
        begin
            phase = "identification";
            reg_read(ADDR_ID, data, ok);
            if (!ok)
                abort_run("register bus does not answer");
            check(data == ID_VALUE, $sformatf("identification reads %08h, expected %08h", data, ID_VALUE));

            phase = "coefficient load";
            reg_write(ADDR_CONTROL, 32'd0, ok);
            load_coefficients("coef_a.txt", COEF_BASE_A, 1'b0);
            load_coefficients("coef_b.txt", COEF_BASE_B, 1'b0);
            load_coefficients("coef_a.txt", COEF_BASE_A, 1'b1);
            load_coefficients("coef_b.txt", COEF_BASE_B, 1'b1);

            phase = "settings";
            control = 32'd0;
            lines = 0;
            errors = 0;
            fd = open_vector("settings.txt");
            if (fd == 0)
                abort_run("settings file missing");
            while (!$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                    if ($sscanf(line, "%h %h", addr, value) != 2 || addr > 32'hFFFFFF) begin
                        note_fail($sformatf("settings.txt: unparsed line %0d", lines));
                        errors = errors + 1;
                    end else begin
                        reg_write(addr[23:0], value, ok);
                        if (!ok) errors = errors + 1;
                        if (addr[23:0] == ADDR_CONTROL) control = value;
                    end
                    lines = lines + 1;
                end
            end
            $fclose(fd);
            check(errors == 0, $sformatf("settings.txt: %0d of %0d writes failed", errors, lines));

            phase = "run";
            reg_write(ADDR_CONTROL, control | 32'd1, ok);
            reg_read(ADDR_CONTROL, data, ok);
            check(ok && data[0] == 1'b1, $sformatf("control reads %08h after run was set", data));
            $display("INFO  configured at %0.3f ns", $realtime);
            configured = 1'b1;
            out_unknown = 0;
        end
    endtask

    task automatic wait_joined;
        reg [31:0] status_a, status_b;
        reg ok_a, ok_b;
        real deadline;
        begin
            phase = "link join";
            deadline = $realtime + join_us * 1000.0;
            status_a = 0;
            status_b = 0;
            while (!(status_a[2] && status_b[2]) && $realtime < deadline) begin
                reg_read(ADDR_LINK_A, status_a, ok_a);
                reg_read(ADDR_LINK_B, status_b, ok_b);
                if (!(ok_a && ok_b))
                    abort_run("link status registers do not answer");
                if (!(status_a[2] && status_b[2]))
                    #500.0;
            end
            check(status_a[2] && status_b[2],
                  $sformatf("links not joined within %0.1f us (status A %08h, B %08h)",
                            join_us, status_a, status_b));
            if (!(status_a[2] && status_b[2]))
                finish_run();
            $display("INFO  both links joined at %0.3f ns", $realtime);
        end
    endtask

    // =======================================================================
    // Case run
    // =======================================================================
    integer iteration_count = 0;
    real    iter_latency_min [0:MAX_ITER-1];
    real    iter_latency_max [0:MAX_ITER-1];
    real    iter_timing_min  [0:MAX_ITER-1];
    real    iter_timing_max  [0:MAX_ITER-1];

    real    latency_value [0:MAX_LATENCY-1];
    integer latency_count = 0;

    task automatic send_resync(input integer slot0_bc);
        begin
            cmd_frame = command_frame(CODE_RESYNC);
            cmd_bc = slot0_bc - 23;
            wait_until(ref_time(slot0_bc - 15));
            cmd_bc = -1;
        end
    endtask

    function automatic string track_fields(input [95:0] w);
        track_fields = $sformatf("v%0d d%0d l%0d pat %0d tag %02h sec %0d invpt %0d phi0 %0d tanl %0d z0 %0d chi2 %0d d0 %0d",
                                 w[95], w[94], w[93], w[92:88], w[87:80], w[79:75],
                                 $signed(w[74:62]), $signed(w[61:49]), $signed(w[48:37]),
                                 $signed(w[36:25]), w[24:13], $signed(w[12:0]));
    endfunction

    task automatic report_mismatch(input integer n, input [319:0] got, input [319:0] want);
        reg [287:0] g, w;
        begin
            g = frame_payload(got);
            w = frame_payload(want);
            $display("DIFF  frame %0d", n);
            if (frame_sync(got) !== frame_sync(want))
                $display("DIFF    sync      got %08h  expected %08h", frame_sync(got), frame_sync(want));
            if (g[287:280] !== w[287:280])
                $display("DIFF    slot      got %02h  expected %02h", g[287:280], w[287:280]);
            if (g[279:272] !== w[279:272])
                $display("DIFF    status    got %08b  expected %08b", g[279:272], w[279:272]);
            if (g[271:208] !== w[271:208])
                $display("DIFF    decisions got %016h  expected %016h", g[271:208], w[271:208]);
            if (g[207:112] !== w[207:112]) begin
                $display("DIFF    track A   got %s", track_fields(g[207:112]));
                $display("DIFF              exp %s", track_fields(w[207:112]));
            end
            if (g[111:16] !== w[111:16]) begin
                $display("DIFF    track B   got %s", track_fields(g[111:16]));
                $display("DIFF              exp %s", track_fields(w[111:16]));
            end
            if (g[15:0] !== w[15:0])
                $display("DIFF    crc       got %04h  expected %04h", g[15:0], w[15:0]);
        end
    endtask

    task automatic evaluate_case(input integer iteration);
        integer n, chain, details, candidates, input_frame;
        integer diff_slot, diff_status, diff_decisions, diff_track_a, diff_track_b, diff_other;
        reg     frame_ok;
        reg [287:0] got;
        real    timing, latency, expected_latency, lat_min, lat_max, tim_min, tim_max;
        reg [287:0] want;
        reg         valid;
        begin
            phase = "evaluation";
            details = 0;
            candidates = 0;
            diff_slot = 0;  diff_status = 0;   diff_decisions = 0;
            diff_track_a = 0;  diff_track_b = 0;  diff_other = 0;
            lat_min = 1.0e9;  lat_max = -1.0e9;
            tim_min = 1.0e9;  tim_max = -1.0e9;
            expected_latency = meta_latency * CORE_NS;

            // Every checked frame
            for (n = meta_first; n <= meta_last; n = n + 1) begin
                if (!rx_seen[n]) begin
                    note_fail($sformatf("iteration %0d: output frame %0d not received", iteration, n));
                end else begin
                    frame_ok = 1'b1;
                    timing = rx_start[n] - (case_t0 + OUT_FIRST_NS + SLOT_NS * n);
                    if (timing < tim_min) tim_min = timing;
                    if (timing > tim_max) tim_max = timing;
                    if (!rx_crc[n]) begin
                        note_fail($sformatf("iteration %0d: output frame %0d: CRC error", iteration, n));
                        frame_ok = 1'b0;
                    end
                    if (abs_real(timing) > PLACEMENT_NS) begin
                        note_fail($sformatf("iteration %0d: output frame %0d starts %0.3f ns from its nominal time",
                                            iteration, n, timing));
                        frame_ok = 1'b0;
                    end
                    if (rx_frame[n] !== expected_frame[n]) begin
                        note_fail($sformatf("iteration %0d: output frame %0d differs from the model", iteration, n));
                        if (details < detail_limit)
                            report_mismatch(n, rx_frame[n], expected_frame[n]);
                        details = details + 1;
                        got  = frame_payload(rx_frame[n]);
                        want = frame_payload(expected_frame[n]);
                        if (got[287:280] !== want[287:280]) diff_slot      = diff_slot + 1;
                        if (got[279:272] !== want[279:272]) diff_status    = diff_status + 1;
                        if (got[271:208] !== want[271:208]) diff_decisions = diff_decisions + 1;
                        if (got[207:112] !== want[207:112]) diff_track_a   = diff_track_a + 1;
                        if (got[111:16]  !== want[111:16])  diff_track_b   = diff_track_b + 1;
                        if (got[15:0] !== want[15:0] && got[287:16] === want[287:16])
                            diff_other = diff_other + 1;
                        frame_ok = 1'b0;
                    end
                    if (frame_ok)
                        note_pass();
                end
            end

            // Every candidate
            for (n = meta_first; n <= meta_last; n = n + 1) begin
                want = frame_payload(expected_frame[n]);
                for (chain = 0; chain < 2; chain = chain + 1) begin
                    valid = (chain == 0) ? want[207] : want[111];
                    if (valid) begin
                        candidates = candidates + 1;
                        input_frame = n - 4 - meta_k;
                        if (!rx_seen[n]) begin
                            note_fail($sformatf("iteration %0d: track of input frame %0d chain %s not received",
                                                iteration, input_frame, chain == 0 ? "A" : "B"));
                        end else begin
                            latency = rx_end[n] - (case_t0 + SLOT_NS * input_frame);
                            if (latency < lat_min) lat_min = latency;
                            if (latency > lat_max) lat_max = latency;
                            if (latency_count < MAX_LATENCY) begin
                                latency_value[latency_count] = latency;
                                latency_count = latency_count + 1;
                            end
                            check(abs_real(latency - expected_latency) <= PLACEMENT_NS && latency < LIMIT_NS,
                                  $sformatf("iteration %0d: track of input frame %0d chain %s: latency %0.3f ns, expected %0.3f ns",
                                            iteration, input_frame, chain == 0 ? "A" : "B",
                                            latency, expected_latency));
                        end
                    end
                end
            end

            // Input streams as sent
            for (chain = 0; chain < 2; chain = chain + 1) begin
                check(link_good[chain] == meta_slots && link_bad[chain] == 0,
                      $sformatf("iteration %0d: link %s sent %0d of %0d case frames intact, %0d bad frames",
                                iteration, chain == 0 ? "A" : "B", link_good[chain], meta_slots,
                                link_bad[chain]));
                $display("INFO  iteration %0d: link %s frames start %0.3f to %0.3f ns after their slots",
                         iteration, chain == 0 ? "A" : "B", link_early[chain], link_late[chain]);
            end

            check(candidates > 0, $sformatf("iteration %0d: no candidate in the checked frames", iteration));
            if (candidates > 0)
                check(lat_max - lat_min < BIT_NS / 2.0,
                      $sformatf("iteration %0d: latency differs between candidates (%0.3f to %0.3f ns)",
                                iteration, lat_min, lat_max));

            if (details > 0)
                $display("INFO  iteration %0d: %0d frames differ in content (slot %0d, status %0d, decisions %0d, track A %0d, track B %0d, CRC only %0d)",
                         iteration, details, diff_slot, diff_status, diff_decisions, diff_track_a,
                         diff_track_b, diff_other);

            iter_latency_min[iteration] = lat_min;
            iter_latency_max[iteration] = lat_max;
            iter_timing_min[iteration]  = tim_min;
            iter_timing_max[iteration]  = tim_max;
            $display("INFO  iteration %0d: %0d frames, %0d candidates, latency %0.3f to %0.3f ns (%0.2f core cycles), frame start offset %0.3f to %0.3f ns",
                     iteration, meta_last - meta_first + 1, candidates, lat_min, lat_max,
                     lat_min / CORE_NS, tim_min, tim_max);
        end
    endtask

    // Status registers after a case, for the log only
    task automatic print_status_registers;
        reg [31:0] a [0:5];
        reg [31:0] b [0:5];
        reg [31:0] timing [0:2];
        integer i;
        reg ok;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                reg_read(ADDR_LINK_A + i, a[i], ok);
                reg_read(ADDR_LINK_B + i, b[i], ok);
            end
            for (i = 0; i < 3; i = i + 1)
                reg_read(24'h000306 + i, timing[i], ok);
            $display("INFO  link A status %0h, CRC errors %0d, type errors %0d, sector errors %0d, missing %0d, margin %0d",
                     a[0], a[1], a[2], a[3], a[4], a[5]);
            $display("INFO  link B status %0h, CRC errors %0d, type errors %0d, sector errors %0d, missing %0d, margin %0d",
                     b[0], b[1], b[2], b[3], b[4], b[5]);
            $display("INFO  cmd_unknown %0d, cmd_errors %0d, resyncs %0d", timing[0], timing[1], timing[2]);
        end
    endtask

    // shift < 0 keeps the senders on their grid. Otherwise the new grid is
    // shift BCs after a slot boundary of the previous case grid. With
    // old_number >= 0 slot 0 is put where the senders' old grid reaches that
    // slot number, so the frames just before the resync carry numbers the new
    // grid is about to use.
    task automatic run_case(input integer iteration, input integer shift, input integer old_number);
        integer slot0;
        real    done;
        begin
            phase = "resync";
            print_status_registers();
            if (old_number >= 0) begin
                slot0 = sender_grid_bc[0] + 8 * old_number;
                slot0 = slot0 + LATTICE_BC * div_floor(bc_now + 30 - slot0 + LATTICE_BC - 1, LATTICE_BC);
                pending_grid_bc = slot0;
                grid_pending[0] = 1'b1;
                grid_pending[1] = 1'b1;
            end else if (shift < 0) begin
                slot0 = sender_grid_bc[0] + LATTICE_BC * div_floor(bc_now + 30 - sender_grid_bc[0] + LATTICE_BC - 1,
                                                                     LATTICE_BC);
            end else begin
                slot0 = bc_now + 30;
                slot0 = slot0 + mod_floor(case_bc + shift - slot0, 8);
                pending_grid_bc = slot0;
                grid_pending[0] = 1'b1;
                grid_pending[1] = 1'b1;
            end

            clear_received();
            clear_link_checks();
            case_bc = slot0;
            case_t0 = ref_time(slot0);
            accept_next = 0;
            case_armed = 1'b1;
            $display("INFO  iteration %0d: resync for slot 0 at BC %0d (%0.3f ns), grid offset %0d BC, link phases %0.3f and %0.3f ns",
                     iteration, slot0, case_t0, mod_floor(slot0, 8), link_offset[0], link_offset[1]);
            send_resync(slot0);

            phase = "case";
            done = case_t0 + OUT_FIRST_NS + SLOT_NS * (meta_last + 1) + 4.0 * BIT_NS;
            wait_until(done);
            evaluate_case(iteration);
            print_status_registers();
            case_armed = 1'b0;
            iteration_count = iteration + 1;
        end
    endtask

    reg latency_counted [0:MAX_LATENCY-1];

    task automatic print_latency_distribution;
        integer i, j, count, shown;
        real value;
        begin
            $display("INFO  latency distribution over %0d candidates (expected %0d core cycles, %0.3f ns):",
                     latency_count, meta_latency, meta_latency * CORE_NS);
            for (i = 0; i < latency_count; i = i + 1)
                latency_counted[i] = 1'b0;
            shown = 0;
            for (i = 0; i < latency_count && shown < 16; i = i + 1) begin
                if (!latency_counted[i]) begin
                    value = latency_value[i];
                    count = 0;
                    for (j = i; j < latency_count; j = j + 1)
                        if (!latency_counted[j] && abs_real(latency_value[j] - value) < 0.0005) begin
                            latency_counted[j] = 1'b1;
                            count = count + 1;
                        end
                    $display("INFO    %10.3f ns  %8.3f core cycles  %6d", value, value / CORE_NS, count);
                    shown = shown + 1;
                end
            end
        end
    endtask

    // Across iterations the latency and the frame position on the BC grid must not move
    task automatic compare_iterations;
        integer i;
        real lat_low, lat_high, tim_low, tim_high;
        begin
            lat_low = 1.0e9;  lat_high = -1.0e9;
            tim_low = 1.0e9;  tim_high = -1.0e9;
            for (i = 0; i < iteration_count; i = i + 1) begin
                if (iter_latency_min[i] < lat_low)  lat_low  = iter_latency_min[i];
                if (iter_latency_max[i] > lat_high) lat_high = iter_latency_max[i];
                if (iter_timing_min[i] < tim_low)   tim_low  = iter_timing_min[i];
                if (iter_timing_max[i] > tim_high)  tim_high = iter_timing_max[i];
            end
            check(lat_high - lat_low < BIT_NS / 2.0,
                  $sformatf("latency differs between resyncs (%0.3f to %0.3f ns)", lat_low, lat_high));
            check(tim_high - tim_low < BIT_NS / 2.0,
                  $sformatf("frame position on the BC grid differs between resyncs (%0.3f to %0.3f ns)",
                            tim_low, tim_high));
        end
    endtask

    // =======================================================================
    // Test sequence
    // =======================================================================
    initial begin : watchdog
        #1;
        wait_until(timeout_us * 1000.0);
        abort_run($sformatf("time-out after %0.1f us during %s", timeout_us, phase));
    end

    // Link A clock stopped for loss_us and restored. Link B must stay joined,
    // and link A must rejoin within the 11.6 us of the specification, section 16.4.
    task automatic relock_link_a(input real loss_us);
        reg [31:0] status_a, status_b;
        reg        ok_a, ok_b;
        real       t_return, t_joined;
        begin
            phase = "link A loss";
            link_clock_on[0] = 1'b0;
            #(2000.0);
            reg_read(ADDR_LINK_A, status_a, ok_a);
            reg_read(ADDR_LINK_B, status_b, ok_b);
            check(ok_a && ok_b && !status_a[2] && status_b[2],
                  $sformatf("2 us into the link A loss: status A %08h, B %08h", status_a, status_b));
            wait_until($realtime + loss_us * 1000.0 - 2000.0);

            phase = "link A relock";
            link_clock_on[0] = 1'b1;
            t_return = $realtime;
            status_a = 32'd0;
            while (!status_a[2] && $realtime < t_return + join_us * 1000.0) begin
                reg_read(ADDR_LINK_A, status_a, ok_a);
                reg_read(ADDR_LINK_B, status_b, ok_b);
                if (!(ok_a && ok_b))
                    abort_run("link status registers do not answer");
                if (!status_b[2])
                    note_fail($sformatf("link B left the joined state during the link A relock (%08h)", status_b));
                if (!status_a[2])
                    #100.0;
            end
            t_joined = $realtime;
            check(status_a[2] && t_joined - t_return <= 11600.0,
                  $sformatf("link A joined %0.3f us after its clock returned (status %08h), limit 11.6 us",
                            (t_joined - t_return) / 1000.0, status_a));
            $display("INFO  link A joined %0.3f us after its clock returned", (t_joined - t_return) / 1000.0);
        end
    endtask

    // The late_tracks register against the late flags of the expected frames
    task automatic check_late_tracks;
        reg [31:0] count;
        reg [287:0] want;
        integer n, expected_late;
        reg ok;
        begin
            expected_late = 0;
            for (n = 0; n < expected_count; n = n + 1) begin
                want = frame_payload(expected_frame[n]);
                if (want[207] && want[205]) expected_late = expected_late + 1;
                if (want[111] && want[109]) expected_late = expected_late + 1;
            end
            reg_read(24'h000404, count, ok);
            check(ok && count == expected_late,
                  $sformatf("late_tracks reads %0d, the expected frames carry %0d late tracks",
                            count, expected_late));
            $display("INFO  late_tracks %0d, expected %0d", count, expected_late);
        end
    endtask

    // Sweep points over the input phase window (-6 < phi < phase_last core
    // cycles): both ends kept 0.5 ns inside so that the drift of 0.25 ns
    // never crosses them, and three points between
    function automatic real sweep_phase(input integer point, input integer phase_last);
        case (point)
            0:       sweep_phase = -6.0 * CORE_NS + 0.5;
            1:       sweep_phase = -3.0 * CORE_NS;
            2:       sweep_phase = 0.0;
            3:       sweep_phase = 12.0 * CORE_NS;
            default: sweep_phase = phase_last * CORE_NS - 0.5;
        endcase
    endfunction

    initial begin : main_sequence
        integer shift, point, phase_last;
        reg [31:0] id_value;
        reg        id_ok;
        #1;
        $display("INFO  test %s, vectors %s", test_name, vector_dir);
        load_vectors();

        check(meta_latency == (meta_k + 5) * 24 + 6,
              $sformatf("meta.txt latency_cycles %0d, the specification gives %0d at K %0d",
                        meta_latency, (meta_k + 5) * 24 + 6, meta_k));
        check(meta_latency * CORE_NS < LIMIT_NS,
              $sformatf("latency of %0d core cycles is not below 2 us", meta_latency));

        fork
            drive_link(0);
            drive_link(1);
        join_none

        if (test_name == "smoke") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);

        end else if (test_name == "four_state") begin
            // Outputs watched for 20 us once the register bus answers, no traffic checks
            phase = "identification";
            reg_read(ADDR_ID, id_value, id_ok);
            check(id_ok && id_value == ID_VALUE, $sformatf("identification reads %08h", id_value));
            configured = 1'b1;
            out_unknown = 0;
            #(20000.0);

        end else if (test_name == "event_window") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            check_late_tracks();

        end else if (test_name == "relock_idle") begin
            configure();
            wait_joined();
            relock_link_a(40.0);
            run_case(0, -1, -1);

        end else if (test_name == "stale_frames") begin
            // Resync part only: old frames numbered 250 to 5 just before slot 0
            configure();
            wait_joined();
            run_case(0, -1, -1);
            wait_joined();
            run_case(1, -1, 6);

        end else if (test_name == "latency") begin
            // Input phase swept over the window of both links, in opposite directions
            configure();
            wait_joined();
            // read limit, and the resync filter of the old grid at 18 cycles
            phase_last = 24 * (meta_k - 1) + meta_c - 12;
            if (phase_last > 18)
                phase_last = 18;
            for (point = 0; point < 5; point = point + 1) begin
                link_offset[0] = sweep_phase(point, phase_last);
                link_offset[1] = sweep_phase(4 - point, phase_last);
                drift_limit[0] = 0.25;
                drift_limit[1] = 0.25;
                #(8.0 * SLOT_NS);
                wait_joined();
                run_case(point, point == 0 ? -1 : 0, -1);
            end
            compare_iterations();

        end else if (test_name == "resync_offsets") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            for (shift = 0; shift < 8; shift = shift + 1) begin
                wait_joined();
                run_case(shift + 1, shift, -1);
            end
            compare_iterations();

        end else if (test_name == "clkdivf_phase") begin
            // One power-up; the script repeats it with the other divider start phase
            configure();
            wait_joined();
            run_case(0, -1, -1);
            wait_joined();
            run_case(1, 1, -1);
            wait_joined();
            run_case(2, 2, -1);
            compare_iterations();

        end else begin
            abort_run($sformatf("test %s is not built", test_name));
        end

        check(unknown_outputs == 0 && out_unknown == 0,
              $sformatf("%0d BCs with an unknown output and %0d unknown output-link samples after configuration",
                        unknown_outputs, out_unknown));
        print_latency_distribution();
        $display("INFO  %0d output frames seen, %0d before the checked grid had CRC errors, %0d unknown output samples",
                 frames_seen, early_crc_errors, out_unknown);
        finish_run();
    end

endmodule

`default_nettype wire
