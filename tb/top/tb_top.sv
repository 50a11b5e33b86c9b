// ===========================================================================
// tb_top.sv  Self-checking top-level testbench of the track fitter
// ===========================================================================
`timescale 1ns/1ps
`default_nettype none

`ifndef BACKDOOR
`define BACKDOOR dut.backdoor
`endif

module tb_top;

`include "eth_functions.svh"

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
    localparam [23:0]  ADDR_RESYNCS = 24'h000308;
    localparam [23:0]  ADDR_TC_PHASE = 24'h000309;
    localparam [23:0]  ADDR_CUTS    = 24'h000410;
    localparam [23:0]  ADDR_ARM     = 24'h000500;
    localparam [23:0]  ADDR_LAUNCH  = 24'h000504;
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
    wire       eth_rxc;
    wire       eth_rx_ctl;
    wire [3:0] eth_rxd;
    wire       eth_txc;
    wire       eth_tx_ctl;
    wire [3:0] eth_txd;
    wire       eth_mdc;
    wire       eth_mdio;
    wire       eth_rst_n;
    wire       flash_cs_n;
    wire       flash_mosi;
    wire       flash_miso;
    wire       flash_wp_n;
    wire       flash_hold_n;

    pullup (eth_mdio);

    // The output PLL phase is a parameter of the design, so resync_tie sets
    // it at build time. Verilator takes no defparam below the top level, so
    // these builds are made with Icarus.
`ifdef LTF_OUT_CPHASE
    defparam dut.clocks.core_pll.CLKOS_CPHASE = `LTF_OUT_CPHASE;
    defparam dut.clocks.core_pll.CLKOS_FPHASE = `LTF_OUT_FPHASE;
`endif

    // A shortened PHY reset keeps the Ethernet tests inside the CI budget.
    // run.sh sets it only when ltf_top has the parameter.
`ifdef LTF_PHY_RESET_CYCLES
    localparam integer PHY_RESET_CYCLES = `LTF_PHY_RESET_CYCLES;
    ltf_top #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
`else
    localparam integer PHY_RESET_CYCLES = 32768;
    ltf_top dut (
`endif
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
        .eth_rx_ctl   (eth_rx_ctl),
        .eth_rxd      (eth_rxd),
        .eth_txc      (eth_txc),
        .eth_tx_ctl   (eth_tx_ctl),
        .eth_txd      (eth_txd),
        .eth_mdc      (eth_mdc),
        .eth_mdio     (eth_mdio),
        .eth_rst_n    (eth_rst_n),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    rgmii_host host (
        .rxc       (eth_rxc),
        .rx_ctl    (eth_rx_ctl),
        .rxd       (eth_rxd),
        .txc       (eth_txc),
        .tx_ctl    (eth_tx_ctl),
        .txd       (eth_txd),
        .phy_rst_n (eth_rst_n),
        .mdc       (eth_mdc),
        .mdio      (eth_mdio)
    );

    // Flash chip at the pins, with its clock taken from USRMCLK
