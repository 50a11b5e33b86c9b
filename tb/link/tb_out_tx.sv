// ===========================================================================
// tb_out_tx.sv  Output link transmitter testbench
// ===========================================================================
`default_nettype none

module tb_out_tx;

    localparam real CORE_PERIOD = 25.0 / 3.0;
    localparam real ECLK_PERIOD = 5.0;
    localparam real BIT_TIME    = 2.5;

    // Launch choice of register 0x000504, h = 3 (0) or h = 4 (1)
    int launch = 0;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    // eclk rising edges sit eclk_phase after a core edge. Multiples of
    // 1.667 ns put an out_sclk edge on a core edge and are not used.
    real  eclk_phase = 0.8333;
    real  eclk_stall = 0.0;
    int   stall_periods = 2;
    logic clk  = 1'b0;
    logic eclk = 1'b0;
    logic rst  = 1'b1;

    initial begin : core_clock
        longint edge_index = 0;
        forever begin
            #(edge_index * CORE_PERIOD / 2.0 - $realtime);
            clk = ~clk;
            edge_index++;
        end
    end

    initial begin : edge_clock
        longint edge_index = 0;
        if ($value$plusargs("eclk_phase=%f", eclk_phase)) ;
        forever begin
            #(eclk_phase + eclk_stall + edge_index * ECLK_PERIOD / 2.0 - $realtime);
            eclk = ~eclk;
            edge_index++;
        end
    end

    // First bit of a frame by the output strobe rule: the quiet position g of
    // the out_sclk edges in a 50 ns group and delta give epsilon, and the
    // frame starts 50 ns + epsilon after its slot.
    real sclk_rise = -1.0;

    always @(posedge out_sclk) sclk_rise = $realtime;

    function automatic real modulo(input real value, input real base);
        return value - base * $floor(value / base);
    endfunction

    function automatic real expected_first_bit(input real slot_begin);
        real theta, delta, epsilon, low, high, edge_time;
        int  g, edges;
        theta = modulo(sclk_rise - slot_begin, 10.0);
        g = -1;
        for (int k = 0; k < 6; k++) begin
            low   = k * CORE_PERIOD;
            high  = (k + 1) * CORE_PERIOD;
            edges = 0;
            for (int m = -1; m < 6; m++) begin
                edge_time = theta + 10.0 * m;
                if (edge_time > low && edge_time <= high) edges++;
            end
            if (edges == 0) g = k;
        end
        delta   = modulo(25.0 * g / 3.0 - theta, 10.0);
        epsilon = (g % 3) * 5.0 / 6.0 - delta;
        return slot_begin + 50.0 + epsilon;
    endfunction

    // -----------------------------------------------------------------------
    // Slot counters and frame writer
    // -----------------------------------------------------------------------
    // Frames are written as the decision unit does: frame N in cycle 20 of
    // slot N-1. Frame 0 of a new grid is written in cycle 20 of its slot -1,
    // and the old grid writes nothing in that slot.
    logic [8:0]   core_slot   = 9'd0;
    logic [4:0]   core_cycle  = 5'd0;
    logic         slot_start  = 1'b0;
    logic         resync      = 1'b0;
    logic         resync_soon = 1'b0;
    logic         frame_we    = 1'b0;
    logic [271:0] frame_bits  = 272'd0;
    int           epoch       = 0;
    longint       grid_slot   = 0;
    int           resync_request   = -1;
    int           resync_countdown = -1;
    bit           counting    = 0;
    bit           writer_on   = 1;
    bit           late_write  = 0;
    int           late_plan   [longint];
    int           late_countdown = -1;
    bit           late_issued = 0;
    longint       late_key;
    longint       late_number;
    int           skip_frame  [longint];
    real          slot_time   [longint];
    logic [271:0] written     [longint];

    function automatic longint frame_key(input int frame_epoch, input longint number);
        return (longint'(frame_epoch) << 32) + number;
    endfunction

    function automatic [271:0] new_frame(input longint number);
        logic [271:0] bits;
        for (int word = 0; word < 9; word++)
            bits[32*word +: 32] = $urandom;
        bits[271:264] = 8'(number);
        return bits;
    endfunction

    always @(posedge clk) begin
        resync      <= 1'b0;
        resync_soon <= 1'b0;
        slot_start  <= 1'b0;
        frame_we    <= 1'b0;
        if (counting) begin
            if (resync_request >= 0 && resync_countdown < 0
                    && (core_cycle + 1) % 24 == (3 * resync_request) % 24) begin
                resync_countdown = 48;
                resync_request   = -1;
            end
            if (resync_countdown == 24)
                resync_soon <= 1'b1;
            if (resync_countdown == 0) begin
                resync     <= 1'b1;
                slot_start <= 1'b1;
                core_cycle <= 5'd0;
                core_slot  <= 9'd0;
                grid_slot   = 0;
                epoch++;
                slot_time[frame_key(epoch, 0)] = $realtime;
            end else if (core_cycle == 5'd23) begin
                core_cycle <= 5'd0;
                core_slot  <= core_slot + 9'd1;
                slot_start <= 1'b1;
                grid_slot++;
                slot_time[frame_key(epoch, grid_slot)] = $realtime;
            end else begin
                core_cycle <= core_cycle + 5'd1;
            end
            if (resync_countdown >= 0) resync_countdown--;

            // frame writes
            if (writer_on && resync_countdown == 3) begin
                written[frame_key(epoch + 1, 0)] = new_frame(0);
                frame_we   <= 1'b1;
                frame_bits <= written[frame_key(epoch + 1, 0)];
            end else if (writer_on && core_cycle == 5'd19 && !(resync_countdown >= 0 && resync_countdown <= 22)
                         && !skip_frame.exists(frame_key(epoch, grid_slot + 1))) begin
                written[frame_key(epoch, grid_slot + 1)] = new_frame(grid_slot + 1);
                frame_we   <= 1'b1;
                frame_bits <= written[frame_key(epoch, grid_slot + 1)];
            end else if (writer_on && late_write && epoch == 0 && core_cycle == 5'd3 && grid_slot == 20) begin
                // Fault mode: frame 20 written in its own slot, too late
                written[frame_key(epoch, 20)] = new_frame(20);
                frame_we   <= 1'b1;
                frame_bits <= written[frame_key(epoch, 20)];
            end else if (writer_on && late_countdown == 0) begin
                written[late_key] = new_frame(late_number);
                frame_we    <= 1'b1;
                frame_bits  <= written[late_key];
                late_issued  = 1;
            end

            // A planned late write comes 1 + late_plan core cycles after the
            // regular one
            if (late_countdown >= 0) late_countdown--;
            if (core_cycle == 5'd19 && late_plan.exists(frame_key(epoch, grid_slot + 1))) begin
                late_key       = frame_key(epoch, grid_slot + 1);
                late_number    = grid_slot + 1;
                late_countdown = late_plan[late_key];
            end
        end
    end

    // -----------------------------------------------------------------------
    // DUT
    // -----------------------------------------------------------------------
    logic        out_rst = 1'b1;
    bit          divider_phase = 0;
    wire         out_sclk;
    wire [15:0]  data;
    wire [3:0]   clk_pattern;
    wire [3:0]   pad_data;
    logic        core_locked = 1'b1;
    logic        counter_clear = 1'b0;
    logic        bus_req = 1'b0, bus_we = 1'b0;
    logic [23:0] bus_addr = 24'd0;
    logic [31:0] bus_wdata = 32'd0;
    wire         bus_ack, bus_err;
    wire [31:0]  bus_rdata;

    wire         pad_clk;

    out_phy phy (
        .eclk (eclk), .rst (out_rst), .sclk (out_sclk), .data (data), .clk_pattern (clk_pattern),
        .pad_clk (pad_clk), .pad_data (pad_data)
    );

    tb_divided_clock_check clock_check (.eclk (phy.edge_clk), .sclk (out_sclk), .rst (out_rst));

    // The CLKDIVF start phase is set in the model before each reset release
    task automatic set_divider_phase;
        phy.fabric_divider.start_phase = int'(divider_phase);
    endtask

    out_tx dut (
        .clk (clk), .rst (rst), .core_locked (core_locked), .core_slot (core_slot),
        .slot_start (slot_start), .resync (resync), .resync_soon (resync_soon),
        .frame_we (frame_we), .frame_bits (frame_bits), .counter_clear (counter_clear),
        .out_sclk (out_sclk), .out_rst (out_rst), .data (data), .clk_pattern (clk_pattern),
        .bus_req (bus_req), .bus_we (bus_we), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_ack (bus_ack), .bus_err (bus_err), .bus_rdata (bus_rdata)
    );

    // -----------------------------------------------------------------------
    // Frame checks at the pads
    // -----------------------------------------------------------------------
    int  failures = 0;
    int  checks   = 0;
    int  real_frames = 0;
    int  idle_frames = 0;
    bit  check_on = 0;
    int  disturbance = 0;
    real start_offset = -1.0;
    int  allow_idle [longint];
    int  must_idle  [longint];

    task automatic fail(input string text);
        failures++;
        if (failures < 30) $display("FAIL  %0t  %s", $time, text);
    endtask

    function automatic [15:0] crc16(input [271:0] message);
        logic [15:0] value;
        value = 16'hFFFF;
        for (int index = 271; index >= 0; index--)
            value = {value[14:0], 1'b0} ^ ((value[15] ^ message[index]) ? 16'h1021 : 16'h0000);
        return value;
    endfunction

    // Reads the 80 bits of every lane from the expected start of frame N,
    // one sample in the middle of each bit.
    task automatic check_frame(input int frame_epoch, input longint number, input real slot_begin);
        real          first_bit;
        logic [79:0]  lane_bits [0:3];
        logic [287:0] payload;
        logic [271:0] idle_message;
        bit           sync_ok;
        int           started_in;
        started_in = disturbance;
        first_bit = expected_first_bit(slot_begin);
        if (first_bit < slot_begin + 50.0 - 5.0 / 3.0 - 0.001 || first_bit > slot_begin + 50.0 + 5.0 / 3.0 + 0.001)
            fail($sformatf("frame %0d: rule places the first bit %.3f ns after its slot", number,
                           first_bit - slot_begin));
        #(first_bit + BIT_TIME / 2.0 - $realtime);
        for (int position = 0; position < 80; position++) begin
            for (int lane = 0; lane < 4; lane++) lane_bits[lane][79 - position] = pad_data[lane];
            #(BIT_TIME);
        end
        // a reset while the frame was on the wire voids the comparison
        if (disturbance != started_in) return;
        sync_ok = 1;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_bits[lane][79:72] !== (8'hE0 | (8'h01 << lane))) sync_ok = 0;
            payload[287 - 72 * lane -: 72] = lane_bits[lane][71:0];
        end
        checks++;
        if (!sync_ok) begin
            fail($sformatf("frame %0d: no sync words at %.3f ns", number, first_bit));
            return;
        end
        if (payload[15:0] !== crc16(payload[287:16]))
            fail($sformatf("frame %0d: bad CRC", number));
        if (payload[287:280] !== 8'(number))
            fail($sformatf("frame %0d: carries number %0d", number, payload[287:280]));
        idle_message = {8'(number), 8'h40, 256'd0};
        if (written.exists(frame_key(frame_epoch, number))
                && payload[287:16] === written[frame_key(frame_epoch, number)]) begin
            real_frames++;
            if (must_idle.exists(frame_key(frame_epoch, number)))
                fail($sformatf("frame %0d: sent although its mark came no earlier than its check",
                               number));
        end else if (payload[287:16] === idle_message) begin
            idle_frames++;
            if (!allow_idle.exists(frame_key(frame_epoch, number)))
                fail($sformatf("frame %0d: idle frame sent in place of a written one", number));
        end else begin
            fail($sformatf("frame %0d: payload matches neither the written frame nor idle", number));
        end
        if (start_offset < 0.0) start_offset = first_bit - slot_begin;
    endtask

    // One check per slot of the current grid while checking is on
    always @(posedge clk) begin
        #0.02;
        if (check_on && slot_start) begin
            int     frame_epoch;
            longint number;
            real    begin_time;
            frame_epoch = epoch;
            number      = grid_slot;
            begin_time  = slot_time[frame_key(epoch, grid_slot)];
            fork
                check_frame(frame_epoch, number, begin_time);
            join_none
        end
    end

    // -----------------------------------------------------------------------
    // Late writes
    // -----------------------------------------------------------------------
    // For each frame written late on purpose, where the out domain first saw
    // its mark: 0 before its check cycle, 1 in it, 2 later. Only class 0 may
    // be sent, the others must go out idle. The entry's own fresh bit is no
    // guide, because a mark that came after the check of the frame eight
    // slots earlier leaves it set.
    int     late_class [longint];
    int     class_count [0:2] = '{0, 0, 0};
    longint sweep_key = -1;
    bit     late_seen = 0;

    always @(posedge out_sclk) begin
        if (sweep_key >= 0 && !late_class.exists(sweep_key)) begin
            bit seen_now;
            seen_now = late_issued && !late_seen && dut.written[3'(sweep_key)];
            if (seen_now) late_seen = 1;
            if (dut.check && dut.out_armed && dut.number == 8'(sweep_key)) begin
                int kind;
                kind = seen_now ? 1 : late_seen ? 0 : 2;
                late_class[sweep_key] = kind;
                class_count[kind]++;
                if (kind != 0) begin
                    allow_idle[sweep_key] = 1;
                    must_idle[sweep_key]  = 1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    task automatic read_register(input [23:0] address, output [31:0] value);
        @(negedge clk);
        bus_req = 1'b1; bus_we = 1'b0; bus_addr = address;
        @(negedge clk);
        bus_req = 1'b0;
        if (!bus_ack) fail($sformatf("no bus_ack for 0x%06x", address));
        value = bus_rdata;
    endtask

    task automatic write_register(input [23:0] address, input [31:0] value);
        @(negedge clk);
        bus_req = 1'b1; bus_we = 1'b1; bus_addr = address; bus_wdata = value;
        @(negedge clk);
        bus_req = 1'b0; bus_we = 1'b0;
        if (!bus_ack) fail($sformatf("no bus_ack for 0x%06x", address));
    endtask

    task automatic wait_slots(input int count);
        repeat (count * 24) @(posedge clk);
    endtask

    // Checking resumes after a re-arm settles; frames sent before it are not
    // compared.
    task automatic settle(input int slots);
        check_on = 0;
        wait_slots(slots);
        while (core_cycle != 5'd23) @(posedge clk);
        check_on = 1;
    endtask

    task automatic start_resync(input int shift);
        resync_request = shift;
        wait (resync_soon === 1'b1);
        check_on = 0;
        wait (resync === 1'b1);
        #0.01;
        check_on = 1;
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        logic [31:0] value;
        int late_before;
        int discards_before;
        if ($test$plusargs("divider1")) divider_phase = 1;
        if ($test$plusargs("launch4")) launch = 1;
        if ($value$plusargs("eclk_stall=%d", stall_periods)) ;
        if ($test$plusargs("fault")) begin
            late_write = 1;
            skip_frame[frame_key(0, 20)] = 1;
        end

        #20;
        set_divider_phase();
        out_rst = 1'b0;
        #20;
        @(negedge clk);
        rst = 1'b0;
        write_register(24'h000504, launch);

        // a word above 1 is out of range and leaves the launch choice
        write_register(24'h000504, {30'd1, !launch[0]});
        read_register(24'h000504, value);
        checks++;
        if (value !== launch)
            fail($sformatf("launch choice 0x%0x after a word out of range", value));
        while (!dut.phase_valid) @(posedge clk);
        counting = 1;
        settle(4);
        wait_slots(30);
        read_register(24'h000500, value);
        checks++;
        if (value[0] !== 1'b1 || value[4] !== launch[0])
            fail($sformatf("arm register 0x%0x: not armed or wrong launch choice", value));
        $display("INFO  g %0d, launch cycle %0d, first bit at bit time %0d, Q %0d bits",
                 value[3:1], value[9:5], value[11:10], value[18:12]);

        // Resync at every BC offset; frame 0 is written in cycle 1 of slot 0.
        // An eclk phase clear of the group boundaries discards no group.
        read_register(24'h000505, value);
        discards_before = value;
        for (int shift = 0; shift < 8; shift++) begin
            start_resync(shift);
            // Fault mode: eclk stops for stall_periods periods (default 2).
            // Two periods always leave one group with four out_sclk edges.
            // One period moves out_sclk by 5 ns, which no group shows when
            // its edges lie in the first half of the 10 ns beat.
            if (shift == 4 && $test$plusargs("eclk_stall")) eclk_stall = stall_periods * ECLK_PERIOD;
            wait_slots(12);
        end
        read_register(24'h000505, value);
        checks++;
        if (value != discards_before)
            fail($sformatf("steady traffic discarded %0d phase groups", value - discards_before));

        // Frames that are not written in time go out as idle frames
        read_register(24'h000506, value);
        late_before = value;
        skip_frame[frame_key(epoch, grid_slot + 3)] = 1;
        allow_idle[frame_key(epoch, grid_slot + 3)] = 1;
        wait_slots(8);
        read_register(24'h000506, value);
        checks++;
        if (value - late_before != 1) fail($sformatf("late frame count rose by %0d", value - late_before));

        // Frames written later and later, one core cycle at a time, until their
        // marks reach the out domain after the check cycle
        read_register(24'h000506, value);
        late_before = value;
        for (int delay = 0; delay < 10; delay++) begin
            longint number;
            number = grid_slot + 3;
            skip_frame[frame_key(epoch, number)] = 1;
            late_plan[frame_key(epoch, number)]  = delay;
            sweep_key   = frame_key(epoch, number);
            late_issued = 0;
            late_seen   = 0;
            wait_slots(4);
        end
        sweep_key = -1;
        read_register(24'h000506, value);
        $display("INFO  late writes: %0d marks seen before the check cycle, %0d in it, %0d after",
                 class_count[0], class_count[1], class_count[2]);
        checks++;
        if (class_count[0] == 0 || class_count[1] == 0 || class_count[2] == 0)
            fail("late writes did not reach every class");
        checks++;
        if (value - late_before != class_count[1] + class_count[2])
            fail($sformatf("late frame count rose by %0d", value - late_before));
        read_register(24'h000501, value);
        checks++;
        if (value !== 32'd1)
            fail($sformatf("minimum write-to-read margin %0d after the late writes, expected 1", value));

        // Counter clear restarts the counters and the margin
        @(negedge clk);
        counter_clear = 1'b1;
        @(negedge clk);
        counter_clear = 1'b0;
        read_register(24'h000503, value);
        checks++;
        if (value !== 32'd0) fail($sformatf("re-arms %0d after counter clear", value));
        read_register(24'h000506, value);
        checks++;
        if (value !== 32'd0) fail($sformatf("late frames %0d after counter clear", value));
        wait_slots(6);
        read_register(24'h000501, value);
        checks++;
        if (value < 2 || value == 32'hFF)
            fail($sformatf("minimum write-to-read margin %0d after counter clear", value));

        // Out domain reset in mid-traffic, restarting on the other divider phase
        check_on = 0;
        read_register(24'h000502, value);
        late_before = value;
        #7.3;
        disturbance++;
        out_rst = 1'b1;
        divider_phase = !divider_phase;
        #1000;
        set_divider_phase();
        out_rst = 1'b0;
        read_register(24'h000502, value);
        checks++;
        if (value - late_before < 4) fail($sformatf("only %0d frames dropped in out reset", value - late_before));
        settle(6);
        wait_slots(20);

        // Core reset in mid-traffic; the slot counters start again at slot 0
        check_on = 0;
        @(negedge clk);
        disturbance++;
        rst = 1'b1;
        counting = 0;
        #500;
        @(negedge clk);
        rst = 1'b0;
        write_register(24'h000504, launch);
        core_slot = 9'h1FF;
        core_cycle = 5'd23;
        grid_slot = -1;
        epoch++;
        while (!dut.phase_valid) @(posedge clk);
        counting = 1;
        settle(4);
        wait_slots(20);

        read_register(24'h000501, value);
        $display("INFO  minimum write-to-read margin %0d out cycles", value);
        checks++;
        if (value == 32'hFF || value == 0) fail("no write-to-read margin recorded");
        read_register(24'h000506, value);
        $display("INFO  %0d frames checked, %0d written, %0d idle, %0d late", checks, real_frames,
                 idle_frames, value);
        $display("INFO  frame start %.3f ns after slot start (eclk phase %.4f, divider %0d then %0d, launch %0d)",
                 start_offset, eclk_phase, !divider_phase, divider_phase, launch);
        $display("INFO  out_sclk first rose on edge clock rising edge%s after an out reset", clock_check.starts_text());
        if (clock_check.errors != 0)
            fail($sformatf("%0d out_sclk edges not divided from the edge clock", clock_check.errors));
        if (!clock_check.both_phases())
            fail("out_sclk did not start on both edges of the edge clock");
        $display("%0d checks, %0d failures", checks, failures);
        if (failures != 0)
            $fatal(1, "tb_out_tx failed");
        $display("PASS  tb_out_tx");
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
