// ===========================================================================
// control_tests.svh  Run start, mid-run settings and register range tests
// ===========================================================================

    localparam [23:0]  ADDR_STATUS     = 24'h000004;
    localparam [23:0]  ADDR_CLEAR      = 24'h000003;
    localparam [23:0]  ADDR_SCORE_DOF4 = 24'h000400;
    localparam [23:0]  ADDR_DUPLICATES = 24'h000407;

    // =======================================================================
    // Run start
    // =======================================================================
    function automatic [287:0] idle_output_payload(input integer n);
        reg [287:0] payload;
        begin
            payload = 288'd0;
            payload[287:280] = n[7:0];
            payload[279:272] = 8'h40;
            payload[15:0] = crc16(payload[287:16]);
            idle_output_payload = payload;
        end
    endfunction

    // Run set ten slots after a resync made with run clear. Every frame of
    // that grid must stay idle, and data frames start at the next resync.
    task automatic run_start_test;
        /*verilator no_inline_task*/
        reg [31:0] value;
        reg        ok;
        integer    n, sent_frame, run_frame, bad;
        reg [287:0] want;
        begin
            reg_write(ADDR_CONTROL, 32'd0, ok);
            start_case(0, -1, -1);

            // No accepts on this grid, so no record is asked of a core that
            // is not running
            accept_next = accept_count;

            wait_on_time(case_t0 + SLOT_NS * 10, "run write");
            phase = "run set";
            sent_frame = real_floor(($realtime - case_t0) / SLOT_NS);
            reg_write(ADDR_CONTROL, 32'd1, ok);
            run_frame = real_floor(($realtime - case_t0) / SLOT_NS) + 1;
            reg_read(ADDR_CONTROL, value, ok);
            check(ok && value[0], $sformatf("control reads %08h after run was set", value));
            reg_read(ADDR_STATUS, value, ok);
            check(ok && !value[0], $sformatf("status reads %08h after run was set with no resync, running must be 0",
                                             value));
            check(run_frame + 20 <= check_last,
                  $sformatf("run set before frame %0d, too late for 20 checked frames after it", run_frame));
            $display("INFO  run written between output frames %0d and %0d of a grid started with run clear",
                     sent_frame, run_frame);

            // Every frame idle up to the end of the grid
            wait_until(case_t0 + OUT_FIRST_NS + SLOT_NS * (check_last + 1) + 4.0 * BIT_NS);
            phase = "evaluation";
            bad = 0;
            for (n = meta_first; n <= check_last; n = n + 1) begin
                want = idle_output_payload(n);
                if (!rx_seen[n]) begin
                    note_fail($sformatf("output frame %0d of the grid started with run clear not received", n));
                end else if (rx_frame[n] !== frame_lanes(want, OUTPUT_SYNC)) begin
                    note_fail($sformatf("output frame %0d is not an idle frame, %0s the write of run", n,
                                        n < sent_frame ? "before" : (n < run_frame ? "during" : "after")));
                    if (bad < detail_limit)
                        report_mismatch(n, rx_frame[n], frame_lanes(want, OUTPUT_SYNC));
                    bad = bad + 1;
                end else begin
                    note_pass();
                end
            end
            $display("INFO  %0d of %0d frames not idle on the grid started with run clear", bad,
                     check_last - meta_first + 1);
            reg_read(ADDR_STATUS, value, ok);
            check(ok && !value[0], $sformatf("status reads %08h at the end of the grid, running must be 0", value));
            case_armed = 1'b0;
            iteration_count = 1;

            // Data frames from frame 0 of the next grid
            wait_joined();
            run_case(1, 3, -1);
            reg_read(ADDR_STATUS, value, ok);
            check(ok && value[0], $sformatf("status reads %08h after the resync, running must be 1", value));
        end
    endtask

    // =======================================================================
    // Score writes in mid-run
    // =======================================================================
    // The dof-4 offset alternates between 0 and 3000 (a = 6). The model's
    // frames under offset 3000 come from expected_alt.txt.
    localparam integer SCORE_WRITES  = 40;
    localparam integer SCORE_FIRST   = 20;
    localparam integer SCORE_SPACING = 10;
    localparam [31:0]  SCORE_LOW     = 32'h00000006;
    localparam [31:0]  SCORE_HIGH    = 32'h0BB80006;
    localparam real    SLOT_GUARD_NS = 2.5;

    reg [319:0] alt_frame [0:MAX_FRAMES-1];
    integer     switch_first [0:SCORE_WRITES-1];
    integer     switch_last  [0:SCORE_WRITES-1];

    reg [319:0] dup_frame [0:MAX_FRAMES-1];

    // The model's frames under another setting, into alt_frame or dup_frame
    task automatic load_other_frames(input string name, input reg to_dup);
        /*verilator no_inline_task*/
        integer fd, index, rows;
        string  line;
        reg [79:0] w0, w1, w2, w3;
        begin
            rows = 0;
            fd = open_vector(name);
            if (fd == 0)
                abort_run($sformatf("%0s is needed by this test", name));
            while (!$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                    if ($sscanf(line, "%d %h %h %h %h", index, w0, w1, w2, w3) != 5 || index != rows ||
                        rows >= MAX_FRAMES)
                        abort_run($sformatf("%0s: unparsed or out-of-order line %0d", name, rows));
                    if (to_dup) dup_frame[rows] = {w0, w1, w2, w3};
                    else        alt_frame[rows] = {w0, w1, w2, w3};
                    rows = rows + 1;
                end
            end
            $fclose(fd);
            if (rows <= meta_last)
                abort_run($sformatf("%0s ends at frame %0d, before last_checked_frame %0d", name, rows - 1,
                                    meta_last));
        end
    endtask

    task automatic load_alt_frames;
        /*verilator no_inline_task*/
        load_other_frames("expected_alt.txt", 1'b0);
    endtask

    // A write made in core slot s is in force from slot s + 1. The selector
    // of read slot r runs in slot r + 2, so read slot s - 1 is the first
    // one scored with it. The slot of the write is bounded by the request
    // and the answer of the backdoor.
    task automatic score_writes;
        /*verilator no_inline_task*/
        integer    i, status;
        reg [31:0] value;
        real       t, t_request;
        begin
            for (i = 0; i < SCORE_WRITES; i = i + 1) begin
                t = case_t0 + SLOT_NS * (SCORE_FIRST + SCORE_SPACING * i) + CORE_NS * ((7 * i) % 24 + 0.5);
                wait_on_time(t, $sformatf("score write %0d", i));
                t_request = $realtime;
                value = (i % 2 == 0) ? SCORE_HIGH : SCORE_LOW;
                bus_access(1'b1, ROUTE_CORE, ADDR_SCORE_DOF4, value, status);
                check(status == 0, $sformatf("backdoor write %0d of the dof-4 score: %0s", i,
                                             status == 1 ? "bus error" : "no answer"));
                switch_first[i] = real_floor((t_request - case_t0 - SLOT_GUARD_NS) / SLOT_NS) - 1;
                switch_last[i]  = real_floor(($realtime - case_t0 + SLOT_GUARD_NS) / SLOT_NS) - 1;
            end
        end
    endtask

    function automatic string offset_text(input reg high);
        offset_text = high ? "offset 3000" : "offset 0";
    endfunction

    task automatic check_score_frames;
        /*verilator no_inline_task*/
        integer     n, r, chain, i, sure, maybe, details;
        integer     tracks_low, tracks_high, tracks_same, tracks_neither;
        reg [287:0] got, low, high;
        reg [95:0]  word, low_word, high_word;
        reg         is_low, is_high, ambiguous, want_high, seen_high [0:1], informative [0:1];
        begin
            phase = "evaluation";
            details = 0;
            tracks_low = 0;  tracks_high = 0;  tracks_same = 0;  tracks_neither = 0;
            for (n = meta_first; n <= check_last; n = n + 1) begin
                if (!rx_seen[n]) begin
                    note_fail($sformatf("output frame %0d not received", n));
                end else begin
                    got  = frame_payload(rx_frame[n]);
                    low  = frame_payload(expected_frame[n]);
                    high = frame_payload(alt_frame[n]);
                    check(rx_crc[n] && frame_sync(rx_frame[n]) == OUTPUT_SYNC && got[287:208] === low[287:208],
                          $sformatf("output frame %0d: CRC, sync, slot, status or decisions differ from the model", n));

                    // Writes whose switch slot is known, or possibly reached
                    r = n - 4;
                    sure = 0;
                    maybe = 0;
                    for (i = 0; i < SCORE_WRITES; i = i + 1) begin
                        if (switch_last[i] <= r)  sure = sure + 1;
                        if (switch_first[i] <= r) maybe = maybe + 1;
                    end
                    ambiguous = (sure != maybe);
                    want_high = (sure % 2 == 1);

                    for (chain = 0; chain < 2; chain = chain + 1) begin
                        word      = (chain == 0) ? got[207:112]  : got[111:16];
                        low_word  = (chain == 0) ? low[207:112]  : low[111:16];
                        high_word = (chain == 0) ? high[207:112] : high[111:16];
                        is_low  = (word === low_word);
                        is_high = (word === high_word);
                        informative[chain] = 1'b0;
                        seen_high[chain] = is_high;
                        if (!is_low && !is_high) begin
                            tracks_neither = tracks_neither + 1;
                            note_fail($sformatf("read slot %0d chain %s: pattern %0d, offset 0 selects %0d and offset 3000 selects %0d",
                                                r, chain == 0 ? "A" : "B", word[92:88], low_word[92:88],
                                                high_word[92:88]));
                            if (details < detail_limit)
                                report_mismatch(n, rx_frame[n], expected_frame[n]);
                            details = details + 1;
                        end else if (is_low && is_high) begin
                            tracks_same = tracks_same + 1;
                        end else begin
                            informative[chain] = 1'b1;
                            if (is_high) tracks_high = tracks_high + 1;
                            else         tracks_low  = tracks_low + 1;
                            if (!ambiguous)
                                check(is_high == want_high,
                                      $sformatf("read slot %0d chain %s: scored with %0s while %0s is in force",
                                                r, chain == 0 ? "A" : "B", offset_text(is_high),
                                                offset_text(want_high)));
                        end
                    end
                    if (ambiguous && informative[0] && informative[1])
                        check(seen_high[0] == seen_high[1],
                              $sformatf("read slot %0d: chain A scored with %0s and chain B with %0s",
                                        r, offset_text(seen_high[0]), offset_text(seen_high[1])));
                end
            end
            $display("INFO  tracks scored with offset 0: %0d, with offset 3000: %0d, equal under both: %0d, under neither: %0d",
                     tracks_low, tracks_high, tracks_same, tracks_neither);
            check(tracks_low >= 100 && tracks_high >= 100,
                  $sformatf("only %0d and %0d tracks tell the two offsets apart", tracks_low, tracks_high));
        end
    endtask

    task automatic settings_mid_run;
        /*verilator no_inline_task*/
        reg [31:0] value;
        reg        ok;
        begin
            load_alt_frames();
            start_case(0, -1, -1);
            score_writes();
            wait_until(case_t0 + OUT_FIRST_NS + SLOT_NS * (check_last + 1) + 4.0 * BIT_NS);
            check_score_frames();
            case_armed = 1'b0;
            iteration_count = 1;
            reg_read(ADDR_SCORE_DOF4, value, ok);
            check(ok && value == SCORE_LOW, $sformatf("dof-4 score reads %08h after the last write", value));
        end
    endtask

    // =======================================================================
    // Cut and dup_shared writes in mid-run
    // =======================================================================
    // Cut 7 invpt_max and dup_shared each alternate between the values of
    // alternate.txt, a write every six slots. The model's frames under the
    // second cut value are in expected_alt.txt and under the second
    // dup_shared value in expected_dup.txt.
    localparam integer MID_WRITES  = 40;
    localparam integer MID_FIRST   = 20;
    localparam integer MID_SPACING = 6;
    localparam integer DUP_LAG     = 3;

    reg [23:0] mid_addr  [0:1];
    reg [31:0] mid_value [0:1][0:1];
    integer    mid_first [0:1][0:MID_WRITES-1];
    integer    mid_last  [0:1][0:MID_WRITES-1];

    task automatic load_alternates;
        /*verilator no_inline_task*/
        integer fd, kind, fields;
        string  line;
        reg [23:0] address;
        reg [31:0] first, second;
        begin
            kind = 0;
            fd = open_vector("alternate.txt");
            if (fd == 0)
                abort_run("alternate.txt is needed by this test");
            while (!$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) != 0 && !blank_line(line)) begin
                    fields = $sscanf(line, "%h %h %h", address, first, second);
                    if (fields != 3 || kind > 1)
                        abort_run($sformatf("alternate.txt: unparsed line %0d", kind));
                    mid_addr[kind]     = address;
                    mid_value[kind][0] = first;
                    mid_value[kind][1] = second;
                    kind = kind + 1;
                end
            end
            $fclose(fd);
            if (kind != 2)
                abort_run("alternate.txt must hold the cut line and the dup_shared line");
        end
    endtask

    // A cut written in core slot s is in force from slot s + 1, which
    // builds frame s + 2. dup_shared from slot s + 1 first judges read slot
    // s - 1, whose track leaves in frame s + 3. The write slot is bounded by
    // the request and the answer of the backdoor.
    task automatic mid_run_write(input integer kind, input integer i, input integer slot, input integer cycle);
        /*verilator no_inline_task*/
        integer    status, lead;
        real       t_request;
        begin
            wait_on_time(case_t0 + SLOT_NS * slot + CORE_NS * (cycle + 0.5),
                         $sformatf("%0s write %0d", kind == 0 ? "cut" : "dup_shared", i));
            t_request = $realtime;
            bus_access(1'b1, ROUTE_CORE, mid_addr[kind], mid_value[kind][(i + 1) % 2], status);
            check(status == 0, $sformatf("backdoor write %0d of %06h: %0s", i, mid_addr[kind],
                                         status == 1 ? "bus error" : "no answer"));
            lead = (kind == 0) ? 2 : 3;
            mid_first[kind][i] = real_floor((t_request - case_t0 - SLOT_GUARD_NS) / SLOT_NS) + lead;
            mid_last[kind][i]  = real_floor(($realtime - case_t0 + SLOT_GUARD_NS) / SLOT_NS) + lead;
        end
    endtask

    // Write cycles come from a fixed linear congruential sequence
    task automatic mid_run_writes;
        /*verilator no_inline_task*/
        integer   i, kind;
        reg [31:0] draw;
        begin
            draw = 32'h2545F491;
            for (i = 0; i < MID_WRITES; i = i + 1)
                for (kind = 0; kind < 2; kind = kind + 1) begin
                    draw = draw * 32'd1664525 + 32'd1013904223;
                    mid_run_write(kind, i, MID_FIRST + MID_SPACING * i + DUP_LAG * kind, draw[31:16] % 24);
                end
        end
    endtask

    // Frame n under the second value: 1 or 0 when known, 2 when the write
    // that decides it could fall on either side of its slot boundary
    function automatic integer second_value(input integer kind, input integer n);
        integer i, sure, maybe;
        begin
            sure = 0;
            maybe = 0;
            for (i = 0; i < MID_WRITES; i = i + 1) begin
                if (mid_last[kind][i] <= n)  sure = sure + 1;
                if (mid_first[kind][i] <= n) maybe = maybe + 1;
            end
            second_value = (sure != maybe) ? 2 : sure % 2;
        end
    endfunction

    task automatic check_mid_run_frames;
        /*verilator no_inline_task*/
        integer     n, kind, want, details;
        integer     seen [0:1][0:1];
        integer     same [0:1];
        reg [287:0] got, first, cut_second, dup_second;
        reg [95:0]  field_got, field_first, field_second;
        reg         is_first, is_second;
        string      name;
        begin
            phase = "evaluation";
            details = 0;
            for (kind = 0; kind < 2; kind = kind + 1) begin
                seen[kind][0] = 0;
                seen[kind][1] = 0;
                same[kind] = 0;
            end
            for (n = meta_first; n <= check_last; n = n + 1) begin
                if (!rx_seen[n]) begin
                    note_fail($sformatf("output frame %0d not received", n));
                end else begin
                    got        = frame_payload(rx_frame[n]);
                    first      = frame_payload(expected_frame[n]);
                    cut_second = frame_payload(alt_frame[n]);
                    dup_second = frame_payload(dup_frame[n]);
                    check(rx_crc[n] && frame_sync(rx_frame[n]) == OUTPUT_SYNC && got[287:272] === first[287:272]
                          && got[111:16] === first[111:16],
                          $sformatf("output frame %0d: CRC, sync, slot, status or chain B track differ from the model",
                                    n));

                    // Decision bits, then the chain A track
                    for (kind = 0; kind < 2; kind = kind + 1) begin
                        name = (kind == 0) ? "decision bits" : "chain A track";
                        field_got    = (kind == 0) ? {32'd0, got[271:208]}        : got[207:112];
                        field_first  = (kind == 0) ? {32'd0, first[271:208]}      : first[207:112];
                        field_second = (kind == 0) ? {32'd0, cut_second[271:208]} : dup_second[207:112];
                        is_first  = (field_got === field_first);
                        is_second = (field_got === field_second);
                        want = second_value(kind, n);
                        if (!is_first && !is_second) begin
                            note_fail($sformatf("output frame %0d: %0s equal the model under neither %06h value",
                                                n, name, mid_addr[kind]));
                            if (details < detail_limit)
                                report_mismatch(n, rx_frame[n], expected_frame[n]);
                            details = details + 1;
                        end else if (is_first && is_second) begin
                            same[kind] = same[kind] + 1;
                        end else begin
                            seen[kind][is_second] = seen[kind][is_second] + 1;
                            if (want != 2)
                                check(is_second == want[0],
                                      $sformatf("output frame %0d: %0s under %06h = %08h while %08h is in force",
                                                n, name, mid_addr[kind], mid_value[kind][is_second],
                                                mid_value[kind][want[0]]));
                        end
                    end
                end
            end
            for (kind = 0; kind < 2; kind = kind + 1) begin
                $display("INFO  %06h: frames under %08h %0d, under %08h %0d, equal under both %0d",
                         mid_addr[kind], mid_value[kind][0], seen[kind][0], mid_value[kind][1], seen[kind][1],
                         same[kind]);
                check(seen[kind][0] >= 20 && seen[kind][1] >= 20,
                      $sformatf("only %0d and %0d frames tell the two values of %06h apart", seen[kind][0],
                                seen[kind][1], mid_addr[kind]));
            end
        end
    endtask

    task automatic cuts_mid_run;
        /*verilator no_inline_task*/
        reg [31:0] value;
        reg        ok;
        integer    kind;
        begin
            load_alternates();
            load_other_frames("expected_alt.txt", 1'b0);
            load_other_frames("expected_dup.txt", 1'b1);
            start_case(0, -1, -1);
            mid_run_writes();
            wait_until(case_t0 + OUT_FIRST_NS + SLOT_NS * (check_last + 1) + 4.0 * BIT_NS);
            check_mid_run_frames();
            case_armed = 1'b0;
            iteration_count = 1;
            for (kind = 0; kind < 2; kind = kind + 1) begin
                reg_read(mid_addr[kind], value, ok);
                check(ok && value == mid_value[kind][0],
                      $sformatf("%06h reads %08h after the last write", mid_addr[kind], value));
            end
        end
    endtask

    // =======================================================================
    // Run cleared in mid-run
    // =======================================================================
    // Run is cleared through the backdoor at 48 points spread evenly over
    // core slot CLEAR_SLOT, a quarter step off the core edges, and at one
    // more point a whole slot after the first. Each point has its own grid,
    // started by a resync with run set.
    localparam integer CLEAR_POINTS = 48;
    localparam integer CLEAR_SLOT   = 20;

    integer clear_low   [0:CLEAR_POINTS];
    integer clear_high  [0:CLEAR_POINTS];
    integer clear_data  [0:CLEAR_POINTS];
    real    clear_request [0:CLEAR_POINTS];
    real    clear_answer  [0:CLEAR_POINTS];

    function automatic real clear_position(input integer point);
        clear_position = SLOT_NS * (point + 0.25) / CLEAR_POINTS;
    endfunction

    // What makes a frame neither the model's data frame nor an idle frame
    function automatic string clear_fault(input integer n, input [319:0] frame, input [287:0] model);
        reg [287:0] got;
        string      text;
        begin
            got = frame_payload(frame);
            if (frame_sync(frame) !== OUTPUT_SYNC || crc16(got[287:16]) !== got[15:0])
                text = "sync word or CRC wrong";
            else if (got[279:278] == 2'b01) begin
                text = $sformatf("idle status %02h", got[279:272]);
                if (got[271:208] != 64'd0)
                    text = {text, $sformatf(" with decision bits %016h", got[271:208])};
                if (got[207:16] != 192'd0)
                    text = {text, " with track words"};
                else
                    text = {text, ", both track words zero"};
                if (got[287:280] != n[7:0] || got[277:272] != 6'd0)
                    text = {text, $sformatf(", slot %02h", got[287:280])};
            end else if (got[279:278] == 2'b00) begin
                text = "data frame unlike the model in";
                if (got[287:280] !== model[287:280]) text = {text, " slot"};
                if (got[279:272] !== model[279:272]) text = {text, " status"};
                if (got[271:208] !== model[271:208]) text = {text, " decisions"};
                if (got[207:112] !== model[207:112]) text = {text, " track A"};
                if (got[111:16]  !== model[111:16])  text = {text, " track B"};
            end else
                text = $sformatf("reserved frame type in status %02h", got[279:272]);
            clear_fault = text;
        end
    endfunction

    // Frames are data frames up to k and idle from k + 1 to check_last
    task automatic check_clear_frames(input integer point, output integer last_data);
        /*verilator no_inline_task*/
        integer     n, first_idle, details;
        reg [319:0] idle;
        reg [287:0] got;
        reg         is_data, is_idle;
        string      where;
        begin
            phase = "evaluation";
            where = $sformatf("run clear %0.3f ns into slot %0d", clear_position(point), CLEAR_SLOT);
            last_data = meta_first - 1;
            first_idle = -1;
            details = 0;
            for (n = meta_first; n <= check_last; n = n + 1) begin
                idle = frame_lanes(idle_output_payload(n), OUTPUT_SYNC);
                is_data = rx_seen[n] && rx_frame[n] === expected_frame[n];
                is_idle = rx_seen[n] && rx_frame[n] === idle;
                if (!rx_seen[n]) begin
                    note_fail($sformatf("%0s: output frame %0d not received", where, n));
                end else if (!is_data && !is_idle) begin
                    note_fail($sformatf("%0s: output frame %0d is neither the model's data frame nor an idle frame, %0s",
                                        where, n, clear_fault(n, rx_frame[n], frame_payload(expected_frame[n]))));
                    got = frame_payload(rx_frame[n]);
                    if (details < detail_limit)
                        report_mismatch(n, rx_frame[n], got[279:278] == 2'b01 ? idle : expected_frame[n]);
                    details = details + 1;
                end else if (is_data && first_idle >= 0) begin
                    note_fail($sformatf("%0s: output frame %0d is a data frame after idle frame %0d", where, n,
                                        first_idle));
                end else begin
                    note_pass();
                end
                if (first_idle < 0 && !is_data)
                    first_idle = n;
                if (first_idle < 0)
                    last_data = n;
            end
        end
    endtask

    task automatic run_clear_point(input integer point);
        /*verilator no_inline_task*/
        integer    status;
        reg [31:0] value;
        reg        ok;
        real       t;
        begin
            // Run set while the grid of the previous point is idle
            reg_write(ADDR_CONTROL, 32'd1, ok);
            wait_joined();
            start_case(point, point == 0 ? -1 : 0, -1);

            t = case_t0 + SLOT_NS * CLEAR_SLOT + clear_position(point);
            wait_on_time(t, $sformatf("run clear %0d", point));
            phase = "run clear";
            clear_request[point] = $realtime - case_t0;
            value = 32'd0;
            bus_access(1'b1, ROUTE_CORE, ADDR_CONTROL, value, status);
            check(status == 0, $sformatf("backdoor write of run clear %0d: %0s", point,
                                         status == 1 ? "bus error" : "no answer"));
            clear_answer[point] = $realtime - case_t0;

            // Frame N is built in slot N - 1, so a clear in force from slot s
            // leaves frames up to s as data frames and frame s + 2 idle. The
            // clear lands between the request and the answer, and the running
            // flop may follow the answer by one core cycle.
            clear_low[point] = real_floor((clear_request[point] - SLOT_GUARD_NS) / SLOT_NS);
            clear_high[point] = real_floor((clear_answer[point] + CORE_NS) / SLOT_NS) + 1;

            wait_until(case_t0 + OUT_FIRST_NS + SLOT_NS * (check_last + 1) + 4.0 * BIT_NS);
            check_clear_frames(point, clear_data[point]);
            case_armed = 1'b0;
            iteration_count = point + 1;

            check(clear_data[point] >= clear_low[point] && clear_data[point] <= clear_high[point],
                  $sformatf("run clear %0.3f ns into slot %0d (request %0.3f ns, answer %0.3f ns): last data frame %0d, expected %0d to %0d",
                            clear_position(point), CLEAR_SLOT, clear_request[point], clear_answer[point],
                            clear_data[point], clear_low[point], clear_high[point]));
            $display("INFO  run clear %2d at %7.3f ns into slot %0d, request %0.3f ns, answer %0.3f ns: last data frame %0d",
                     point, clear_position(point), CLEAR_SLOT, clear_request[point], clear_answer[point],
                     clear_data[point]);

            reg_read(ADDR_STATUS, value, ok);
            check(ok && !value[0], $sformatf("status reads %08h after run clear %0d, running must be 0", value, point));
        end
    endtask

    // The last data frame over the write position must be non-decreasing
    // and step once, by one frame, between a point and the same point a
    // slot later
    task automatic run_clear_test;
        /*verilator no_inline_task*/
        integer point, steps, step_point;
        begin
            accept_next = accept_count;
            for (point = 0; point <= CLEAR_POINTS; point = point + 1)
                run_clear_point(point);

            phase = "run clear steps";
            steps = 0;
            step_point = -1;
            for (point = 1; point <= CLEAR_POINTS; point = point + 1) begin
                check(clear_data[point] >= clear_data[point - 1],
                      $sformatf("last data frame %0d for a clear %0.3f ns into slot %0d, %0d for a clear at %0.3f ns",
                                clear_data[point], clear_position(point), CLEAR_SLOT, clear_data[point - 1],
                                clear_position(point - 1)));
                if (clear_data[point] != clear_data[point - 1]) begin
                    steps = steps + 1;
                    step_point = point;
                end
            end
            check(steps == 1 && clear_data[CLEAR_POINTS] == clear_data[0] + 1,
                  $sformatf("last data frame changes %0d times over one slot of write positions, from %0d to %0d",
                            steps, clear_data[0], clear_data[CLEAR_POINTS]));
            if (step_point > 0)
                $display("INFO  last data frame steps from %0d to %0d between clears %0.3f and %0.3f ns into slot %0d",
                         clear_data[step_point - 1], clear_data[step_point], clear_position(step_point - 1),
                         clear_position(step_point), CLEAR_SLOT);
        end
    endtask

    // =======================================================================
    // Duplicate counter
    // =======================================================================
    // A present read slot whose candidate left no track word is a duplicate
    function automatic integer model_duplicates;
        integer     n, chain, found;
        reg [287:0] model, sent;
        reg         missing, valid;
        begin
            found = 0;
            for (n = 4; n <= meta_last; n = n + 1) begin
                model = frame_payload(expected_frame[n]);
                for (chain = 0; chain < 2; chain = chain + 1) begin
                    sent    = sent_payload(chain, n - 4 - meta_k);
                    missing = (chain == 0) ? model[277] : model[276];
                    valid   = (chain == 0) ? model[207] : model[111];
                    if (!missing && !valid && sent[279:272] == 8'h01)
                        found = found + 1;
                end
            end
            model_duplicates = found;
        end
    endfunction

    task automatic read_duplicates(input integer want, input string when);
        /*verilator no_inline_task*/
        reg [31:0] value;
        reg        ok;
        begin
            reg_read(ADDR_DUPLICATES, value, ok);
            check(ok && value == want, $sformatf("duplicate counter reads %0d %0s, expected %0d", value, when, want));
        end
    endtask

    task automatic dup_count;
        /*verilator no_inline_task*/
        integer want;
        real    t_set, t_clear;
        reg     ok;
        begin
            want = model_duplicates();
            check(want > 0, "the case has no duplicate track");
            $display("INFO  %0d duplicate tracks in the model's frames", want);
            read_duplicates(0, "before the first case");

            run_case(0, -1, -1);
            read_duplicates(want, "after the case");
            reg_write(ADDR_CLEAR, 32'd1, ok);
            read_duplicates(0, "after the counter clear");

            wait_joined();
            run_case(1, 3, -1);
            read_duplicates(want, "after the case run again");
            pulse_reset(0, 2000.0, t_set, t_clear);
            #(2000.0);
            read_duplicates(0, "after a core reset");
        end
    endtask

    // =======================================================================
    // Out-of-range writes
    // =======================================================================
    // Each write is acknowledged and leaves the register as it read before
    // the first write
    localparam integer RANGE_WRITES = 10;

    reg [23:0] range_addr  [0:RANGE_WRITES-1];
    reg [31:0] range_value [0:RANGE_WRITES-1];
    reg [31:0] range_kept  [0:RANGE_WRITES-1];

    task automatic range_writes;
        /*verilator no_inline_task*/
        integer    i;
        reg [31:0] value;
        reg        ok;
        begin
            range_addr[0] = 24'h000301;  range_value[0] = 18;
            range_addr[1] = 24'h000301;  range_value[1] = 23;
            range_addr[2] = 24'h000301;  range_value[2] = 31;
            range_addr[3] = 24'h000301;  range_value[3] = 20;
            range_addr[4] = 24'h000300;  range_value[4] = 0;
            range_addr[5] = 24'h000303;  range_value[5] = 0;
            range_addr[6] = 24'h000303;  range_value[6] = 9;
            range_addr[7] = 24'h000303;  range_value[7] = 15;
            range_addr[8] = 24'h000309;  range_value[8] = 3;
            range_addr[9] = 24'h000403;  range_value[9] = 7;

            phase = "range writes";
            for (i = 0; i < RANGE_WRITES; i = i + 1)
                reg_read(range_addr[i], range_kept[i], ok);
            for (i = 0; i < RANGE_WRITES; i = i + 1) begin
                reg_write(range_addr[i], range_value[i], ok);
                reg_read(range_addr[i], value, ok);
                check(ok && value == range_kept[i],
                      $sformatf("register %06h reads %0d after a write of %0d, expected %0d", range_addr[i],
                                value, range_value[i], range_kept[i]));
            end

            // The datapath with the registers as they were
            run_case(0, -1, -1);
            for (i = 0; i < RANGE_WRITES; i = i + 1) begin
                reg_read(range_addr[i], value, ok);
                check(ok && value == range_kept[i],
                      $sformatf("register %06h reads %0d after the case, expected %0d", range_addr[i], value,
                                range_kept[i]));
            end
        end
    endtask
