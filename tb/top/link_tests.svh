// ===========================================================================
// link_tests.svh  Join, sync, error-order and missing-counter tests
// ===========================================================================

    // =======================================================================
    // Sender alterations
    // =======================================================================
    // Frames alter_first to alter_last of the case grid carry their slot
    // number plus alter_number, and the type and sector given where those
    // are not negative. The CRC is formed again, so only the named fields
    // are wrong. One frame in ten from damage_first to damage_last has the
    // sync word of one lane sent XOR 0x5A, lane 0 first.
    integer alter_first  [0:1];
    integer alter_last   [0:1];
    integer alter_number [0:1];
    integer alter_type   [0:1];
    integer alter_sector [0:1];
    integer damage_first [0:1];
    integer damage_last  [0:1];

    initial begin : alteration_reset
        integer link;
        for (link = 0; link < 2; link = link + 1) begin
            alter_first[link]  = 0;
            alter_last[link]   = -1;
            alter_number[link] = 0;
            alter_type[link]   = -1;
            alter_sector[link] = -1;
            damage_first[link] = 0;
            damage_last[link]  = -1;
        end
    end

    function automatic reg is_damaged(input integer link, input integer n);
        is_damaged = n >= damage_first[link] && n <= damage_last[link] && (n - damage_first[link]) % 10 == 0;
    endfunction

    function automatic [319:0] altered_frame(input integer link, input integer n, input [319:0] frame);
        reg [287:0] payload;
        integer     lane;
        begin
            altered_frame = frame;
            if (n >= alter_first[link] && n <= alter_last[link]) begin
                payload = frame_payload(frame);
                payload[287:280] = payload[287:280] + alter_number[link][7:0];
                if (alter_type[link] >= 0)
                    payload[279:272] = alter_type[link][7:0];
                if (alter_sector[link] >= 0)
                    payload[259:255] = alter_sector[link][4:0];
                payload[15:0] = crc16(payload[287:16]);
                altered_frame = frame_lanes(payload, frame_sync(frame));
            end
            if (is_damaged(link, n)) begin
                lane = ((n - damage_first[link]) / 10) % 4;
                altered_frame[319 - 80*lane -: 8] = altered_frame[319 - 80*lane -: 8] ^ 8'h5A;
            end
        end
    endfunction

    // Removed read slots of a chain whose candidate has a later duplicate
    // (same tag and sector, dropped by the model). Removing it would bring
    // the duplicate back, which the derivation does not follow.
    function automatic integer hidden_duplicates(input integer chain);
        integer     r, later, found;
        reg [287:0] sent, other, model;
        begin
            found = 0;
            for (r = 0; r + 4 <= meta_last; r = r + 1) begin
                sent = sent_payload(chain, r - meta_k);
                if (is_removed(chain, r) && sent[279:272] == 8'h01)
                    for (later = r + 1; later + 4 <= meta_last; later = later + 1) begin
                        other = sent_payload(chain, later - meta_k);
                        model = frame_payload(expected_frame[later + 4]);
                        if (other[279:272] == 8'h01 && other[271:255] == sent[271:255] &&
                            !model[277 - chain] && !model[207 - 96 * chain])
                            found = found + 1;
                    end
            end
            hidden_duplicates = found;
        end
    endfunction

    // =======================================================================
    // Grid and join helpers
    // =======================================================================
    // A resync on the senders' grid with no case armed. The idle frames then
    // carry the slot numbers that the reads of the new grid expect.
    task automatic grid_resync;
        /*verilator no_inline_task*/
        integer slot0;
        begin
            phase = "resync";
            slot0 = sender_grid_bc[0] + LATTICE_BC * div_floor(bc_now + 30 - sender_grid_bc[0] + LATTICE_BC - 1,
                                                                 LATTICE_BC);
            case_bc = slot0;
            case_t0 = ref_time(slot0);
            send_resync(slot0);
            $display("INFO  resync for slot 0 at BC %0d (%0.3f ns) on the senders' grid", slot0, case_t0);
        end
    endtask

    function automatic real slot_time(input integer slot);
        slot_time = case_t0 + SLOT_NS * slot + CORE_NS;
    endfunction

    function automatic integer slot_now;
        slot_now = real_floor(($realtime - case_t0) / SLOT_NS);
    endfunction

    // Both links polled in cycle 1 of slots first to last, or until both
    // have joined when until_joined is set. A link that shows joined in
    // slot s joined at J = s - 1. Link B leaving the joined state after its
    // join is counted in b_lost.
    task automatic poll_both(input integer first, input integer last, input reg until_joined,
                             output integer join_a, output integer join_b, output integer b_lost);
        /*verilator no_inline_task*/
        integer    slot;
        reg [31:0] status_a, status_b;
        reg        ok_a, ok_b;
        begin
            join_a = -1000;
            join_b = -1000;
            b_lost = 0;
            for (slot = first; slot <= last && !(until_joined && join_a != -1000 && join_b != -1000);
                 slot = slot + 1) begin
                wait_on_time(slot_time(slot), $sformatf("The status poll of slot %0d", slot));
                core_read(ADDR_LINK_A, status_a, ok_a);
                core_read(ADDR_LINK_B, status_b, ok_b);
                if (!(ok_a && ok_b))
                    abort_run("link status registers do not answer");
                if (status_a[2] && join_a == -1000)
                    join_a = slot - 1;
                if (status_b[2] && join_b == -1000)
                    join_b = slot - 1;
                if (!status_b[2] && join_b != -1000)
                    b_lost = b_lost + 1;
            end
        end
    endtask

    // Configuration, a resync on the senders' grid and the join of both links
    task automatic configure_and_join(output integer join_a, output integer join_b);
        /*verilator no_inline_task*/
        integer b_lost;
        begin
            configure();
            grid_resync();
            phase = "link join";
            poll_both(0, 100, 1'b1, join_a, join_b, b_lost);
            if (join_a == -1000 || join_b == -1000)
                abort_run($sformatf("links not joined within 100 slots of the resync (J = %0d and %0d)", join_a,
                                    join_b));
            $display("INFO  links joined after the resync, J = %0d on link A and %0d on link B", join_a, join_b);
        end
    endtask

    // Registers 0x000100 to 0x000108 of both links, through the backdoor
    reg [31:0] snap [0:3][0:1][0:8];

    task automatic take_snapshot(input integer index);
        /*verilator no_inline_task*/
        integer link, i;
        reg     ok;
        for (link = 0; link < 2; link = link + 1)
            for (i = 0; i <= 8; i = i + 1)
                core_read((link == 0 ? ADDR_LINK_A : ADDR_LINK_B) + i, snap[index][link][i], ok);
    endtask

    function automatic integer rise(input integer from, input integer to, input integer link, input integer i);
        rise = snap[to][link][i] - snap[from][link][i];
    endfunction

    // Distance of the core's slot grid from the link A sender's numbers,
    // taken from the slot field of an output frame, which starts 50 ns
    // after its core slot. Zero means that the reads find their numbers.
    task automatic grid_distance(output integer distance, output reg found);
        /*verilator no_inline_task*/
        reg [287:0] payload;
        real        deadline, t_first;
        integer     core_number, sender_number;
        begin
            found = 1'b0;
            distance = 0;
            deadline = $realtime + 4.0 * SLOT_NS;
            while (!found && $realtime < deadline) begin
                #(1.0);
                payload = frame_payload(out_window);
                if (out_bits >= 80 && frame_sync(out_window) === OUTPUT_SYNC &&
                    crc16(payload[287:16]) === payload[15:0]) begin
                    t_first = edge_ring[out_bits % 80];
                    core_number = payload[287:280];
                    sender_number = real_floor((t_first - OUT_FIRST_NS - REF_START_NS - BC_NS * sender_grid_bc[0] -
                                                link_offset[0]) / SLOT_NS + 0.5);
                    distance = mod_floor(core_number - sender_number - meta_k + 128, 256) - 128;
                    found = 1'b1;
                    $display("INFO  output frame %0d at %0.3f ns, link A sender at frame %0d, distance %0d slots",
                             core_number, t_first, mod_floor(sender_number, 256), distance);
                end
            end
        end
    endtask

    // =======================================================================
    // join_fresh
    // =======================================================================
    task automatic join_fresh_test;
        /*verilator no_inline_task*/
        reg [31:0] status_a, status_b, missing;
        integer    distance, polls, joined_a, joined_b, join_a, join_b, b_lost, slot, stop_slot, last_slot, fixed;
        real       t_end;
        reg        found, ok;
        begin
            configure();

            // Before the first resync
            phase = "before the first resync";
            grid_distance(distance, found);
            if (!found)
                abort_run("no output frame with a good CRC before the first resync");
            check(distance >= 3 || distance <= -3,
                  $sformatf("before the first resync the link A numbers are %0d slots from those the reads expect, the test needs 3 or more",
                            distance));
            polls = 0;
            joined_a = 0;
            joined_b = 0;
            t_end = $realtime + 10000.0;
            while ($realtime < t_end) begin
                core_read(ADDR_LINK_A, status_a, ok);
                core_read(ADDR_LINK_B, status_b, ok);
                polls = polls + 1;
                if (status_a[2]) joined_a = joined_a + 1;
                if (status_b[2]) joined_b = joined_b + 1;
                #(SLOT_NS);
            end
            check(status_a[1:0] == 2'b11 && status_b[1:0] == 2'b11,
                  $sformatf("before the first resync: status A %08h and B %08h, both links must be aligned",
                            status_a, status_b));
            check(joined_a == 0 && joined_b == 0,
                  $sformatf("before the first resync, with unrelated slot numbers, link A showed joined in %0d and link B in %0d of %0d polls",
                            joined_a, joined_b, polls));
            take_snapshot(0);
            check(snap[0][0][7] == 0 && snap[0][1][7] == 0,
                  $sformatf("before the first resync: joins 0x000107 %0d and 0x000207 %0d, J %0d and %0d",
                            snap[0][0][7], snap[0][1][7], snap[0][0][8], snap[0][1][8]));

            // First resync: J = K + 7 on both links and every earlier read missing
            grid_resync();
            phase = "link join";
            poll_both(0, 100, 1'b1, join_a, join_b, b_lost);
            if (join_a == -1000 || join_b == -1000)
                abort_run($sformatf("links not joined within 100 slots of the first resync (J = %0d and %0d)", join_a,
                                    join_b));
            slot = (join_a > join_b ? join_a : join_b) + 9;
            wait_on_time(slot_time(slot), "The counter read after the first join");
            take_snapshot(1);
            check(join_a == meta_k + 7 && join_b == meta_k + 7,
                  $sformatf("after the first resync J = %0d on link A and %0d on link B, eight fresh reads from read slot K give %0d",
                            join_a, join_b, meta_k + 7));
            check(rise(0, 1, 0, 4) == join_a && rise(0, 1, 1, 4) == join_b,
                  $sformatf("missing read slots 0 to %0d: 0x000104 rose by %0d for J = %0d, 0x000204 by %0d for J = %0d",
                            slot - 1, rise(0, 1, 0, 4), join_a, rise(0, 1, 1, 4), join_b));
            check(rise(0, 1, 0, 7) == 1 && rise(0, 1, 1, 7) == 1,
                  $sformatf("joins rose by %0d on link A and %0d on link B at the first resync, expected 1",
                            rise(0, 1, 0, 7), rise(0, 1, 1, 7)));
            check(snap[1][0][8][8:0] == join_a[8:0] && snap[1][1][8][8:0] == join_b[8:0],
                  $sformatf("join slots read %0d and %0d, J = %0d and %0d", snap[1][0][8][8:0], snap[1][1][8][8:0],
                            join_a, join_b));

            // Link A clock stopped for 2 us just after the read of stop_slot,
            // and every frame after it numbered n + 8
            phase = "link A numbered n + 8";
            stop_slot = slot + 16;
            wait_on_time(slot_time(stop_slot - 8), "The counter read before the link A stop");
            take_snapshot(2);
            wait_on_time(case_t0 + SLOT_NS * stop_slot + (meta_c + 1) * CORE_NS, "The link A stop");
            link_clock_on[0] = 1'b0;
            alter_first[0]  = 0;
            alter_last[0]   = 1 << 30;
            alter_number[0] = 8;
            #(2000.0);
            link_clock_on[0] = 1'b1;

            // 100 slots of polls, well past the 5.9 us rejoin time
            slot = slot_now() + 1;
            last_slot = slot + 100;
            poll_both(slot, last_slot, 1'b0, join_a, join_b, b_lost);
            wait_on_time(slot_time(last_slot + 1), "The counter read after the polls");
            core_read(ADDR_LINK_A + 4, missing, ok);
            take_snapshot(3);
            check(join_a == -1000,
                  $sformatf("link A joined at J = %0d on frames numbered n + 8, no read of which is fresh", join_a));
            check(b_lost == 0 && join_b != -1000,
                  $sformatf("link B left the joined state in %0d polls during the link A loss", b_lost));
            check(snap[3][0][0][2:0] == 3'b011,
                  $sformatf("link A status %08h after the return with frames numbered n + 8, expected 3",
                            snap[3][0][0]));
            check(missing - snap[2][0][4] == last_slot - stop_slot,
                  $sformatf("link A missing read slots %0d to %0d: 0x000104 rose by %0d, expected %0d",
                            stop_slot + 1, last_slot, missing - snap[2][0][4], last_slot - stop_slot));
            check(rise(2, 3, 0, 7) == 0 && rise(2, 3, 0, 8) == 0,
                  $sformatf("link A joins %0d and J %0d before the loss, %0d and %0d after it with frames numbered n + 8",
                            snap[2][0][7], snap[2][0][8][8:0], snap[3][0][7], snap[3][0][8][8:0]));

            // True numbers again from the frame after the middle of this slot
            phase = "link A rejoin";
            slot = slot_now() + 1;
            wait_on_time(case_t0 + SLOT_NS * slot + SLOT_NS / 2.0, "The end of the n + 8 numbers");
            alter_last[0] = -1;
            fixed = slot + 1;
            poll_both(slot + 1, slot + 100, 1'b1, join_a, join_b, b_lost);
            if (join_a == -1000)
                abort_run($sformatf("link A not joined within 100 slots of true slot numbers from frame %0d", fixed));
            wait_on_time(slot_time(join_a + 2), "The counter read after the rejoin");
            take_snapshot(1);
            check(join_a == fixed + meta_k + 7,
                  $sformatf("link A joined at J = %0d, eight fresh reads from frame %0d give %0d", join_a, fixed,
                            fixed + meta_k + 7));
            check(rise(2, 1, 0, 7) == 1 && snap[1][0][8][8:0] == join_a[8:0],
                  $sformatf("link A joins rose by %0d and J reads %0d after the rejoin, expected 1 and %0d",
                            rise(2, 1, 0, 7), snap[1][0][8][8:0], join_a));
            check(b_lost == 0, $sformatf("link B left the joined state in %0d polls during the link A rejoin", b_lost));
            $display("INFO  link A clock stopped in slot %0d, no join on frames numbered n + 8 up to slot %0d, J = %0d from frame %0d",
                     stop_slot, last_slot, join_a, fixed);
        end
    endtask

    // =======================================================================
    // sync_damage
    // =======================================================================
    // The smoke case with one sync word damaged in every tenth frame of each
    // link. Those read slots are missing, and the frames are compared with
    // the derived expectation. The DAQ records are not compared, because
    // the record derivation follows chain A only.
    task automatic sync_damage_test;
        /*verilator no_inline_task*/
        reg [31:0]  missing_before [0:1];
        reg [31:0]  missing_after  [0:1];
        reg [287:0] sent;
        integer     join_a, join_b, chain, n, r, first, damaged, candidates, expected, last_read;
        reg         ok;
        begin
            configure_and_join(join_a, join_b);
            derived_mode = 1'b1;
            check_derivation();
            clear_removed();

            // Damaged frames 5, 15, ... on link A and 10, 20, ... on link B
            for (chain = 0; chain < 2; chain = chain + 1) begin
                first = (chain == 0) ? 5 : 10;
                damaged = 0;
                candidates = 0;
                for (n = first; n < meta_slots; n = n + 10) begin
                    set_removed(chain, n + meta_k);
                    sent = sent_payload(chain, n);
                    damaged = damaged + 1;
                    if (sent[279:272] == 8'h01)
                        candidates = candidates + 1;
                end
                check(candidates > 0, $sformatf("no damaged link %s frame carries a candidate", chain == 0 ? "A" : "B"));
                check(hidden_duplicates(chain) == 0,
                      $sformatf("a damaged chain %s frame has a later duplicate, which the derivation cannot follow",
                                chain == 0 ? "A" : "B"));
                $display("INFO  link %s: %0d frames with a damaged sync word, %0d of them candidates",
                         chain == 0 ? "A" : "B", damaged, candidates);
            end

            check_records = 1'b0;
            take_snapshot(0);
            start_case(0, -1, -1);
            damage_first[0] = 5;
            damage_first[1] = 10;
            damage_last[0]  = meta_slots - 1;
            damage_last[1]  = meta_slots - 1;
            for (chain = 0; chain < 2; chain = chain + 1) begin
                damaged = 0;
                for (n = 0; n < meta_slots; n = n + 1)
                    if (is_damaged(chain, n))
                        damaged = damaged + 1;
                link_want_good[chain] = meta_slots - damaged;
            end

            // Missing counters over read slots 1 to last_read
            wait_on_time(slot_time(1), "The missing counter read at the case start");
            core_read(ADDR_LINK_A + 4, missing_before[0], ok);
            core_read(ADDR_LINK_B + 4, missing_before[1], ok);
            last_read = meta_slots + meta_k + 1;
            wait_until(slot_time(last_read + 1));
            core_read(ADDR_LINK_A + 4, missing_after[0], ok);
            core_read(ADDR_LINK_B + 4, missing_after[1], ok);
            damage_last[0] = -1;
            damage_last[1] = -1;
            for (chain = 0; chain < 2; chain = chain + 1) begin
                expected = 0;
                for (r = 1; r <= last_read; r = r + 1)
                    if (derived_missing(chain, r))
                        expected = expected + 1;
                check(missing_after[chain] - missing_before[chain] == expected,
                      $sformatf("link %s missing read slots 1 to %0d: counter rose by %0d, expected %0d",
                                chain == 0 ? "A" : "B", last_read, missing_after[chain] - missing_before[chain],
                                expected));
            end

            finish_case(0);
            check_records = 1'b1;
            derived_mode = 1'b0;

            // A single missed sync word keeps the lane aligned
            take_snapshot(1);
            check(snap[1][0][0][2:0] == 3'b111 && snap[1][1][0][2:0] == 3'b111,
                  $sformatf("status after the case: A %08h, B %08h, expected 7", snap[1][0][0], snap[1][1][0]));
            check(rise(0, 1, 0, 6) == 0 && rise(0, 1, 1, 6) == 0,
                  $sformatf("link losses rose by %0d on link A and %0d on link B", rise(0, 1, 0, 6), rise(0, 1, 1, 6)));
        end
    endtask

    // =======================================================================
    // error_order
    // =======================================================================
    // Six frames a link from frame first on: link A with type 7, link B with
    // type 1 and sector 3 of chain A. With a wrong slot number only the
    // missing counter may rise.
    task automatic error_block(input integer number_step, input integer expect_type, input integer expect_sector,
                               input string label);
        /*verilator no_inline_task*/
        integer first, link;
        begin
            phase = label;
            first = slot_now() + 8;
            for (link = 0; link < 2; link = link + 1) begin
                alter_first[link]  = first;
                alter_last[link]   = first + 5;
                alter_number[link] = number_step;
            end
            alter_type[0]   = 7;
            alter_sector[0] = -1;
            alter_type[1]   = 1;
            alter_sector[1] = 3;
            take_snapshot(0);
            if ($realtime > slot_time(first + meta_k) - CORE_NS)
                abort_run($sformatf("%0s: the counters were read after the first altered read slot %0d", label,
                                    first + meta_k));

            // Counters once the last of the six has been read
            wait_on_time(slot_time(first + 5 + meta_k + 2), "The counter read after the altered frames");
            take_snapshot(1);
            for (link = 0; link < 2; link = link + 1) begin
                alter_last[link]   = -1;
                alter_number[link] = 0;
                alter_type[link]   = -1;
                alter_sector[link] = -1;
            end

            check(rise(0, 1, 0, 2) == expect_type && rise(0, 1, 0, 3) == 0,
                  $sformatf("%0s: link A type errors (0x000102) rose by %0d, expected %0d, sector errors by %0d",
                            label, rise(0, 1, 0, 2), expect_type, rise(0, 1, 0, 3)));
            check(rise(0, 1, 1, 3) == expect_sector && rise(0, 1, 1, 2) == 0,
                  $sformatf("%0s: link B sector errors (0x000203) rose by %0d, expected %0d, type errors by %0d",
                            label, rise(0, 1, 1, 3), expect_sector, rise(0, 1, 1, 2)));
            check(rise(0, 1, 0, 1) == 0 && rise(0, 1, 1, 1) == 0,
                  $sformatf("%0s: CRC errors rose by %0d on link A and %0d on link B", label, rise(0, 1, 0, 1),
                            rise(0, 1, 1, 1)));
            check(rise(0, 1, 0, 4) == 6 && rise(0, 1, 1, 4) == 6,
                  $sformatf("%0s: missing read slots rose by %0d on link A and %0d on link B, expected 6", label,
                            rise(0, 1, 0, 4), rise(0, 1, 1, 4)));
            check(snap[1][0][0][2:0] == 3'b111 && snap[1][1][0][2:0] == 3'b111 && rise(0, 1, 0, 7) == 0 &&
                  rise(0, 1, 1, 7) == 0,
                  $sformatf("%0s: status A %08h and B %08h, joins rose by %0d and %0d", label, snap[1][0][0],
                            snap[1][1][0], rise(0, 1, 0, 7), rise(0, 1, 1, 7)));
            $display("INFO  %0s from frame %0d: type errors A %0d, sector errors B %0d, missing %0d and %0d", label,
                     first, rise(0, 1, 0, 2), rise(0, 1, 1, 3), rise(0, 1, 0, 4), rise(0, 1, 1, 4));
        end
    endtask

    task automatic error_order_test;
        /*verilator no_inline_task*/
        reg [31:0] value_a, value_b;
        integer    join_a, join_b;
        reg        ok;
        begin
            configure_and_join(join_a, join_b);
            reg_write(24'h000003, 32'd1, ok);
            reg_read(ADDR_LINK_A + 2, value_a, ok);
            reg_read(ADDR_LINK_B + 3, value_b, ok);
            check(value_a == 0 && value_b == 0,
                  $sformatf("after the counter clear 0x000102 reads %0d and 0x000203 %0d", value_a, value_b));
            error_block(8, 0, 0, "slot numbers n + 8");
            error_block(0, 6, 6, "true slot numbers");
        end
    endtask

    // =======================================================================
    // missing_idle
    // =======================================================================
    task automatic missing_pair(output reg [31:0] missing_a, output reg [31:0] missing_b);
        /*verilator no_inline_task*/
        reg ok;
        begin
            reg_read(ADDR_LINK_A + 4, missing_a, ok);
            reg_read(ADDR_LINK_B + 4, missing_b, ok);
        end
    endtask

    task automatic missing_idle_test;
        /*verilator no_inline_task*/
        reg [31:0] value, control, a0, b0, a1, b1;
        integer    join_a, join_b, b_lost, slot, link;
        reg        ok;
        begin
            // From power-up, run at 0 and no resync
            if (!use_backdoor)
                wait_ethernet(phy_limit_ns());
            phase = "not running";
            reg_read(ADDR_ID, value, ok);
            check(ok && value == ID_VALUE, $sformatf("identification reads %08h", value));
            reg_read(ADDR_CONTROL, value, ok);
            check(ok && value[0] == 1'b0, $sformatf("control reads %08h after power-up", value));
            reg_write(24'h000003, 32'd1, ok);
            missing_pair(a0, b0);
            #(10000.0);
            missing_pair(a1, b1);
            reg_read(24'h000004, value, ok);
            check(ok && value[0] == 1'b0, $sformatf("status 0x000004 reads %08h with run at 0", value));
            check(a0 == 0 && b0 == 0 && a1 == 0 && b1 == 0,
                  $sformatf("with run at 0 and no resync: 0x000104 reads %0d and then %0d 10 us later, 0x000204 %0d and %0d",
                            a0, a1, b0, b1));

            // Running: read slots 0 to K - 1 are missing
            configure();
            missing_pair(a0, b0);
            grid_resync();
            phase = "running";
            poll_both(0, 100, 1'b1, join_a, join_b, b_lost);
            slot = (join_a > join_b ? join_a : join_b) + 10;
            wait_until(slot_time(slot < 20 ? 20 : slot));
            reg_read(24'h000004, value, ok);
            check(ok && value[0] == 1'b1, $sformatf("status 0x000004 reads %08h after the resync with run at 1", value));
            missing_pair(a1, b1);
            check(a1 - a0 >= meta_k && b1 - b0 >= meta_k,
                  $sformatf("while running, 0x000104 rose by %0d and 0x000204 by %0d, read slots 0 to %0d are missing",
                            a1 - a0, b1 - b0, meta_k - 1));

            // Run cleared, with every frame numbered n + 8 so that each read misses
            phase = "run cleared";
            reg_read(ADDR_CONTROL, control, ok);
            reg_write(ADDR_CONTROL, control & ~32'd1, ok);
            reg_read(24'h000004, value, ok);
            check(ok && value[0] == 1'b0, $sformatf("status 0x000004 reads %08h after run was cleared", value));
            missing_pair(a0, b0);
            for (link = 0; link < 2; link = link + 1) begin
                alter_first[link]  = 0;
                alter_last[link]   = 1 << 30;
                alter_number[link] = 8;
            end
            #(10000.0);
            missing_pair(a1, b1);
            for (link = 0; link < 2; link = link + 1) begin
                alter_last[link]   = -1;
                alter_number[link] = 0;
            end
            check(a1 == a0 && b1 == b0,
                  $sformatf("10 us after run was cleared, with frames numbered n + 8, 0x000104 rose by %0d and 0x000204 by %0d",
                            a1 - a0, b1 - b0));
            $display("INFO  missing read slots after run was cleared: %0d and %0d", a1, b1);
        end
    endtask
