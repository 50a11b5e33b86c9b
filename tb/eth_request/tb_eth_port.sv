// ===========================================================================
// tb_eth_port.sv  Ethernet port with real frame layer and flash
// ===========================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_eth_port;

    // =======================================================================
    // Clocks
    // =======================================================================
    reg rxc_free = 1'b0;
    reg tx_clk   = 1'b0;
    reg tx90_clk = 1'b0;
    reg core_clk = 1'b0;
    reg osc_clk  = 1'b0;

    always #4.0    rxc_free = ~rxc_free;
    always #4.1667 core_clk = ~core_clk;
    always #206.6  osc_clk  = ~osc_clk;
    initial begin
        #3.1;
        forever #4.0 tx_clk = ~tx_clk;
    end
    always @(tx_clk) tx90_clk <= #2.0 tx_clk;

    // =======================================================================
    // PHY clock, PLL and domain resets
    // =======================================================================
    wire eth_rst_n;
    wire eth_rxc = rxc_free & eth_rst_n;
    reg  pll_locked  = 1'b0;
    reg  core_locked = 1'b0;

    always @(eth_rst_n)
        if (!eth_rst_n) pll_locked = 1'b0;
        else begin
            #2000;
            if (eth_rst_n) pll_locked = 1'b1;
        end

    wire eth_tx_rst, core_rst, osc_rst;
    wire reset_core, reset_linka, reset_linkb, reset_out;

    domain_reset tx_reset   (.clk(tx_clk),   .arst(!pll_locked),                .rst(eth_tx_rst));
    domain_reset core_reset (.clk(core_clk), .arst(!core_locked || reset_core), .rst(core_rst));
    domain_reset osc_reset  (.clk(osc_clk),  .arst(1'b0),                       .rst(osc_rst));

    // =======================================================================
    // Unit under test
    // =======================================================================
    reg         eth_rx_ctl = 1'b0;
    reg  [3:0]  eth_rxd    = 4'd0;
    wire        eth_txc, eth_tx_ctl, eth_mdc, eth_mdio_out, eth_mdio_oe, eth_rx_clk;
    wire [3:0]  eth_txd;
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire        bus_req, bus_we;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack   = 1'b0;
    reg         bus_err   = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;
    wire        daq_empty, daq_pop;
    wire [63:0] daq_data;

    eth_port #(
        .PHY_LEAD_CYCLES (16),
        .PHY_HOLD_CYCLES (64),
        .PHY_WAIT_CYCLES (64)
    ) dut (
        .eth_rxc      (eth_rxc),
        .eth_rx_ctl   (eth_rx_ctl),
        .eth_rxd      (eth_rxd),
        .eth_txc      (eth_txc),
        .eth_tx_ctl   (eth_tx_ctl),
        .eth_txd      (eth_txd),
        .eth_mdc      (eth_mdc),
        .eth_mdio_out (eth_mdio_out),
        .eth_mdio_oe  (eth_mdio_oe),
        .eth_mdio_in  (1'b1),
        .eth_rst_n    (eth_rst_n),
        .eth_rx_clk   (eth_rx_clk),
        .eth_tx_clk   (tx_clk),
        .eth_tx90_clk (tx90_clk),
        .eth_locked   (pll_locked),
        .eth_tx_rst   (eth_tx_rst),
        .osc_clk      (osc_clk),
        .osc_rst      (osc_rst),
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .run          (1'b0),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (bus_ack),
        .bus_err      (bus_err),
        .bus_rdata    (bus_rdata),
        .daq_empty    (daq_empty),
        .daq_data     (daq_data),
        .daq_pop      (daq_pop),
        .reset_core   (reset_core),
        .reset_linka  (reset_linka),
        .reset_linkb  (reset_linkb),
        .reset_out    (reset_out)
    );

    spi_flash_model #(
        .PROGRAM_NS (20000),
        .ERASE_NS   (50000)
    ) chip (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // =======================================================================
    // Checks
    // =======================================================================
    integer checks = 0;
    integer errors = 0;
    reg     fault  = 1'b0;

    // +quick ends the run at the first error, for runs that must fail.
    reg quick = 1'b0;

    initial quick = $test$plusargs("quick");

    task automatic check (input condition, input [8*96-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %t  %0s", $time, what);
                if (quick) begin
                    $display("FAIL  eth_port: stopped at the first error");
                    $finish;
                end
            end
        end
    endtask

    // =======================================================================
    // Core bus model
    // =======================================================================
    // Every address is a RAM word answered three cycles later, except the
    // output link region, which answers bus_err at once.
    reg [31:0] bus_ram [0:4095];
    integer    bus_delay = -1;
    reg        bus_write_q;
    reg [23:0] bus_address_q;
    reg [31:0] bus_data_q;
    integer    bus_writes = 0;
    integer    ram_index;

    initial
        for (ram_index = 0; ram_index < 4096; ram_index = ram_index + 1)
            bus_ram[ram_index] = 32'h2000_0000 + ram_index;

    always @(posedge core_clk) begin
        bus_ack   <= 1'b0;
        bus_err   <= 1'b0;
        bus_rdata <= 32'd0;
        if (bus_delay > 0)
            bus_delay = bus_delay - 1;
        else if (bus_delay == 0) begin
            bus_delay = -1;
            bus_ack  <= 1'b1;
            if (bus_write_q) begin
                bus_ram[bus_address_q[11:0]] = bus_data_q;
                bus_writes = bus_writes + 1;
            end else
                bus_rdata <= bus_ram[bus_address_q[11:0]];
        end
        if (bus_req) begin
            if (bus_addr[23:8] == 16'h0005)
                bus_err <= 1'b1;
            else begin
                bus_delay     = 2;
                bus_write_q   = bus_we;
                bus_address_q = bus_addr;
                bus_data_q    = bus_wdata;
            end
        end
    end

    // =======================================================================
    // DAQ FIFO model
    // =======================================================================
    reg [63:0] fifo_mem [0:1023];
    integer    fifo_read = 0, fifo_committed = 0;
    reg [7:0]  record_bytes [0:2047];
    integer    record_length = 0;

    assign daq_empty = (fifo_read == fifo_committed);
    assign daq_data  = fifo_mem[fifo_read % 1024];

    always @(posedge tx_clk)
        if (daq_pop && !eth_tx_rst) begin
            check(fifo_read != fifo_committed, "DAQ pop only while a word is waiting");
            fifo_read = fifo_read + 1;
        end

    task automatic push_record (input integer length, input integer seed_value);
        integer byte_index, word_index, seed, words, base;
        reg [63:0] word;
        begin
            seed          = seed_value;
            words         = (length + 7) / 8;
            record_length = length;
            for (byte_index = 0; byte_index < 8 * words; byte_index = byte_index + 1)
                record_bytes[byte_index] = (byte_index < length) ? $random(seed) : 8'h00;
            @(posedge tx_clk);
            base = fifo_committed;
            fifo_mem[base % 1024] = {48'd0, length[15:0]};
            for (word_index = 0; word_index < words; word_index = word_index + 1) begin
                for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                    word[63 - 8 * byte_index -: 8] = record_bytes[8 * word_index + byte_index];
                fifo_mem[(base + 1 + word_index) % 1024] = word;
            end
            fifo_committed = base + 1 + words;
        end
    endtask

    // =======================================================================
    // Frame checks
    // =======================================================================
    function automatic [31:0] crc32_byte (input [31:0] crc, input [7:0] value);
        integer bit_index;
        reg [31:0] next;
        begin
            next = crc ^ {24'd0, value};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
            crc32_byte = next;
        end
    endfunction

    function automatic [15:0] fold (input [31:0] sum);
        reg [31:0] total;
        begin
            total = sum;
            while (total[31:16] != 16'd0)
                total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
            fold = total[15:0];
        end
    endfunction

    // =======================================================================
    // Receive driver, RGMII with RXC centred on the data
    // =======================================================================
    localparam [47:0] BOARD_MAC = 48'h00_02_00_00_00_01;
    localparam [31:0] BOARD_IP  = 32'hC0A8_010A;
    localparam [15:0] CTL_PORT  = 16'h4C54;
    localparam [47:0] HOST_MAC  = 48'h02_00_00_00_AB_CD;
    localparam [31:0] HOST_IP   = 32'hC0A8_0164;
    localparam [15:0] HOST_PORT = 16'hC350;

    reg [7:0]  wire_bytes [0:1600];
    reg [7:0]  request    [0:1100];
    reg [15:0] ip_ident = 16'h1000;

    task automatic drive_nibble (input edge_rise, input ctl, input [3:0] nibble);
        begin
            if (edge_rise) @(negedge rxc_free);
            else           @(posedge rxc_free);
            #2;
            eth_rx_ctl = ctl;
            eth_rxd    = nibble;
        end
    endtask

    task automatic drive_byte (input [7:0] value, input valid);
        begin
            drive_nibble(1'b1, valid, value[3:0]);
            drive_nibble(1'b0, valid, value[7:4]);
        end
    endtask

    task automatic drive_frame (input integer length);
        integer index;
        reg [31:0] crc;
        begin
            crc = 32'hFFFF_FFFF;
            for (index = 0; index < length; index = index + 1)
                crc = crc32_byte(crc, wire_bytes[index]);
            crc = ~crc;
            for (index = 0; index < 7; index = index + 1)
                drive_byte(8'h55, 1'b1);
            drive_byte(8'hD5, 1'b1);
            for (index = 0; index < length; index = index + 1)
                drive_byte(wire_bytes[index], 1'b1);
            for (index = 0; index < 4; index = index + 1)
                drive_byte(crc[8 * index +: 8], 1'b1);
            for (index = 0; index < 12; index = index + 1)
                drive_byte(8'h00, 1'b0);
        end
    endtask

    // Ethernet, IPv4 and UDP around request[0 .. length-1], with a real UDP
    // checksum
    task automatic send_request (input integer length);
        integer    index, frame_length;
        reg [31:0] sum;
        reg [15:0] total, udp_length, value;
        begin
            udp_length = 8 + length;
            total      = 20 + udp_length;
            {wire_bytes[0], wire_bytes[1], wire_bytes[2], wire_bytes[3], wire_bytes[4],
             wire_bytes[5]} = BOARD_MAC;
            {wire_bytes[6], wire_bytes[7], wire_bytes[8], wire_bytes[9], wire_bytes[10],
             wire_bytes[11]} = HOST_MAC;
            {wire_bytes[12], wire_bytes[13]} = 16'h0800;
            {wire_bytes[14], wire_bytes[15]} = 16'h4500;
            {wire_bytes[16], wire_bytes[17]} = total;
            {wire_bytes[18], wire_bytes[19]} = ip_ident;
            {wire_bytes[20], wire_bytes[21]} = 16'h4000;
            {wire_bytes[22], wire_bytes[23]} = 16'h4011;
            {wire_bytes[24], wire_bytes[25]} = 16'h0000;
            {wire_bytes[26], wire_bytes[27], wire_bytes[28], wire_bytes[29]} = HOST_IP;
            {wire_bytes[30], wire_bytes[31], wire_bytes[32], wire_bytes[33]} = BOARD_IP;
            sum = 32'd0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {wire_bytes[index], wire_bytes[index + 1]};
            {wire_bytes[24], wire_bytes[25]} = ~fold(sum);
            ip_ident = ip_ident + 1'b1;

            {wire_bytes[34], wire_bytes[35]} = HOST_PORT;
            {wire_bytes[36], wire_bytes[37]} = CTL_PORT;
            {wire_bytes[38], wire_bytes[39]} = udp_length;
            {wire_bytes[40], wire_bytes[41]} = 16'h0000;
            for (index = 0; index < length; index = index + 1)
                wire_bytes[42 + index] = request[index];
            frame_length = (42 + length < 60) ? 60 : 42 + length;
            for (index = 42 + length; index < frame_length + 1; index = index + 1)
                wire_bytes[index] = 8'h00;

            sum = HOST_IP[31:16] + HOST_IP[15:0] + BOARD_IP[31:16] + BOARD_IP[15:0]
                  + 16'd17 + udp_length;
            for (index = 34; index < 42 + length; index = index + 2)
                sum = sum + {wire_bytes[index], (index + 1 < 42 + length) ? wire_bytes[index + 1]
                                                                          : 8'h00};
            value = ~fold(sum);
            if (value == 16'h0000)
                value = 16'hFFFF;
            {wire_bytes[40], wire_bytes[41]} = value;
            drive_frame(frame_length);
        end
    endtask

    // =======================================================================
    // Transmit monitor
    // =======================================================================
    reg [7:0]  tx_bytes [0:2047];
    integer    tx_count = 0;
    reg        tx_active = 1'b0;
    reg [3:0]  tx_low;
    reg        tx_low_valid = 1'b0;
    integer    frames = 0;
    integer    frame_errors = 0;
    integer    replies = 0;
    integer    daqs = 0;
    reg        corrupted = 1'b0;

    reg [7:0]  reply_mem [0:64*1100-1];
    integer    reply_lens [0:63];
    reg [47:0] reply_macs [0:63];
    reg [31:0] reply_ips  [0:63];
    reg [15:0] reply_srcs [0:63];
    reg [15:0] reply_dsts [0:63];
    reg [7:0]  daq_mem [0:1600];
    integer    daq_len;
    reg [47:0] daq_mac;
    reg [31:0] daq_ip;
    reg [15:0] daq_src, daq_dst;

    always @(posedge eth_txc) begin
        tx_low       = eth_txd;
        tx_low_valid = eth_tx_ctl;
    end

    always @(negedge eth_txc)
        if (tx_low_valid) begin
            if (tx_count < 2048)
                tx_bytes[tx_count] = {eth_txd, tx_low};
            tx_count  = tx_count + 1;
            tx_active = 1'b1;
        end else if (tx_active) begin
            tx_active = 1'b0;
            take_frame(tx_count);
            tx_count = 0;
        end

    task automatic take_frame (input integer count);
        integer    index, length, total, udp_length, payload;
        reg [31:0] crc, fcs, sum;
        reg        good;
        begin
            frames = frames + 1;
            good   = (count >= 72) && (count <= 1530);
            for (index = 0; index < 7; index = index + 1)
                good = good && (tx_bytes[index] == 8'h55);
            good = good && (tx_bytes[7] == 8'hD5);
            check(good, "preamble, SFD and size of a sent frame");

            // The fault mode flips one data bit of the first reply frame.
            if (fault && !corrupted && count > 60 && tx_bytes[50] == 8'h4C
                && tx_bytes[51] == 8'h41) begin
                tx_bytes[60] = tx_bytes[60] ^ 8'h10;
                corrupted    = 1'b1;
            end

            length = count - 8;
            crc    = 32'hFFFF_FFFF;
            for (index = 8; index < count - 4; index = index + 1)
                crc = crc32_byte(crc, tx_bytes[index]);
            fcs = {tx_bytes[count - 1], tx_bytes[count - 2], tx_bytes[count - 3],
                   tx_bytes[count - 4]};
            check(fcs == ~crc, "FCS of a sent frame");
            if (fcs != ~crc) frame_errors = frame_errors + 1;

            if ({tx_bytes[20], tx_bytes[21]} == 16'h0800 && length >= 64) begin
                check({tx_bytes[14], tx_bytes[15], tx_bytes[16], tx_bytes[17], tx_bytes[18],
                       tx_bytes[19]} == BOARD_MAC, "source MAC is the board");
                check(tx_bytes[22] == 8'h45 && tx_bytes[30] == 8'd64 && tx_bytes[31] == 8'd17,
                      "IPv4 version, header length, TTL and protocol");
                sum = 32'd0;
                for (index = 22; index < 42; index = index + 2)
                    sum = sum + {tx_bytes[index], tx_bytes[index + 1]};
                check(fold(sum) == 16'hFFFF, "IPv4 header checksum");
                check({tx_bytes[34], tx_bytes[35], tx_bytes[36], tx_bytes[37]} == BOARD_IP,
                      "source IPv4 is the board");
                total      = {tx_bytes[24], tx_bytes[25]};
                udp_length = {tx_bytes[46], tx_bytes[47]};
                check(udp_length == total - 20, "UDP length against the IPv4 length");
                check({tx_bytes[48], tx_bytes[49]} == 16'h0000, "UDP checksum zero");
                payload = udp_length - 8;
                if ({tx_bytes[50], tx_bytes[51]} == 16'h4C41) begin
                    for (index = 0; index < payload && index < 1100; index = index + 1)
                        reply_mem[(replies % 64) * 1100 + index] = tx_bytes[50 + index];
                    reply_lens[replies % 64] = payload;
                    reply_macs[replies % 64] = {tx_bytes[8], tx_bytes[9], tx_bytes[10],
                                                tx_bytes[11], tx_bytes[12], tx_bytes[13]};
                    reply_ips[replies % 64]  = {tx_bytes[38], tx_bytes[39], tx_bytes[40],
                                                tx_bytes[41]};
                    reply_srcs[replies % 64] = {tx_bytes[42], tx_bytes[43]};
                    reply_dsts[replies % 64] = {tx_bytes[44], tx_bytes[45]};
                    replies = replies + 1;
                end else if ({tx_bytes[50], tx_bytes[51]} == 16'h4C44) begin
                    for (index = 0; index < payload && index < 1600; index = index + 1)
                        daq_mem[index] = tx_bytes[50 + index];
                    daq_len = payload;
                    daq_mac = {tx_bytes[8], tx_bytes[9], tx_bytes[10], tx_bytes[11],
                               tx_bytes[12], tx_bytes[13]};
                    daq_ip  = {tx_bytes[38], tx_bytes[39], tx_bytes[40], tx_bytes[41]};
                    daq_src = {tx_bytes[42], tx_bytes[43]};
                    daq_dst = {tx_bytes[44], tx_bytes[45]};
                    daqs = daqs + 1;
                end else
                    check(1'b0, "sent datagram is a reply or a DAQ record");
            end else
                check(1'b0, "sent frame is IPv4");
        end
    endtask

    // =======================================================================
    // Requests and replies
    // =======================================================================
    integer    reply_seen = 0;
    reg [15:0] sequence_next = 16'h0200;

    task automatic request_header (input [7:0] opcode, input [15:0] count,
                                   input [31:0] address);
        begin
            {request[0], request[1]}   = 16'h4C52;
            {request[2], request[3]}   = sequence_next;
            request[4]                 = opcode;
            request[5]                 = 8'h00;
            {request[6], request[7]}   = count;
            {request[8], request[9], request[10], request[11]} = address;
        end
    endtask

    task automatic put_word (input integer index, input [31:0] value);
        {request[12 + 4 * index], request[13 + 4 * index], request[14 + 4 * index],
         request[15 + 4 * index]} = value;
    endtask

    function automatic [7:0] reply_byte (input integer index, input integer position);
        reply_byte = reply_mem[(index % 64) * 1100 + position];
    endfunction

    function automatic [31:0] reply_word (input integer index, input integer word);
        reply_word = {reply_byte(index, 12 + 4 * word), reply_byte(index, 13 + 4 * word),
                      reply_byte(index, 14 + 4 * word), reply_byte(index, 15 + 4 * word)};
    endfunction

    // Sends request[0 .. length-1] and checks the header of its reply
    task automatic transact (input integer length, input [7:0] status, input [15:0] done,
                             input integer data_bytes);
        integer waited, slot;
        begin
            send_request(length);
            waited = 0;
            while (replies <= reply_seen && waited < 2000000) begin
                #100;
                waited = waited + 100;
            end
            check(replies > reply_seen, "reply arrives");
            if (replies > reply_seen) begin
                slot = reply_seen % 64;
                check({reply_byte(reply_seen, 2), reply_byte(reply_seen, 3)} == sequence_next,
                      "reply sequence");
                check(reply_byte(reply_seen, 4) == request[4], "reply opcode");
                if (reply_byte(reply_seen, 5) != status)
                    $display("       reply %0d status %02x, expected %02x", reply_seen,
                             reply_byte(reply_seen, 5), status);
                check(reply_byte(reply_seen, 5) == status, "reply status");
                check({reply_byte(reply_seen, 6), reply_byte(reply_seen, 7)} == done,
                      "reply count done");
                check({reply_byte(reply_seen, 8), reply_byte(reply_seen, 9),
                       reply_byte(reply_seen, 10), reply_byte(reply_seen, 11)}
                      == {request[8], request[9], request[10], request[11]}, "reply address");
                check(reply_lens[slot] == 12 + data_bytes, "reply length");
                check(reply_macs[slot] == HOST_MAC, "reply destination MAC");
                check(reply_ips[slot] == HOST_IP, "reply destination IPv4");
                check(reply_srcs[slot] == CTL_PORT && reply_dsts[slot] == HOST_PORT,
                      "reply ports");
                reply_seen = reply_seen + 1;
            end
            sequence_next = sequence_next + 1'b1;
        end
    endtask

    task automatic read_register (input [23:0] address, output reg [31:0] value);
        begin
            request_header(8'h01, 16'd1, {8'd0, address});
            transact(12, 8'h00, 16'd1, 4);
            value = reply_word(reply_seen - 1, 0);
        end
    endtask

    task automatic write_register (input [23:0] address, input [31:0] value);
        begin
            request_header(8'h02, 16'd1, {8'd0, address});
            put_word(0, value);
            transact(16, 8'h00, 16'd1, 0);
        end
    endtask

    task automatic flash_status (output reg [31:0] value);
        begin
            request_header(8'h13, 16'd0, 32'd0);
            transact(12, 8'h00, 16'd0, 4);
            value = reply_word(reply_seen - 1, 0);
        end
    endtask

    // =======================================================================
    // Tests
    // =======================================================================
    reg [31:0] value, crc;
    integer    index, differ, waited;

    initial begin
        if ($test$plusargs("fault")) begin
            fault = 1'b1;
            $display("fault mode: one bit of the first reply frame is flipped on the wire");
        end
        $timeformat(-9, 0, " ns", 12);
        core_locked = 1'b1;
        wait (chip.loaded === 1'b1);
        for (index = 0; index < 64; index = index + 1)
            chip.memory[24'h001000 + index] = 8'h30 + 8'd7 * index[7:0];
        wait (dut.eth_rx_rst === 1'b0);
        wait (eth_tx_rst === 1'b0);
        #1000;

        // -------------------------------------------------------------------
        // Registers of the port and of the core
        // -------------------------------------------------------------------
        $display("%t  registers", $time);
        read_register(24'h000702, value);
        check(value == BOARD_IP, "board IPv4 address register");
        read_register(24'h000703, value);
        check(value == {16'd0, CTL_PORT}, "control port register");
        read_register(24'h000707, value);
        crc = value;
        write_register(24'h000707, 32'h0001_1234);
        read_register(24'h000707, value);
        check(value == crc, "DAQ port kept on a word above 16 bits");
        write_register(24'h000704, 32'h8000_0001);
        read_register(24'h000704, value);
        check(value == 32'd0, "DAQ host MAC high word kept on a word above 16 bits");
        write_register(24'h000010, 32'hDEAD_BEEF);
        check(bus_ram[12'h010] == 32'hDEAD_BEEF, "register write reaches the core bus");
        read_register(24'h000010, value);
        check(value == 32'hDEAD_BEEF, "register read from the core bus");
        request_header(8'h01, 16'd1, 32'h0000_0520);
        transact(12, 8'h01, 16'd0, 0);

        // -------------------------------------------------------------------
        // Block write and read of 256 words
        // -------------------------------------------------------------------
        $display("%t  blocks", $time);
        request_header(8'h04, 16'd256, 32'h0010_0400);
        for (index = 0; index < 256; index = index + 1)
            put_word(index, 32'hA500_0000 ^ (index * 32'h0001_0003));
        transact(12 + 1024, 8'h00, 16'd256, 0);
        differ = 0;
        for (index = 0; index < 256; index = index + 1)
            if (bus_ram[12'h400 + index] != (32'hA500_0000 ^ (index * 32'h0001_0003)))
                differ = differ + 1;
        check(differ == 0, "block write words on the core bus");
        request_header(8'h03, 16'd256, 32'h0010_0400);
        transact(12, 8'h00, 16'd256, 1024);
        differ = 0;
        for (index = 0; index < 256; index = index + 1)
            if (reply_word(reply_seen - 1, index) != (32'hA500_0000 ^ (index * 32'h0001_0003)))
                differ = differ + 1;
        if (differ != 0) $display("       %0d block words differ", differ);
        check(differ == 0, "block read words in the reply");

        // -------------------------------------------------------------------
        // Flash status, read, page program and read-back
        // -------------------------------------------------------------------
        $display("%t  flash", $time);
        flash_status(value);
        check(value == 32'h0, "flash status idle");
        request_header(8'h10, 16'd64, 32'h0000_1000);
        transact(12, 8'h00, 16'd64, 64);
        differ = 0;
        for (index = 0; index < 64; index = index + 1)
            if (reply_byte(reply_seen - 1, 12 + index) != 8'h30 + 8'd7 * index[7:0])
                differ = differ + 1;
        check(differ == 0, "flash read bytes in the reply");

        request_header(8'h12, 16'd256, 32'h0000_0200);
        for (index = 0; index < 256; index = index + 1)
            request[12 + index] = index[7:0] ^ 8'h3C;
        transact(12 + 256, 8'h00, 16'd256, 0);
        value  = 32'h400;
        waited = 0;
        while (value[10] && waited < 20) begin
            flash_status(value);
            waited = waited + 1;
        end
        check(!value[10] && value[0] == 1'b0, "page program ends");
        differ = 0;
        for (index = 0; index < 256; index = index + 1)
            if (chip.memory[24'h000200 + index] != (index[7:0] ^ 8'h3C))
                differ = differ + 1;
        check(differ == 0, "page programmed in the flash");
        request_header(8'h10, 16'd256, 32'h0000_0200);
        transact(12, 8'h00, 16'd256, 256);
        differ = 0;
        for (index = 0; index < 256; index = index + 1)
            if (reply_byte(reply_seen - 1, 12 + index) != (index[7:0] ^ 8'h3C))
                differ = differ + 1;
        check(differ == 0, "flash read-back of the programmed page");
        request_header(8'h12, 16'd256, 32'h0030_0000);
        transact(12 + 256, 8'h04, 16'd0, 0);

        // Mark good over the first 768 bytes, which hold the page above and
        // the erased mark page
        crc = 32'hFFFF_FFFF;
        for (index = 0; index < 768; index = index + 1)
            crc = crc32_byte(crc, chip.memory[index]);
        request_header(8'h14, 16'd264, 32'h0);
        put_word(0, ~crc);
        put_word(1, 32'd768);
        for (index = 0; index < 256; index = index + 1)
            request[20 + index] = 8'hA0 ^ index[7:0];
        transact(12 + 264, 8'h00, 16'd264, 0);
        differ = 0;
        for (index = 0; index < 256; index = index + 1)
            if (chip.memory[24'h000100 + index] != (8'hA0 ^ index[7:0]))
                differ = differ + 1;
        check(differ == 0, "mark page programmed by mark good");
        flash_status(value);
        check(value[10:8] == 3'b001, "flash status shows the image marked");
        check(chip.violations == 0, "no SPI timing violation at the flash");

        // -------------------------------------------------------------------
        // DAQ datagram
        // -------------------------------------------------------------------
        $display("%t  DAQ", $time);
        write_register(24'h000704, 32'h0000_0200);
        write_register(24'h000705, 32'h0000_0077);
        write_register(24'h000706, 32'hC0A8_0165);
        write_register(24'h000707, 32'h0000_D000);
        push_record(100, 7);
        waited = 0;
        while (daqs == 0 && waited < 1000) begin
            #100;
            waited = waited + 1;
        end
        check(daqs == 1, "one DAQ datagram");
        if (daqs == 1) begin
            check(daq_len == 108, "DAQ datagram length");
            check({daq_mem[0], daq_mem[1]} == 16'h4C44 && {daq_mem[2], daq_mem[3]} == 16'd0
                  && {daq_mem[4], daq_mem[5]} == 16'd100, "DAQ header");
            differ = 0;
            for (index = 0; index < 100; index = index + 1)
                if (daq_mem[8 + index] != record_bytes[index])
                    differ = differ + 1;
            check(differ == 0, "DAQ record bytes");
            check(daq_mac == 48'h0200_0000_0077 && daq_ip == 32'hC0A8_0165
                  && daq_src == 16'hD000 && daq_dst == 16'hD000, "DAQ destination");
        end
        read_register(24'h00070D, value);
        check(value == 32'd1, "DAQ datagram counted");
        read_register(24'h00070C, value);
        check(value == 32'd0, "no frame dropped");

        check(frame_errors == 0, "every sent frame has a good FCS");
        #1000;
        if (errors == 0)
            $display("PASS  eth_port: %0d checks, %0d frames, %0d replies, %0d DAQ datagrams",
                     checks, frames, replies, daqs);
        else
            $display("FAIL  eth_port: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL  eth_port: time-out with %0d errors after %0d checks", errors, checks);
        $finish;
    end

endmodule

`default_nettype wire
