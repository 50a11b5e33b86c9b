// ===========================================================================
// stub_top.v  Stand-in DUT that replays the expected output frames
// ===========================================================================
`timescale 1ns/1ps
`default_nettype none

/* verilator lint_off UNUSEDSIGNAL */
module ltf_top (
    input  wire       tc_clk,
    input  wire       tc_accept,
    input  wire       tc_command,
    input  wire       linka_clk,
    input  wire [3:0] linka_data,
    input  wire       linkb_clk,
    input  wire [3:0] linkb_data,
    output reg        out_clk,
    output reg  [3:0] out_data,
    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,
    output wire       eth_mdc,
    inout  wire       eth_mdio,
    output wire       eth_rst_n,
    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso,
    output wire       flash_wp_n,
    output wire       flash_hold_n
);
/* verilator lint_on UNUSEDSIGNAL */

    localparam real    BIT_NS     = 2.5;
    localparam integer MAX_FRAMES = 4096;

    // =======================================================================
    // Faults
    // =======================================================================
    // Each names an output frame number of the resync grid, -1 for none.
    integer flip_frame    = -1;
    integer flip_bit      = 150;
    integer delay_frame   = -1;
    integer crc_frame     = -1;
    integer parity_flip   = 0;
    integer late_count    = 0;
    reg     unknown_fault = 1'b0;

    initial begin
        if ($value$plusargs("stub_flip=%d", flip_frame)) ;
        if ($value$plusargs("stub_flip_bit=%d", flip_bit)) ;
        if ($value$plusargs("stub_delay=%d", delay_frame)) ;
        if ($value$plusargs("stub_crc=%d", crc_frame)) ;
        if ($value$plusargs("stub_parity=%d", parity_flip)) ;
        if ($value$plusargs("stub_late=%d", late_count)) ;
        unknown_fault = $test$plusargs("stub_unknown");
    end

    // =======================================================================
    // Unused outputs
    // =======================================================================
    assign eth_txc      = 1'b0;
    assign eth_tx_ctl   = 1'b0;
    assign eth_txd      = 4'd0;
    assign eth_mdc      = 1'b0;
    assign eth_mdio     = 1'bz;
    assign eth_rst_n    = 1'b0;
    assign flash_cs_n   = 1'b1;
    assign flash_mosi   = unknown_fault ? 1'bx : 1'b0;
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // =======================================================================
    // Core clock and reset
    // =======================================================================
    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    initial begin : core_clock
        integer edge_count;
        for (edge_count = 1; edge_count < 2000000000; edge_count = edge_count + 1) begin
            #((25.0 / 6.0) * edge_count - $realtime);
            core_clk = ~core_clk;
        end
    end

    initial #100 core_rst = 1'b0;

    // =======================================================================
    // Link presence
    // =======================================================================
    // A link counts as joined once its clock has run for 2 us without a gap
    // of 100 ns, which is enough for the testbench's relock checks.
    real link_last_edge  [0:1];
    real link_run_start  [0:1];

    initial begin
        link_last_edge[0] = -1.0e9;  link_last_edge[1] = -1.0e9;
        link_run_start[0] = 0.0;     link_run_start[1] = 0.0;
    end

    always @(linka_clk) begin
        if ($realtime - link_last_edge[0] > 100.0)
            link_run_start[0] = $realtime;
        link_last_edge[0] = $realtime;
    end

    always @(linkb_clk) begin
        if ($realtime - link_last_edge[1] > 100.0)
            link_run_start[1] = $realtime;
        link_last_edge[1] = $realtime;
    end

    function [31:0] link_status(input integer link);
        reg present;
        begin
            present = ($realtime - link_last_edge[link] < 100.0);
            link_status = {29'd0, present && $realtime - link_run_start[link] > 2000.0, present, present};
        end
    endfunction

    // =======================================================================
    // Register bus
    // =======================================================================
    wire        bus_req;
    wire        bus_we;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack   = 1'b0;
    reg         bus_err   = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;

    test_backdoor backdoor (
        .clk       (core_clk),
        .rst       (core_rst),
        .bus_req   (bus_req),
        .bus_we    (bus_we),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_ack   (bus_ack),
        .bus_err   (bus_err),
        .bus_rdata (bus_rdata)
    );

    reg [31:0] registers   [0:8191];
    integer    resync_count = 0;
    reg [17:0] coefficient [0:2*65536-1];
    reg [1:0]  answer_wait = 2'd0;
    reg        answer_we   = 1'b0;
    reg [23:0] answer_addr = 24'd0;
    reg [31:0] answer_data = 32'd0;

    integer index;
    initial begin
        for (index = 0; index < 8192; index = index + 1)
            registers[index] = 32'd0;
        for (index = 0; index < 2 * 65536; index = index + 1)
            coefficient[index] = 18'd0;
    end

    wire is_coefficient = answer_addr[23:22] == 2'b00 && answer_addr[21:20] != 2'b00 &&
                          answer_addr[21:20] != 2'b11 && answer_addr[19:16] == 4'd0;
    wire [16:0] coef_index = {answer_addr[21:20] == 2'b10, answer_addr[15:0]};
    wire        running    = registers[2][0];

    // Answer two cycles after the request, as a slave of the core bus would
    always @(posedge core_clk) begin
        bus_ack <= 1'b0;
        bus_err <= 1'b0;
        bus_rdata <= 32'd0;
        if (bus_req) begin
            answer_wait <= 2'd2;
            answer_we   <= bus_we;
            answer_addr <= bus_addr;
            answer_data <= bus_wdata;
        end else if (answer_wait != 2'd0) begin
            answer_wait <= answer_wait - 2'd1;
            if (answer_wait == 2'd1) begin
                if (is_coefficient) begin
                    if (running) begin
                        bus_err <= 1'b1;
                    end else begin
                        bus_ack <= 1'b1;
                        if (answer_we)
                            coefficient[coef_index] <= {^answer_data[16:0] ^ registers[2][1] ^ (parity_flip != 0),
                                                        answer_data[16:0]};
                        else
                            bus_rdata <= {14'd0, coefficient[coef_index]};
                    end
                end else if (answer_addr < 24'h002000) begin
                    bus_ack <= 1'b1;
                    if (answer_we)
                        registers[answer_addr[12:0]] <= answer_data;
                    else if (answer_addr == 24'h000000)
                        bus_rdata <= 32'h4C544631;
                    else if (answer_addr == 24'h000100)
                        bus_rdata <= link_status(0);
                    else if (answer_addr == 24'h000200)
                        bus_rdata <= link_status(1);
                    else if (answer_addr == 24'h000404)
                        bus_rdata <= late_count;
                    else if (answer_addr == 24'h000308)
                        bus_rdata <= resync_count;
                    else if (answer_addr == 24'h000500)
                        bus_rdata <= {27'd0, registers[24'h000504][0], 3'd0, resync_count != 0};
                    else
                        bus_rdata <= registers[answer_addr[12:0]];
                end else begin
                    bus_err <= 1'b1;
                end
            end
        end
    end

    // =======================================================================
    // Expected frames
    // =======================================================================
    reg [319:0] expected [0:MAX_FRAMES-1];
    integer     expected_count = 0;

    initial begin : read_expected
        string path;
        integer fd, frame, fields;
        reg [79:0] w0, w1, w2, w3;
        if ($value$plusargs("vectors=%s", path)) begin
            fd = $fopen({path, "/expected_out.txt"}, "r");
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    fields = $fscanf(fd, "%d %h %h %h %h\n", frame, w0, w1, w2, w3);
                    if (fields == 5 && frame == expected_count && frame < MAX_FRAMES) begin
                        expected[frame] = {w0, w1, w2, w3};
                        expected_count = expected_count + 1;
                    end
                end
                $fclose(fd);
            end
        end
    end

    function [15:0] crc16(input [271:0] value);
        reg [15:0] crc;
        integer    i;
        begin
            crc = 16'hFFFF;
            for (i = 271; i >= 0; i = i - 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ value[i]) ? 16'h1021 : 16'h0000);
            crc16 = crc;
        end
    endfunction

    function [287:0] payload_of(input [319:0] frame);
        integer l;
        begin
            for (l = 0; l < 4; l = l + 1)
                payload_of[287-72*l -: 72] = frame[311-80*l -: 72];
        end
    endfunction

    function [319:0] with_payload(input [319:0] frame, input [287:0] payload);
        integer l;
        begin
            with_payload = frame;
            for (l = 0; l < 4; l = l + 1)
                with_payload[311-80*l -: 72] = payload[287-72*l -: 72];
        end
    endfunction

    // Frame n of a resync grid, or an idle frame
    function [319:0] output_frame(input integer n, input reg on_case_grid);
        reg [287:0] payload;
        begin
            if (on_case_grid && n >= 0 && n < expected_count) begin
                output_frame = expected[n];
                payload = payload_of(expected[n]);
                if (n == flip_frame) begin
                    payload[flip_bit] = ~payload[flip_bit];
                    payload[15:0] = crc16(payload[287:16]);
                end
                if (n == crc_frame)
                    payload[0] = ~payload[0];
                output_frame = with_payload(output_frame, payload);
            end else begin
                payload = 288'd0;
                payload[287:280] = n[7:0];
                payload[279:272] = 8'h40;
                payload[15:0] = crc16(payload[287:16]);
                output_frame = with_payload({8'hE1, 72'd0, 8'hE2, 72'd0, 8'hE4, 72'd0, 8'hE8, 72'd0},
                                            payload);
            end
        end
    endfunction

    // =======================================================================
    // Resync decoder
    // =======================================================================
    // The command bit is sampled in the middle of its BC. Slot 0 starts 16 BCs
    // after the rising edge that launched the parity bit.
    real    last_rise     = 0.0;
    real    first_rise    = -1.0;
    integer command_count = 0;
    reg [7:0] command     = 8'd0;
    reg     pending       = 1'b0;
    real    pending_slot0 = 0.0;

    always @(posedge tc_clk) begin
        last_rise = $realtime;
        if (first_rise < 0.0)
            first_rise = $realtime;
    end

    always @(negedge tc_clk) begin
        if (command_count != 0 || tc_command) begin
            command = {command[6:0], tc_command};
            command_count = command_count + 1;
            if (command_count == 8) begin
                command_count = 0;
                if (command == 8'h88) begin
                    resync_count = resync_count + 1;
                    pending = 1'b1;
                    pending_slot0 = last_rise + 16 * 25.0;
                end
            end
        end
    end

    // =======================================================================
    // Output serialiser
    // =======================================================================
    // Bits sit on a 2.5 ns lattice from the first reference edge. Frame n
    // starts 50 ns after slot n, edge-aligned with the forwarded clock.
    initial begin : serialiser
        integer     bit_slot, origin, position, frame_number;
        reg         case_grid;
        reg [319:0] current, previous, source;
        integer     source_bit, l;

        out_clk = 1'b0;
        out_data = 4'd0;
        case_grid = 1'b0;
        current = 320'd0;
        previous = 320'd0;
        wait (first_rise >= 0.0);
        origin = 20;

        for (bit_slot = 0; bit_slot < 2000000000; bit_slot = bit_slot + 1) begin
            #(first_rise + BIT_NS * bit_slot - $realtime);

            if (pending && first_rise + BIT_NS * bit_slot >= pending_slot0 + 50.0 - 0.001) begin
                pending = 1'b0;
                origin = bit_slot;
                case_grid = 1'b1;
            end

            position = ((bit_slot - origin) % 80 + 80) % 80;
            frame_number = (bit_slot - origin - position) / 80;
            if (position == 0) begin
                previous = current;
                current = output_frame(frame_number, case_grid);
            end

            // A delayed frame keeps its bits and the next frame loses its first bit
            source = current;
            source_bit = position;
            if (case_grid && frame_number == delay_frame) begin
                source_bit = position - 1;
                if (position == 0) begin
                    source = previous;
                    source_bit = 79;
                end
            end else if (case_grid && delay_frame >= 0 && frame_number == delay_frame + 1 && position == 0) begin
                source = previous;
                source_bit = 79;
            end

            for (l = 0; l < 4; l = l + 1)
                out_data[l] = source[319 - 80*l - source_bit];
            out_clk = (bit_slot % 2 == 0);
        end
    end

endmodule

`default_nettype wire
