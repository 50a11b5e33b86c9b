// ===========================================================================
// stub_top.v  Stand-in DUT that replays the expected output frames
// ===========================================================================
`timescale 1ns/1ps
`default_nettype none

/* verilator lint_off UNUSEDSIGNAL */
module ltf_top #(
    parameter integer PHY_RESET_CYCLES = 32768
) (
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
    output reg        eth_txc,
    output reg        eth_tx_ctl,
    output reg  [3:0] eth_txd,
    output wire       eth_mdc,
    inout  wire       eth_mdio,
    output reg        eth_rst_n,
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
    assign eth_mdc      = 1'b0;
    assign eth_mdio     = 1'bz;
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

    function [31:0] register_value(input [23:0] address);
        if (address == 24'h000000)
            register_value = 32'h4C544631;
        else if (address == 24'h000100)
            register_value = link_status(0);
        else if (address == 24'h000200)
            register_value = link_status(1);
        else if (address == 24'h000404)
            register_value = late_count;
        else if (address == 24'h000308)
            register_value = resync_count;
        else if (address == 24'h000500)
            register_value = {27'd0, registers[24'h000504][0], 3'd0, resync_count != 0};
        else
            register_value = registers[address[12:0]];
    endfunction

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
                    else
                        bus_rdata <= register_value(answer_addr);
                end else begin
                    bus_err <= 1'b1;
                end
            end
        end
    end

    // =======================================================================
    // Ethernet port
    // =======================================================================
    // A behavioural port: ARP, ICMP echo, the request protocol on a register
    // file, a flash array behind the guard, and DAQ datagrams replayed from
    // the model's records. Faults: +stub_daq_flip=N changes a byte of record
    // N, +stub_fcs=N spoils the FCS of transmitted frame N, +stub_no_guard
    // accepts every flash erase and program.
`include "eth_functions.svh"

    localparam real OSC_NS = 128.0 * 1000.0 / 310.0;

    integer daq_flip   = -1;
    integer fcs_fault  = -1;
    reg     no_guard   = 1'b0;

    initial begin
        if ($value$plusargs("stub_daq_flip=%d", daq_flip)) ;
        if ($value$plusargs("stub_fcs=%d", fcs_fault)) ;
        no_guard = $test$plusargs("stub_no_guard");
    end

    reg [31:0] eth_regs [0:31];
    reg [7:0]  flash_mem [0:8388607];
    reg        flash_marked = 1'b0;
    reg        mark_failed  = 1'b0;

    initial begin : eth_reset_values
        integer i;
        for (i = 0; i < 32; i = i + 1)
            eth_regs[i] = 32'd0;
        eth_regs[0]  = 32'h00000002;
        eth_regs[1]  = 32'h00000001;
        eth_regs[2]  = 32'hC0A8010A;
        eth_regs[3]  = 32'h00004C54;
        eth_regs[7]  = 32'h00004C44;
        eth_regs[17] = 32'h002FFFFF;
        eth_regs[18] = 32'h00300000;
        eth_regs[19] = 32'h007F0000;
        eth_regs[20] = 32'h00000100;
        for (i = 0; i < 8388608; i = i + 1)
            flash_mem[i] = 8'hFF;
    end

    // PHY reset from the oscillator, at start and on request
    reg phy_restart = 1'b0;

    initial begin : phy_reset_sequence
        eth_rst_n = 1'b0;
        forever begin
            eth_rst_n = 1'b0;
            #(PHY_RESET_CYCLES * OSC_NS);
            eth_rst_n = 1'b1;
            wait (phy_restart);
            phy_restart = 1'b0;
        end
    end

    // Transmit line, 2 ns between data and TXC edges
    bit [8:0] tx_queue [$];

    initial begin : transmit_line
        reg [8:0] symbol;
        eth_txc = 1'b0;
        eth_tx_ctl = 1'b0;
        eth_txd = 4'd0;
        forever begin
            if (eth_rst_n !== 1'b1) begin
                eth_txc = 1'b0;
                eth_tx_ctl = 1'b0;
                tx_queue.delete();
                wait (eth_rst_n === 1'b1);
            end
            symbol = 9'd0;
            if (tx_queue.size() != 0)
                symbol = tx_queue.pop_front();
            eth_tx_ctl = symbol[8];
            eth_txd = symbol[3:0];
            #2.0 eth_txc = 1'b1;
            #2.0 eth_txd = symbol[7:4];
            #2.0 eth_txc = 1'b0;
            #2.0;
        end
    end

    reg [7:0] tx_frame [0:1600];
    integer   frames_out = 0;

    task automatic tx_send(input integer length);
        reg [31:0] crc;
        integer    i, total;
        begin
            total = (length < 60) ? 60 : length;
            for (i = length; i < total; i = i + 1)
                tx_frame[i] = 8'd0;
            for (i = 0; i < 7; i = i + 1)
                tx_queue.push_back(9'h155);
            tx_queue.push_back(9'h1D5);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < total; i = i + 1) begin
                tx_queue.push_back({1'b1, tx_frame[i]});
                crc = crc32_step(crc, tx_frame[i]);
            end
            crc = ~crc;
            if (frames_out == fcs_fault)
                crc = ~crc;
            for (i = 0; i < 4; i = i + 1)
                tx_queue.push_back({1'b1, crc[8*i +: 8]});
            for (i = 0; i < 12; i = i + 1)
                tx_queue.push_back(9'h000);
            frames_out = frames_out + 1;
        end
    endtask

    task automatic tx_put16(input integer index, input [15:0] value);
        begin
            tx_frame[index] = value[15:8];
            tx_frame[index + 1] = value[7:0];
        end
    endtask

    task automatic tx_put32(input integer index, input [31:0] value);
        begin
            tx_put16(index, value[31:16]);
            tx_put16(index + 2, value[15:0]);
        end
    endtask

    task automatic tx_put_mac(input integer index, input [47:0] value);
        begin
            tx_put16(index, value[47:32]);
            tx_put32(index + 2, value[31:0]);
        end
    endtask

    wire [47:0] board_mac = {eth_regs[0][15:0], eth_regs[1]};

    // IPv4 and UDP headers for a UDP payload at byte 42
    task automatic tx_udp(input [47:0] mac, input [31:0] ip, input [15:0] source_port,
                          input [15:0] target_port, input integer length);
        reg [31:0] sum;
        integer    i;
        begin
            tx_put_mac(0, mac);
            tx_put_mac(6, board_mac);
            tx_put16(12, 16'h0800);
            tx_put16(14, 16'h4500);
            tx_put16(16, 28 + length);
            tx_put32(18, 32'h00004000);
            tx_put16(22, 16'h4011);
            tx_put16(24, 16'h0000);
            tx_put32(26, eth_regs[2]);
            tx_put32(30, ip);
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum16_step(sum, {tx_frame[i], tx_frame[i + 1]});
            tx_put16(24, ~sum16_fold(sum));
            tx_put16(34, source_port);
            tx_put16(36, target_port);
            tx_put16(38, 8 + length);
            tx_put16(40, 16'h0000);
            tx_send(42 + length);
        end
    endtask

    // Receive line
    reg [7:0] rx_frame [0:2047];
    integer   rx_length = 0;
    reg       rx_active = 1'b0;
    reg [4:0] rx_rise   = 5'd0;

    always @(posedge eth_rxc)
        rx_rise = {eth_rx_ctl, eth_rxd};

    always @(negedge eth_rxc) begin
        if (rx_rise[4]) begin
            if (!rx_active)
                rx_length = 0;
            rx_active = 1'b1;
            if (rx_length < 2048)
                rx_frame[rx_length] = {eth_rxd, rx_rise[3:0]};
            rx_length = rx_length + 1;
        end else if (rx_active) begin
            rx_active = 1'b0;
            take_request();
        end
    end

    function [15:0] rx16(input integer index);
        rx16 = {rx_frame[index], rx_frame[index + 1]};
    endfunction

    function [31:0] rx32(input integer index);
        rx32 = {rx16(index), rx16(index + 2)};
    endfunction

    reg [7:0] reply_payload [0:1100];

    task automatic stub_access(input reg write, input [23:0] address, input [31:0] data,
                               output [31:0] value, output integer status);
        begin
            value = 32'd0;
            status = 0;
            if (address[23:8] == 16'h0007) begin
                if (write && address[7:0] == 8'h09 && data[4]) begin
                    phy_restart = 1'b1;
                end else if (write && address[7:0] < 8'h10 && address[7:0] != 8'h08 && address[7:0] != 8'h0A) begin
                    eth_regs[address[4:0]] = data;
                end else begin
                    value = eth_regs[address[4:0]];
                    if (address[7:0] == 8'h0F)
                        value = {22'd0, mark_failed, flash_marked, 8'd0};
                end
            end else if (address[23:20] != 4'd0 && address[23:22] == 2'b00 && address[21:20] != 2'b11 &&
                         address[19:16] == 4'd0) begin
                if (running) begin
                    status = 2;
                end else if (write) begin
                    coefficient[{address[21:20] == 2'b10, address[15:0]}] =
                        {^data[16:0] ^ registers[2][1] ^ (parity_flip != 0), data[16:0]};
                end else begin
                    value = {14'd0, coefficient[{address[21:20] == 2'b10, address[15:0]}]};
                end
            end else if (address < 24'h002000) begin
                if (write)
                    registers[address[12:0]] = data;
                else
                    value = register_value(address);
            end else begin
                status = 3;
            end
        end
    endtask

    // Only mark good may program the mark page, but an erase may clear it
    function reg guard_passes(input [31:0] first, input [31:0] last, input reg page_program);
        guard_passes = no_guard || (last <= 32'h2FFFFF && !(page_program && first <= 32'h1FF && last >= 32'h100));
    endfunction

    // One request, answered to its source
    task automatic take_request;
        reg [31:0] crc, value, address;
        reg [47:0] source_mac;
        reg [31:0] source_ip;
        reg [15:0] source_port;
        reg [7:0]  opcode;
        integer    i, frame, count, status, done, length, udp, data;
        begin
            frame = 8;
            if (rx_length < 72)
                return;
            crc = 32'hFFFFFFFF;
            for (i = frame; i < rx_length - 4; i = i + 1)
                crc = crc32_step(crc, rx_frame[i]);
            if (~crc != {rx_frame[rx_length - 1], rx_frame[rx_length - 2], rx_frame[rx_length - 3],
                         rx_frame[rx_length - 4]}) begin
                eth_regs[12] = eth_regs[12] + 1;
                return;
            end
            source_mac = {rx16(frame + 6), rx32(frame + 8)};

            // ARP request for the board
            if (rx16(frame + 12) == 16'h0806 && rx16(frame + 20) == 16'd1 && rx32(frame + 38) == eth_regs[2]) begin
                tx_put_mac(0, source_mac);
                tx_put_mac(6, board_mac);
                tx_put16(12, 16'h0806);
                tx_put32(14, 32'h00010800);
                tx_put32(18, 32'h06040002);
                tx_put_mac(22, board_mac);
                tx_put32(28, eth_regs[2]);
                tx_put_mac(32, source_mac);
                tx_put32(38, rx32(frame + 28));
                tx_send(42);
                return;
            end
            if (rx16(frame + 12) != 16'h0800 || rx32(frame + 30) != eth_regs[2])
                return;
            source_ip = rx32(frame + 26);
            length = rx16(frame + 16);

            // Echo: the request with addresses swapped and type 0
            if (rx_frame[frame + 23] == 8'd1) begin
                for (i = 0; i < 14 + length; i = i + 1)
                    tx_frame[i] = rx_frame[frame + i];
                tx_put_mac(0, source_mac);
                tx_put_mac(6, board_mac);
                tx_put32(26, eth_regs[2]);
                tx_put32(30, source_ip);
                tx_frame[34] = 8'd0;
                tx_put16(36, rx16(frame + 36) + 16'h0800 + (rx16(frame + 36) > 16'hF7FF ? 16'd1 : 16'd0));
                tx_send(14 + length);
                return;
            end
            if (rx_frame[frame + 23] != 8'd17 || rx16(frame + 36) != eth_regs[3][15:0])
                return;

            // Request
            source_port = rx16(frame + 34);
            udp = frame + 42;
            opcode = rx_frame[udp + 4];
            count = rx16(udp + 6);
            address = rx32(udp + 8);
            data = udp + 12;
            eth_regs[10] = eth_regs[10] + 1;
            status = 0;
            done = 0;
            length = 0;
            case (opcode)
                8'h01, 8'h03: begin
                    for (i = 0; i < count && status == 0; i = i + 1) begin
                        stub_access(1'b0, address[23:0] + i, 32'd0, value, status);
                        if (status == 0) begin
                            {reply_payload[12 + 4*i], reply_payload[13 + 4*i], reply_payload[14 + 4*i],
                             reply_payload[15 + 4*i]} = value;
                            done = done + 1;
                            length = length + 4;
                        end
                    end
                end
                8'h02, 8'h04: begin
                    for (i = 0; i < count && status == 0; i = i + 1) begin
                        stub_access(1'b1, address[23:0] + i, rx32(data + 4*i), value, status);
                        if (status == 0)
                            done = done + 1;
                    end
                end
                8'h10: begin
                    for (i = 0; i < count; i = i + 1)
                        reply_payload[12 + i] = flash_mem[(address + i) % 8388608];
                    done = count;
                    length = count;
                end
                8'h11: begin
                    if (!guard_passes(address, address + 32'hFFFF, 1'b0)) begin
                        status = 4;
                    end else begin
                        for (i = 0; i < 65536; i = i + 1)
                            flash_mem[(address + i) % 8388608] = 8'hFF;
                        flash_marked = 1'b0;
                    end
                end
                8'h12: begin
                    if (!guard_passes(address, address + 32'hFF, 1'b1)) begin
                        status = 4;
                    end else begin
                        for (i = 0; i < 256; i = i + 1)
                            flash_mem[(address + i) % 8388608] = flash_mem[(address + i) % 8388608] & rx_frame[data + i];
                        done = 256;
                    end
                end
                8'h13: begin
                    {reply_payload[12], reply_payload[13], reply_payload[14], reply_payload[15]} =
                        {22'd0, mark_failed, flash_marked, 8'd0};
                    length = 4;
                end
                8'h14: begin
                    crc = 32'hFFFFFFFF;
                    for (i = 0; i < rx32(data + 4) && i < 32'h300000; i = i + 1)
                        crc = crc32_step(crc, flash_mem[i]);
                    if (rx32(data + 4) < 32'h200 || rx32(data + 4) > 32'h300000) begin
                        status = 6;
                    end else if (~crc != rx32(data)) begin
                        status = 7;
                        mark_failed = 1'b1;
                    end else begin
                        for (i = 0; i < 256; i = i + 1)
                            flash_mem[256 + i] = rx_frame[data + 8 + i];
                        flash_marked = 1'b1;
                        mark_failed = 1'b0;
                    end
                end
                default: status = 6;
            endcase
            if (status != 0)
                eth_regs[11] = eth_regs[11] + 1;
            {reply_payload[0], reply_payload[1]} = 16'h4C41;
            {reply_payload[2], reply_payload[3]} = rx16(udp + 2);
            reply_payload[4] = opcode;
            reply_payload[5] = status;
            {reply_payload[6], reply_payload[7]} = done;
            {reply_payload[8], reply_payload[9], reply_payload[10], reply_payload[11]} = address;
            for (i = 0; i < 12 + length; i = i + 1)
                tx_frame[42 + i] = reply_payload[i];
            tx_udp(source_mac, source_ip, eth_regs[3][15:0], source_port, 12 + length);
        end
    endtask

    // DAQ: the model's record n leaves three slots after its decision frame
    reg [7:0] daq_record [0:511][0:1023];
    integer   daq_record_length [0:511];
    integer   daq_records = 0;
    real      daq_due [0:4095];
    integer   daq_due_record [0:4095];
    integer   daq_scheduled = 0;
    integer   daq_sent = 0;
    integer   daq_number = 0;
    integer   daq_sequence = 0;
    real      grid_slot0 = -1.0;

    initial begin : read_records
        string  path, line, pair;
        integer fd, count, position, value;
        if ($value$plusargs("vectors=%s", path)) begin
            fd = $fopen({path, "/expected_daq.txt"}, "r");
            if (fd != 0) begin
                while (!$feof(fd) && daq_records < 512) begin
                    line = "";
                    if ($fgets(line, fd) != 0 && line.len() > 2) begin
                        count = 0;
                        position = 0;
                        while (position + 1 < line.len() && count < 1024) begin
                            if (line[position] == " ") begin
                                position = position + 1;
                            end else begin
                                pair = line.substr(position, position + 1);
                                value = pair.atohex();
                                daq_record[daq_records][count] = value[7:0];
                                count = count + 1;
                                position = position + 2;
                            end
                        end
                        if (daq_records == daq_flip)
                            daq_record[daq_records][40] = ~daq_record[daq_records][40];
                        daq_record_length[daq_records] = count;
                        daq_records = daq_records + 1;
                    end
                end
                $fclose(fd);
            end
        end
    end

    // Time of the last reference rising edge, kept by the resync decoder
    real    last_rise     = 0.0;

    // Accepts sampled in the middle of their BC, numbered from the resync
    always @(negedge tc_clk) begin : accept_decoder
        integer bc, event_bc, decision, delay, dec_delay;
        if (grid_slot0 >= 0.0 && tc_accept === 1'b1) begin
            bc = $rtoi((last_rise - grid_slot0) / 25.0 + 0.5);
            delay = (registers[24'h000305] != 0) ? registers[24'h000305] : 200;
            dec_delay = (registers[24'h000302] != 0) ? registers[24'h000302] : 12;
            if (bc >= delay && daq_scheduled < 4096) begin
                event_bc = bc - delay;
                decision = event_bc / 8 + dec_delay;
                daq_due[daq_scheduled] = grid_slot0 + 200.0 * (decision + 3);
                daq_due_record[daq_scheduled] = daq_number;
                daq_scheduled = daq_scheduled + 1;
                daq_number = daq_number + 1;
            end
        end
    end

    initial begin : daq_sender
        integer n, i, length;
        forever begin
            wait (daq_sent < daq_scheduled);
            if (daq_due[daq_sent] > $realtime)
                #(daq_due[daq_sent] - $realtime);
            n = daq_due_record[daq_sent];
            if (n < daq_records && registers[24'h000600][0] && eth_regs[6] != 0 && eth_rst_n) begin
                length = daq_record_length[n];
                {tx_frame[42], tx_frame[43]} = 16'h4C44;
                {tx_frame[44], tx_frame[45]} = daq_sequence[15:0];
                {tx_frame[46], tx_frame[47]} = length[15:0];
                {tx_frame[48], tx_frame[49]} = 16'h0000;
                for (i = 0; i < length; i = i + 1)
                    tx_frame[50 + i] = daq_record[n][i];
                tx_udp({eth_regs[4][15:0], eth_regs[5]}, eth_regs[6], eth_regs[7][15:0], eth_regs[7][15:0],
                       8 + length);
                daq_sequence = daq_sequence + 1;
            end
            daq_sent = daq_sent + 1;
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
                    grid_slot0 = pending_slot0;
                    daq_number = 0;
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