`ifndef FLASH_CCLK
`define FLASH_CCLK dut.flash.user_clock.CCLK
`endif
`ifdef LTF_FLASH_MODEL
    spi_flash_model flash_chip (
        .sck  (`FLASH_CCLK),
        .cs_n (flash_cs_n),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );
    localparam reg FLASH_MODEL = 1'b1;
`else
    assign flash_miso = 1'b1;
    localparam reg FLASH_MODEL = 1'b0;
`endif

    // =======================================================================
    // Options
    // =======================================================================
    string  test_name     = "smoke";
    string  vector_dir    = "";
    real    timeout_us    = 20000.0;
    real    join_us       = 200.0;
    real    tc_delay      = 1.0;
    reg     trace_frames  = 1'b0;
    integer link_flip     = -1;
    integer detail_limit  = 4;
    integer tc_phase_list = 12;
    integer out_shift     = 0;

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
        void'($value$plusargs("tc_phases=%d", tc_phase_list));
        void'($value$plusargs("out_shift=%d", out_shift));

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
        /*verilator no_inline_task*/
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
        /*verilator no_inline_task*/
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
        /*verilator no_inline_task*/
        if (t > $realtime)
            #(t - $realtime);
    endtask

    function automatic [15:0] crc16(input [271:0] value);
        /*verilator no_inline_task*/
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
        /*verilator no_inline_task*/
        integer l;
        reg [319:0] frame;
        begin
            for (l = 0; l < 4; l = l + 1)
                frame[319-80*l -: 80] = {sync[31-8*l -: 8], payload[287-72*l -: 72]};
            frame_lanes = frame;
        end
    endfunction

    function automatic [287:0] frame_payload(input [319:0] frame);
        /*verilator no_inline_task*/
        integer l;
        reg [287:0] payload;
        begin
            for (l = 0; l < 4; l = l + 1)
                payload[287-72*l -: 72] = frame[311-80*l -: 72];
            frame_payload = payload;
        end
    endfunction

    function automatic [31:0] frame_sync(input [319:0] frame);
        /*verilator no_inline_task*/
        integer l;
        reg [31:0] sync;
        begin
            for (l = 0; l < 4; l = l + 1)
                sync[31-8*l -: 8] = frame[319-80*l -: 8];
            frame_sync = sync;
        end
    endfunction

    function automatic [319:0] idle_input_frame(input integer slot);
        /*verilator no_inline_task*/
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
    integer meta_dec_delay = -1;
    integer meta_w        = -1;
    integer meta_win_off  = -1;
    integer meta_acc_delay = 200;
    string  meta_case     = "?";

    reg [319:0] link_frame     [0:2*MAX_SLOTS-1];
    reg [319:0] expected_frame [0:MAX_FRAMES-1];
    integer     expected_count = 0;
    integer     accept_offset  [0:MAX_ACCEPTS-1];
    integer     accept_count   = 0;

    localparam integer MAX_RECORDS = 512;

    reg [7:0]   expected_record [0:MAX_RECORDS-1][0:1023];
    integer     expected_record_length [0:MAX_RECORDS-1];
    integer     expected_records = 0;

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
        /*verilator no_inline_task*/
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
                                     key == "K" || key == "C" || key == "dec_delay" || key == "W" ||
                                     key == "win_off" || key == "acc_delay") begin
                            // Register values are hex, counts and frame numbers decimal
                            if (key == "K" || key == "C" || key == "dec_delay" || key == "W" ||
                                key == "win_off" || key == "acc_delay")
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
                            if (key == "dec_delay")           meta_dec_delay = value;
                            if (key == "W")                   meta_w       = value;
                            if (key == "win_off")             meta_win_off = value;
                            if (key == "acc_delay")           meta_acc_delay = value;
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
        /*verilator no_inline_task*/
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
        /*verilator no_inline_task*/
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

    // One record a line, bytes in hex
    task automatic load_records(output reg ok);
        /*verilator no_inline_task*/
        integer fd, count, value, position;
        string  line, pair;
        reg [7:0] byte_value;
        begin
            ok = 1'b0;
            expected_records = 0;
            fd = open_vector("expected_daq.txt");
            if (fd != 0) begin
                ok = 1'b1;
                while (!$feof(fd) && ok) begin
                    line = "";
                    if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                        count = 0;
                        position = 0;
                        while (position + 1 < line.len() && count < 1024) begin
                            if (line[position] == " ") begin
                                position = position + 1;
                            end else begin
                                // Icarus takes no method call on a substr result
                                pair = line.substr(position, position + 1);
                                value = pair.atohex();
                                byte_value = value[7:0];
                                expected_record[expected_records][count] = byte_value;
                                count = count + 1;
                                position = position + 2;
                            end
                        end
                        if (count < 16 || expected_records >= MAX_RECORDS ||
                            count != 16 + 60 * expected_record[expected_records][11]) begin
                            note_fail($sformatf("expected_daq.txt: unparsed line %0d (%0d bytes)",
                                                expected_records, count));
                            ok = 1'b0;
                        end else begin
                            expected_record_length[expected_records] = count;
                            expected_records = expected_records + 1;
                        end
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic load_vectors;
        /*verilator no_inline_task*/
        reg ok_meta, ok_a, ok_b, ok_out, ok_acc, ok_rec;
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
            load_records(ok_rec);
            if (!ok_rec) ok_acc = 1'b0;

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

            $display("INFO  case %0s: %0d slots, K %0d, latency %0d core cycles, frames %0d to %0d, %0d accepts, %0d DAQ records",
                     meta_case, meta_slots, meta_k, meta_latency, meta_first, meta_last, accept_count,
                     expected_records);
        end
    endtask

    // =======================================================================
    // Derived expectation
    // =======================================================================
    // Tests that lose chain A read slots on purpose compare against the
    // model's frames with those tracks taken out. trk_miss, dec_miss and the
    // decision bits are then formed again by the rules of the specification,
    // sections 8.2 to 8.4, from the track words and the records sent.
    reg        derived_mode = 1'b0;
    reg        removed_a [0:MAX_FRAMES-1];
    reg        removed_b [0:MAX_FRAMES-1];
    reg [31:0] cut_word  [0:31];

    initial begin : derived_reset
        integer i;
        for (i = 0; i < MAX_FRAMES; i = i + 1)
            removed_a[i] = 1'b0;
            removed_b[i] = 1'b0;
        for (i = 0; i < 32; i = i + 1)
            cut_word[i] = 32'd0;
    end

    task automatic clear_removed;
        /*verilator no_inline_task*/
        integer r;
        for (r = 0; r < MAX_FRAMES; r = r + 1) begin
            removed_a[r] = 1'b0;
            removed_b[r] = 1'b0;
        end
    endtask

    function automatic [287:0] sent_payload(input integer chain, input integer n);
        if (n >= 0 && n < meta_slots)
            sent_payload = frame_payload(link_frame[chain * MAX_SLOTS + n]);
        else
            sent_payload = frame_payload(idle_input_frame(mod_floor(n, 256)));
    endfunction

    function automatic reg is_removed(input integer chain, input integer r);
        if (r < 0 || r >= MAX_FRAMES)
            is_removed = 1'b0;
        else
            is_removed = (chain == 0) ? removed_a[r] : removed_b[r];
    endfunction

    // Track word of frame n. Past the model's frames the senders are idle.
    function automatic [95:0] derived_track(input integer chain, input integer n);
        reg [287:0] model;
        begin
            derived_track = 96'd0;
            if (n >= 4 && n <= meta_last && !is_removed(chain, n - 4)) begin
                model = frame_payload(expected_frame[n]);
                derived_track = (chain == 0) ? model[207:112] : model[111:16];
            end
        end
    endfunction

    function automatic reg derived_missing(input integer chain, input integer r);
        reg [287:0] model;
        begin
            if (r < 0 || is_removed(chain, r)) begin
                derived_missing = 1'b1;
            end else if (r + 4 <= meta_last) begin
                model = frame_payload(expected_frame[r + 4]);
                derived_missing = (chain == 0) ? model[277] : model[276];
            end else begin
                derived_missing = 1'b0;
            end
        end
    endfunction

    function automatic reg passes_cut(input [95:0] word, input integer j);
        integer invpt, tanl, z0;
        begin
            invpt = $signed(word[74:62]);
            tanl  = $signed(word[48:37]);
            z0    = $signed(word[36:25]);
            if (invpt < 0) invpt = -invpt;
            if (tanl < 0)  tanl  = -tanl;
            if (z0 < 0)    z0    = -z0;
            passes_cut = invpt <= cut_word[4*j][12:0] && tanl <= cut_word[4*j+1][11:0] &&
                         z0 <= cut_word[4*j+2][11:0] && word[24:13] <= cut_word[4*j+3][11:0];
        end
    endfunction

    // Frames 0 to last, built once per evaluation. Each on-time track adds
    // to the counters of the frame that carries its decision (section 8.3).
    reg [287:0] derived_frame [0:MAX_FRAMES-1];
    integer     decision_count [0:MAX_FRAMES-1][0:63];

    task automatic build_derived(input integer last);
        /*verilator no_inline_task*/
        integer     n, chain, r, j, d, tag, mult;
        reg [95:0]  word;
        reg [287:0] payload, model, sent;
        reg         window_a, window_b;
        begin
            for (n = 0; n <= last; n = n + 1)
                for (j = 0; j < 64; j = j + 1)
                    decision_count[n][j] = 0;

            for (n = 4; n <= last && n <= meta_last; n = n + 1)
                for (chain = 0; chain < 2; chain = chain + 1) begin
                    word = derived_track(chain, n);
                    if (word[95] && !word[94] && !word[93]) begin
                        sent = sent_payload(chain, n - 4 - meta_k);
                        tag  = sent[271:260];
                        d    = mod_floor(tag / 8 + meta_dec_delay - n, 512);
                        if (d <= 31 && n + d <= last)
                            for (j = 0; j < 8; j = j + 1)
                                if (passes_cut(word, j))
                                    decision_count[n + d][8 * (tag % 8) + j] = decision_count[n + d][8 * (tag % 8) + j] + 1;
                    end
                end

            for (n = 0; n <= last; n = n + 1) begin
                payload = 288'd0;
                payload[287:280] = n[7:0];
                if (n <= meta_last) begin
                    model = frame_payload(expected_frame[n]);
                    payload[279:278] = model[279:278];
                end
                payload[277] = derived_missing(0, n - 4);
                payload[276] = derived_missing(1, n - 4);

                window_a = 1'b0;
                window_b = 1'b0;
                for (r = n - meta_dec_delay + meta_win_off; r < n - meta_dec_delay + meta_win_off + meta_w; r = r + 1) begin
                    window_a = window_a | derived_missing(0, r);
                    window_b = window_b | derived_missing(1, r);
                end
                payload[275] = window_a;
                payload[274] = window_b;

                for (r = 0; r < 8; r = r + 1)
                    for (j = 0; j < 8; j = j + 1) begin
                        mult = cut_word[4*j+3][17:16];
                        if (mult != 0 && decision_count[n][8*r + j] >= mult)
                            payload[264 - 8*r + j] = 1'b1;
                    end

                payload[207:112] = derived_track(0, n);
                payload[111:16]  = derived_track(1, n);
                payload[15:0]    = crc16(payload[287:16]);
                derived_frame[n] = payload;
            end
        end
    endtask

    function automatic [319:0] want_frame(input integer n);
        if (derived_mode)
            want_frame = frame_lanes(derived_frame[n], OUTPUT_SYNC);
        else
            want_frame = expected_frame[n];
    endfunction

    // A candidate that the model left out of the output with its slot
    // present is a duplicate. Losing its first copy would bring it back,
    // which the derivation does not follow.
    function automatic integer chain_a_duplicates(input integer first_slot);
        integer     r, found;
        reg [287:0] model, sent;
        begin
            found = 0;
            for (r = (first_slot < 0 ? 0 : first_slot); r + 4 <= meta_last; r = r + 1) begin
                model = frame_payload(expected_frame[r + 4]);
                sent  = sent_payload(0, r - meta_k);
                if (!model[277] && !model[207] && sent[279:272] == 8'h01)
                    found = found + 1;
            end
            chain_a_duplicates = found;
        end
    endfunction

    // With nothing removed the derivation must give the model's frames
    task automatic check_derivation;
        /*verilator no_inline_task*/
        integer     n, bad;
        reg [287:0] derived;
        begin
            clear_removed();
            bad = 0;
            if (meta_dec_delay < 0 || meta_w < 1 || meta_win_off < 0)
                abort_run("meta.txt lacks dec_delay, W or win_off");
            build_derived(meta_last);
            for (n = meta_first; n <= meta_last; n = n + 1) begin
                derived = derived_frame[n];
                if (derived !== frame_payload(expected_frame[n])) begin
                    if (bad < 2)
                        report_mismatch(n, frame_lanes(derived, OUTPUT_SYNC), expected_frame[n]);
                    bad = bad + 1;
                end
            end
            check(bad == 0, $sformatf("derived frames differ from the model in %0d of %0d frames with no slot removed",
                                      bad, meta_last - meta_first + 1));
        end
    endtask

    // Rule of section 16.3 for read slots J to J + 7, after the lost slots
    task automatic remove_lost(input integer first_lost, input integer join_slot, output integer dropped);
        /*verilator no_inline_task*/
        integer     r, tag;
        reg [287:0] sent;
        begin
            dropped = 0;
            for (r = first_lost; r < join_slot && r < MAX_FRAMES; r = r + 1)
                if (r >= 0)
                    removed_a[r] = 1'b1;
            for (r = join_slot; r <= join_slot + 7 && r < MAX_FRAMES; r = r + 1) begin
                sent = sent_payload(0, r - meta_k);
                if (r >= 0 && !derived_missing(0, r) && sent[279:272] == 8'h01) begin
                    tag = sent[271:260];
                    if (mod_floor(tag / 8 + meta_win_off - join_slot, 512) >= 256) begin
                        removed_a[r] = 1'b1;
                        dropped = dropped + 1;
                    end
                end
            end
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
    reg     ref_running = 1'b1;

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
            tc_clk = ref_running;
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
            sender_frame = altered_frame(link, n, sender_frame);
        end
    endfunction

    // Every other task of this file is kept out of line, which keeps each
    // generated C++ file small. set_link and drive_link must stay inlined,
    // because the Verilator scheduler does not follow a write made inside a
    // non-inlined task into the logic that it feeds, and the link pins feed
    // the clock gates of the receivers.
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
    integer    link_want_good [0:1];
    integer    link_want_bad  [0:1];

    // A test that cuts a link lowers its expected count of intact frames
    task automatic clear_link_checks;
        /*verilator no_inline_task*/
        integer link;
        for (link = 0; link < 2; link = link + 1) begin
            link_good[link]      = 0;
            link_bad[link]       = 0;
            link_early[link]     = 1.0e9;
            link_late[link]      = -1.0e9;
            link_want_good[link] = meta_slots;
            link_want_bad[link]  = 0;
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
        /*verilator no_inline_task*/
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

    // Frames up to check_last are kept, normally meta_last
    integer     check_last = -1;

    // Frames that a test lets go missing, such as those of an out reset
    reg         excused [0:MAX_FRAMES-1];
    integer     idle_frames = 0;
    integer     out_edges   = 0;

    // The re-arm after an out or core reset cuts off the frame being sent
    // (specification, section 17.4), so one bad frame is let pass there
    real        rearm_from  = -1.0;
    real        rearm_until = -1.0;
    integer     rearm_cuts  = 0;

    always @(out_clk) out_edges = out_edges + 1;

    task automatic clear_received;
        /*verilator no_inline_task*/
        integer n;
        for (n = 0; n < MAX_FRAMES; n = n + 1) begin
            rx_seen[n] = 1'b0;
            rx_crc[n]  = 1'b0;
            excused[n] = 1'b0;
        end
    endtask

    task automatic take_frame(input [319:0] frame, input real t_first, input real t_end);
        /*verilator no_inline_task*/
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
            if (crc_ok && payload[279:278] == 2'b01)
                idle_frames = idle_frames + 1;

            offset = t_first - (case_t0 + OUT_FIRST_NS);
            if (!case_armed || offset < -BIT_NS + 0.001) begin
                // Frames of an earlier grid, including one torn by a resync
                if (!crc_ok)
                    early_crc_errors = early_crc_errors + 1;
            end else begin
                n = real_floor((offset + SLOT_NS / 2.0) / SLOT_NS);
                if (!crc_ok && t_first >= rearm_from && t_first < rearm_until)
                    rearm_cuts = rearm_cuts + 1;
                else if (!crc_ok && (n < meta_first || n > check_last))
                    note_fail($sformatf("output frame %0d (outside the checked range): CRC error", n));
                if (n >= meta_first && n <= check_last) begin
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
        /*verilator no_inline_task*/
        integer l;
        begin
            if ((^out_data) === 1'bx)
                out_unknown = out_unknown + 1;

            // A stopped out clock cuts the frame in flight. Its bits are
            // dropped, so they are never joined to those after the restart.
            if (out_bits > 0 && t_edge - edge_ring[(out_bits - 1) % 80] > 2.0 * BIT_NS)
                out_bits = 0;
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
    // Registers go over Ethernet. +backdoor keeps the simulation-only bus
    // master, for use until the Ethernet port is in the design; DAQ records
    // and region 0x000700 cannot be reached that way.
    reg  use_backdoor = 1'b0;
    real eth_ready_ns = -1.0;

    initial use_backdoor = $test$plusargs("backdoor");

    function automatic string access_text(input integer status);
        if (use_backdoor)
            access_text = (status == 1) ? "bus error" : "no answer";
        else
            case (status)
                1:       access_text = "status 01, domain in reset";
                2:       access_text = "status 02, engine running";
                3:       access_text = "status 03, address not mapped";
                4:       access_text = "status 04, flash region refused";
                5:       access_text = "status 05, busy";
                6:       access_text = "status 06, bad request";
                7:       access_text = "status 07, flash verify failed";
                256:     access_text = "no reply";
                257:     access_text = "malformed reply";
                default: access_text = $sformatf("status %02h", status);
            endcase
    endfunction

    // Accesses run in one process, so that each call site stays small
    reg        access_busy   = 1'b0;
    reg        access_write  = 1'b0;
    localparam integer ROUTE_ANY      = 0;
    localparam integer ROUTE_ETHERNET = 1;
    localparam integer ROUTE_CORE     = 2;

    integer    access_route  = 0;
    reg [23:0] access_addr   = 24'd0;
    reg [31:0] access_data   = 32'd0;
    integer    access_status = 0;

    always @(posedge access_busy) begin : access_server
        integer    status;
        reg [31:0] value;
        value = 32'd0;
        if ((use_backdoor && access_route == ROUTE_ANY) || access_route == ROUTE_CORE) begin
            if (access_write)
                `BACKDOOR.bus_write(access_addr, access_data, status);
            else
                `BACKDOOR.bus_read(access_addr, value, status);
        end else begin
            if (access_write)
                host.reg_write(access_addr, access_data, status);
            else
                host.reg_read(access_addr, value, status);
        end
        if (!access_write)
            access_data = value;
        access_status = status;
        access_busy = 1'b0;
    end

    task automatic bus_access(input reg write, input integer route, input [23:0] addr, inout [31:0] data,
                              output integer status);
        /*verilator no_inline_task*/
        begin
            while (access_busy)
                wait (!access_busy);
            access_write = write;
            access_route = route;
            access_addr  = addr;
            access_data  = data;
            access_busy  = 1'b1;
            wait (!access_busy);
            data = access_data;
            status = access_status;
        end
    endtask

    task automatic reg_write(input [23:0] addr, input [31:0] data, output reg ok);
        /*verilator no_inline_task*/
        integer    status;
        reg [31:0] value;
        begin
            value = data;
            bus_access(1'b1, ROUTE_ANY, addr, value, status);
            ok = (status == 0);
            if (!ok)
                note_fail($sformatf("register write %06h = %08h: %s", addr, data, access_text(status)));
        end
    endtask

    task automatic reg_read(input [23:0] addr, output [31:0] data, output reg ok);
        /*verilator no_inline_task*/
        integer    status;
        reg [31:0] value;
        begin
            value = 32'd0;
            bus_access(1'b0, ROUTE_ANY, addr, value, status);
            data = value;
            ok = (status == 0);
            if (!ok)
                note_fail($sformatf("register read %06h: %s", addr, access_text(status)));
        end
    endtask

    // Ethernet accesses whose status is the point of the check
    task automatic eth_read(input [23:0] addr, output [31:0] data, output integer status);
        /*verilator no_inline_task*/
        reg [31:0] value;
        begin
            value = 32'd0;
            bus_access(1'b0, ROUTE_ETHERNET, addr, value, status);
            data = value;
        end
    endtask

    task automatic eth_write(input [23:0] addr, input [31:0] data, output integer status);
        /*verilator no_inline_task*/
        reg [31:0] value;
        begin
            value = data;
            bus_access(1'b1, ROUTE_ETHERNET, addr, value, status);
        end
    endtask

    // Reads timed to a slot go through the backdoor, because an Ethernet
    // round trip spans several slots
    task automatic core_read(input [23:0] addr, output [31:0] data, output reg ok);
        /*verilator no_inline_task*/
        integer    status;
        reg [31:0] value;
        begin
            value = 32'd0;
            bus_access(1'b0, ROUTE_CORE, addr, value, status);
            data = value;
            ok = (status == 0);
            if (!ok)
                note_fail($sformatf("backdoor read %06h: %s", addr, status == 1 ? "bus error" : "no answer"));
        end
    endtask

    // The port answers once the PHY reset sequence and the eth PLL lock
    // are over. The board is asked by ARP until it answers.
    localparam real OSC_NS = 128.0 * 1000.0 / 310.0;

    // Hold, wait and PLL lock, with room for an oscillator 15 % slow
    function automatic real phy_limit_ns;
        phy_limit_ns = 2.0 * PHY_RESET_CYCLES * OSC_NS * 1.15 + 50000.0;
    endfunction

    task automatic wait_ethernet(input real limit_ns);
        /*verilator no_inline_task*/
        reg [47:0] mac;
        reg        ok;
        real       deadline;
        begin
            phase = "Ethernet start";
            deadline = $realtime + limit_ns;
            ok = 1'b0;
            while (!ok && $realtime < deadline) begin
                while (!(eth_rst_n === 1'b1 || $realtime >= deadline)) #(100.0);
                host.arp(host.board_ip, 4000.0, mac, ok);
            end
            if (!ok)
                abort_run($sformatf("no ARP reply from the board within %0.1f us (eth_rst_n %b)",
                                    limit_ns / 1000.0, eth_rst_n));
            check(mac == host.board_mac, $sformatf("ARP reply gives MAC %012h, expected %012h",
                                                   mac, host.board_mac));
            eth_ready_ns = $realtime;
            $display("INFO  Ethernet port answers ARP at %0.3f ns", $realtime);
        end
    endtask

    // Coefficient files in blocks of consecutive words, at most 256 a block
    reg [17:0] block_want [0:255];
    integer    block_count = 0;
    reg [23:0] block_base  = 24'd0;
    integer    block_errors = 0;

    task automatic flush_block(input reg read_back, input string name);
        /*verilator no_inline_task*/
        integer status, done, i;
        begin
            if (block_count != 0) begin
                if (!read_back) begin
                    host.block_write(block_base, block_count, status, done);
                    if (status != 0 || done != block_count) begin
                        if (block_errors < 4)
                            $display("INFO  %s block write %06h of %0d words: %0s, %0d done", name,
                                     block_base, block_count, access_text(status), done);
                        block_errors = block_errors + block_count - done;
                    end
                end else begin
                    host.block_read(block_base, block_count, status, done);
                    if (status != 0 || done != block_count)
                        block_errors = block_errors + block_count - done;
                    for (i = 0; i < done && i < block_count; i = i + 1)
                        if (host.block_words[i][17:0] !== block_want[i]) begin
                            if (block_errors < 4)
                                $display("INFO  %s read back %06h: %05h, expected %05h", name, block_base + i,
                                         host.block_words[i][17:0], block_want[i]);
                            block_errors = block_errors + 1;
                        end
                end
            end
            block_count = 0;
        end
    endtask

    real load_write_ns = 0.0;
    integer load_write_words = 0;

    task automatic load_coefficients(input string name, input [23:0] base, input reg read_back);
        /*verilator no_inline_task*/
        integer fd, ram, words, errors, bad;
        string line;
        reg [31:0] addr, word, data;
        reg [23:0] target;
        reg ok;
        real t_start;
        begin
            words = 0;
            errors = 0;
            bad = 0;
            block_errors = 0;
            block_count = 0;
            t_start = $realtime;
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
                    end else if (use_backdoor) begin
                        target = base + 1024 * ram + addr[9:0];
                        if (!read_back) begin
                            reg_write(target, {15'd0, word[16:0]}, ok);
                            if (!ok) errors = errors + 1;
                        end else begin
                            reg_read(target, data, ok);
                            if (!ok || data[17:0] !== word[17:0]) begin
                                if (ok && errors < 4)
                                    $display("INFO  %s read back ram %0d word %03h: %05h, expected %05h",
                                             name, ram, addr[9:0], data[17:0], word[17:0]);
                                errors = errors + 1;
                            end
                        end
                    end else begin
                        target = base + 1024 * ram + addr[9:0];
                        if (block_count != 0 && (target != block_base + block_count || block_count == 256))
                            flush_block(read_back, name);
                        if (block_count == 0)
                            block_base = target;
                        host.block_words[block_count] = {15'd0, word[16:0]};
                        block_want[block_count] = word[17:0];
                        block_count = block_count + 1;
                    end
                    words = words + 1;
                end
            end
            $fclose(fd);
            flush_block(read_back, name);
            errors = errors + block_errors;
            check(errors == 0 && bad == 0 && words > 0,
                  $sformatf("%s %s: %0d of %0d words failed, %0d lines unparsed", name,
                            read_back ? "read-back" : "load", errors, words, bad));
            if (!read_back) begin
                load_write_ns = load_write_ns + ($realtime - t_start);
                load_write_words = load_write_words + words;
            end
            $display("INFO  %s %s: %0d words at %0.3f ns, %0.1f us, %0.0f words per ms of simulated time",
                     name, read_back ? "read back" : "  written", words, $realtime,
                     ($realtime - t_start) / 1000.0, words / (($realtime - t_start) / 1.0e6));
        end
    endtask

    // DAQ datagrams go to this host
    task automatic enable_daq;
        /*verilator no_inline_task*/
        reg ok;
        begin
            reg_write(24'h000704, {16'd0, host.host_mac[47:32]}, ok);
            reg_write(24'h000705, host.host_mac[31:0], ok);
            reg_write(24'h000706, host.host_ip, ok);
            reg_write(24'h000707, {16'd0, host.daq_port}, ok);
            reg_write(24'h000600, 32'd1, ok);
        end
    endtask

    task automatic configure;
        /*verilator no_inline_task*/
        reg [31:0] data, control;
        string line;
        reg [31:0] addr, value;
        integer fd, lines, errors;
        reg ok;
        begin
            if (!use_backdoor && eth_ready_ns < 0.0)
                wait_ethernet(phy_limit_ns());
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
                        if (addr[23:0] >= ADDR_CUTS && addr[23:0] < ADDR_CUTS + 32)
                            cut_word[addr[23:0] - ADDR_CUTS] = value;
                    end
                    lines = lines + 1;
                end
            end
            $fclose(fd);
            check(errors == 0, $sformatf("settings.txt: %0d of %0d writes failed", errors, lines));
            if (!use_backdoor)
                enable_daq();

            phase = "run";
            reg_write(ADDR_CONTROL, control | 32'd1, ok);
            reg_read(ADDR_CONTROL, data, ok);
            check(ok && data[0] == 1'b1, $sformatf("control reads %08h after run was set", data));
            $display("INFO  configured at %0.3f ns", $realtime);
            configured = 1'b1;
            out_unknown = 0;
        end
    endtask

    // Set by every resync and cleared by a core reset. A link joins only on
    // reads whose slot numbers fit the core's grid, so the join wait sends
    // a resync on the senders' grid while this is clear.
    reg grid_synced = 1'b0;

    task automatic wait_joined;
        /*verilator no_inline_task*/
        reg [31:0] status_a, status_b;
        reg ok_a, ok_b;
        real deadline;
        begin
            if (!grid_synced)
                grid_resync();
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
    // DAQ datagrams
    // =======================================================================
    // Datagrams are checked in arrival order against the model's records.
    // The sequence number must step by one across the whole run.
    integer daq_first         = 0;
    integer daq_next_sequence = -1;
    integer daq_records_good  = 0;

    function automatic string record_field(input integer offset);
        /*verilator no_inline_task*/
        if (offset < 2)        record_field = "marker";
        else if (offset == 2)  record_field = "version";
        else if (offset == 3)  record_field = "flags";
        else if (offset < 8)   record_field = "accept number";
        else if (offset < 10)  record_field = "event tag";
        else if (offset == 10) record_field = "decision bits";
        else if (offset == 11) record_field = "candidate count";
        else if (offset < 14)  record_field = "decision frame";
        else if (offset < 16)  record_field = "header padding";
        else if ((offset - 16) % 60 < 32)
            record_field = $sformatf("candidate %0d record", (offset - 16) / 60);
        else
            record_field = $sformatf("candidate %0d byte %0d", (offset - 16) / 60, (offset - 16) % 60);
    endfunction

    // Datagram index of the host against record want. A number or frame of
    // -1 keeps the model's accept number or decision frame.
    task automatic check_datagram(input integer index, input integer want, input integer number,
                                  input integer frame, input string label, output reg good);
        /*verilator no_inline_task*/
        integer    slot, length, number_seen, i, first_bad;
        reg [7:0]  expected_byte;
        reg [31:0] number_word;
        reg [15:0] frame_word;
        begin
            slot = index % host.DAQ_SLOTS;
            length = host.daq_length[slot];
            number_seen = {host.daq_store[slot][2], host.daq_store[slot][3]};
            good = 1'b1;
            if ({host.daq_store[slot][0], host.daq_store[slot][1]} != 16'h4C44 ||
                {host.daq_store[slot][6], host.daq_store[slot][7]} != 16'h0000 ||
                {host.daq_store[slot][4], host.daq_store[slot][5]} != length - 8) begin
                note_fail($sformatf("%0s: DAQ datagram header %02h%02h %02h%02h %02h%02h %02h%02h with %0d bytes",
                                    label, host.daq_store[slot][0], host.daq_store[slot][1], host.daq_store[slot][2],
                                    host.daq_store[slot][3], host.daq_store[slot][4], host.daq_store[slot][5],
                                    host.daq_store[slot][6], host.daq_store[slot][7], length));
                good = 1'b0;
            end
            if (daq_next_sequence >= 0 && number_seen != daq_next_sequence) begin
                note_fail($sformatf("%0s: DAQ sequence number %0d, expected %0d", label, number_seen,
                                    daq_next_sequence));
                good = 1'b0;
            end
            daq_next_sequence = (number_seen + 1) % 65536;

            number_word = number;
            frame_word = frame;
            first_bad = -1;
            if (length - 8 != expected_record_length[want]) begin
                note_fail($sformatf("%0s: DAQ record of %0d bytes, the model's has %0d", label, length - 8,
                                    expected_record_length[want]));
                good = 1'b0;
            end else begin
                for (i = 0; i < length - 8 && first_bad < 0; i = i + 1) begin
                    expected_byte = expected_record[want][i];
                    if (number >= 0 && i >= 4 && i < 8)
                        expected_byte = number_word[8 * (7 - i) +: 8];
                    if (frame >= 0 && i >= 12 && i < 14)
                        expected_byte = frame_word[8 * (13 - i) +: 8];
                    if (host.daq_store[slot][8 + i] !== expected_byte)
                        first_bad = i;
                end
                if (first_bad >= 0) begin
                    note_fail($sformatf("%0s: DAQ record differs from the model at byte %0d (%0s): %02h, expected %02h",
                                        label, first_bad, record_field(first_bad),
                                        host.daq_store[slot][8 + first_bad], expected_record[want][first_bad]));
                    good = 1'b0;
                end
            end
            if (good) begin
                note_pass();
                daq_records_good = daq_records_good + 1;
            end
        end
    endtask

    // Every record of the case, in order, and nothing else
    task automatic check_case_records(input integer iteration, input integer first_record);
        /*verilator no_inline_task*/
        integer i, got;
        real    deadline;
        reg     good;
        begin
            phase = "DAQ records";
            deadline = $realtime + 60000.0;
            while (host.daq_received - daq_first < expected_records - first_record && $realtime < deadline)
                #(1000.0);
            #(2000.0);
            got = host.daq_received - daq_first;
            for (i = 0; i < got && first_record + i < expected_records; i = i + 1)
                check_datagram(daq_first + i, first_record + i, -1, -1,
                               $sformatf("iteration %0d, record %0d", iteration, first_record + i), good);
            check(got == expected_records - first_record,
                  $sformatf("iteration %0d: %0d DAQ datagrams received, the model has %0d records",
                            iteration, got, expected_records - first_record));
            check(host.daq_overruns == 0, $sformatf("%0d DAQ datagrams lost in the host buffer", host.daq_overruns));
            host.daq_taken = host.daq_received;
            daq_first = host.daq_received;
            $display("INFO  iteration %0d: %0d DAQ datagrams, %0d records expected", iteration, got,
                     expected_records - first_record);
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
        /*verilator no_inline_task*/
        begin
            grid_synced = 1'b1;
            cmd_frame = command_frame(CODE_RESYNC);
            cmd_bc = slot0_bc - 23;
            wait_until(ref_time(slot0_bc - 15));
            cmd_bc = -1;
        end
    endtask

    function automatic string track_fields(input [95:0] w);
        /*verilator no_inline_task*/
        track_fields = $sformatf("v%0d d%0d l%0d pat %0d tag %02h sec %0d invpt %0d phi0 %0d tanl %0d z0 %0d chi2 %0d d0 %0d",
                                 w[95], w[94], w[93], w[92:88], w[87:80], w[79:75],
                                 $signed(w[74:62]), $signed(w[61:49]), $signed(w[48:37]),
                                 $signed(w[36:25]), w[24:13], $signed(w[12:0]));
    endfunction

    task automatic report_mismatch(input integer n, input [319:0] got, input [319:0] want);
        /*verilator no_inline_task*/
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
        /*verilator no_inline_task*/
        integer n, chain, details, candidates, input_frame;
        integer diff_slot, diff_status, diff_decisions, diff_track_a, diff_track_b, diff_other;
        reg     frame_ok;
        reg [287:0] got;
        real    timing, latency, expected_latency, lat_min, lat_max;
        reg [287:0] want;
        reg [319:0] wanted;
        reg         valid;
        begin
            phase = "evaluation";
            details = 0;
            candidates = 0;
            diff_slot = 0;  diff_status = 0;   diff_decisions = 0;
            diff_track_a = 0;  diff_track_b = 0;  diff_other = 0;
            lat_min = 1.0e9;  lat_max = -1.0e9;
            expected_latency = meta_latency * CORE_NS;

            // Kept in the module arrays, because a Verilator build folded
            // task-local extremes to their start values in this process
            iter_timing_min[iteration] = 1.0e9;
            iter_timing_max[iteration] = -1.0e9;

            if (derived_mode)
                build_derived(check_last);

            // Every checked frame
            for (n = meta_first; n <= check_last; n = n + 1) begin
                if (!rx_seen[n]) begin
                    if (!excused[n])
                        note_fail($sformatf("iteration %0d: output frame %0d not received", iteration, n));
                end else begin
                    frame_ok = 1'b1;
                    timing = rx_start[n] - (case_t0 + OUT_FIRST_NS + SLOT_NS * n);
                    if (timing < iter_timing_min[iteration]) iter_timing_min[iteration] = timing;
                    if (timing > iter_timing_max[iteration]) iter_timing_max[iteration] = timing;
                    if (!rx_crc[n]) begin
                        note_fail($sformatf("iteration %0d: output frame %0d: CRC error", iteration, n));
                        frame_ok = 1'b0;
                    end
                    if (abs_real(timing) > PLACEMENT_NS) begin
                        note_fail($sformatf("iteration %0d: output frame %0d starts %0.3f ns from its nominal time",
                                            iteration, n, timing));
                        frame_ok = 1'b0;
                    end
                    wanted = want_frame(n);
                    if (rx_frame[n] !== wanted) begin
                        note_fail($sformatf("iteration %0d: output frame %0d differs from the %0s", iteration, n,
                                            derived_mode ? "derived expectation" : "model"));
                        if (details < detail_limit)
                            report_mismatch(n, rx_frame[n], wanted);
                        details = details + 1;
                        got  = frame_payload(rx_frame[n]);
                        want = frame_payload(wanted);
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
            for (n = meta_first; n <= check_last; n = n + 1) begin
                want = frame_payload(want_frame(n));
                for (chain = 0; chain < 2; chain = chain + 1) begin
                    valid = (chain == 0) ? want[207] : want[111];
                    if (valid) begin
                        candidates = candidates + 1;
                        input_frame = n - 4 - meta_k;
                        if (!rx_seen[n]) begin
                            if (!excused[n])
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
                check(link_good[chain] == link_want_good[chain] && link_bad[chain] <= link_want_bad[chain],
                      $sformatf("iteration %0d: link %s sent %0d of %0d case frames intact (%0d expected), %0d bad frames",
                                iteration, chain == 0 ? "A" : "B", link_good[chain], meta_slots,
                                link_want_good[chain], link_bad[chain]));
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
            $display("INFO  iteration %0d: %0d frames, %0d candidates, latency %0.3f to %0.3f ns (%0.2f core cycles), frame start offset %0.3f to %0.3f ns",
                     iteration, check_last - meta_first + 1, candidates, lat_min, lat_max,
                     lat_min / CORE_NS, iter_timing_min[iteration], iter_timing_max[iteration]);
        end
    endtask

    // Status registers after a case, for the log only
    task automatic print_status_registers;
        /*verilator no_inline_task*/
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
    task automatic start_case(input integer iteration, input integer shift, input integer old_number);
        /*verilator no_inline_task*/
        integer slot0;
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
            host.daq_taken = host.daq_received;
            daq_first = host.daq_received;
            check_last = meta_last;
            case_bc = slot0;
            case_t0 = ref_time(slot0);
            accept_next = 0;
            case_armed = 1'b1;
            $display("INFO  iteration %0d: resync for slot 0 at BC %0d (%0.3f ns), grid offset %0d BC, link phases %0.3f and %0.3f ns",
                     iteration, slot0, case_t0, mod_floor(slot0, 8), link_offset[0], link_offset[1]);
            send_resync(slot0);
            phase = "case";
        end
    endtask

    // Evaluation process, handed the iteration by the tests
    integer evaluate_iteration = 0;
    reg     evaluate_busy      = 1'b0;
    reg     check_records      = 1'b1;

    always @(posedge evaluate_busy) begin : evaluator
        evaluate_case(evaluate_iteration);
        evaluate_busy = 1'b0;
    end

    task automatic finish_case(input integer iteration);
        /*verilator no_inline_task*/
        begin
            phase = "case";
            wait_until(case_t0 + OUT_FIRST_NS + SLOT_NS * (check_last + 1) + 4.0 * BIT_NS);
            evaluate_iteration = iteration;
            evaluate_busy = 1'b1;
            wait (!evaluate_busy);
            if (!use_backdoor && check_records)
                check_case_records(iteration, 0);
            else if (use_backdoor && check_records && expected_records > 0)
                $display("SKIP  iteration %0d: %0d DAQ records not compared, +backdoor has no Ethernet",
                         iteration, expected_records);
            print_status_registers();
            case_armed = 1'b0;
            iteration_count = iteration + 1;
        end
    endtask

    // DAQ records of a loss case, kept from LOSS_RECORDS on in the record
    // store. The present candidates of each record are listed again from the
    // records sent, with the removed read slots left out. An entry that the
    // model's record holds is copied from it. Of an entry that the model cut
    // at 16 candidates only the candidate record and the chain flag are
    // known, and the rest is taken from the received record.
    localparam integer LOSS_RECORDS = MAX_RECORDS / 2;

    reg loss_known [0:LOSS_RECORDS-1][0:1023];

    task automatic derive_records;
        /*verilator no_inline_task*/
        integer     i, b, r, chain, entry, count, present, frame, tag, base, source;
        reg [255:0] candidate;
        reg [287:0] sent, derived;
        reg         found;
        begin
            if (expected_records > LOSS_RECORDS)
                abort_run($sformatf("%0d DAQ records, the loss derivation holds %0d", expected_records, LOSS_RECORDS));
            build_derived(check_last);
            for (i = 0; i < expected_records; i = i + 1) begin
                frame = {expected_record[i][12], expected_record[i][13]};
                tag   = {expected_record[i][8][3:0], expected_record[i][9]};
                if (frame > check_last)
                    note_fail($sformatf("DAQ record %0d decides in frame %0d, past the derived frames", i, frame));
                for (b = 0; b < 16; b = b + 1) begin
                    expected_record[LOSS_RECORDS + i][b] = expected_record[i][b];
                    loss_known[i][b] = 1'b1;
                end

                // Present candidates in read-slot order, chain A first
                count = 0;
                present = 0;
                for (r = frame - 35; r <= frame - 4; r = r + 1)
                    for (chain = 0; chain < 2; chain = chain + 1) begin
                        sent = sent_payload(chain, r - meta_k);
                        if (r >= 0 && sent[279:272] == 8'h01 && sent[271:260] == tag && !derived_missing(chain, r)) begin
                            present = present + 1;
                            if (count < 16) begin
                                base = 16 + 60 * count;
                                found = 1'b0;
                                for (entry = 0; entry < expected_record[i][11] && !found; entry = entry + 1) begin
                                    source = 16 + 60 * entry;
                                    for (b = 0; b < 32; b = b + 1)
                                        candidate[255 - 8 * b -: 8] = expected_record[i][source + b];
                                    if (candidate == sent[271:16] && expected_record[i][source + 32][7] == chain[0]) begin
                                        found = 1'b1;
                                        for (b = 0; b < 60; b = b + 1) begin
                                            expected_record[LOSS_RECORDS + i][base + b] = expected_record[i][source + b];
                                            loss_known[i][base + b] = 1'b1;
                                        end
                                    end
                                end
                                if (!found) begin
                                    if (!expected_record[i][3][3])
                                        note_fail($sformatf("DAQ record %0d: the candidate of read slot %0d chain %s is not in the model's record",
                                                            i, r, chain == 0 ? "A" : "B"));
                                    for (b = 0; b < 60; b = b + 1)
                                        loss_known[i][base + b] = (b < 32);
                                    for (b = 0; b < 32; b = b + 1)
                                        expected_record[LOSS_RECORDS + i][base + b] = sent[271 - 8 * b -: 8];
                                end
                                count = count + 1;
                            end
                        end
                    end

                // Flags, decision bits and count
                derived = derived_frame[frame];
                expected_record[LOSS_RECORDS + i][3][1] = derived[275];
                expected_record[LOSS_RECORDS + i][3][3] = (present > 16);
                expected_record[LOSS_RECORDS + i][10]   = derived[264 - 8 * (tag % 8) +: 8];
                expected_record[LOSS_RECORDS + i][11]   = count;
                expected_record_length[LOSS_RECORDS + i] = 16 + 60 * count;
            end
        end
    endtask

    // The derived records against the datagrams of the case
    task automatic check_loss_records(input integer iteration);
        /*verilator no_inline_task*/
        integer i, b, got, slot, length, unknown;
        real    deadline;
        reg     good;
        begin
            phase = "DAQ records";
            deadline = $realtime + 60000.0;
            while (host.daq_received - daq_first < expected_records && $realtime < deadline)
                #(1000.0);
            #(2000.0);
            got = host.daq_received - daq_first;
            unknown = 0;
            for (i = 0; i < got && i < expected_records; i = i + 1) begin
                slot = (daq_first + i) % host.DAQ_SLOTS;
                length = host.daq_length[slot] - 8;
                for (b = 0; b < expected_record_length[LOSS_RECORDS + i]; b = b + 1)
                    if (!loss_known[i][b]) begin
                        unknown = unknown + 1;
                        if (b < length)
                            expected_record[LOSS_RECORDS + i][b] = host.daq_store[slot][8 + b];
                    end
                check_datagram(daq_first + i, LOSS_RECORDS + i, -1, -1,
                               $sformatf("iteration %0d, derived record %0d", iteration, i), good);
            end
            check(got == expected_records,
                  $sformatf("iteration %0d: %0d DAQ datagrams received, the model has %0d records",
                            iteration, got, expected_records));
            check(host.daq_overruns == 0, $sformatf("%0d DAQ datagrams lost in the host buffer", host.daq_overruns));
            host.daq_taken = host.daq_received;
            daq_first = host.daq_received;
            $display("INFO  iteration %0d: %0d DAQ datagrams against %0d derived records, %0d bytes of fits that the model did not keep taken as received",
                     iteration, got, expected_records, unknown);
        end
    endtask

    task automatic loss_case_end(input integer iteration);
        /*verilator no_inline_task*/
        begin
            if (check_records && !use_backdoor) begin
                derive_records();
                check_records = 1'b0;
                finish_case(iteration);
                check_records = 1'b1;
                check_loss_records(iteration);
            end else begin
                finish_case(iteration);
            end
        end
    endtask

    task automatic run_case(input integer iteration, input integer shift, input integer old_number);
        /*verilator no_inline_task*/
        begin
            start_case(iteration, shift, old_number);
            finish_case(iteration);
        end
    endtask

    reg latency_counted [0:MAX_LATENCY-1];

    task automatic print_latency_distribution;
        /*verilator no_inline_task*/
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
        /*verilator no_inline_task*/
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
    // Ethernet port checks
    // =======================================================================
    // ARP, echo of a short and the longest payload, and the board address
    task automatic check_port_basics(input string label);
        /*verilator no_inline_task*/
        reg [47:0] mac;
        reg        ok;
        reg [31:0] value;
        integer    status;
        begin
            host.arp(host.board_ip, 20000.0, mac, ok);
            check(ok && mac == host.board_mac, $sformatf("%0s: ARP reply %0s, MAC %012h", label,
                                                         ok ? "received" : "missing", mac));
            host.ping(host.board_ip, 56, 20000.0, ok);
            check(ok, $sformatf("%0s: echo of 56 bytes not answered correctly", label));
            host.ping(host.board_ip, 1024, 40000.0, ok);
            check(ok, $sformatf("%0s: echo of 1,024 bytes not answered correctly", label));
            eth_read(24'h000702, value, status);
            check(status == 0 && value == host.board_ip,
                  $sformatf("%0s: board IPv4 address reads %08h (%0s)", label, value, access_text(status)));
        end
    endtask

    // Frames that carry no error for the host model
    task automatic check_host_counters;
        /*verilator no_inline_task*/
        begin
            check(host.fcs_errors == 0 && host.format_errors == 0 && host.gap_errors == 0 &&
                  host.unexpected == 0 && host.echo_bad == 0,
                  $sformatf("host saw %0d FCS errors, %0d malformed frames, %0d short gaps, %0d unexpected frames and %0d bad echo replies",
                            host.fcs_errors, host.format_errors, host.gap_errors, host.unexpected, host.echo_bad));
            $display("INFO  host: %0d frames sent, %0d received, %0d DAQ datagrams, %0d echo and %0d ARP replies",
                     host.frames_sent, host.frames_received, host.daq_received, host.echo_replies,
                     host.arp_replies);
        end
    endtask

    // Register reads over Ethernet while a case runs
    reg     load_running = 1'b0;
    integer load_reads   = 0;

    always @(posedge load_running) begin : ethernet_load
        reg [31:0] value;
        integer    status, i;
        for (i = 0; load_running; i = i + 1) begin
            eth_read(24'h000100 + 24'h000100 * (i % 2) + (i / 2) % 6, value, status);
            if (status != 0)
                note_fail($sformatf("register read under load: %0s", access_text(status)));
            load_reads = load_reads + 1;
            #(2000.0);
        end
    end

    // DAQ counters after a case at the accept rate of the specification
    task automatic check_daq_rate;
        /*verilator no_inline_task*/
        integer    i;
        reg [31:0] value [0:8];
        reg        ok;
        real       span_us;
        begin
            for (i = 1; i <= 8; i = i + 1)
                reg_read(24'h000600 + i, value[i], ok);
            check(value[1] == accept_count,
                  $sformatf("accepts since the resync (0x000601) reads %0d, %0d sent", value[1], accept_count));
            check(value[2] == expected_records,
                  $sformatf("records written (0x000602) reads %0d, expected %0d", value[2], expected_records));
            check(value[3] == 0 && value[4] == 0 && value[5] == 0,
                  $sformatf("records cut %0d and %0d, accepts lost %0d, expected none", value[3], value[4],
                            value[5]));
            span_us = (accept_offset[accept_count - 1] - accept_offset[0]) * BC_NS / 1000.0;
            $display("INFO  daq_rate: %0d accepts over %0.1f us (%0.1f kHz), derandomiser maximum %0d, FIFO maximum %0d bytes",
                     accept_count, span_us, (accept_count - 1) * 1000.0 / span_us, value[7], value[8]);
        end
    endtask

    // Reset-control bit of 0x000709 set for hold_ns in mid-traffic
    task automatic pulse_reset(input integer bit_index, input real hold_ns, output real t_set, output real t_clear);
        /*verilator no_inline_task*/
        integer status;
        begin
            eth_write(24'h000709, 32'd1 << bit_index, status);
            check(status == 0, $sformatf("reset-control bit %0d set: %0s", bit_index, access_text(status)));
            t_set = host.last_reply_time;
            #(hold_ns);
            eth_write(24'h000709, 32'd0, status);
            check(status == 0, $sformatf("reset-control bit %0d cleared: %0s", bit_index, access_text(status)));
            t_clear = host.last_reply_time;
        end
    endtask

    // Frames whose slot lies between two times may be missing
    task automatic excuse_frames(input real t_from, input real t_to);
        /*verilator no_inline_task*/
        integer n;
        for (n = 0; n < MAX_FRAMES; n = n + 1)
            if (case_t0 + SLOT_NS * n + SLOT_NS >= t_from && case_t0 + SLOT_NS * n <= t_to)
                excused[n] = 1'b1;
    endtask

    // Output domain reset from slot 20 of a case. The link stops, frames
    // written meanwhile are counted, and the strobe is re-armed.
    task automatic out_reset_case(input integer iteration);
        /*verilator no_inline_task*/
        reg [31:0] dropped_before, dropped_after, arms_before, arms_after, status_word;
        real       t_set, t_clear, t_sent;
        integer    edges, status, low, high;
        reg        ok;
        begin
            start_case(iteration, 5, -1);
            wait_until(case_t0 + SLOT_NS * 20);
            phase = "out reset";
            reg_read(24'h000502, dropped_before, ok);
            reg_read(24'h000503, arms_before, ok);
            t_sent = $realtime;
            eth_write(24'h000709, 32'd8, status);
            check(status == 0, $sformatf("out reset set: %0s", access_text(status)));
            t_set = host.last_reply_time;
            #(1000.0);
            edges = out_edges;
            eth_read(24'h000004, status_word, status);
            check(status == 0 && status_word[4], $sformatf("status 0x000004 reads %08h in the out reset", status_word));
            #(2000.0);
            check(out_edges == edges, $sformatf("output link clock ran during the out reset (%0d edges)",
                                                out_edges - edges));
            rearm_from  = $realtime;
            rearm_until = rearm_from + 10000.0;
            rearm_cuts  = 0;
            eth_write(24'h000709, 32'd0, status);
            t_clear = host.last_reply_time;
            excuse_frames(t_sent - SLOT_NS, t_clear + 4.0 * SLOT_NS);
            finish_case(iteration);
            reg_read(24'h000502, dropped_after, ok);
            reg_read(24'h000503, arms_after, ok);
            low  = real_floor((t_clear - 2000.0 - t_set) / SLOT_NS) - 1;
            high = real_floor((t_clear - t_sent) / SLOT_NS) + 2;
            check(dropped_after - dropped_before >= low && dropped_after - dropped_before <= high,
                  $sformatf("frames dropped in the out reset (0x000502) rose by %0d, expected %0d to %0d",
                            dropped_after - dropped_before, low, high));
            check(arms_after - arms_before >= 1, $sformatf("re-arms (0x000503) rose by %0d after the out reset",
                                                          arms_after - arms_before));
            check(rearm_cuts <= 1, $sformatf("%0d frames with a CRC error at the re-arm after the out reset, one allowed",
                                             rearm_cuts));
            $display("INFO  out reset from %0.3f to %0.3f ns: %0d frames dropped, %0d re-arms, %0d frames cut at the re-arm",
                     t_set, t_clear, dropped_after - dropped_before, arms_after - arms_before, rearm_cuts);
        end
    endtask

    // =======================================================================
    // DAQ burst
    // =======================================================================
    task automatic check_burst;
        /*verilator no_inline_task*/
        integer    i, got;
        reg        good;
        reg [31:0] value [0:8];
        reg        ok;
        begin
            got = host.daq_received - daq_first;
            for (i = 0; i < got && i < 16; i = i + 1)
                check_datagram(daq_first + i, i, -1, -1, $sformatf("burst record %0d", i), good);
            check(got == 16, $sformatf("%0d DAQ datagrams for 17 accepts, expected 16", got));
            for (i = 1; i <= 8; i = i + 1)
                reg_read(24'h000600 + i, value[i], ok);
            check(value[1] == 17, $sformatf("accepts since the resync (0x000601) reads %0d, expected 17", value[1]));
            check(value[2] == 16, $sformatf("records built (0x000602) reads %0d, expected 16", value[2]));
            check(value[3] == 0 && value[4] == 0,
                  $sformatf("records cut: %0d for a full FIFO and %0d for history or resync, expected none",
                            value[3], value[4]));
            check(value[5] == 1, $sformatf("accepts lost (0x000605) reads %0d, expected 1", value[5]));
            check(value[7] == 16, $sformatf("derandomiser maximum occupancy reads %0d, expected 16", value[7]));
            $display("INFO  burst: %0d datagrams, derandomiser maximum %0d, FIFO maximum %0d bytes", got,
                     value[7], value[8]);
        end
    endtask

    // =======================================================================
    // Reference clock stopped
    // =======================================================================
    task automatic no_reference;
        /*verilator no_inline_task*/
        reg [31:0] value, k_before;
        integer    status, i, after_reset, got;
        real       t_stop, t_reset, deadline;
        reg        good, ok;
        reg [47:0] mac;
        begin
            // Records still queued when the core stops must all leave
            start_case(1, -1, -1);
            phase = "reference stopped";
            deadline = case_t0 + SLOT_NS * (meta_slots + 40);
            while (host.daq_received == daq_first && $realtime < deadline)
                #(100.0);
            eth_read(24'h000300, k_before, status);

            // The output clock stops with the core PLL and the re-arm
            // follows its return, so each may cut the frame being sent
            rearm_from  = $realtime;
            rearm_until = 1.0e15;
            rearm_cuts  = 0;
            ref_running = 1'b0;
            t_stop = $realtime;
            t_reset = -1.0;
            while (t_reset < 0.0 && $realtime < t_stop + 40000.0) begin
                eth_read(24'h000708, value, status);
                if (status == 0 && value[2])
                    t_reset = host.last_reply_time;
            end
            check(t_reset >= 0.0, "0x000708 never shows the core domain in reset after the reference stopped");
            #(30000.0);
            got = host.daq_received - daq_first;
            after_reset = 0;
            for (i = 0; i < got; i = i + 1) begin
                check_datagram(daq_first + i, i, -1, -1, $sformatf("record %0d around the stop", i), good);
                if (host.daq_time[(daq_first + i) % host.DAQ_SLOTS] > t_reset)
                    after_reset = after_reset + 1;
            end
            check(after_reset > 0, $sformatf("no DAQ datagram left after the core reset (%0d before it)", got));
            host.daq_taken = host.daq_received;
            daq_first = host.daq_received;
            $display("INFO  reference stopped at %0.3f ns, core reset seen at %0.3f ns, %0d records, %0d after the reset",
                     t_stop, t_reset, got, after_reset);

            // The port itself
            check_port_basics("reference stopped");
            eth_write(24'h000704, 32'h00001234, status);
            eth_read(24'h000704, value, status);
            check(status == 0 && value == 32'h00001234,
                  $sformatf("DAQ host MAC scratch reads %08h (%0s) without the reference", value, access_text(status)));
            host.flash_status(value, status);
            check(status == 0, $sformatf("flash status without the reference: %0s", access_text(status)));
            host.flash_read(32'h000000, 256, status);
            check(status == 0, $sformatf("flash read without the reference: %0s", access_text(status)));
            eth_read(ADDR_ID, value, status);
            check(status == 1, $sformatf("core read without the reference: %0s, expected domain in reset",
                                         access_text(status)));
            eth_write(24'h000300, 32'd5, status);
            check(status == 1, $sformatf("core write without the reference: %0s, expected domain in reset",
                                         access_text(status)));
            eth_write(24'h000704, {16'd0, host.host_mac[47:32]}, status);

            // Back to work
            ref_running = 1'b1;
            deadline = $realtime + 100000.0;
            value = 32'h4;
            while (value[2] && $realtime < deadline) begin
                #(2000.0);
                eth_read(24'h000708, value, status);
            end
            #(10000.0);
            rearm_until = $realtime;
            check(rearm_cuts <= 2, $sformatf("%0d frames with a CRC error at the clock stop and the re-arm, two allowed",
                                             rearm_cuts));
            eth_read(ADDR_ID, value, status);
            check(status == 0 && value == ID_VALUE,
                  $sformatf("identification after the reference returned: %08h, %0s", value, access_text(status)));
            eth_read(24'h000300, value, status);
            check(status == 0 && value == 32'd2,
                  $sformatf("K reads %0d after the core reset, reset value 2 (write refused, before %0d)", value, k_before));
        end
    endtask

    // =======================================================================
    // PHY reset
    // =======================================================================
    task automatic phy_reset_sequence;
        /*verilator no_inline_task*/
        reg [31:0] value, ip_before;
        integer    status, stops;
        real       t_write, t_low, t_high, t_answer, t_first_mdc, limit;
        begin
            phase = "PHY reset";
            check(PHY_RESET_CYCLES == 32768, $sformatf("built with a PHY reset of %0d cycles, the test needs 32,768",
                                                       PHY_RESET_CYCLES));
            eth_read(24'h000702, ip_before, status);
            eth_write(24'h000704, 32'h0000BEEF, status);
            stops = host.rxc_stops;
            t_write = $realtime;
            host.reg_write_wait(24'h000709, 32'h10, 20000.0, status);
            $display("INFO  PHY reset request answered with %0s", access_text(status));
            while (!(eth_rst_n === 1'b0 || $realtime > t_write + 50000.0)) #(100.0);
            t_low = $realtime;
            check(eth_rst_n === 1'b0, "eth_rst_n not asserted within 50 us of the request");
            #(1000.0);
            check(host.rxc_stops > stops, "the PHY model did not stop RXC");
            while (!(eth_rst_n === 1'b1 || $realtime > t_low + 2.0 * phy_limit_ns())) #(100.0);
            t_high = $realtime;
            limit = 32768.0 * OSC_NS;
            check(t_high - t_low >= limit - OSC_NS,
                  $sformatf("eth_rst_n low for %0.3f ms, at least 32,768 oscillator cycles (%0.3f ms) expected",
                            (t_high - t_low) / 1.0e6, limit / 1.0e6));
            $display("INFO  eth_rst_n low from %0.3f to %0.3f ms (%0.0f oscillator cycles)", t_low / 1.0e6,
                     t_high / 1.0e6, (t_high - t_low) / OSC_NS);
            eth_ready_ns = -1.0;
            wait_ethernet(phy_limit_ns());
            t_answer = $realtime;
            eth_read(24'h000702, value, status);
            check(status == 0 && value == ip_before, $sformatf("board IPv4 address %08h after the PHY reset, %08h before",
                                                              value, ip_before));
            eth_read(24'h000704, value, status);
            check(status == 0 && value == 32'h0000BEEF, $sformatf("DAQ host MAC %08h after the PHY reset", value));

            // MDIO read of the model's register 2
            t_first_mdc = host.mdc_last;
            eth_write(24'h00070E, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0}, status);
            check(status == 0, $sformatf("MDIO read request: %0s", access_text(status)));
            value = 32'h80000000;
            while (value[31] && $realtime < t_answer + phy_limit_ns()) begin
                #(5000.0);
                eth_read(24'h00070E, value, status);
            end
            check(!value[31] && value[15:0] == host.phy_register[2],
                  $sformatf("MDIO read of register 2 gives %04h (busy %b), the PHY model holds %04h",
                            value[15:0], value[31], host.phy_register[2]));
            check(host.mdc_min_period >= 1000.0 / 1.4 - 1.0,
                  $sformatf("shortest MDC period %0.1f ns, at most 1.4 MHz allowed", host.mdc_min_period));
            check(host.mdio_reads >= 1, "the PHY model saw no MDIO read frame");
            $display("INFO  MDIO read done %0.3f ms after the release, shortest MDC period %0.1f ns",
                     ($realtime - t_high) / 1.0e6, host.mdc_min_period);
        end
    endtask

    // =======================================================================
    // Access in the first cycle after a reset
    // =======================================================================
    // The backdoor master places its request in the first core cycle after
    // the chosen reset ends, which an Ethernet request cannot do. Its bus
    // signals must be written by a process and not inside a non-inlined
    // task, because the Verilator scheduler does not follow such writes into
    // the logic they feed.
    localparam integer DOMAIN_CORE  = 0;
    localparam integer DOMAIN_LINKA = 1;
    localparam integer DOMAIN_LINKB = 2;
    localparam integer DOMAIN_OUT   = 3;

    reg        first_access_armed   = 1'b0;
    reg        first_access_done    = 1'b0;
    integer    first_access_domain  = DOMAIN_CORE;
    reg [23:0] first_access_addr    = ADDR_ID;
    integer    first_access_status  = -1;
    reg [31:0] first_access_value   = 32'd0;
    real       first_access_release = 0.0;

    always @(posedge first_access_armed) begin : first_cycle_access
        integer    status;
        reg [31:0] value;
        case (first_access_domain)
            DOMAIN_LINKA: begin
                wait (dut.hold_linka === 1'b1);
                wait (dut.hold_linka === 1'b0);
                wait (dut.linka_domain_rst === 1'b0);
            end
            DOMAIN_LINKB: begin
                wait (dut.hold_linkb === 1'b1);
                wait (dut.hold_linkb === 1'b0);
                wait (dut.linkb_domain_rst === 1'b0);
            end
            DOMAIN_OUT: begin
                wait (dut.out_rst === 1'b1);
                wait (dut.out_rst === 1'b0);
            end
            default:
                wait (dut.backdoor.rst === 1'b1);
        endcase
        first_access_release = $realtime;
        `BACKDOOR.bus_read(first_access_addr, value, status);
        first_access_status = status;
        first_access_value = value;
        first_access_done = 1'b1;
    end

    task automatic arm_first_access(input integer domain, input [23:0] addr);
        /*verilator no_inline_task*/
        begin
            first_access_armed  = 1'b0;
            first_access_done   = 1'b0;
            first_access_status = -1;
            first_access_domain = domain;
            first_access_addr   = addr;
            #(1.0);
            first_access_armed  = 1'b1;
        end
    endtask

    // =======================================================================
    // Core reset
    // =======================================================================
    task automatic core_reset_case;
        /*verilator no_inline_task*/
        reg [31:0] value;
        integer    status, idle_before, edges;
        real       t_set, t_clear, t_sent;
        begin
            start_case(0, -1, -1);
            check_records = 1'b0;
            wait_until(case_t0 + SLOT_NS * 30);
            phase = "core reset";
            arm_first_access(DOMAIN_CORE, ADDR_ID);
            t_sent = $realtime;
            eth_write(24'h000709, 32'd1, status);
            grid_synced = 1'b0;
            t_set = host.last_reply_time;
            check(status == 0, $sformatf("core reset set: %0s", access_text(status)));
            eth_read(ADDR_ID, value, status);
            check(status == 1, $sformatf("core read in the core reset: %0s, expected domain in reset", access_text(status)));
            eth_write(24'h000300, 32'd5, status);
            check(status == 1, $sformatf("core write in the core reset: %0s, expected domain in reset", access_text(status)));
            eth_read(24'h000708, value, status);
            check(status == 0 && value[2], $sformatf("0x000708 reads %08h in the core reset", value));
            eth_read(24'h000702, value, status);
            check(status == 0 && value == host.board_ip, $sformatf("board address in the core reset: %08h", value));

            // The core reset holds the out domain, so the output link stops
            edges = out_edges;
            #(2000.0);
            check(out_edges == edges, $sformatf("output link clock ran during the core reset (%0d edges)",
                                                out_edges - edges));
            rearm_from  = $realtime;
            rearm_until = rearm_from + 10000.0;
            rearm_cuts  = 0;
            eth_write(24'h000709, 32'd0, status);
            t_clear = host.last_reply_time;
            while (!(first_access_done || $realtime > t_clear + 10000.0)) #(100.0);
            check(first_access_done && first_access_status == 0 && first_access_value == ID_VALUE,
                  $sformatf("access in the first cycle after the core reset: status %0d, value %08h",
                            first_access_status, first_access_value));

            // Idle frames once the out domain is back, until frames are written
            idle_before = idle_frames;
            #(5000.0);
            check(idle_frames - idle_before >= 5,
                  $sformatf("%0d idle frames on the output link in 5 us after the core reset", idle_frames - idle_before));
            check(rearm_cuts <= 1, $sformatf("%0d frames with a CRC error at the re-arm after the core reset, one allowed",
                                             rearm_cuts));
            $display("INFO  %0d idle frames in 5 us after the core reset, %0d frames cut at the re-arm",
                     idle_frames - idle_before, rearm_cuts);
            // The reset takes effect before its reply arrives, so the last
            // frame checked is placed from the time the request was sent
            check_last = real_floor((t_sent - case_t0) / SLOT_NS) - 2;
            case_armed = 1'b0;
            evaluate_iteration = 0;
            evaluate_busy = 1'b1;
            wait (!evaluate_busy);
            check_records = 1'b1;
            host.daq_taken = host.daq_received;

            // Registers back at reset values, memories kept
            eth_read(24'h000300, value, status);
            check(status == 0 && value == 32'd2, $sformatf("K reads %0d after the core reset", value));
            eth_read(ADDR_CONTROL, value, status);
            check(status == 0 && value == 32'd0, $sformatf("control reads %08h after the core reset", value));
            load_coefficients("coef_a.txt", COEF_BASE_A, 1'b1);
            load_coefficients("coef_b.txt", COEF_BASE_B, 1'b1);
            $display("INFO  core reset from %0.3f to %0.3f ns", t_set, t_clear);
        end
    endtask

    // Settings and run again, coefficients untouched
    task automatic reapply_settings;
        /*verilator no_inline_task*/
        string     line;
        reg [31:0] addr, value, control;
        integer    fd;
        reg        ok;
        begin
            control = 32'd0;
            fd = open_vector("settings.txt");
            while (fd != 0 && !$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) != 0 && !blank_line(line) && $sscanf(line, "%h %h", addr, value) == 2) begin
                    reg_write(addr[23:0], value, ok);
                    if (addr[23:0] == ADDR_CONTROL) control = value;
                end
            end
            if (fd != 0) $fclose(fd);
            enable_daq();
            reg_write(ADDR_CONTROL, control | 32'd1, ok);
        end
    endtask

    // =======================================================================
    // Counter clear
    // =======================================================================
    task automatic counter_clear;
        /*verilator no_inline_task*/
        reg [23:0] counters [0:23];
        reg [31:0] value;
        integer    i, nonzero;
        reg        ok;
        begin
            counters[0]  = 24'h000101;  counters[1]  = 24'h000104;  counters[2]  = 24'h000106;
            counters[3]  = 24'h000107;  counters[4]  = 24'h000201;  counters[5]  = 24'h000204;
            counters[6]  = 24'h000206;  counters[7]  = 24'h000207;  counters[8]  = 24'h000306;
            counters[9]  = 24'h000307;  counters[10] = 24'h000308;  counters[11] = 24'h000404;
            counters[12] = 24'h000405;  counters[13] = 24'h000406;  counters[14] = 24'h000407;
            counters[15] = 24'h000502;  counters[16] = 24'h000503;  counters[17] = 24'h000506;
            counters[18] = 24'h000602;  counters[19] = 24'h000603;  counters[20] = 24'h000604;
            counters[21] = 24'h000605;  counters[22] = 24'h000606;  counters[23] = 24'h000102;
            nonzero = 0;
            for (i = 0; i < 24; i = i + 1) begin
                reg_read(counters[i], value, ok);
                if (value != 0) nonzero = nonzero + 1;
            end
            reg_read(24'h000101, value, ok);
            check(value == crc_errors_sent(0), $sformatf("link A CRC errors read %0d before the clear, %0d sent",
                                                        value, crc_errors_sent(0)));
            reg_read(24'h000602, value, ok);
            check(value == expected_records, $sformatf("records built read %0d before the clear, %0d expected",
                                                      value, expected_records));
            reg_write(24'h000003, 32'd1, ok);
            for (i = 0; i < 24; i = i + 1) begin
                reg_read(counters[i], value, ok);
                check(ok && value == 0, $sformatf("counter %06h reads %0d after the clear", counters[i], value));
            end
            $display("INFO  %0d of 24 counters were nonzero before the clear", nonzero);
        end
    endtask

    // =======================================================================
    // Coefficient access while running
    // =======================================================================
    // A read gets "domain in reset" and a write "engine running", and the
    // word is unchanged once run is cleared
    task automatic coefficient_while_running;
        /*verilator no_inline_task*/
        string     line;
        integer    fd, ram, status;
        reg [31:0] addr, word, value, control;
        reg [23:0] target;
        begin
            phase = "coefficients while running";
            fd = open_vector("coef_a.txt");
            line = "";
            if (fd == 0 || $fgets(line, fd) == 0 || $sscanf(line, "%d %h %h", ram, addr, word) != 3)
                abort_run("coef_a.txt has no first line");
            $fclose(fd);
            target = COEF_BASE_A + 1024 * ram + addr[9:0];

            eth_read(ADDR_CONTROL, control, status);
            check(status == 0 && control[0], $sformatf("control reads %08h before the coefficient access", control));
            eth_read(target, value, status);
            check(status == 1, $sformatf("coefficient read %06h while running: %0s, expected domain in reset",
                                         target, access_text(status)));
            eth_write(target, {15'd0, ~word[16:0]}, status);
            check(status == 2, $sformatf("coefficient write %06h while running: %0s, expected engine running",
                                         target, access_text(status)));

            eth_write(ADDR_CONTROL, control & ~32'd1, status);
            check(status == 0, $sformatf("run cleared: %0s", access_text(status)));
            eth_read(target, value, status);
            check(status == 0 && value[17:0] == word[17:0],
                  $sformatf("coefficient %06h reads %05h (%0s) once run is cleared, loaded %05h", target, value[17:0],
                            access_text(status), word[17:0]));
        end
    endtask

    // =======================================================================
    // Spy and playback memories
    // =======================================================================
    // Nine words of an entry, word 0 holding bits [287:256]
    task automatic read_entry_block(input [23:0] base, input integer first, output integer status);
        /*verilator no_inline_task*/
        integer done;
        begin
            host.block_read(base + 16 * first, 256, status, done);
            if (status == 0 && done != 256)
                status = 257;
        end
    endtask

    function automatic [287:0] block_entry(input integer index);
        integer w;
        reg [287:0] value;
        begin
            for (w = 0; w < 9; w = w + 1)
                value[287 - 32 * w -: 32] = host.block_words[16 * index + w];
            block_entry = value;
        end
    endfunction

    // Entry i holds input frame first + i, read in slot first + K + i,
    // where first is the frame number in the spy status. The capture starts
    // with the first read slot after the arm.
    task automatic spy_input(input integer chain);
        /*verilator no_inline_task*/
        reg [23:0] base, control;
        reg [31:0] value;
        integer    status, i, w, first, bad, bad_crc, crc_frames, group, read_slot, earliest, latest;
        integer    old_entries, new_entries, torn_entries, bad_words;
        reg [287:0] entry, want;
        reg        word_old, word_new;
        real       deadline, t_sent, t_armed;
        begin
            base = chain == 0 ? 24'h400000 : 24'h410000;
            control = 24'h4F0000 + 24'h10 * chain;
            start_case(0, -1, -1);
            wait_until(case_t0 + SLOT_NS * 2);
            t_sent = $realtime;
            eth_write(control, 32'd2, status);
            t_armed = host.last_reply_time;
            check(status == 0, $sformatf("spy arm: %0s", access_text(status)));
            earliest = real_floor((t_sent - case_t0) / SLOT_NS) + 1;
            latest   = real_floor((t_armed - case_t0) / SLOT_NS) + 1;

            // Entries 32 to 47 read while the capture passes them. A bus
            // read returns one word, so each word must be old or new.
            wait_until(case_t0 + SLOT_NS * (latest + 24));
            read_entry_block(base, 32, status);
            check(status == 0, $sformatf("spy read during the capture: %0s", access_text(status)));
            eth_read(control + 1, value, status);
            first = value[31:16];
            old_entries = 0;
            new_entries = 0;
            torn_entries = 0;
            bad_words = 0;
            for (i = 0; i < 16; i = i + 1) begin
                entry = block_entry(i);
                want = sent_payload(chain, first + 32 + i);
                if (entry == 288'd0) begin
                    old_entries = old_entries + 1;
                end else if (entry == want) begin
                    new_entries = new_entries + 1;
                end else begin
                    torn_entries = torn_entries + 1;
                    for (w = 0; w < 9; w = w + 1) begin
                        word_old = entry[287 - 32 * w -: 32] == 32'd0;
                        word_new = entry[287 - 32 * w -: 32] == want[287 - 32 * w -: 32];
                        if (!word_old && !word_new)
                            bad_words = bad_words + 1;
                    end
                    $display("INFO  spy entry %0d read during the capture: %072h, new %072h", 32 + i, entry, want);
                end
            end
            check(bad_words == 0, $sformatf("%0d words of 16 entries read during the capture are neither old nor new",
                                            bad_words));
            $display("INFO  input %s spy read during the capture: %0d old, %0d new and %0d mixed entries",
                     chain == 0 ? "A" : "B", old_entries, new_entries, torn_entries);

            deadline = $realtime + 600.0 * SLOT_NS;
            value = 32'd0;
            while (!value[0] && $realtime < deadline) begin
                #(10000.0);
                eth_read(control + 1, value, status);
            end
            check(value[0], "spy capture not done after 600 slots");
            first = value[31:16];
            read_slot = first + meta_k;
            check(read_slot >= earliest && read_slot <= latest,
                  $sformatf("spy entry 0 holds frame %0d of read slot %0d, the arm reached the core between slots %0d and %0d",
                            first, read_slot, earliest - 1, latest - 1));
            $display("INFO  input %s spy entry 0 holds frame %0d, read in slot %0d, arm sent in slot %0d and answered in slot %0d",
                     chain == 0 ? "A" : "B", first, read_slot, earliest - 1, latest - 1);

            // Frames sent with a CRC error are checked apart
            bad = 0;
            bad_crc = 0;
            crc_frames = 0;
            for (group = 0; group < 32; group = group + 1) begin
                read_entry_block(base, 16 * group, status);
                for (i = 0; i < 16; i = i + 1) begin
                    entry = block_entry(i);
                    want = sent_payload(chain, first + 16 * group + i);
                    if (crc_failed(chain, first + 16 * group + i))
                        crc_frames = crc_frames + 1;
                    if ((status != 0 || entry != want) && bad + bad_crc < 4)
                        $display("INFO  spy entry %0d (frame %0d%0s): %072h, expected %072h", 16 * group + i,
                                 first + 16 * group + i, crc_failed(chain, first + 16 * group + i) ?
                                 ", CRC error as sent" : "", entry, want);
                    if (status != 0 || entry != want) begin
                        if (crc_failed(chain, first + 16 * group + i))
                            bad_crc = bad_crc + 1;
                        else
                            bad = bad + 1;
                    end
                end
            end
            check(bad == 0, $sformatf("%0d of %0d spy entries of frames with a good CRC differ from them, entry 0 at frame %0d",
                                      bad, 512 - crc_frames, first));
            // A frame that fails its CRC is not written, so the entry of
            // its read slot holds whatever the slot buffer held there
            $display("INFO  %0d of %0d spy entries of frames sent with a CRC error differ from them as sent",
                     bad_crc, crc_frames);
            finish_case(0);
        end
    endtask

    // Entry i of the output memory holds output frame first + i without its
    // CRC. Frame N is written in slot N - 1, so the first frame after an arm
    // in slot s is s + 2. Past the model's frames the core sends frames with
    // only their number set.
    task automatic spy_output;
        /*verilator no_inline_task*/
        reg [31:0]  value;
        reg [287:0] entry, want;
        integer     status, i, group, first, bad, earliest, latest;
        real        deadline, t_sent;
        begin
            start_case(0, -1, -1);
            wait_until(case_t0 + SLOT_NS * 2);
            t_sent = $realtime;
            eth_write(24'h4F0020, 32'd2, status);
            check(status == 0, $sformatf("output spy arm: %0s", access_text(status)));
            earliest = real_floor((t_sent - case_t0) / SLOT_NS) + 2;
            latest   = real_floor((host.last_reply_time - case_t0) / SLOT_NS) + 2;

            deadline = $realtime + 300.0 * SLOT_NS;
            value = 32'd0;
            while (!value[0] && $realtime < deadline) begin
                #(10000.0);
                eth_read(24'h4F0021, value, status);
            end
            check(value[0], "output spy capture not done after 300 slots");
            first = value[31:16];
            check(first >= earliest && first <= latest,
                  $sformatf("output spy entry 0 holds frame %0d, the arm allows frames %0d to %0d", first, earliest,
                            latest));
            $display("INFO  output spy entry 0 holds frame %0d, frames %0d to %0d allowed by the arm", first, earliest,
                     latest);

            bad = 0;
            for (group = 0; group < 16; group = group + 1) begin
                read_entry_block(24'h420000, 16 * group, status);
                for (i = 0; i < 16; i = i + 1) begin
                    entry = block_entry(i);
                    want = 288'd0;
                    if (first + 16 * group + i <= meta_last)
                        want[287:16] = frame_payload(expected_frame[first + 16 * group + i]) >> 16;
                    else
                        want[287:280] = first + 16 * group + i;
                    if ((status != 0 || entry != want) && bad < 3)
                        $display("INFO  output spy entry %0d (frame %0d): %072h, expected %072h", 16 * group + i,
                                 first + 16 * group + i, entry, want);
                    if (status != 0 || entry != want)
                        bad = bad + 1;
                end
            end
            check(bad == 0, $sformatf("%0d of 256 output spy entries differ from the frames sent, entry 0 at frame %0d",
                                      bad, first));
            finish_case(0);
        end
    endtask

    // The case replayed from an input memory, with that link's lanes dead
    task automatic playback_input(input integer chain);
        /*verilator no_inline_task*/
        reg [23:0] base, control;
        integer    status, n, w, done, group, errors;
        reg [287:0] payload;
        begin
            base = chain == 0 ? 24'h400000 : 24'h410000;
            control = 24'h4F0000 + 24'h10 * chain;
            errors = 0;
            for (group = 0; group < 32; group = group + 1) begin
                for (n = 0; n < 16; n = n + 1) begin
                    payload = sent_payload(chain, 16 * group + n);
                    for (w = 0; w < 16; w = w + 1)
                        host.block_words[16 * n + w] = (w < 9) ? payload[287 - 32 * w -: 32] : 32'd0;
                end
                host.block_write(base + 256 * group, 256, status, done);
                if (status != 0) errors = errors + 1;
            end
            check(errors == 0, $sformatf("%0d of 32 playback block writes failed", errors));
            eth_write(control, 32'd1, status);
            check(status == 0, $sformatf("playback enable: %0s", access_text(status)));
            eth_write(base, 32'd0, status);
            check(status == 2, $sformatf("write to an enabled playback memory: %0s, expected engine running",
                                         access_text(status)));
            link_lanes_on[chain] = 1'b0;
            link_want_good[chain] = 0;
            start_case(0, -1, -1);
            link_want_good[chain] = 0;
            finish_case(0);
            link_lanes_on[chain] = 1'b1;
        end
    endtask

    // =======================================================================
    // Flash guard and field update
    // =======================================================================
    localparam [31:0] GOLDEN_BASE = 32'h300000;
    localparam [31:0] GOLDEN_SIZE = 32'h300000;
    localparam [31:0] JUMP_BASE   = 32'h7F0000;
    localparam integer IMAGE_BYTES = 4096;

    function automatic [7:0] golden_byte(input integer address);
        golden_byte = (address * 13 + 7) % 251;
    endfunction

    function automatic [7:0] field_byte(input integer address);
        field_byte = (address * 29 + 3) % 253;
    endfunction

`ifdef LTF_STUB
`define FLASH_MEMORY dut.flash_mem
`elsif LTF_FLASH_MODEL
`define FLASH_MEMORY flash_chip.memory
`endif

    task automatic preload_flash(output reg ok);
        /*verilator no_inline_task*/
        integer i;
        begin
            ok = 1'b0;
`ifdef FLASH_MEMORY
            for (i = GOLDEN_BASE; i < GOLDEN_BASE + GOLDEN_SIZE; i = i + 1)
                `FLASH_MEMORY[i] = golden_byte(i);
            for (i = JUMP_BASE; i < JUMP_BASE + 32'h10000; i = i + 1)
                `FLASH_MEMORY[i] = (i >= JUMP_BASE + 32'hFF00) ? golden_byte(i) : 8'hFF;
            ok = 1'b1;
`endif
        end
    endtask

    function automatic integer protected_changes;
        integer i, count;
        begin
            count = 0;
`ifdef FLASH_MEMORY
            for (i = GOLDEN_BASE; i < GOLDEN_BASE + GOLDEN_SIZE; i = i + 1)
                if (`FLASH_MEMORY[i] !== golden_byte(i)) count = count + 1;
            for (i = JUMP_BASE + 32'hFF00; i < JUMP_BASE + 32'h10000; i = i + 1)
                if (`FLASH_MEMORY[i] !== golden_byte(i)) count = count + 1;
`endif
            protected_changes = count;
        end
    endfunction

    function automatic reg mark_page_erased;
        integer i;
        begin
            mark_page_erased = 1'b1;
`ifdef FLASH_MEMORY
            for (i = 32'h100; i < 32'h200; i = i + 1)
                if (`FLASH_MEMORY[i] !== 8'hFF) mark_page_erased = 1'b0;
`endif
        end
    endfunction

    // Polls flash status until no operation runs
    task automatic flash_wait(input real limit_ns);
        /*verilator no_inline_task*/
        reg [31:0] value;
        integer    status;
        real       deadline;
        begin
            deadline = $realtime + limit_ns;
            value = 32'h400;
            while ((value[10] || status == 5) && $realtime < deadline) begin
                #(5000.0);
                host.flash_status(value, status);
            end
        end
    endtask

    task automatic flash_expect(input integer code, input [7:0] opcode, input [31:0] address, input string what);
        /*verilator no_inline_task*/
        integer status;
        begin
            if (opcode == 8'h11)
                host.flash_erase(address, status);
            else
                host.flash_program(address, status);
            check(status == code, $sformatf("%0s at %06h: %0s, expected %0s", what, address, access_text(status),
                                            access_text(code)));
            if (status == 0)
                flash_wait(2000000.0);
        end
    endtask

    task automatic program_image(input integer pages);
        /*verilator no_inline_task*/
        integer page, i;
        begin
            for (page = 0; page < pages; page = page + 1)
                if (page != 1) begin
                    for (i = 0; i < 256; i = i + 1)
                        host.flash_bytes[i] = field_byte(256 * page + i);
                    flash_expect(0, 8'h12, 256 * page, "field page program");
                end
        end
    endtask

    task automatic flash_guard;
        /*verilator no_inline_task*/
        reg        ok;
        reg [31:0] crc, value;
        integer    i, status, refused;
        begin
            preload_flash(ok);
            if (!ok)
                abort_run("no flash model at the flash pins");
            wait_ethernet(phy_limit_ns());
            phase = "flash guard";
            for (i = 0; i < 256; i = i + 1)
                host.flash_bytes[i] = 8'h00;

            // Refused: golden region, jump sector, mark page, beyond the field region
            flash_expect(4, 8'h11, GOLDEN_BASE, "erase of the golden base");
            flash_expect(4, 8'h12, GOLDEN_BASE, "program of the golden base");
            flash_expect(4, 8'h12, GOLDEN_BASE + GOLDEN_SIZE - 32'h100, "program of the last golden page");
            flash_expect(4, 8'h11, JUMP_BASE, "erase of the jump sector");
            flash_expect(4, 8'h12, 32'h7FFF00, "program of the jump page");
            flash_expect(4, 8'h12, 32'h000100, "program of the mark page");
            refused = 0;
            for (i = GOLDEN_BASE; i < 32'h800000; i = i + 32'h10000) begin
                host.flash_erase(i, status);
                if (status == 4) refused = refused + 1;
            end
            check(refused == 80, $sformatf("%0d of 80 erases from the golden base to the end refused", refused));
            check(protected_changes() == 0, $sformatf("%0d bytes of the golden region and jump page changed",
                                                      protected_changes()));

            // Update interrupted by an eth_rx reset in a page program
            flash_expect(0, 8'h11, 32'h000000, "erase of field sector 0");
            program_image(4);
            for (i = 0; i < 256; i = i + 1)
                host.flash_bytes[i] = field_byte(256 * 4 + i);
            host.post_request(8'h12, 256, 32'h000400, 256, status);
            host.drain();
            #(300.0);
            host.clock_stopped = 1'b1;
            #(12000.0);
            host.clock_stopped = 1'b0;
            eth_ready_ns = -1.0;
            wait_ethernet(phy_limit_ns());
            flash_wait(2000000.0);
            check(mark_page_erased(), "mark page not erased after the interrupted update");

            // Mark good with a wrong CRC, then the good update
            crc = 32'hFFFFFFFF;
            for (i = 0; i < IMAGE_BYTES; i = i + 1)
                crc = crc32_step(crc, (i >= 256 && i < 512) ? 8'hFF : field_byte(i));
            crc = ~crc;
            for (i = 0; i < 256; i = i + 1)
                host.flash_bytes[i] = field_byte(256 + i);
            host.flash_mark_good(crc ^ 32'h1, IMAGE_BYTES, 5000000.0, status);
            check(status == 7, $sformatf("mark good with a wrong CRC: %0s, expected flash verify failed",
                                         access_text(status)));
            check(mark_page_erased(), "mark page programmed by a failed mark good");
            flash_expect(0, 8'h11, 32'h000000, "erase of field sector 0");
            program_image(IMAGE_BYTES / 256);
            for (i = 0; i < 256; i = i + 1)
                host.flash_bytes[i] = field_byte(256 + i);
            host.flash_mark_good(crc, IMAGE_BYTES, 5000000.0, status);
            check(status == 0, $sformatf("mark good of the update: %0s", access_text(status)));
            flash_wait(2000000.0);
            host.flash_read(32'h000100, 256, status);
            ok = (status == 0);
            for (i = 0; i < 256; i = i + 1)
                if (host.flash_bytes[i] != field_byte(256 + i)) ok = 1'b0;
            check(ok, "mark page does not read back as sent after the good update");
            host.flash_status(value, status);
            check(status == 0 && value[8] && !value[9], $sformatf("flash status %08h after the good update", value));
            check(protected_changes() == 0, $sformatf("%0d bytes of the golden region and jump page changed",
                                                      protected_changes()));
        end
    endtask

    // =======================================================================
    // Test sequence
    // =======================================================================
    initial begin : watchdog
        #1;
        // phy_reset and reset_osc wait through a second PHY reset sequence
        wait_until(timeout_us * 1000.0 +
                   (test_name == "phy_reset" || test_name == "reset_osc" ? 2.0 * phy_limit_ns() :
                    use_backdoor ? 0.0 : phy_limit_ns()));
        abort_run($sformatf("time-out after %0.1f us during %s", timeout_us, phase));
    end

    // Link A clock stopped for loss_us and restored. Link B must stay joined,
    // and link A must rejoin within the 5.9 us of the specification, section 16.4.
    task automatic relock_link_a(input real loss_us);
        /*verilator no_inline_task*/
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
            t_joined = t_return;
            while (!status_a[2] && $realtime < t_return + join_us * 1000.0) begin
                core_read(ADDR_LINK_A, status_a, ok_a);
                t_joined = $realtime;
                core_read(ADDR_LINK_B, status_b, ok_b);
                if (!(ok_a && ok_b))
                    abort_run("link status registers do not answer");
                if (!status_b[2])
                    note_fail($sformatf("link B left the joined state during the link A relock (%08h)", status_b));
                if (!status_a[2])
                    #100.0;
            end
            check(status_a[2] && t_joined - t_return <= 5900.0,
                  $sformatf("link A joined %0.3f us after its clock returned (status %08h), limit 5.9 us",
                            (t_joined - t_return) / 1000.0, status_a));
            $display("INFO  link A joined %0.3f us after its clock returned", (t_joined - t_return) / 1000.0);
        end
    endtask

    // The late_tracks register against the late flags of the expected frames
    task automatic check_late_tracks;
        /*verilator no_inline_task*/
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

    // =======================================================================
    // Link loss and rejoin
    // =======================================================================
    localparam real REJOIN_NS = 5900.0;
    localparam real RELOCK_NS = 100000.0;

    reg [31:0] link_regs [0:1][6:9];
    integer    loss_first = -1;

    // Loss, join, J and dropped-candidate registers. They go through the
    // backdoor, because the reads before a loss must end before it starts
    // and an Ethernet read takes about 1.5 us.
    task automatic read_link_registers(input integer set);
        /*verilator no_inline_task*/
        integer i;
        reg     ok;
        for (i = 6; i <= 9; i = i + 1)
            core_read(ADDR_LINK_A + i, link_regs[set][i], ok);
    endtask

    // Case frames of a link whose bits all lie outside the cut
    function automatic integer intact_frames(input integer link, input real t_off, input real t_on);
        integer n, count;
        real    start, stop;
        begin
            count = 0;
            for (n = 0; n < meta_slots; n = n + 1) begin
                start = case_t0 + SLOT_NS * n + link_offset[link] - drift_limit[link];
                stop  = start + SLOT_NS + 2.0 * drift_limit[link] + 4.0 * BIT_NS;
                if (stop <= t_off || start >= t_on)
                    count = count + 1;
            end
            intact_frames = count;
        end
    endfunction

    // The status is read in cycle 1 of every slot of the case grid. The join
    // is set by the read in cycle C of J, so the first slot that shows it is
    // J + 1. Link B is read in the same slots and must stay joined.
    task automatic poll_join(input real t_from, input real limit_ns, output integer join_slot,
                             inout integer b_lost);
        /*verilator no_inline_task*/
        integer    slot;
        reg [31:0] status_a, status_b;
        reg        ok_a, ok_b;
        begin
            slot = real_floor((t_from - case_t0) / SLOT_NS) + 1;
            join_slot = -1;
            while (join_slot < 0 && case_t0 + SLOT_NS * slot <= t_from + limit_ns) begin
                wait_until(case_t0 + SLOT_NS * slot + CORE_NS);
                core_read(ADDR_LINK_A, status_a, ok_a);
                core_read(ADDR_LINK_B, status_b, ok_b);
                if (!(ok_a && ok_b))
                    abort_run("link status registers do not answer");
                if (!status_b[2])
                    b_lost = b_lost + 1;
                if (status_a[2])
                    join_slot = slot - 1;
                else
                    slot = slot + 1;
            end
        end
    endtask

    // A step of a loss that comes late would move the lost slots away from
    // the derivation, so it ends the run
    task automatic wait_on_time(input real t, input string step);
        /*verilator no_inline_task*/
        begin
            if ($realtime > t)
                abort_run($sformatf("%0s was due at %0.3f ns and cannot come before %0.3f ns", step, t, $realtime));
            wait_until(t);
        end
    endtask

    // Link B status every 10 us until t_end
    task automatic watch_link_b(input real t_end, input string step, inout integer b_lost);
        /*verilator no_inline_task*/
        reg [31:0] status_b;
        reg        ok;
        begin
            while ($realtime + 10000.0 < t_end) begin
                #(10000.0);
                core_read(ADDR_LINK_B, status_b, ok);
                if (!status_b[2])
                    b_lost = b_lost + 1;
            end
            wait_on_time(t_end, step);
        end
    endtask

    // Link A loses its clock, or only its lanes, just after the read of
    // stop_slot and gets it back loss_ns later at the same point of a slot.
    // After a clock loss the lanes can stay dead for dead_ns more. The rule
    // of section 16.3 is applied from the measured J.
    task automatic lose_link_a(input reg lanes_only, input real loss_ns, input real dead_ns,
                               input integer stop_slot, output integer join_slot);
        /*verilator no_inline_task*/
        integer    return_slot, lanes_slot, fresh_first, dropped, expected_missing, r, b_lost;
        real       t_off, t_on, t_lanes, t_join;
        reg [31:0] status_a, status_b, missing_before, missing_after;
        reg        ok;
        begin
            phase = lanes_only ? "link A lanes dead" : "link A clock stopped";
            b_lost = 0;

            // Counters before the loss
            read_link_registers(0);
            wait_on_time(case_t0 + SLOT_NS * (stop_slot - 1) + CORE_NS, "The read of the missing counter");
            core_read(ADDR_LINK_A + 4, missing_before, ok);

            // A stopped clock is found 16 cycles after its last edge, which is
            // after the read of stop_slot and before the next one. Dead lanes
            // cut frame stop_slot in its middle.
            if (lanes_only) begin
                t_off = case_t0 + SLOT_NS * stop_slot + link_offset[0] + SLOT_NS / 2.0;
                loss_first = stop_slot + meta_k;
            end else begin
                t_off = case_t0 + SLOT_NS * stop_slot + (meta_c + 1) * CORE_NS;
                loss_first = stop_slot + 1;
            end
            wait_on_time(t_off, "The link A loss");
            if (lanes_only)
                link_lanes_on[0] = 1'b0;
            else
                link_clock_on[0] = 1'b0;

            #(2000.0);
            core_read(ADDR_LINK_A, status_a, ok);
            core_read(ADDR_LINK_B, status_b, ok);
            check(status_a[2:0] == (lanes_only ? 3'b001 : 3'b000) && status_b[2:0] == 3'b111,
                  $sformatf("2 us into the loss: status A %08h (expected %0d), B %08h (expected 7)",
                            status_a, lanes_only ? 1 : 0, status_b));

            return_slot = stop_slot + real_floor(loss_ns / SLOT_NS + 0.5);
            lanes_slot  = return_slot + real_floor(dead_ns / SLOT_NS + 0.5);
            t_on    = t_off + SLOT_NS * (return_slot - stop_slot);
            t_lanes = t_off + SLOT_NS * (lanes_slot - stop_slot);
            watch_link_b(t_on, "The link A clock return", b_lost);

            phase = "link A rejoin";
            if (lanes_slot > return_slot) begin
                phase = "link A clock back, lanes dead";
                link_lanes_on[0] = 1'b0;
                link_clock_on[0] = 1'b1;
                #(2000.0);
                core_read(ADDR_LINK_A, status_a, ok);
                check(ok && status_a[2:0] == 3'b001,
                      $sformatf("2 us after the clock returned with dead lanes: status A %08h, expected 1", status_a));
                watch_link_b(t_lanes, "The link A lane return", b_lost);
                phase = "link A rejoin";
            end
            link_clock_on[0] = 1'b1;
            link_lanes_on[0] = 1'b1;

            poll_join(t_lanes, RELOCK_NS, join_slot, b_lost);
            if (join_slot < 0)
                abort_run($sformatf("link A not joined within 100 us of its return at %0.3f ns", t_lanes));
            t_join = case_t0 + SLOT_NS * join_slot + meta_c * CORE_NS;
            check(t_join - t_on <= RELOCK_NS,
                  $sformatf("link A joined %0.3f us after its clock returned, limit 100 us", (t_join - t_on) / 1000.0));
            if (!lanes_only && lanes_slot == return_slot)
                check(t_join - t_on <= REJOIN_NS,
                      $sformatf("link A joined %0.3f us after its clock returned, limit 5.9 us",
                                (t_join - t_on) / 1000.0));
            check(b_lost == 0, $sformatf("link B left the joined state %0d times during the link A loss", b_lost));

            // Four frames to align and eight fresh reads
            fresh_first = lanes_slot + 1;
            check(join_slot >= fresh_first + 10 + meta_k,
                  $sformatf("J = %0d, but the first whole frame after the return is %0d, so J >= %0d",
                            join_slot, fresh_first, fresh_first + 10 + meta_k));

            remove_lost(loss_first, join_slot, dropped);

            // Counters once the reads guarded by the join are over
            wait_on_time(case_t0 + SLOT_NS * (join_slot + 9) + CORE_NS, "The read of the missing counter");
            core_read(ADDR_LINK_A + 4, missing_after, ok);
            read_link_registers(1);
            expected_missing = 0;
            for (r = stop_slot - 1; r <= join_slot + 8; r = r + 1)
                if (derived_missing(0, r))
                    expected_missing = expected_missing + 1;
            check(missing_after - missing_before == expected_missing,
                  $sformatf("link A missing read slots %0d to %0d: counter rose by %0d, expected %0d",
                            stop_slot - 1, join_slot + 8, missing_after - missing_before, expected_missing));
            check(link_regs[1][6] - link_regs[0][6] == 1,
                  $sformatf("link A losses (0x000106) rose by %0d, expected 1", link_regs[1][6] - link_regs[0][6]));
            check(link_regs[1][7] - link_regs[0][7] == 1,
                  $sformatf("link A joins (0x000107) rose by %0d, expected 1", link_regs[1][7] - link_regs[0][7]));
            check(link_regs[1][8][8:0] == join_slot[8:0],
                  $sformatf("link A join slot (0x000108) reads %0d, expected J = %0d", link_regs[1][8][8:0],
                            join_slot[8:0]));
            check(link_regs[1][9] - link_regs[0][9] == dropped,
                  $sformatf("link A dropped candidates (0x000109) rose by %0d, expected %0d",
                            link_regs[1][9] - link_regs[0][9], dropped));

            link_want_good[0] = intact_frames(0, t_off, t_lanes);
            link_want_bad[0]  = 2;
            $display("INFO  link A %0s at %0.3f ns (slot %0d), back at %0.3f ns (slot %0d), lanes back at %0.3f ns (slot %0d), read slots %0d to %0d missing, J = %0d at %0.3f us after the lanes' return, %0d candidates dropped",
                     lanes_only ? "lanes dead" : "clock stopped", t_off, stop_slot, t_on, return_slot,
                     t_lanes, lanes_slot, loss_first, join_slot - 1, join_slot, (t_join - t_lanes) / 1000.0, dropped);
        end
    endtask

    // Last frame that shows the loss: the tracks and decisions of the reads
    // guarded by the join, and one slot-number turn past the loss for stale frames
    function automatic integer loss_last_frame(input integer join_slot);
        integer last;
        begin
            last = join_slot + 12 + meta_dec_delay + meta_w;
            if (last < loss_first + 256 + 12)
                last = loss_first + 256 + 12;
            if (last < meta_last)
                last = meta_last;
            if (last > MAX_FRAMES - 1)
                last = MAX_FRAMES - 1;
            loss_last_frame = last;
        end
    endfunction

    // First run of at least min_length chain A candidates with one tag,
    // from sender slot first_slot
    task automatic find_event_run(input integer first_slot, input integer min_length,
                                  output integer run_start, output integer run_length, output integer run_tag);
        /*verilator no_inline_task*/
        integer     n, start, tag;
        reg [287:0] sent;
        begin
            run_start = -1;
            run_length = 0;
            run_tag = -1;
            start = -1;
            tag = -1;
            for (n = first_slot; n <= meta_slots; n = n + 1) begin
                sent = sent_payload(0, n);
                if (!(n < meta_slots && sent[279:272] == 8'h01 && start >= 0 && sent[271:260] == tag)) begin
                    if (start >= 0 && n - start >= min_length && run_start < 0) begin
                        run_start  = start;
                        run_length = n - start;
                        run_tag    = tag;
                    end
                    start = (n < meta_slots && sent[279:272] == 8'h01) ? n : -1;
                    tag   = sent[271:260];
                end
            end
        end
    endtask

    // =======================================================================
    // Event window flags
    // =======================================================================
    // dec_miss of every received frame against the trk_miss bits of the
    // frames that carry its window, independent of the model
    task automatic check_window_flags(input integer first, input integer last);
        /*verilator no_inline_task*/
        integer     n, r, chain, frames, bad;
        reg [287:0] got, carrier;
        reg         window [0:1];
        reg         known;
        begin
            frames = 0;
            bad = 0;
            for (n = first; n <= last; n = n + 1) begin
                known = rx_seen[n];
                window[0] = 1'b0;
                window[1] = 1'b0;
                for (r = n - meta_dec_delay + meta_win_off; r < n - meta_dec_delay + meta_win_off + meta_w; r = r + 1) begin
                    if (r < 0) begin
                        window[0] = 1'b1;
                        window[1] = 1'b1;
                    end else if (r + 4 < first || !rx_seen[r + 4]) begin
                        known = 1'b0;
                    end else begin
                        carrier = frame_payload(rx_frame[r + 4]);
                        window[0] = window[0] | carrier[277];
                        window[1] = window[1] | carrier[276];
                    end
                end
                if (known) begin
                    got = frame_payload(rx_frame[n]);
                    frames = frames + 1;
                    for (chain = 0; chain < 2; chain = chain + 1)
                        if (got[275 - chain] !== window[chain]) begin
                            if (bad < 4)
                                $display("INFO  frame %0d: dec_miss_%s %b, trk_miss of its window %b",
                                         n, chain == 0 ? "a" : "b", got[275 - chain], window[chain]);
                            bad = bad + 1;
                        end
                end
            end
            check(frames > 0 && bad == 0,
                  $sformatf("dec_miss against the trk_miss bits of the window: %0d flags wrong in %0d frames",
                            bad, frames));
        end
    endtask

    function automatic reg crc_failed(input integer chain, input integer n);
        reg [287:0] payload;
        begin
            payload = sent_payload(chain, n);
            crc_failed = crc16(payload[287:16]) != payload[15:0];
        end
    endfunction

    // Errors counted by the link registers: CRC for every frame written,
    // type and sector only for a frame read in its own slot with a good CRC
    function automatic integer errors_sent(input integer chain, input integer kind);
        integer     n, count;
        reg [287:0] payload;
        reg         numbered, typed;
        begin
            count = 0;
            for (n = 0; n < meta_slots; n = n + 1) begin
                payload  = sent_payload(chain, n);
                numbered = payload[287:280] == n[7:0];
                typed    = payload[279:272] == 8'h00 || payload[279:272] == 8'h01;
                case (kind)
                    0: if (crc_failed(chain, n)) count = count + 1;
                    1: if (numbered && !crc_failed(chain, n) && !typed) count = count + 1;
                    default:
                        if (numbered && !crc_failed(chain, n) && payload[279:272] == 8'h01 &&
                            payload[259] != chain[0])
                            count = count + 1;
                endcase
            end
            errors_sent = count;
        end
    endfunction

    function automatic integer crc_errors_sent(input integer chain);
        crc_errors_sent = errors_sent(chain, 0);
    endfunction

    function automatic string error_name(input integer kind);
        error_name = (kind == 0) ? "CRC" : (kind == 1) ? "type" : "sector";
    endfunction

    // CRC, type and sector error registers of both links, from link_errors[first]
    reg [31:0] link_errors [0:11];

    task automatic read_link_errors(input integer first);
        /*verilator no_inline_task*/
        integer    i;
        reg [31:0] value;
        reg        ok;
        for (i = 0; i < 6; i = i + 1) begin
            reg_read((i < 3 ? ADDR_LINK_A : ADDR_LINK_B) + 1 + i % 3, value, ok);
            link_errors[first + i] = value;
        end
    endtask

    // Frames whose decision lost a chain A candidate while their own track
    // is present
    integer decided_with_loss = 0;

    task automatic check_decided_with_loss(input integer lost_tag);
        /*verilator no_inline_task*/
        integer     n, decision_frame;
        reg [287:0] want, got;
        begin
            decided_with_loss = 0;
            decision_frame = lost_tag / 8 + meta_dec_delay;
            for (n = meta_first; n <= meta_last; n = n + 1) begin
                want = frame_payload(want_frame(n));
                if (want[275] && !want[277] && want[207]) begin
                    decided_with_loss = decided_with_loss + 1;
                    got = frame_payload(rx_frame[n]);
                    check(rx_seen[n] && got[275] && !got[277] && got[207:112] == want[207:112],
                          $sformatf("frame %0d: dec_miss_a %b, trk_miss_a %b, track A %s, expected dec_miss_a with its own track present",
                                    n, got[275], got[277], got[207:112] == want[207:112] ? "as expected" : "differs"));
                end
            end
            want = frame_payload(want_frame(decision_frame));
            check(want[275] && !want[277] && want[207],
                  $sformatf("decision frame %0d of the corrupted event has status %02h and track A valid %b in the %0s",
                            decision_frame, want[279:272], want[207], derived_mode ? "derived expectation" : "model"));
            $display("INFO  %0d frames carry dec_miss_a with their own chain A track present, frame %0d for the corrupted event",
                     decided_with_loss, decision_frame);
        end
    endtask

    // The event whose window holds J, and the one after it
    task automatic check_straddling_event(input integer join_slot, input integer run_start, input integer run_length,
                                          input integer run_tag, input integer next_start,
                                          input integer next_length, input integer next_tag);
        /*verilator no_inline_task*/
        integer     r, first_read, last_read, lost_count, dropped_count;
        reg [287:0] got, want;
        begin
            first_read = run_start + meta_k;
            last_read  = run_start + run_length - 1 + meta_k;
            lost_count    = join_slot - first_read;
            dropped_count = 0;
            check(join_slot > first_read && join_slot <= last_read,
                  $sformatf("J = %0d is not inside the read slots %0d to %0d of event tag %0d",
                            join_slot, first_read, last_read, run_tag));
            for (r = join_slot; r <= last_read && r <= join_slot + 7; r = r + 1) begin
                got = frame_payload(rx_frame[r + 4]);
                dropped_count = dropped_count + 1;
                check(rx_seen[r + 4] && got[207:112] == 96'd0 && got[277],
                      $sformatf("candidate of tag %0d read in slot %0d after J = %0d was used (track A %s, trk_miss_a %b)",
                                run_tag, r, join_slot, track_fields(got[207:112]), got[277]));
            end
            got = frame_payload(rx_frame[run_tag / 8 + meta_dec_delay]);
            check(rx_seen[run_tag / 8 + meta_dec_delay] && got[275],
                  $sformatf("frame %0d with the decision of the straddling tag %0d has dec_miss_a %b",
                            run_tag / 8 + meta_dec_delay, run_tag, got[275]));
            for (r = next_start + meta_k; r < next_start + next_length + meta_k; r = r + 1) begin
                got  = frame_payload(rx_frame[r + 4]);
                want = frame_payload(expected_frame[r + 4]);
                check(rx_seen[r + 4] && want[207] && got[207:112] == want[207:112],
                      $sformatf("candidate of the next event (tag %0d) in read slot %0d: track A %s",
                                next_tag, r, track_fields(got[207:112])));
            end
            got  = frame_payload(rx_frame[next_tag / 8 + meta_dec_delay]);
            want = frame_payload(expected_frame[next_tag / 8 + meta_dec_delay]);
            check(got[275] == 1'b0 && got[271:208] == want[271:208],
                  $sformatf("the decision of the next event (tag %0d) has dec_miss_a %b and bits %016h, model %016h",
                            next_tag, got[275], got[271:208], want[271:208]));
            $display("INFO  event tag %0d read in slots %0d to %0d: %0d lost before J = %0d, %0d dropped from J on",
                     run_tag, first_read, last_read, lost_count, join_slot, dropped_count);
        end
    endtask

    // =======================================================================
    // Output strobe at a phase tie
    // =======================================================================
    localparam integer TIE_FRAMES = 12;

    // Quiet position of section 17.1 for an out_sclk phase theta: the cycle
    // g with theta = 25g/3 - delta (mod 10), 0 <= delta < 5/3 ns
    function automatic real quiet_delta(input real theta, input integer g);
        real wrapped, delta;
        begin
            wrapped = theta - 10.0 * real_floor(theta / 10.0);
            delta = 25.0 * g / 3.0 - wrapped;
            quiet_delta = delta - 10.0 * real_floor(delta / 10.0);
        end
    endfunction

    function automatic integer spec_quiet(input real theta);
        integer g;
        begin
            spec_quiet = -1;
            for (g = 5; g >= 0; g = g - 1)
                if (quiet_delta(theta, g) < 5.0 / 3.0 - 1.0e-6)
                    spec_quiet = g;
        end
    endfunction

    // Frame start offset epsilon of section 17.2
    function automatic real spec_epsilon(input real theta);
        integer g;
        begin
            g = spec_quiet(theta);
            spec_epsilon = (g % 3) * 5.0 / 6.0 - quiet_delta(theta, g);
        end
    endfunction

    task automatic tie_resync(input integer iteration, input integer shift, input integer choice,
                              input real theta);
        /*verilator no_inline_task*/
        integer    slot0, n, quiet_low, quiet_high;
        real       timing, epsilon, tim_min, tim_max;
        reg [31:0] arm;
        reg [287:0] got;
        reg        ok;
        begin
            phase = "resync";
            slot0 = bc_now + 30;
            slot0 = slot0 + mod_floor(case_bc + shift - slot0, 8);
            pending_grid_bc = slot0;
            grid_pending[0] = 1'b1;
            grid_pending[1] = 1'b1;
            clear_received();
            check_last = TIE_FRAMES - 1;
            case_bc = slot0;
            case_t0 = ref_time(slot0);
            case_armed = 1'b1;
            send_resync(slot0);
            wait_until(case_t0 + OUT_FIRST_NS + SLOT_NS * TIE_FRAMES + 4.0 * BIT_NS);

            reg_read(ADDR_ARM, arm, ok);
            epsilon    = spec_epsilon(theta);
            quiet_low  = spec_quiet(theta);
            quiet_high = spec_quiet(theta + 5.0);
            check(ok && arm[0] && arm[4] == choice,
                  $sformatf("iteration %0d: arm register %08h, expected armed with launch choice %0d",
                            iteration, arm, choice));
            // Off the tie the measured quiet position must be the one of theta or theta + 5
            if (abs_real(theta * 0.6 - $itor(real_floor(theta * 0.6 + 0.5))) > 0.05)
                check(arm[3:1] == quiet_low || arm[3:1] == quiet_high,
                      $sformatf("iteration %0d: quiet position g = %0d, section 17.1 gives %0d or %0d for theta %0.3f ns",
                                iteration, arm[3:1], quiet_low, quiet_high, theta));

            tim_min = 1.0e9;
            tim_max = -1.0e9;
            for (n = 0; n < TIE_FRAMES; n = n + 1) begin
                if (!rx_seen[n]) begin
                    note_fail($sformatf("iteration %0d: output frame %0d not received", iteration, n));
                end else begin
                    got = frame_payload(rx_frame[n]);
                    timing = rx_start[n] - (case_t0 + OUT_FIRST_NS + SLOT_NS * n);
                    if (timing < tim_min) tim_min = timing;
                    if (timing > tim_max) tim_max = timing;
                    check(rx_crc[n] && got[287:280] == n[7:0] && abs_real(timing - epsilon) < 0.01,
                          $sformatf("iteration %0d: frame %0d number %0d, CRC %0s, starts %0.3f ns from its nominal time, section 17.2 gives %0.3f ns",
                                    iteration, n, got[287:280], rx_crc[n] ? "good" : "bad", timing, epsilon));
                end
            end
            iter_latency_min[iteration] = 0.0;
            iter_latency_max[iteration] = 0.0;
            iter_timing_min[iteration]  = tim_min;
            iter_timing_max[iteration]  = tim_max;
            $display("INFO  iteration %0d: grid offset %0d BC, launch choice %0d, g = %0d, c_L = %0d, b = %0d, Q = %0d, frame start offset %0.3f to %0.3f ns",
                     iteration, mod_floor(slot0, 8), arm[4], arm[3:1], arm[9:5], arm[11:10], arm[18:12],
                     tim_min, tim_max);
            case_armed = 1'b0;
            iteration_count = iteration + 1;
        end
    endtask

    // =======================================================================
    // Link domain reset
    // =======================================================================
    integer link_writes_in_reset [0:1];
    integer link_edges_in_reset  [0:1];
    real    link_hold_set        [0:1];
    real    link_hold_clear      [0:1];

    initial begin
        link_writes_in_reset[0] = 0;  link_writes_in_reset[1] = 0;
        link_edges_in_reset[0]  = 0;  link_edges_in_reset[1]  = 0;
        link_hold_set[0]        = -1.0;  link_hold_set[1]     = -1.0;
        link_hold_clear[0]      = -1.0;  link_hold_clear[1]   = -1.0;
    end

    always @(posedge dut.hold_linka) link_hold_set[0]   = $realtime;
    always @(negedge dut.hold_linka) link_hold_clear[0] = $realtime;
    always @(posedge dut.hold_linkb) link_hold_set[1]   = $realtime;
    always @(negedge dut.hold_linkb) link_hold_clear[1] = $realtime;

    // Slot-buffer writes and sclk edges while the link domain is in reset.
    // ECLKSYNC may pass one edge after STOP rises, so edges count from 50 ns
    // into the reset-control hold.
    // The probes inside the design are left out of the netlist build, whose
    // flattened hierarchy has none of their names. Only smoke runs there.
`ifndef LTF_NETLIST
    always @(posedge dut.linka_sclk) begin
        if (dut.linka_rx.write_enable && (dut.linka_domain_rst || dut.linka_rx.link_rst))
            link_writes_in_reset[0] = link_writes_in_reset[0] + 1;
        if (dut.hold_linka === 1'b1 && $realtime > link_hold_set[0] + 50.0)
            link_edges_in_reset[0] = link_edges_in_reset[0] + 1;
    end

    always @(posedge dut.linkb_sclk) begin
        if (dut.linkb_rx.write_enable && (dut.linkb_domain_rst || dut.linkb_rx.link_rst))
            link_writes_in_reset[1] = link_writes_in_reset[1] + 1;
        if (dut.hold_linkb === 1'b1 && $realtime > link_hold_set[1] + 50.0)
            link_edges_in_reset[1] = link_edges_in_reset[1] + 1;
    end
`endif


    // Duplicates of a chain kept in read slots first to last. Losing the
    // first copy would bring such a second copy back, which the derivation
    // does not follow. A removed second copy stays out either way.
    function automatic integer link_duplicates(input integer chain, input integer first, input integer last);
        integer     r, found;
        reg [287:0] model, sent;
        begin
            found = 0;
            for (r = (first < 0 ? 0 : first); r <= last && r + 4 <= meta_last; r = r + 1) begin
                model = frame_payload(expected_frame[r + 4]);
                sent  = sent_payload(chain, r - meta_k);
                if (!is_removed(chain, r) && !model[277 - chain] && !model[207 - 96 * chain] &&
                    sent[279:272] == 8'h01)
                    found = found + 1;
            end
            link_duplicates = found;
        end
    endfunction

    task automatic set_removed(input integer chain, input integer r);
        /*verilator no_inline_task*/
        if (r >= 0 && r < MAX_FRAMES) begin
            if (chain == 0)
                removed_a[r] = 1'b1;
            else
                removed_b[r] = 1'b1;
        end
    endtask

    // Reset-control bit 1 or 2 set at slot 6 of a case and held for at least
    // 3 us. The first read slot at or after the reset may still find its
    // frame, so the output frame decides it, and every later read is missing
    // until J.
    task automatic link_reset_case(input integer chain, output integer join_slot);
        /*verilator no_inline_task*/
        reg [23:0]  base, other;
        reg [31:0]  regs_before [0:10];
        reg [31:0]  regs_after  [0:10];
        reg [31:0]  value, own_status, other_status;
        reg [287:0] sent, got;
        integer     i, r, status, slot, first_read, dropped, expected_missing, other_lost, tag;
        real        t_set, t_clear, t_join;
        reg         ok, own_ok, other_ok;
        string      name;
        begin
            name  = chain == 0 ? "A" : "B";
            base  = chain == 0 ? ADDR_LINK_A : ADDR_LINK_B;
            other = chain == 0 ? ADDR_LINK_B : ADDR_LINK_A;
            // The counters are taken through the backdoor, because eleven
            // Ethernet reads would outlast the traffic of the case
            phase = $sformatf("link %0s reset", name);
            wait_until(case_t0 + SLOT_NS * 6);
            for (i = 0; i <= 10; i = i + 1)
                core_read(base + i, regs_before[i], ok);
            link_writes_in_reset[chain] = 0;
            link_edges_in_reset[chain]  = 0;
            arm_first_access(chain == 0 ? DOMAIN_LINKA : DOMAIN_LINKB, base);

            eth_write(24'h000709, 32'd2 << chain, status);
            check(status == 0, $sformatf("link %0s reset set: %0s", name, access_text(status)));
            t_set = link_hold_set[chain];

            // Registers readable, link shown in reset, the other chain joined
            eth_read(base, value, status);
            check(status == 0 && value[2:0] == 3'd0,
                  $sformatf("link %0s status in its reset: %08h, %0s", name, value, access_text(status)));
            eth_read(other, value, status);
            check(status == 0 && value[2:0] == 3'd7,
                  $sformatf("other link status in the link %0s reset: %08h", name, value));
            eth_read(24'h000004, value, status);
            check(status == 0 && value[2 + chain],
                  $sformatf("status 0x000004 reads %08h in the link %0s reset", value, name));

            wait_until(t_set + 3000.0);
            eth_write(24'h000709, 32'd0, status);
            check(status == 0, $sformatf("link %0s reset cleared: %0s", name, access_text(status)));
            t_clear = link_hold_clear[chain];
            check(link_writes_in_reset[chain] == 0 && link_edges_in_reset[chain] == 0,
                  $sformatf("link %0s in reset: %0d slot-buffer writes and %0d sclk edges", name,
                            link_writes_in_reset[chain], link_edges_in_reset[chain]));

            while (!(first_access_done || $realtime > t_clear + 10000.0)) #(100.0);
            check(first_access_done && first_access_status == 0,
                  $sformatf("access to %06h in the first cycle after the link %0s reset: status %0d", base, name,
                            first_access_status));

            // Join, polled in cycle 1 of every slot as in section 3
            slot = real_floor(($realtime - case_t0) / SLOT_NS) + 1;
            join_slot = -1;
            other_lost = 0;
            while (join_slot < 0 && case_t0 + SLOT_NS * slot <= t_clear + RELOCK_NS) begin
                wait_until(case_t0 + SLOT_NS * slot + CORE_NS);
                core_read(base, own_status, own_ok);
                core_read(other, other_status, other_ok);
                if (!(own_ok && other_ok))
                    abort_run("link status registers do not answer");
                if (!other_status[2])
                    other_lost = other_lost + 1;
                if (own_status[2])
                    join_slot = slot - 1;
                else
                    slot = slot + 1;
            end
            if (join_slot < 0)
                abort_run($sformatf("link %0s not joined within 100 us of its reset", name));
            t_join = case_t0 + SLOT_NS * join_slot + meta_c * CORE_NS;
            check(t_join - t_clear <= REJOIN_NS,
                  $sformatf("link %0s joined %0.3f us after its reset ended, limit 5.9 us", name,
                            (t_join - t_clear) / 1000.0));
            check(other_lost == 0, $sformatf("the other link left the joined state %0d times", other_lost));

            // Missing read slots
            first_read = real_floor((t_set - case_t0 - meta_c * CORE_NS) / SLOT_NS) + 1;
            loss_first = first_read;
            got = frame_payload(rx_frame[first_read + 4]);
            if (rx_seen[first_read + 4] && got[277 - chain])
                set_removed(chain, first_read);
            for (r = first_read + 1; r < join_slot; r = r + 1)
                set_removed(chain, r);
            dropped = 0;
            for (r = join_slot; r <= join_slot + 7; r = r + 1) begin
                sent = sent_payload(chain, r - meta_k);
                if (!derived_missing(chain, r) && sent[279:272] == 8'h01) begin
                    tag = sent[271:260];
                    if (mod_floor(tag / 8 + meta_win_off - join_slot, 512) >= 256) begin
                        set_removed(chain, r);
                        dropped = dropped + 1;
                    end
                end
            end
            check(link_duplicates(chain, first_read, join_slot + 16) == 0,
                  $sformatf("chain %0s keeps a duplicate in read slots %0d to %0d, which the derivation cannot follow",
                            name, first_read, join_slot + 16));

            // Counters once the reads guarded by the join are over
            wait_until(case_t0 + SLOT_NS * (join_slot + 9) + CORE_NS);
            for (i = 0; i <= 10; i = i + 1)
                core_read(base + i, regs_after[i], ok);
            expected_missing = 0;
            for (r = first_read - 1; r <= join_slot + 8; r = r + 1)
                if (derived_missing(chain, r))
                    expected_missing = expected_missing + 1;
            check(regs_after[4] - regs_before[4] == expected_missing,
                  $sformatf("link %0s missing read slots: counter rose by %0d, expected %0d", name,
                            regs_after[4] - regs_before[4], expected_missing));
            check(regs_after[6] - regs_before[6] == 1,
                  $sformatf("link %0s losses rose by %0d, expected 1", name, regs_after[6] - regs_before[6]));
            check(regs_after[7] - regs_before[7] == 1,
                  $sformatf("link %0s joins rose by %0d, expected 1", name, regs_after[7] - regs_before[7]));
            check(regs_after[8][8:0] == join_slot[8:0],
                  $sformatf("link %0s join slot reads %0d, expected J = %0d", name, regs_after[8][8:0], join_slot[8:0]));
            check(regs_after[9] - regs_before[9] == dropped,
                  $sformatf("link %0s dropped candidates rose by %0d, expected %0d", name, regs_after[9] - regs_before[9],
                            dropped));
            $display("INFO  link %0s reset from %0.3f to %0.3f ns, read slots %0d (%0s) to %0d missing, J = %0d at %0.3f us after the release, %0d candidates dropped, first access %0.3f ns",
                     name, t_set, t_clear, first_read, is_removed(chain, first_read) ? "missing" : "present",
                     join_slot - 1, join_slot, (t_join - t_clear) / 1000.0, dropped, first_access_release);
        end
    endtask

    task automatic link_reset_test(input integer chain);
        /*verilator no_inline_task*/
        integer join_slot;
        begin
            configure();
            wait_joined();
            derived_mode = 1'b1;
            check_derivation();

            // The records hold the lost slots, which the model does not know
            check_records = 1'b0;
            start_case(0, -1, -1);
            check_last = MAX_FRAMES - 1;
            clear_removed();
            link_reset_case(chain, join_slot);
            check_last = loss_last_frame(join_slot);
            finish_case(0);
            check_records = 1'b1;

            // The case again with nothing lost
            derived_mode = 1'b0;
            clear_removed();
            wait_joined();
            run_case(1, 3, -1);
            compare_iterations();
        end
    endtask

`include "link_tests.svh"

    // =======================================================================
    // Ethernet domain resets
    // =======================================================================
    // The board has no pin that resets eth_rx or eth_tx alone. The PHY reset
    // sequence and a loss of the eth PLL lock both stop RXC, which resets
    // both domains. The tests of one domain therefore force its reset input.
    reg  force_eth_rx = 1'b0;
    reg  force_eth_tx = 1'b0;
    reg  force_osc    = 1'b0;
    real force_hold_ns = 3000.0;
    real force_set     = -1.0;
    real force_clear   = -1.0;

    // PHY model release after a forced reset
    reg     line_release_armed = 1'b0;
    integer line_release_domain = 0;
    real    line_release_time   = -1.0;

`ifndef LTF_NETLIST
    always @(posedge force_eth_rx) begin : eth_rx_reset_force
        force dut.ethernet.rx_reset.arst = 1'b1;
        force_set = $realtime;
        #(force_hold_ns);
        release dut.ethernet.rx_reset.arst;
        force_clear = $realtime;
        force_eth_rx = 1'b0;
    end

    always @(posedge force_eth_tx) begin : eth_tx_reset_force
        force dut.tx_reset.arst = 1'b1;
        force_set = $realtime;
        #(force_hold_ns);
        release dut.tx_reset.arst;
        force_clear = $realtime;
        force_eth_tx = 1'b0;
    end

    always @(posedge force_osc) begin : osc_reset_force
        force dut.osc_arst = 1'b1;
        force_set = $realtime;
        #(force_hold_ns);
        release dut.osc_arst;
        force_clear = $realtime;
        force_osc = 1'b0;
    end

    // The PHY model holds its queue until the request port of the reset
    // domain is back, and lets the next frame start in the first RXC cycle
    // after that

    always @(posedge line_release_armed) begin : line_release
        if (line_release_domain == 1) begin
            wait (dut.ethernet.request.tx_in_reset === 1'b1);
            wait (dut.ethernet.request.tx_in_reset === 1'b0);
        end else begin
            wait (dut.ethernet.frame_rx_rst === 1'b1);
            wait (dut.ethernet.frame_rx_rst === 1'b0);
        end
        line_release_time = $realtime;
        host.line_hold = 1'b0;
        line_release_armed = 1'b0;
    end
`endif


    // Echo request sent beside the test's own sequence
    reg  echo_go     = 1'b0;
    reg  echo_done   = 1'b0;
    reg  echo_ok     = 1'b0;
    integer echo_size = 56;
    real echo_wait_ns = 20000.0;

    always @(posedge echo_go) begin : side_echo
        reg ok;
        host.ping(host.board_ip, echo_size, echo_wait_ns, ok);
        echo_ok = ok;
        echo_done = 1'b1;
        echo_go = 1'b0;
    end

    task automatic wait_tx_frame(input real limit_ns, output reg seen);
        /*verilator no_inline_task*/
        real deadline;
        begin
            deadline = $realtime + limit_ns;
            while (!(eth_tx_ctl === 1'b1 || $realtime > deadline))
                #(4.0);
            seen = (eth_tx_ctl === 1'b1);
        end
    endtask

    // Accept number of a received DAQ datagram, from bytes 4 to 7 of its record
    function automatic integer datagram_number(input integer index);
        integer slot;
        begin
            slot = index % host.DAQ_SLOTS;
            datagram_number = {host.daq_store[slot][12], host.daq_store[slot][13], host.daq_store[slot][14],
                               host.daq_store[slot][15]};
        end
    endfunction

    // eth_tx held in reset for 2.5 us from 200 ns into the first DAQ
    // datagram of a case, with an echo and a register write across it
    task automatic eth_tx_reset_case;
        /*verilator no_inline_task*/
        reg [31:0] dropped_before, dropped_after, frames_before, frames_after, value;
        integer    status, i, got, number, first_index, bad_frames_before, lost, write_number, first_reply;
        real       t_frame, accept_time;
        reg        seen, good;
        reg        received [0:MAX_ACCEPTS-1];
        begin
            phase = "eth_tx reset";
            eth_read(24'h000606, dropped_before, status);
            eth_read(24'h00070C, frames_before, status);
            bad_frames_before = host.fcs_errors + host.format_errors;
            first_index = host.daq_received;

            wait_tx_frame(20000.0, seen);
            if (!seen)
                abort_run("no DAQ datagram on the wire within 20 us of the case start");
            t_frame = $realtime;

            // The echo frame is on the wire when the reset starts
            echo_done = 1'b0;
            echo_size = 56;
            echo_wait_ns = 20000.0;
            echo_go = 1'b1;
            #(200.0);
            force_hold_ns = 2500.0;
            force_eth_tx = 1'b1;
            #(800.0);

            // A register write that ends while eth_rx sees the reset
            first_reply = host.replies_in;
            {host.request_data[0], host.request_data[1], host.request_data[2], host.request_data[3]} = 32'd5;
            host.post_request(8'h02, 1, 32'h00000300, 4, write_number);
            #(700.0);

            // A request whose frame starts in the first cycle after the reset
            host.line_hold = 1'b1;
            line_release_domain = 1;
            line_release_armed = 1'b1;
            eth_read(ADDR_ID, value, status);
            check(status == 0 && value == ID_VALUE,
                  $sformatf("request starting in the first cycle after the eth_tx reset: %08h, %0s", value,
                            access_text(status)));
            host.await_reply(write_number, 8'h02, 32'h00000300, 100.0, first_reply, status);
            check(status == 256, $sformatf("register write across the eth_tx reset: %0s, expected no reply",
                                           access_text(status)));
            while (!echo_done) #(1000.0);
            check(!echo_ok, "echo across the eth_tx reset was answered");

            eth_read(24'h000300, value, status);
            check(status == 0 && value == 32'd2,
                  $sformatf("K reads %0d after the eth_tx reset, the write across it must not execute", value));
            eth_read(24'h00070C, frames_after, status);
            check(status == 0 && frames_after - frames_before == 1,
                  $sformatf("dropped frames (0x00070C) rose by %0d, expected 1 for the echo", frames_after - frames_before));
            check(host.fcs_errors + host.format_errors - bad_frames_before == 1,
                  $sformatf("host saw %0d bad frames, expected 1 for the datagram cut by the reset",
                            host.fcs_errors + host.format_errors - bad_frames_before));

            // Each record of the case received intact or lost
            wait_until(case_t0 + SLOT_NS * (meta_last + 60));
            eth_read(24'h000606, dropped_after, status);
            for (i = 0; i < accept_count; i = i + 1)
                received[i] = 1'b0;
            got = host.daq_received - first_index;
            for (i = 0; i < got; i = i + 1) begin
                number = datagram_number(first_index + i);
                if (number < 0 || number >= expected_records || received[number]) begin
                    note_fail($sformatf("DAQ datagram %0d carries accept number %0d", i, number));
                end else begin
                    received[number] = 1'b1;
                    daq_next_sequence = -1;
                    check_datagram(first_index + i, number, -1, -1, $sformatf("record %0d", number), good);
                end
            end
            lost = expected_records - got;
            check(dropped_after - dropped_before >= 1,
                  $sformatf("records dropped in the eth_tx reset (0x000606) rose by %0d, expected at least 1",
                            dropped_after - dropped_before));
            check(lost >= dropped_after - dropped_before + 1,
                  $sformatf("%0d of %0d records lost, but %0d counted in 0x000606 and one cut on the wire", lost,
                            expected_records, dropped_after - dropped_before));
            for (i = 0; i < expected_records && i < accept_count; i = i + 1) begin
                accept_time = case_t0 + accept_offset[i] * BC_NS;
                if (accept_time > force_clear + 1000.0)
                    check(received[i], $sformatf("record %0d, accepted %0.3f us after the reset, not received", i,
                                                 (accept_time - force_clear) / 1000.0));
            end
            host.daq_taken = host.daq_received;
            daq_first = host.daq_received;
            $display("INFO  eth_tx reset from %0.3f to %0.3f ns (datagram from %0.3f ns), %0d records received, %0d lost, %0d counted in 0x000606, request released at %0.3f ns",
                     force_set, force_clear, t_frame, got, lost, dropped_after - dropped_before, line_release_time);
        end
    endtask

    // eth_rx held in reset for 3 us while the reply to a 1,024-byte echo
    // leaves and a register write is arriving, with no case running so that
    // the frame on the wire is the reply
    task automatic eth_rx_reset_case;
        /*verilator no_inline_task*/
        reg [31:0] value;
        integer    status, stops, frames_before, crc_before, write_number, first_reply;
        reg        seen, flash_high;
        real       t_reply;
        begin
            phase = "eth_rx reset";
            stops = host.rxc_stops;
            frames_before = frames_seen;
            crc_before = early_crc_errors;

            // The echo answer on the wire is a queued reply
            echo_done = 1'b0;
            echo_size = 1024;
            echo_wait_ns = 40000.0;
            echo_go = 1'b1;
            #(9000.0);
            wait_tx_frame(20000.0, seen);
            if (!seen)
                abort_run("no echo reply on the wire");
            t_reply = $realtime;

            // A register write in progress when the reset starts
            first_reply = host.replies_in;
            {host.request_data[0], host.request_data[1], host.request_data[2], host.request_data[3]} = 32'd5;
            host.post_request(8'h02, 1, 32'h00000300, 4, write_number);
            #(300.0);
            force_hold_ns = 3000.0;
            force_eth_rx = 1'b1;
            #(100.0);
            flash_high = (flash_cs_n === 1'b1);
            check(flash_high, "flash chip select not high in the eth_rx reset");
            while (!echo_done) #(1000.0);
            check(echo_ok, "the echo reply queued before the eth_rx reset was not sent whole");
            host.await_reply(write_number, 8'h02, 32'h00000300, 5000.0, first_reply, status);
            check(status == 256, $sformatf("register write cut by the eth_rx reset: %0s, expected no reply",
                                           access_text(status)));

            // A request whose frame starts in the first cycle after the reset
            host.line_hold = 1'b1;
            line_release_domain = 0;
            line_release_armed = 1'b1;
            force_hold_ns = 3000.0;
            force_eth_rx = 1'b1;
            eth_read(ADDR_ID, value, status);
            check(status == 0 && value == ID_VALUE,
                  $sformatf("request starting in the first cycle after the eth_rx reset: %08h, %0s", value,
                            access_text(status)));

            eth_read(24'h000300, value, status);
            check(status == 0 && value == 32'd2,
                  $sformatf("K reads %0d after the eth_rx reset, the cut write must not execute", value));
            eth_read(24'h000702, value, status);
            check(status == 0 && value == host.board_ip, $sformatf("board address %08h after the eth_rx reset", value));
            eth_read(24'h00070F, value, status);
            check(status == 0 && value[10] == 1'b0, $sformatf("flash state 0x00070F reads %08h after the eth_rx reset",
                                                             value));
            check(host.rxc_stops == stops, "RXC stopped, so the test did not reset eth_rx alone");
            check(frames_seen - frames_before >= 20 && early_crc_errors == crc_before,
                  $sformatf("output link during the eth_rx resets: %0d frames, %0d with a CRC error",
                            frames_seen - frames_before, early_crc_errors - crc_before));
            $display("INFO  eth_rx resets at %0.3f ns (reply on the wire from %0.3f ns) and %0.3f to %0.3f ns, request released at %0.3f ns, %0d output frames meanwhile",
                     t_reply + 300.0, t_reply, force_set, force_clear, line_release_time, frames_seen - frames_before);
        end
    endtask

    // =======================================================================
    // osc domain reset
    // =======================================================================
    // osc is reset only at configuration, so the test forces its reset. The
    // reset drives eth_rst_n low at once and the PHY stops RXC, so no request
    // can reach the osc domain in its reset or in the first cycle after it.
    // The first MDIO request after the port answers again is checked instead.
    task automatic osc_reset_case;
        /*verilator no_inline_task*/
        reg [31:0] value;
        integer    status, stops;
        real       t_low, t_high, limit;
        reg        ok;
        begin
            phase = "osc reset";
            check(PHY_RESET_CYCLES == 32768, $sformatf("built with a PHY reset of %0d cycles, the test needs 32,768",
                                                       PHY_RESET_CYCLES));
            stops = host.rxc_stops;

            // An MDIO read in progress when the reset starts
            eth_write(24'h00070E, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0}, status);
            check(status == 0, $sformatf("MDIO read request before the osc reset: %0s", access_text(status)));
            #(2000.0);
            force_hold_ns = 2000.0;
            force_osc = 1'b1;
            #(1.0);
            t_low = $realtime;
            check(eth_rst_n === 1'b0, "eth_rst_n not low at once in the osc reset");
            #(1000.0);
            check(host.rxc_stops > stops, "the PHY model did not stop RXC in the osc reset");
            while (!(eth_rst_n === 1'b1 || $realtime > t_low + 2.0 * phy_limit_ns())) #(1000.0);
            t_high = $realtime;
            limit = 32768.0 * OSC_NS;
            check(t_high - t_low >= limit,
                  $sformatf("eth_rst_n low for %0.3f ms after the osc reset, at least %0.3f ms expected",
                            (t_high - t_low) / 1.0e6, limit / 1.0e6));
            eth_ready_ns = -1.0;
            wait_ethernet(phy_limit_ns());

            // MDIO left idle by the reset, and the next read served
            eth_read(24'h00070E, value, status);
            check(status == 0 && !value[31], $sformatf("MDIO reads %08h after the osc reset, the cut read left it busy",
                                                       value));
            eth_write(24'h00070E, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0}, status);
            check(status == 0, $sformatf("MDIO read request after the osc reset: %0s", access_text(status)));
            value = 32'h80000000;
            while (value[31] && $realtime < t_high + phy_limit_ns()) begin
                #(5000.0);
                eth_read(24'h00070E, value, status);
            end
            check(!value[31] && value[15:0] == host.phy_register[2],
                  $sformatf("MDIO read of register 2 after the osc reset gives %04h (busy %b), the PHY model holds %04h",
                            value[15:0], value[31], host.phy_register[2]));
            $display("INFO  osc reset from %0.3f to %0.3f ns, eth_rst_n low from %0.3f to %0.3f ms",
                     force_set, force_clear, t_low / 1.0e6, t_high / 1.0e6);
        end
    endtask

    // =======================================================================
    // JTAG domain reset
    // =======================================================================
    // The host drives the TAP pins of the JTAGG model, which the design
    // leaves unconnected. TCK runs at 20 MHz. The pins feed continuous
    // logic, so they are written only inside this process.
    localparam real    TCK_HALF_NS  = 25.0;
    localparam integer JTAG_RESET   = 0;
    localparam integer JTAG_ER1     = 1;
    localparam integer JTAG_SCAN    = 2;
    localparam integer JTAG_CUT     = 3;
    localparam integer JTAG_IDLE    = 4;

    reg        jtag_tck   = 1'b0;
    reg        jtag_tms   = 1'b1;
    reg        jtag_tdi   = 1'b0;
    reg        jtag_busy  = 1'b0;
    reg        jtag_pins  = 1'b0;
    integer    jtag_op    = JTAG_RESET;
    integer    jtag_bits  = 57;
    reg [56:0] jtag_out   = 57'd0;
    reg [56:0] jtag_in    = 57'd0;
    real       jtag_reset_end = -1.0;

    always @(posedge jtag_busy) begin : jtag_host
        integer i, length;
        reg [7:0] instruction;
`ifndef LTF_NETLIST
        if (!jtag_pins) begin
            force dut.jtag.tap.TCK = jtag_tck;
            force dut.jtag.tap.TMS = jtag_tms;
            force dut.jtag.tap.TDI = jtag_tdi;
            jtag_pins = 1'b1;
        end
`endif
        case (jtag_op)
            JTAG_RESET, JTAG_IDLE: begin
                // Five TCK with TMS high reach Test-Logic-Reset from any
                // state, and one with TMS low leaves it for Run-Test/Idle.
                // Idle cycles keep TMS low.
                length = (jtag_op == JTAG_RESET) ? 5 : jtag_bits - 1;
                for (i = 0; i < length + 1; i = i + 1) begin
                    jtag_tms = (jtag_op == JTAG_RESET && i < length);
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b1;
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b0;
                end
                jtag_reset_end = $realtime - TCK_HALF_NS;
            end
            JTAG_ER1: begin
                // Idle, Select-DR, Select-IR, Capture-IR, Shift-IR x 8,
                // Exit1-IR, Update-IR, Idle
                instruction = 8'h32;
                for (i = 0; i < 14; i = i + 1) begin
                    jtag_tms = (i == 0 || i == 1 || i == 11 || i == 12);
                    jtag_tdi = (i >= 4 && i < 12) ? instruction[i - 4] : 1'b0;
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b1;
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b0;
                end
            end
            default: begin
                // Idle, Select-DR, Capture-DR, then the shift. A full scan
                // leaves by Exit1-DR, Update-DR and Idle, and a cut one by
                // five TCK with TMS high after jtag_bits bits.
                length = (jtag_op == JTAG_CUT) ? jtag_bits : 57;
                for (i = 0; i < 3 + length; i = i + 1) begin
                    jtag_tms = (i == 0) || (jtag_op == JTAG_SCAN && i == 2 + length);
                    jtag_tdi = (i >= 3) ? jtag_out[i - 3] : 1'b0;
                    #(TCK_HALF_NS);
`ifndef LTF_NETLIST
                    if (i >= 3)
                        jtag_in[i - 3] = (dut.jtag.tap.TDO === 1'b1);
`endif
                    jtag_tck = 1'b1;
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b0;
                end
                length = (jtag_op == JTAG_CUT) ? 6 : 2;
                for (i = 0; i < length; i = i + 1) begin
                    jtag_tms = (i < length - 1);
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b1;
                    #(TCK_HALF_NS);
                    jtag_tck = 1'b0;
                end
                if (jtag_op == JTAG_CUT)
                    jtag_reset_end = $realtime - TCK_HALF_NS;
            end
        endcase
        jtag_busy = 1'b0;
    end

    task automatic jtag_run(input integer op, input [56:0] data, input integer bits, output [56:0] captured);
        /*verilator no_inline_task*/
        begin
            jtag_op   = op;
            jtag_out  = data;
            jtag_bits = bits;
            jtag_busy = 1'b1;
            wait (!jtag_busy);
            captured = jtag_in;
        end
    endtask

    // Bridge requests, and those made while its core side is in reset
    integer jtag_requests = 0;
    integer jtag_requests_in_reset = 0;

`ifndef LTF_NETLIST
    always @(posedge dut.core_clk)
        if (dut.jtag_req === 1'b1) begin
            jtag_requests = jtag_requests + 1;
            if (dut.jtag.jrstn !== 1'b1 || dut.jtag.tap_rst === 1'b1)
                jtag_requests_in_reset = jtag_requests_in_reset + 1;
        end
`endif


    function automatic [56:0] jtag_word(input reg write, input [23:0] addr, input [31:0] data);
        jtag_word = {write, addr, data};
    endfunction

    // One register access: the request scan, then a scan of a harmless
    // identification read whose capture returns the answer. done crosses
    // into JTCK through three flops, so TCK runs in Run-Test/Idle between.
    task automatic jtag_access(input reg write, input [23:0] addr, input [31:0] data, output [31:0] value,
                               output reg done, output reg error);
        /*verilator no_inline_task*/
        reg [56:0] captured;
        begin
            jtag_run(JTAG_SCAN, jtag_word(write, addr, data), 57, captured);
            #(2000.0);
            jtag_run(JTAG_IDLE, 57'd0, 8, captured);
            jtag_run(JTAG_SCAN, jtag_word(1'b0, ADDR_ID, 32'd0), 57, captured);
            value = captured[31:0];
            error = captured[32];
            done  = captured[33];
            #(2000.0);
        end
    endtask

    // A core reset with an odd number of JTAG requests made since the TAP
    // reset, so the request toggle is set. The bridge must not issue the
    // last request again after the release.
    task automatic jtag_core_reset;
        /*verilator no_inline_task*/
        reg [56:0] captured;
        reg [31:0] value;
        reg        done, error;
        integer    requests, status;
        begin
            phase = "core reset after JTAG accesses";
            jtag_run(JTAG_SCAN, jtag_word(1'b0, ADDR_ID, 32'd0), 57, captured);
            #(2000.0);
            requests = jtag_requests;
            eth_write(24'h000709, 32'd1, status);
            check(status == 0, $sformatf("core reset set: %0s", access_text(status)));
            eth_write(24'h000709, 32'd0, status);
            check(status == 0, $sformatf("core reset cleared: %0s", access_text(status)));
            #(5000.0);
            check(jtag_requests == requests,
                  $sformatf("%0d JTAG bus requests after a core reset with no scan", jtag_requests - requests));
            jtag_access(1'b0, ADDR_ID, 32'd0, value, done, error);
            check(done && !error && value == ID_VALUE,
                  $sformatf("JTAG read of the identification after the core reset: %08h, done %b, error %b",
                            value, done, error));
        end
    endtask

    task automatic jtag_reset_test;
        /*verilator no_inline_task*/
        reg [56:0] captured;
        reg [31:0] value;
        reg        done, error;
        integer    requests, status;
        begin
            phase = "JTAG access";
            jtag_run(JTAG_RESET, 57'd0, 0, captured);
            jtag_run(JTAG_ER1, 57'd0, 0, captured);
            jtag_access(1'b1, 24'h000300, 32'd5, value, done, error);
            check(done && !error, $sformatf("JTAG write of K: done %b, error %b", done, error));
            jtag_access(1'b0, 24'h000300, 32'd0, value, done, error);
            check(done && !error && value == 32'd5, $sformatf("JTAG read of K: %08h, done %b, error %b", value,
                                                              done, error));
            jtag_access(1'b0, ADDR_ID, 32'd0, value, done, error);
            check(done && !error && value == ID_VALUE,
                  $sformatf("JTAG read of the identification: %08h, done %b, error %b", value, done, error));

            // TAP reset in the middle of a scan of a write: nothing issued
            phase = "TAP reset in a scan";
            requests = jtag_requests;
            jtag_run(JTAG_CUT, jtag_word(1'b1, 24'h000300, 32'd7), 30, captured);
            #(2000.0);
            check(jtag_requests == requests,
                  $sformatf("%0d bus requests after a TAP reset in the middle of a scan", jtag_requests - requests));
            `BACKDOOR.bus_read(24'h000300, value, status);
            check(status == 0 && value == 32'd5, $sformatf("K reads %0d after the cut JTAG write of 7", value));

            // TAP reset while a request waits for its answer. Region 0x000700
            // has no core-bus slave, so the request waits out its time-out.
            phase = "TAP reset in an access";
            jtag_run(JTAG_ER1, 57'd0, 0, captured);
            requests = jtag_requests;
            jtag_run(JTAG_SCAN, jtag_word(1'b0, 24'h000700, 32'd0), 57, captured);
            jtag_run(JTAG_RESET, 57'd0, 0, captured);
            #(2000.0);
            check(jtag_requests == requests + 1,
                  $sformatf("%0d bus requests for one scan cut by a TAP reset in its access", jtag_requests - requests));

            // Access in the first TCK cycle after Test-Logic-Reset
            phase = "JTAG access after the reset";
            jtag_run(JTAG_ER1, 57'd0, 0, captured);
            jtag_access(1'b0, ADDR_ID, 32'd0, value, done, error);
            check(done && !error && value == ID_VALUE,
                  $sformatf("JTAG read of the identification in the first cycle after the TAP reset: %08h, done %b, error %b",
                            value, done, error));
            check(jtag_requests_in_reset == 0,
                  $sformatf("%0d bus requests from the JTAG bridge in reset", jtag_requests_in_reset));
            $display("INFO  JTAG: %0d bus requests, TAP reset ended at %0.3f ns", jtag_requests, jtag_reset_end);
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
        integer join_slot, join_target, stop_slot, corrupt_slot;
        integer run_start, run_length, run_tag, next_start, next_length, next_tag;
        real    theta;
        reg [31:0] id_value, crc_before, crc_after;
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
            // Outputs watched from the end of the PHY reset, then the
            // identification read and 20 us more, no traffic checks
            phase = "PHY reset";
            while (!(eth_rst_n === 1'b1 || $realtime >= phy_limit_ns()))
                #(100.0);
            configured = 1'b1;
            out_unknown = 0;
            if (!use_backdoor)
                wait_ethernet(phy_limit_ns());
            phase = "identification";
            reg_read(ADDR_ID, id_value, id_ok);
            check(id_ok && id_value == ID_VALUE, $sformatf("identification reads %08h", id_value));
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
            // Old frames numbered 250 to 5 just before slot 0
            configure();
            wait_joined();
            run_case(0, -1, -1);
            wait_joined();
            run_case(1, -1, 6);

            // Losses that end about one or four turns of the slot number
            // after the frames left in the slot buffer
            derived_mode = 1'b1;
            check_derivation();
            check(chain_a_duplicates(0) == 0, "the case has a chain A duplicate, which the derivation cannot follow");
            for (point = 0; point < 2; point = point + 1) begin
                wait_joined();
                start_case(point + 2, point == 0 ? -1 : 3, -1);
                check_last = MAX_FRAMES - 1;
                clear_removed();
                if (point == 0)
                    lose_link_a(1'b0, 40000.0, 12000.0, 24, join_slot);
                else
                    lose_link_a(1'b1, 200000.0, 0.0, 24, join_slot);
                check_last = loss_last_frame(join_slot);
                loss_case_end(point + 2);
            end
            derived_mode = 1'b0;
            compare_iterations();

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

        end else if (test_name == "link_loss") begin
            // Clock stopped for 40 us, then lanes dead for 200 us with the clock running
            configure();
            wait_joined();
            derived_mode = 1'b1;
            check_derivation();
            check(chain_a_duplicates(0) == 0, "the case has a chain A duplicate, which the derivation cannot follow");
            for (point = 0; point < 2; point = point + 1) begin
                start_case(2 * point, point == 0 ? -1 : 3, -1);
                check_last = MAX_FRAMES - 1;
                clear_removed();
                lose_link_a(point == 1, point == 0 ? 40000.0 : 200000.0, 0.0, 24, join_slot);
                check_last = loss_last_frame(join_slot);
                loss_case_end(2 * point);

                // The case again after the rejoin, with nothing lost
                derived_mode = 1'b0;
                wait_joined();
                run_case(2 * point + 1, 2 * point + 1, -1);
                derived_mode = 1'b1;
            end
            derived_mode = 1'b0;
            compare_iterations();

        end else if (test_name == "relock_mid_event") begin
            // A first loss finds the time from the return to J, the second puts J inside an event
            configure();
            wait_joined();
            derived_mode = 1'b1;
            check_derivation();
            check(chain_a_duplicates(0) == 0, "the case has a chain A duplicate, which the derivation cannot follow");
            find_event_run(30, 5, run_start, run_length, run_tag);
            find_event_run(run_start + run_length, 2, next_start, next_length, next_tag);
            if (run_start < 0 || next_start < 0)
                abort_run("the case has no chain A event over five slots followed by another event");
            join_target = run_start + meta_k + 2;
            drift_rate[0] = 0.0;
            stop_slot = 2;
            for (point = 0; point < 2; point = point + 1) begin
                start_case(point, -1, -1);
                check_last = MAX_FRAMES - 1;
                clear_removed();
                lose_link_a(1'b0, 3000.0, 0.0, stop_slot, join_slot);
                check_last = loss_last_frame(join_slot);
                if (check_last > meta_last + 2 * meta_dec_delay)
                    check_last = meta_last + 2 * meta_dec_delay;
                loss_case_end(point);
                if (point == 0) begin
                    stop_slot = stop_slot + join_target - join_slot;
                    if (stop_slot < 1)
                        abort_run($sformatf("J = %0d after a loss from slot 2, too late for a join at %0d",
                                            join_slot, join_target));
                end
            end
            check_straddling_event(join_slot, run_start, run_length, run_tag, next_start, next_length, next_tag);
            derived_mode = 1'b0;
            compare_iterations();

        end else if (test_name == "dec_miss") begin
            // Missing slots of the case: CRC, type, sector and slot number
            configure();
            wait_joined();
            check(meta_w == 3, $sformatf("the case has W = %0d, the test needs 3", meta_w));
            find_event_run(0, 3, run_start, run_length, run_tag);
            if (run_start < 0)
                abort_run("the case has no chain A event over three slots");
            corrupt_slot = run_start + 1;
            check(crc_failed(0, corrupt_slot),
                  $sformatf("chain A frame %0d, the middle of the event of tag %0d, has a good CRC", corrupt_slot,
                            run_tag));
            read_link_errors(0);

            run_case(0, -1, -1);

            read_link_errors(6);
            for (point = 0; point < 6; point = point + 1)
                check(link_errors[point + 6] - link_errors[point] == errors_sent(point / 3, point % 3),
                      $sformatf("link %s %0s errors rose by %0d, %0d were sent", point < 3 ? "A" : "B",
                                error_name(point % 3), link_errors[point + 6] - link_errors[point],
                                errors_sent(point / 3, point % 3)));
            check_decided_with_loss(run_tag);
            check_window_flags(meta_first, meta_last);

        end else if (test_name == "tc_phase") begin
            // Each sampling point at both ends of the sender launch window
            configure();
            // One decimal digit per tc_phase value, first digit first
            for (point = (tc_phase_list > 9 ? 1 : 0); point >= 0; point = point - 1) begin
                id_value = (tc_phase_list / (point == 1 ? 10 : 1)) % 10;
                reg_write(ADDR_TC_PHASE, id_value, id_ok);
                reg_read(ADDR_TC_PHASE, crc_after, id_ok);
                check(id_ok && crc_after == id_value,
                      $sformatf("tc_phase reads %0d after a write of %0d", crc_after, id_value));
                for (shift = 0; shift < 2; shift = shift + 1) begin
                    tc_delay = (shift == 0) ? 0.5 : 3.0;
                    wait_joined();
                    reg_read(ADDR_RESYNCS, crc_before, id_ok);
                    $display("INFO  tc_phase %0d, trigger-control launch %0.1f ns after the reference edge",
                             id_value, tc_delay);
                    run_case(iteration_count, iteration_count == 0 ? -1 : (3 * iteration_count) % 8, -1);
                    reg_read(ADDR_RESYNCS, crc_after, id_ok);
                    check(crc_after - crc_before == 1,
                          $sformatf("resync count rose by %0d for one resync", crc_after - crc_before));
                end
            end
            compare_iterations();
            reg_read(24'h000306, crc_before, id_ok);
            reg_read(24'h000307, crc_after, id_ok);
            check(crc_before == 0 && crc_after == 0,
                  $sformatf("cmd_unknown %0d and cmd_errors %0d after the resyncs", crc_before, crc_after));

        end else if (test_name == "resync_tie") begin
            // No configuration, the frames are timed only
            if (!use_backdoor)
                wait_ethernet(phy_limit_ns());
            phase = "identification";
            reg_read(ADDR_ID, id_value, id_ok);
            check(id_ok && id_value == ID_VALUE, $sformatf("identification reads %08h", id_value));
            configured = 1'b1;
            out_unknown = 0;
            theta = out_shift * (5.0 / 3.0) / 8.0;
            $display("INFO  output PLL phase moved by %0d eighths of the VCO period, theta %0.3f or %0.3f ns, epsilon %0.3f ns",
                     out_shift, theta, theta + 5.0, spec_epsilon(theta));
            for (point = 0; point < 2; point = point + 1) begin
                reg_write(ADDR_LAUNCH, point, id_ok);
                for (shift = 0; shift < 4; shift = shift + 1)
                    tie_resync(iteration_count, shift, point, theta);
            end
            compare_iterations();

        end else if (test_name == "ci") begin
            // Ethernet load, CRC errors, drift, a link loss and an out reset
            configure();
            wait_joined();
            check_port_basics("before traffic");
            load_running = 1'b1;
            run_case(0, -1, -1);
            load_running = 1'b0;
            check(load_reads > 0, "no register read ran during the case");
            derived_mode = 1'b1;
            check_derivation();
            check(chain_a_duplicates(0) == 0, "the case has a chain A duplicate, which the derivation cannot follow");
            start_case(1, 3, -1);
            check_last = MAX_FRAMES - 1;
            clear_removed();
            lose_link_a(1'b0, 3000.0, 0.0, 24, join_slot);
            check_last = loss_last_frame(join_slot);
            if (check_last > meta_last + 2 * meta_dec_delay)
                check_last = meta_last + 2 * meta_dec_delay;
            loss_case_end(1);
            derived_mode = 1'b0;
            wait_joined();
            out_reset_case(2);
            compare_iterations();
            check_host_counters();

        end else if (test_name == "daq_burst") begin
            configure();
            wait_joined();
            check_records = 1'b0;
            run_case(0, -1, -1);
            #(60000.0);
            check_burst();
            check_host_counters();

        end else if (test_name == "daq_rate") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            check(expected_records >= 10, $sformatf("the case has %0d DAQ records, the test needs 10", expected_records));
            check_daq_rate();
            check_host_counters();

        end else if (test_name == "eth_no_ref") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            no_reference();
            check_host_counters();

        end else if (test_name == "phy_reset") begin
            wait_ethernet(phy_limit_ns());
            phy_reset_sequence();
            check_host_counters();

        end else if (test_name == "reset_core") begin
            configure();
            wait_joined();
            core_reset_case();
            reapply_settings();
            wait_joined();
            run_case(1, 2, -1);
            check_host_counters();

        end else if (test_name == "reset_out") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            wait_joined();
            arm_first_access(DOMAIN_OUT, 24'h000502);
            out_reset_case(1);
            check(first_access_done && first_access_status == 0,
                  $sformatf("access in the first cycle after the out reset: status %0d", first_access_status));
            compare_iterations();

        end else if (test_name == "reset_link_a") begin
            link_reset_test(0);

        end else if (test_name == "reset_link_b") begin
            link_reset_test(1);

        end else if (test_name == "reset_eth_tx") begin
            // The records are checked by the test, because some are lost
            configure();
            wait_joined();
            check_records = 1'b0;
            start_case(0, -1, -1);
            eth_tx_reset_case();
            finish_case(0);
            check_records = 1'b1;
            wait_joined();
            run_case(1, 3, -1);
            compare_iterations();

        end else if (test_name == "reset_eth_rx") begin
            configure();
            wait_joined();
            eth_rx_reset_case();
            run_case(0, -1, -1);
            check_host_counters();

        end else if (test_name == "reset_osc") begin
            // Configured through the backdoor while the first PHY reset runs.
            // The eth_tx reset that follows RXC empties the DAQ FIFO, so no
            // records are compared.
            use_backdoor = 1'b1;
            configure();
            wait_joined();
            wait_ethernet(phy_limit_ns());
            start_case(0, -1, -1);
            wait_until(case_t0 + SLOT_NS * 20);
            osc_reset_case();
            finish_case(0);
            wait_joined();
            check_host_counters();

        end else if (test_name == "reset_jtag") begin
            // Ethernet and JTAG accesses never overlap, because the bus has
            // no arbiter yet
            configure();
            wait_joined();
            jtag_reset_test();
            jtag_core_reset();

        end else if (test_name == "counter_clear") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            counter_clear();

        end else if (test_name == "cuts") begin
            configure();
            wait_joined();
            run_case(0, -1, -1);
            coefficient_while_running();

        end else if (test_name == "run_start") begin
            configure();
            wait_joined();
            run_start_test();

        end else if (test_name == "run_clear") begin
            configure();
            wait_joined();
            run_clear_test();

        end else if (test_name == "settings_mid_run") begin
            configure();
            wait_joined();
            settings_mid_run();

        end else if (test_name == "cuts_mid_run") begin
            configure();
            wait_joined();
            cuts_mid_run();

        end else if (test_name == "dup_count") begin
            configure();
            wait_joined();
            dup_count();

        end else if (test_name == "range_writes") begin
            configure();
            wait_joined();
            range_writes();

        end else if (test_name == "spy") begin
            configure();
            wait_joined();
            spy_input(0);
            spy_input(1);
            spy_output();

        end else if (test_name == "playback") begin
            configure();
            wait_joined();
            playback_input(0);
            reg_write(24'h4F0000, 32'd0, id_ok);
            link_lanes_on[0] = 1'b1;
            wait_joined();
            playback_input(1);

        end else if (test_name == "flash_guard") begin
            flash_guard();
            check_host_counters();

        end else if (test_name == "cover_core") begin
            configure();
            wait_joined();
            cover_core();
            wait_joined();
            run_case(0, -1, -1);
            discard_daq_case(1);
            compare_iterations();

        end else if (test_name == "cover_out_tx") begin
            // Both launch choices at the output PLL phase of the build, as resync_tie
            wait_ethernet(phy_limit_ns());
            phase = "identification";
            reg_read(ADDR_ID, id_value, id_ok);
            check(id_ok && id_value == ID_VALUE, $sformatf("identification reads %08h", id_value));
            configured = 1'b1;
            out_unknown = 0;
            for (point = 0; point < 2; point = point + 1) begin
                reg_write(ADDR_LAUNCH, point, id_ok);
                for (shift = 0; shift < 4; shift = shift + 1)
                    tie_resync(iteration_count, shift, point, 0.0);
            end
            compare_iterations();

        end else if (test_name == "cover_spy_memory") begin
            configure();
            wait_joined();
            cover_spy_memory();

        end else if (test_name == "cover_eth") begin
            cover_eth();
            check_host_counters();

        end else if (test_name == "join_fresh") begin
            join_fresh_test();

        end else if (test_name == "sync_damage") begin
            sync_damage_test();

        end else if (test_name == "error_order") begin
            error_order_test();

        end else if (test_name == "missing_idle") begin
            missing_idle_test();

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


    // =======================================================================
    // Coverage tests
    // =======================================================================
    localparam [23:0] KPHI_BASE_A  = 24'h001000;
    localparam [23:0] KPHI_BASE_B  = 24'h001100;
    localparam [23:0] ROLE_BASE    = 24'h001200;
    localparam [23:0] ADDR_DROPPED = 24'h00070C;

    // kphi read back against settings.txt, and the row-role table read
    task automatic check_tables(output reg [107:0] roles);
        /*verilator no_inline_task*/
        string     line;
        reg [31:0] addr, value, data;
        integer    fd, entries, wrong, row;
        reg        ok;
        begin
            phase = "table read-back";
            entries = 0;
            wrong = 0;
            fd = open_vector("settings.txt");
            if (fd == 0)
                abort_run("settings file missing");
            while (!$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) != 0 && !blank_line(line) && $sscanf(line, "%h %h", addr, value) == 2
                        && addr >= KPHI_BASE_A && addr < KPHI_BASE_B + 24'h60) begin
                    reg_read(addr[23:0], data, ok);
                    if (!ok || data != {{14{value[17]}}, value[17:0]}) begin
                        if (wrong < 4)
                            note_fail($sformatf("kphi %06h reads %08h, %08h was written", addr, data, value));
                        wrong = wrong + 1;
                    end
                    entries = entries + 1;
                end
            end
            $fclose(fd);
            check(entries == 192 && wrong == 0,
                  $sformatf("%0d of %0d kphi words of settings.txt read back wrong, 192 expected", wrong, entries));

            wrong = 0;
            for (row = 0; row < 36; row = row + 1) begin
                reg_read(ROLE_BASE + 16 * (row / 12) + row % 12, data, ok);
                roles[3 * row +: 3] = data[2:0];
                if (!ok || data[31:3] != 0)
                    wrong = wrong + 1;
            end
            check(wrong == 0, $sformatf("%0d of 36 row-role reads failed or set bits above [2:0]", wrong));
        end
    endtask

    // Table and coefficient accesses while run is 1, then writes with run 0
    task automatic cover_core;
        /*verilator no_inline_task*/
        reg [107:0] roles;
        reg [107:0] roles_after;
        reg [31:0] data, kphi, control;
        integer    status, row, changed;
        reg        ok;
        begin
            reg_read(ADDR_CONTROL, control, ok);
            check_tables(roles);
            for (row = 0; row < 3; row = row + 1) begin
                eth_read(24'h4F0000 + 24'h10 * row, data, status);
                check(status == 0 && data == 0,
                      $sformatf("memory control word %06h reads %08h: %0s", 24'h4F0000 + 24'h10 * row, data,
                                access_text(status)));
            end

            phase = "refusals while running";
            eth_write(COEF_BASE_A + 24'd5, 32'h00001234, status);
            check(status == 2, $sformatf("coefficient write while running: %0s", access_text(status)));
            eth_read(COEF_BASE_B, data, status);
            check(status == 1, $sformatf("coefficient read while running: %0s", access_text(status)));
            reg_read(KPHI_BASE_B + 24'd7, kphi, ok);
            eth_write(KPHI_BASE_B + 24'd7, ~kphi, status);
            check(status == 2, $sformatf("kphi write while running: %0s", access_text(status)));
            eth_write(ROLE_BASE + 24'd3, {29'd0, ~roles[9 +: 3]}, status);
            check(status == 2, $sformatf("row-role write while running: %0s", access_text(status)));
            check_tables(roles_after);
            changed = 0;
            for (row = 0; row < 36; row = row + 1)
                if (roles_after[3 * row +: 3] != roles[3 * row +: 3])
                    changed = changed + 1;
            check(changed == 0, $sformatf("%0d row roles changed by refused writes", changed));

            // Each table written with run 0, read back and restored
            phase = "table writes";
            reg_write(ADDR_CONTROL, 32'd0, ok);
            reg_write(KPHI_BASE_B + 24'd7, kphi ^ 32'h0002AAAA, ok);
            reg_read(KPHI_BASE_B + 24'd7, data, ok);
            check(ok && data[17:0] == (kphi[17:0] ^ 18'h2AAAA), $sformatf("kphi B 7 reads %08h after a write", data));
            reg_write(KPHI_BASE_B + 24'd7, kphi, ok);
            for (row = 0; row < 36; row = row + 12) begin
                reg_write(ROLE_BASE + 16 * (row / 12), {29'd0, ~roles[3 * row +: 3]}, ok);
                reg_read(ROLE_BASE + 16 * (row / 12), data, ok);
                check(ok && data == {29'd0, ~roles[3 * row +: 3]},
                      $sformatf("row role %0d reads %08h after a write of %0h", row, data, ~roles[3 * row +: 3]));
                reg_write(ROLE_BASE + 16 * (row / 12), {29'd0, roles[3 * row +: 3]}, ok);
            end
            check_tables(roles_after);
            reg_write(ADDR_CONTROL, control, ok);
        end
    endtask

    // Output memory captured during a case. Its entries hold the 272 frame
    // bits with the CRC field zero.
    task automatic cover_spy_memory;
        /*verilator no_inline_task*/
        reg [31:0]  value;
        reg [287:0] entry, want;
        integer     status, group, i, n, first, compared, bad;
        real        deadline;
        begin
            start_case(0, -1, -1);
            wait_until(case_t0 + SLOT_NS * 2);
            eth_write(24'h4F0020, 32'd2, status);
            check(status == 0, $sformatf("output spy arm: %0s", access_text(status)));

            deadline = $realtime + 600.0 * SLOT_NS;
            value = 32'd0;
            while (!value[0] && $realtime < deadline) begin
                #(10000.0);
                eth_read(24'h4F0021, value, status);
            end
            check(value[0], "output spy capture not done after 600 slots");
            first = value[31:16];

            compared = 0;
            bad = 0;
            for (group = 0; group < 16; group = group + 1) begin
                read_entry_block(24'h420000, 16 * group, status);
                for (i = 0; i < 16; i = i + 1) begin
                    n = first + 16 * group + i;
                    if (n >= meta_first && n <= meta_last) begin
                        entry = block_entry(i);
                        want = frame_payload(want_frame(n));
                        want[15:0] = 16'd0;
                        if (status != 0 || entry != want) begin
                            if (bad < 3)
                                $display("INFO  output spy entry %0d (frame %0d): %072h, expected %072h",
                                         16 * group + i, n, entry, want);
                            bad = bad + 1;
                        end
                        compared = compared + 1;
                    end
                end
            end
            check(compared > 0 && bad == 0,
                  $sformatf("%0d of %0d output spy entries differ from the model's frames, entry 0 at frame %0d",
                            bad, compared, first));
            finish_case(0);
        end
    endtask

    // Records are discarded while the DAQ host address is zero
    task automatic discard_daq_case(input integer iteration);
        /*verilator no_inline_task*/
        reg [31:0] sent_before, sent_after;
        integer    received;
        reg        ok;
        begin
            phase = "DAQ discard";
            reg_write(24'h000706, 32'd0, ok);
            reg_read(24'h00070D, sent_before, ok);
            received = host.daq_received;
            check_records = 1'b0;
            wait_joined();
            run_case(iteration, 1, -1);
            check_records = 1'b1;
            #(20000.0);
            reg_read(24'h00070D, sent_after, ok);
            check(ok && sent_after == sent_before && host.daq_received == received,
                  $sformatf("%0d datagrams counted and %0d received with DAQ host address 0",
                            sent_after - sent_before, host.daq_received - received));
            reg_write(24'h000706, host.host_ip, ok);
        end
    endtask

    // A frame that fails a receive check must be dropped and counted
    task automatic cover_eth;
        /*verilator no_inline_task*/
        reg [31:0] dropped_before, dropped_after, value;
        integer    status, i, silent, first, number, block_number;
        real       saved_wait;
        begin
            wait_ethernet(phy_limit_ns());
            phase = "dropped frames";
            eth_read(ADDR_DROPPED, dropped_before, status);
            check(status == 0, $sformatf("read of 0x00070C: %0s", access_text(status)));
            saved_wait = host.reply_wait_ns;
            host.reply_wait_ns = 20000.0;
            silent = 0;

            // Receive error on every byte, then on two bytes of the body
            host.send_error = 1'b1;
            eth_read(ADDR_ID, value, status);
            host.send_error = 1'b0;
            if (status == 256) silent = silent + 1;
            first = host.replies_in;
            host.post_request(8'h01, 1, {8'd0, ADDR_ID}, 0, number);
            #(200.0);
            host.send_error = 1'b1;
            #(16.0);
            host.send_error = 1'b0;
            host.await_reply(number, 8'h01, {8'd0, ADDR_ID}, 20000.0, first, status);
            if (status == 256) silent = silent + 1;

            // FCS
            host.corrupt_next_fcs = 1'b1;
            eth_read(ADDR_ID, value, status);
            if (status == 256) silent = silent + 1;
            host.reply_wait_ns = saved_wait;

            // A preamble broken by a byte that is neither 0x55 nor 0xD5
            for (i = 0; i < 3; i = i + 1)
                host.line_queue.push_back(9'h155);
            for (i = 0; i < 64; i = i + 1)
                host.line_queue.push_back(9'h1A6);
            for (i = 0; i < 12; i = i + 1)
                host.line_queue.push_back(9'h000);
            host.drain();
            #(1000.0);

            eth_read(ADDR_DROPPED, dropped_after, status);
            check(silent == 3, $sformatf("%0d of 3 requests with a receive error or a bad FCS got no reply", silent));
            check(status == 0 && dropped_after - dropped_before == 4,
                  $sformatf("0x00070C rose by %0d for four bad frames", dropped_after - dropped_before));
            eth_read(ADDR_ID, value, status);
            check(status == 0 && value == ID_VALUE, $sformatf("identification reads %08h after the bad frames", value));

            phase = "refused requests";
            first = host.replies_in;
            host.post_request(8'h03, 256, {8'd0, COEF_BASE_A}, 0, block_number);
            host.post_request(8'h01, 1, {8'd0, ADDR_ID}, 0, number);
            host.await_reply(number, 8'h01, {8'd0, ADDR_ID}, 100000.0, first, status);
            check(status == 5, $sformatf("register read during a block read: %0s, expected %0s", access_text(status),
                                         access_text(5)));
            host.await_reply(block_number, 8'h03, {8'd0, COEF_BASE_A}, 100000.0, first, status);
            check(status == 0, $sformatf("block read of 256 words: %0s", access_text(status)));
            host.transact(8'h7F, 1, {8'd0, ADDR_ID}, 0, host.reply_wait_ns, status);
            check(status == 6, $sformatf("request with opcode 0x7F: %0s, expected %0s", access_text(status),
                                         access_text(6)));
            host.flash_mark_good(32'd0, 32'd0, 5000000.0, status);
            check(status == 6, $sformatf("mark good of length 0: %0s, expected %0s", access_text(status),
                                         access_text(6)));

            // A sector erase runs for 100 us in the flash model
            host.flash_erase(32'h000000, status);
            check(status == 0, $sformatf("erase of field sector 0: %0s", access_text(status)));
            eth_write(24'h000709, 32'h10, status);
            check(status == 5, $sformatf("PHY reset request during an erase: %0s, expected %0s", access_text(status),
                                         access_text(5)));
            host.flash_read(32'h000000, 16, status);
            check(status == 5, $sformatf("flash read during an erase: %0s, expected %0s", access_text(status),
                                         access_text(5)));
            flash_wait(2000000.0);
            host.flash_read(32'h000000, 16, status);
            check(status == 0, $sformatf("flash read after the erase: %0s", access_text(status)));
        end
    endtask

`include "control_tests.svh"

endmodule

`default_nettype wire
