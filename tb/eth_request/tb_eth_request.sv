// ===========================================================================
// tb_eth_request.sv  Ethernet port request layer testbench
// ===========================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_eth_request;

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
    // PHY, PLL and domain resets
    // =======================================================================
    // The PHY stops RXC while eth_rst_n is low, and the eth PLL locks 2 us
    // after RXC returns.
    wire eth_rst_n;
    wire eth_rxc = rxc_free & eth_rst_n;
    reg  pll_locked  = 1'b0;
    reg  tx_force    = 1'b0;
    reg  core_locked = 1'b0;

    always @(eth_rst_n)
        if (!eth_rst_n) pll_locked = 1'b0;
        else begin
            #2000;
            if (eth_rst_n) pll_locked = 1'b1;
        end

    wire eth_tx_rst, core_rst, osc_rst;
    wire reset_core, reset_linka, reset_linkb, reset_out;

    domain_reset tx_reset   (.clk(tx_clk),   .arst(!pll_locked || tx_force),   .rst(eth_tx_rst));
    domain_reset core_reset (.clk(core_clk), .arst(!core_locked || reset_core), .rst(core_rst));
    domain_reset osc_reset  (.clk(osc_clk),  .arst(1'b0),                      .rst(osc_rst));

    // =======================================================================
    // Unit under test
    // =======================================================================
    reg         run = 1'b0;
    wire        bus_req, bus_we;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack = 1'b0, bus_err = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;
    wire        daq_empty, daq_pop;
    wire [63:0] daq_data;
    wire        eth_mdc, eth_txc, eth_tx_ctl, eth_rx_clk;
    wire [3:0]  eth_txd;
    wire        eth_mdio, eth_mdio_out, eth_mdio_oe;

    // the top level's tri-state buffer
    assign eth_mdio = eth_mdio_oe ? eth_mdio_out : 1'bz;
    wire        spi_sck, spi_cs_n, spi_mosi;

    localparam integer LEAD = 16, HOLD = 64, WAIT = 64;

    eth_port #(
        .PHY_LEAD_CYCLES (LEAD),
        .PHY_HOLD_CYCLES (HOLD),
        .PHY_WAIT_CYCLES (WAIT)
    ) dut (
        .eth_rxc      (eth_rxc),
        .eth_rx_ctl   (1'b0),
        .eth_rxd      (4'd0),
        .eth_txc      (eth_txc),
        .eth_tx_ctl   (eth_tx_ctl),
        .eth_txd      (eth_txd),
        .eth_mdc      (eth_mdc),
        .eth_mdio_out (eth_mdio_out),
        .eth_mdio_oe  (eth_mdio_oe),
        .eth_mdio_in  (eth_mdio),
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
        .run          (run),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (1'b0),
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
                    $display("FAIL  eth_request: stopped at the first error");
                    $finish;
                end
            end
        end
    endtask

    // =======================================================================
    // Core bus model
    // =======================================================================
    // 0x000000-0x0004FF   RAM, answered 3 cycles later
    // 0x000500-0x0005FF   unit held in reset, bus_err at once
    // 0x001000-0x001FFF   tables, bus_err on a write while run
    // 0x100000-0x10FFFF   coefficients, answered 16 cycles later
    // 0x400000-0x41FFFF   input memories in playback, bus_err on a write
    // others              never answered
    reg [31:0] low_ram  [0:4095];
    reg [31:0] coef_ram [0:4095];
    integer    idle_violations = 0;
    integer    bus_writes = 0;
    integer    bus_requests = 0;
    integer    pending_delay = -1;
    reg        pending_write;
    reg [23:0] pending_address;
    reg [31:0] pending_data;
    reg        outstanding = 1'b0;
    integer    outstanding_age = 0;

    integer init_index;
    initial
        for (init_index = 0; init_index < 4096; init_index = init_index + 1) begin
            low_ram[init_index]  = 32'h1000_0000 + init_index;
            coef_ram[init_index] = 32'hC000_0000 + init_index;
        end

    function automatic integer region (input [23:0] address);
        begin
            if (address < 24'h000500)                                region = 1;
            else if (address < 24'h000600)                           region = 2;
            else if (address >= 24'h001000 && address < 24'h002000)  region = 3;
            else if (address[23:16] == 8'h10)                        region = 4;
            else if (address >= 24'h400000 && address < 24'h420000)  region = 5;
            else                                                     region = 0;
        end
    endfunction

    always @(posedge core_clk) begin
        bus_ack   <= 1'b0;
        bus_err   <= 1'b0;
        bus_rdata <= 32'd0;

        if (!bus_req && (bus_we || bus_addr != 24'd0 || bus_wdata != 32'd0))
            idle_violations = idle_violations + 1;

        if (outstanding) outstanding_age = outstanding_age + 1;
        if (outstanding && outstanding_age > 70) outstanding = 1'b0;

        if (pending_delay > 0)
            pending_delay = pending_delay - 1;
        else if (pending_delay == 0) begin
            pending_delay = -1;
            outstanding   = 1'b0;
            bus_ack      <= 1'b1;
            if (pending_write) begin
                bus_writes = bus_writes + 1;
                if (region(pending_address) == 4) coef_ram[pending_address[11:0]] = pending_data;
                else                              low_ram[pending_address[11:0]]  = pending_data;
            end else
                bus_rdata <= (region(pending_address) == 4) ? coef_ram[pending_address[11:0]]
                                                           : low_ram[pending_address[11:0]];
        end

        if (bus_req) begin
            bus_requests = bus_requests + 1;
            check(!outstanding, "no second bus request before the answer");
            outstanding     = 1'b1;
            outstanding_age = 0;
            if (core_rst) begin
                bus_err     <= 1'b1;
                outstanding  = 1'b0;
            end else
                case (region(bus_addr))
                    1, 3, 4: begin
                        if (region(bus_addr) == 3 && bus_we && run) begin
                            bus_err    <= 1'b1;
                            outstanding = 1'b0;
                        end else begin
                            pending_delay   = (region(bus_addr) == 4) ? 15 : 2;
                            pending_write   = bus_we;
                            pending_address = bus_addr;
                            pending_data    = bus_wdata;
                        end
                    end
                    2: begin
                        bus_err    <= 1'b1;
                        outstanding = 1'b0;
                    end
                    5: begin
                        if (bus_we) begin
                            bus_err    <= 1'b1;
                            outstanding = 1'b0;
                        end else begin
                            pending_delay   = 2;
                            pending_write   = 1'b0;
                            pending_address = bus_addr;
                        end
                    end
                    default: ;
                endcase
        end

        // a core reset drops the access in flight
        if (core_rst && pending_delay >= 0) begin
            pending_delay = -1;
            outstanding   = 1'b0;
        end
    end

    // =======================================================================
    // DAQ FIFO model
    // =======================================================================
    // A record becomes visible only when all its words are written.
    reg [63:0] fifo_mem [0:8191];
    integer    fifo_read = 0, fifo_write = 0, fifo_committed = 0;

    assign daq_empty = (fifo_read == fifo_committed);
    assign daq_data  = fifo_mem[fifo_read % 8192];

    always @(posedge tx_clk)
        if (eth_tx_rst) begin
            fifo_read  = fifo_committed;
            fifo_write = fifo_committed;
        end else if (daq_pop) begin
            check(fifo_read != fifo_committed, "DAQ pop only while a word is waiting");
            fifo_read = fifo_read + 1;
        end

    reg [7:0] record_bytes [0:8*64*1024-1];
    integer   record_lengths [0:63];
    integer   records_pushed = 0;

    task automatic push_record (input integer length, input integer seed_value);
        integer byte_index, word_index, seed, words;
        reg [63:0] word;
        begin
            seed  = seed_value;
            words = (length + 7) / 8;
            record_lengths[records_pushed % 64] = length;
            for (byte_index = 0; byte_index < 8 * words; byte_index = byte_index + 1)
                record_bytes[(records_pushed % 64) * 2048 + byte_index] =
                    (byte_index < length) ? $random(seed) : 8'h00;
            @(posedge tx_clk);
            fifo_mem[fifo_write % 8192] = {48'd0, length[15:0]};
            for (word_index = 0; word_index < words; word_index = word_index + 1) begin
                for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                    word[63 - 8 * byte_index -: 8] =
                        record_bytes[(records_pushed % 64) * 2048 + 8 * word_index + byte_index];
                fifo_mem[(fifo_write + 1 + word_index) % 8192] = word;
            end
            fifo_write     = fifo_write + 1 + words;
            fifo_committed = fifo_write;
            records_pushed = records_pushed + 1;
        end
    endtask

    // =======================================================================
    // PHY management model
    // =======================================================================
    reg [15:0] phy_regs [0:31];
    reg        mdio_drive = 1'b0;
    reg        mdio_value = 1'b1;
    integer    mdio_ones = 0, mdio_pos = -1;
    reg [11:0] mdio_head;
    reg [15:0] mdio_word;
    reg        mdio_bit;
    realtime   mdc_last = 0.0, mdc_min = 1.0e9;
    integer    mdio_writes = 0, mdio_reads = 0;

    assign eth_mdio = mdio_drive ? mdio_value : 1'bz;
    pullup (eth_mdio);

    initial begin
        for (init_index = 0; init_index < 32; init_index = init_index + 1)
            phy_regs[init_index] = 16'h0100 + init_index;
        phy_regs[2] = 16'h0141;
        phy_regs[3] = 16'h0DD1;
    end

    task automatic drive_later (input value, input enable);
        begin
            mdio_value <= #100 value;
            mdio_drive <= #100 enable;
        end
    endtask

    always @(posedge eth_mdc) begin
        if (mdc_last > 0.0 && $realtime - mdc_last < mdc_min) mdc_min = $realtime - mdc_last;
        mdc_last = $realtime;
        mdio_bit = eth_mdio;
        check(mdio_bit !== 1'bx, "no MDIO contention");
        if (mdio_pos < 0) begin
            if (mdio_bit === 1'b1)
                mdio_ones = mdio_ones + 1;
            else if (mdio_bit === 1'b0 && mdio_ones >= 32)
                mdio_pos = 0;
            else
                mdio_ones = 0;
        end else begin
            mdio_pos = mdio_pos + 1;
            if (mdio_pos == 1)
                check(mdio_bit === 1'b1, "MDIO start bits 01");
            else if (mdio_pos <= 13)
                mdio_head = {mdio_head[10:0], mdio_bit};
            if (mdio_head[11:10] == 2'b10) begin
                // read
                if (mdio_pos == 14)
                    drive_later(1'b0, 1'b1);
                else if (mdio_pos >= 15 && mdio_pos <= 30)
                    drive_later(phy_regs[mdio_head[4:0]][30 - mdio_pos], 1'b1);
                else if (mdio_pos == 31) begin
                    drive_later(1'b1, 1'b0);
                    mdio_reads = mdio_reads + 1;
                end
            end else if (mdio_head[11:10] == 2'b01 || mdio_pos <= 13) begin
                if (mdio_pos == 14) check(mdio_bit === 1'b1, "MDIO write turnaround 10");
                if (mdio_pos == 15) check(mdio_bit === 1'b0, "MDIO write turnaround 10");
                if (mdio_pos >= 16) mdio_word = {mdio_word[14:0], mdio_bit};
                if (mdio_pos == 31) begin
                    phy_regs[mdio_head[4:0]] = mdio_word;
                    mdio_writes = mdio_writes + 1;
                end
            end else
                check(1'b0, "MDIO opcode 01 or 10");
            if (mdio_pos == 31) begin
                mdio_pos  = -1;
                mdio_ones = 0;
            end
        end
    end

    // =======================================================================
    // Requests and replies
    // =======================================================================
    localparam [47:0] HOST_MAC  = 48'h02_00_00_00_AB_CD;
    localparam [31:0] HOST_IP   = 32'hC0A8_0164;
    localparam [15:0] HOST_PORT = 16'hC350;

    integer    reply_seen = 0;
    reg [15:0] sequence_next = 16'h0100;

    task automatic request_header (input [15:0] sequence_value, input [7:0] opcode,
                                   input [15:0] count, input [31:0] address);
        begin
            dut.frame.send_bytes[0]  = 8'h4C;
            dut.frame.send_bytes[1]  = 8'h52;
            dut.frame.send_bytes[2]  = sequence_value[15:8];
            dut.frame.send_bytes[3]  = sequence_value[7:0];
            dut.frame.send_bytes[4]  = opcode;
            dut.frame.send_bytes[5]  = 8'h00;
            dut.frame.send_bytes[6]  = count[15:8];
            dut.frame.send_bytes[7]  = count[7:0];
            dut.frame.send_bytes[8]  = address[31:24];
            dut.frame.send_bytes[9]  = address[23:16];
            dut.frame.send_bytes[10] = address[15:8];
            dut.frame.send_bytes[11] = address[7:0];
        end
    endtask

    task automatic put_word (input integer index, input [31:0] value);
        begin
            dut.frame.send_bytes[12 + 4 * index]     = value[31:24];
            dut.frame.send_bytes[12 + 4 * index + 1] = value[23:16];
            dut.frame.send_bytes[12 + 4 * index + 2] = value[15:8];
            dut.frame.send_bytes[12 + 4 * index + 3] = value[7:0];
        end
    endtask

    task automatic send (input integer length);
        dut.frame.send_datagram(HOST_MAC, HOST_IP, HOST_PORT, length, 1'b1);
    endtask

    // Wait for reply number index; a missing reply is an error.
    task automatic wait_reply (input integer index, input integer limit_ns, output reg arrived);
        integer waited;
        begin
            waited = 0;
            while (dut.frame.replies <= index && waited < limit_ns) begin
                #100;
                waited = waited + 100;
            end
            arrived = (dut.frame.replies > index);
        end
    endtask

    function automatic [7:0] reply_byte (input integer index, input integer position);
        reply_byte = dut.frame.reply_mem[(index % 64) * 2048 + position];
    endfunction

    function automatic [31:0] reply_word (input integer index, input integer word);
        reply_word = {reply_byte(index, 12 + 4 * word), reply_byte(index, 13 + 4 * word),
                      reply_byte(index, 14 + 4 * word), reply_byte(index, 15 + 4 * word)};
    endfunction

    // Header, destination and length of one reply
    task automatic check_reply (input integer index, input [15:0] sequence_value,
                                input [7:0] opcode, input [7:0] status, input [15:0] count,
                                input [31:0] address, input integer data_bytes);
        integer slot;
        begin
            slot = index % 64;
            check({reply_byte(index, 0), reply_byte(index, 1)} == 16'h4C41, "reply magic");
            check({reply_byte(index, 2), reply_byte(index, 3)} == sequence_value, "reply sequence");
            check(reply_byte(index, 4) == opcode, "reply opcode");
            if (reply_byte(index, 5) != status)
                $display("       reply %0d status %02x, expected %02x", index,
                         reply_byte(index, 5), status);
            check(reply_byte(index, 5) == status, "reply status");
            if ({reply_byte(index, 6), reply_byte(index, 7)} != count)
                $display("       reply %0d count %0d, expected %0d", index,
                         {reply_byte(index, 6), reply_byte(index, 7)}, count);
            check({reply_byte(index, 6), reply_byte(index, 7)} == count, "reply count done");
            check({reply_byte(index, 8), reply_byte(index, 9), reply_byte(index, 10),
                   reply_byte(index, 11)} == address, "reply address");
            check(dut.frame.reply_lens[slot] == 12 + data_bytes, "reply length");
            check(dut.frame.reply_macs[slot] == HOST_MAC, "reply destination MAC");
            check(dut.frame.reply_ips[slot] == HOST_IP, "reply destination IPv4");
            check(dut.frame.reply_dsts[slot] == HOST_PORT, "reply destination port");
            check(dut.frame.reply_srcs[slot] == dut.ctl_port, "reply source port");
        end
    endtask

    // One request and its reply, checked for header and status
    task automatic transact (input [7:0] opcode, input [15:0] count, input [31:0] address,
                             input integer length, input [7:0] status, input [15:0] done,
                             input integer data_bytes);
        reg arrived;
        begin
            request_header(sequence_next, opcode, count, address);
            send(length);
            wait_reply(reply_seen, 200000, arrived);
            check(arrived, "reply arrives");
            if (arrived) begin
                check_reply(reply_seen, sequence_next, opcode, status, done, address, data_bytes);
                reply_seen = reply_seen + 1;
            end
            sequence_next = sequence_next + 1;
        end
    endtask

    task automatic read_register (input [23:0] address, input [7:0] status,
                                  output reg [31:0] value);
        begin
            transact(8'h01, 16'd1, {8'd0, address}, 12, status,
                     (status == 8'h00) ? 16'd1 : 16'd0, (status == 8'h00) ? 4 : 0);
            value = reply_word(reply_seen - 1, 0);
        end
    endtask

    task automatic write_register (input [23:0] address, input [31:0] value,
                                   input [7:0] status);
        begin
            request_header(sequence_next, 8'h02, 16'd1, {8'd0, address});
            put_word(0, value);
            transact(8'h02, 16'd1, {8'd0, address}, 16, status,
                     (status == 8'h00) ? 16'd1 : 16'd0, 0);
        end
    endtask

    // A request that must get no reply
    task automatic expect_silence (input [7:0] opcode, input [31:0] address, input good);
        reg arrived;
        begin
            request_header(sequence_next, opcode, 16'd1, address);
            dut.frame.send_datagram(HOST_MAC, HOST_IP, HOST_PORT, 12, good);
            wait_reply(reply_seen, 20000, arrived);
            check(!arrived, "no reply");
            sequence_next = sequence_next + 1;
        end
    endtask

    // =======================================================================
    // Tests
    // =======================================================================
    reg [31:0] value;
    reg        arrived;
    integer    index, first, count_before, writes_before, requests_before;
    integer    daq_before, done_words;
    realtime   started, low_start, low_time;

    // eth_rst_n low time, in osc cycles
    always @(negedge eth_rst_n) low_start = $realtime;
    always @(posedge eth_rst_n) low_time = ($realtime - low_start) / 413.2;

    initial begin
        if ($test$plusargs("fault")) begin
            fault = 1'b1;
            $display("fault mode: the first long reply gets one corrupted data byte");
            dut.frame.corrupt_long = 1'b1;
        end

        $timeformat(-9, 0, " ns", 12);
        core_locked = 1'b1;
        wait (dut.eth_rx_rst === 1'b0);
        check(low_time >= HOLD, "eth_rst_n low for the hold time at configuration");
        #500;

        // -------------------------------------------------------------------
        // Region 0x000700 and core registers
        // -------------------------------------------------------------------
        $display("%t  registers", $time);
        read_register(24'h000702, 8'h00, value);
        check(value == 32'hC0A8010A, "board IPv4 address at configuration");
        read_register(24'h000703, 8'h00, value);
        check(value == 32'h4C54, "control port at configuration");
        read_register(24'h000714, 8'h00, value);
        check(value == 32'h100, "mark page register");
        read_register(24'h000708, 8'h00, value);
        check(value == 32'h1, "status: PLL locked only");
        write_register(24'h000700, 32'h0000_1234, 8'h00);
        read_register(24'h000700, 8'h00, value);
        check(value == 32'h1234, "board MAC high written");
        write_register(24'h000010, 32'hDEAD_BEEF, 8'h00);
        read_register(24'h000010, 8'h00, value);
        check(value == 32'hDEAD_BEEF, "core register written and read back");
        check(low_ram[16] == 32'hDEAD_BEEF, "core register holds the written word");

        // -------------------------------------------------------------------
        // Block write and read of 256 words
        // -------------------------------------------------------------------
        $display("%t  blocks", $time);
        request_header(sequence_next, 8'h04, 16'd256, 32'h0010_0000);
        for (index = 0; index < 256; index = index + 1)
            put_word(index, 32'hA500_0000 ^ (index * 32'h0001_0203));
        transact(8'h04, 16'd256, 32'h0010_0000, 12 + 1024, 8'h00, 16'd256, 0);
        first = 0;
        for (index = 0; index < 256; index = index + 1)
            if (coef_ram[index] != (32'hA500_0000 ^ (index * 32'h0001_0203))) first = first + 1;
        check(first == 0, "256 block-written words in the coefficient RAM");

        // a register read arrives during the block read and is answered busy
        started = $realtime;
        request_header(sequence_next, 8'h03, 16'd256, 32'h0010_0000);
        send(12);
        #3000;
        request_header(sequence_next + 1, 8'h01, 16'd1, 32'h0000_0010);
        send(12);
        wait_reply(reply_seen, 200000, arrived);
        check(arrived, "busy reply arrives");
        check_reply(reply_seen, sequence_next + 1, 8'h01, 8'h05, 16'd0, 32'h0000_0010, 0);
        wait_reply(reply_seen + 1, 400000, arrived);
        check(arrived, "block read reply arrives after the busy reply");
        check_reply(reply_seen + 1, sequence_next, 8'h03, 8'h00, 16'd256, 32'h0010_0000, 1024);
        first = 0;
        for (index = 0; index < 256; index = index + 1)
            if (reply_word(reply_seen + 1, index) != (32'hA500_0000 ^ (index * 32'h0001_0203)))
                first = first + 1;
        if (first != 0) $display("       %0d block words differ", first);
        check(first == 0, "256 block-read words equal the written ones");
        reply_seen    = reply_seen + 2;
        sequence_next = sequence_next + 2;
        $display("       block read of 256 words took %0.1f us", ($realtime - started) / 1000.0);

        // -------------------------------------------------------------------
        // Bus errors, time-outs and engine-running refusals
        // -------------------------------------------------------------------
        $display("%t  bus outcomes", $time);
        read_register(24'h000500, 8'h01, value);
        transact(8'h03, 16'd4, 32'h0000_04FE, 12, 8'h01, 16'd2, 8);
        check(reply_word(reply_seen - 1, 0) == low_ram[12'h4FE], "words before the failing one");
        check(reply_word(reply_seen - 1, 1) == low_ram[12'h4FF], "words before the failing one");
        started = $realtime;
        read_register(24'h300000, 8'h03, value);
        check($realtime - started > 256 * 8.333, "time-out after 256 core cycles");
        transact(8'h03, 16'd3, 32'h0000_0700, 12, 8'h00, 16'd3, 12);
        check(reply_word(reply_seen - 1, 1) == 32'h0000_0001, "block read inside region 0x000700");
        run = 1'b1;
        write_register(24'h001000, 32'h1, 8'h02);
        write_register(24'h400000, 32'h1, 8'h02);
        read_register(24'h001000, 8'h00, value);
        write_register(24'h000011, 32'h11, 8'h00);
        run = 1'b0;
        write_register(24'h001000, 32'h5, 8'h00);
        read_register(24'h001000, 8'h00, value);
        check(value == 32'h5, "table written while stopped");

        // -------------------------------------------------------------------
        // Bad requests and bad datagrams
        // -------------------------------------------------------------------
        $display("%t  bad requests", $time);
        request_header(sequence_next, 8'h01, 16'd1, 32'h10);
        dut.frame.send_bytes[0] = 8'h4D;
        send(12);
        wait_reply(reply_seen, 20000, arrived);
        check(arrived && reply_byte(reply_seen, 5) == 8'h06, "wrong magic is a bad request");
        reply_seen = reply_seen + 1;
        sequence_next = sequence_next + 1;
        transact(8'h01, 16'd2, 32'h10, 12, 8'h06, 16'd0, 0);
        transact(8'h03, 16'd0, 32'h10, 12, 8'h06, 16'd0, 0);
        transact(8'h03, 16'd257, 32'h10, 12, 8'h06, 16'd0, 0);
        transact(8'h04, 16'd2, 32'h10, 16, 8'h06, 16'd0, 0);
        transact(8'h05, 16'd1, 32'h10, 12, 8'h06, 16'd0, 0);
        transact(8'h01, 16'd1, 32'h10, 13, 8'h06, 16'd0, 0);
        transact(8'h11, 16'd0, 32'h0001_0100, 12, 8'h06, 16'd0, 0);
        transact(8'h12, 16'd256, 32'h0001_0000, 12, 8'h06, 16'd0, 0);
        transact(8'h10, 16'd1025, 32'h0, 12, 8'h06, 16'd0, 0);
        transact(8'h01, 16'd1, 32'h10, 1100, 8'h06, 16'd0, 0);
        requests_before = 0;
        read_register(24'h00070A, 8'h00, value);
        requests_before = value;
        expect_silence(8'h01, 32'h10, 1'b0);
        dut.frame.drop_frame;
        dut.frame.drop_frame;
        read_register(24'h00070A, 8'h00, value);
        check(value == requests_before + 1, "a datagram failing its checks is not counted");
        read_register(24'h00070C, 8'h00, value);
        check(value == 2, "dropped frames counted");

        // -------------------------------------------------------------------
        // Flash requests
        // -------------------------------------------------------------------
        $display("%t  flash", $time);
        transact(8'h10, 16'd100, 32'h0000_1000, 12, 8'h00, 16'd100, 100);
        first = 0;
        for (index = 0; index < 100; index = index + 1)
            if (reply_byte(reply_seen - 1, 12 + index) != ((8'h00 + index[7:0]) ^ 8'h5A))
                first = first + 1;
        check(first == 0, "flash read bytes in the reply");
        request_header(sequence_next, 8'h12, 16'd256, 32'h0000_0200);
        for (index = 0; index < 256; index = index + 1)
            dut.frame.send_bytes[12 + index] = index[7:0] ^ 8'hC3;
        transact(8'h12, 16'd256, 32'h0000_0200, 268, 8'h00, 16'd256, 0);
        first = 0;
        for (index = 0; index < 256; index = index + 1)
            if (dut.flash.page[index] != (index[7:0] ^ 8'hC3)) first = first + 1;
        check(first == 0, "page program bytes reach the flash controller");
        count_before = dut.flash.starts;
        transact(8'h10, 16'd4, 32'h0, 12, 8'h05, 16'd0, 0);
        check(dut.flash.starts == count_before, "flash read refused while the flash is busy");
        transact(8'h13, 16'd0, 32'h0, 12, 8'h00, 16'd0, 4);
        check(reply_word(reply_seen - 1, 0) == 32'h1, "flash status word while busy");
        write_register(24'h000709, 32'h10, 8'h05);
        read_register(24'h000708, 8'h00, value);
        check(value[4] == 1'b1, "status shows the flash operation");
        transact(8'h11, 16'd0, 32'h0030_0000, 12, 8'h05, 16'd0, 0);
        wait (dut.flash_busy === 1'b0);
        transact(8'h11, 16'd0, 32'h0030_0000, 12, 8'h04, 16'd0, 0);
        #20000;
        transact(8'h14, 16'd264, 32'h0, 276, 8'h07, 16'd0, 0);

        // -------------------------------------------------------------------
        // MDIO
        // -------------------------------------------------------------------
        $display("%t  MDIO", $time);
        write_register(24'h00070E, {5'd0, 1'b1, 5'd1, 5'd4, 16'hBEEF}, 8'h00);
        write_register(24'h00070E, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0000}, 8'h05);
        value = 32'h8000_0000;
        while (value[31]) begin
            #5000;
            read_register(24'h00070E, 8'h00, value);
        end
        check(phy_regs[4] == 16'hBEEF, "MDIO write reaches the PHY register");
        write_register(24'h00070E, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0000}, 8'h00);
        value = 32'h8000_0000;
        while (value[31]) begin
            #5000;
            read_register(24'h00070E, 8'h00, value);
        end
        check(value[15:0] == 16'h0141, "MDIO read returns the PHY register");
        check(mdio_writes == 1 && mdio_reads == 1, "one MDIO write and one read on the wire");
        check(mdc_min > 700.0, "MDC at most 1.4 MHz");

        // -------------------------------------------------------------------
        // DAQ datagrams
        // -------------------------------------------------------------------
        $display("%t  DAQ", $time);
        push_record(76, 11);
        #20000;
        check(daq_empty && dut.frame.daqs == 0, "record discarded while the host address is zero");
        write_register(24'h000704, 32'h0000_0200, 8'h00);
        write_register(24'h000705, 32'h0000_0077, 8'h00);
        write_register(24'h000706, 32'hC0A8_0165, 8'h00);
        write_register(24'h000707, 32'h0000_D000, 8'h00);
        push_record(16, 21);
        push_record(76, 22);
        push_record(976, 23);
        push_record(200, 24);
        #60000;
        check(dut.frame.daqs == 4, "four DAQ datagrams");
        for (index = 0; index < 4; index = index + 1)
            check_daq(index, index, 1 + index);
        read_register(24'h00070D, 8'h00, value);
        check(value == 4, "DAQ datagrams counted");

        // -------------------------------------------------------------------
        // eth_tx reset alone, in mid-traffic
        // -------------------------------------------------------------------
        $display("%t  eth_tx reset", $time);
        push_record(976, 31);
        wait (dut.daq_req === 1'b1);
        #2000;
        tx_force = 1'b1;
        #200;
        daq_before = dut.frame.daqs;
        expect_silence(8'h01, 32'h702, 1'b1);
        #1000;
        tx_force = 1'b0;
        wait (eth_tx_rst === 1'b0);
        read_register(24'h000702, 8'h00, value);
        check(value == 32'hC0A8010A, "request answered after the eth_tx reset");
        push_record(40, 32);
        #20000;
        check(dut.frame.daqs == daq_before + 1, "one DAQ datagram after the eth_tx reset");
        check_daq(dut.frame.daqs - 1, 0, 6);

        // a request executing when eth_tx resets loses its reply
        request_header(sequence_next, 8'h03, 16'd256, 32'h0010_0000);
        send(12);
        #20000;
        tx_force = 1'b1;
        #500;
        tx_force = 1'b0;
        #100000;
        check(dut.frame.replies == reply_seen, "no reply for a request cut by an eth_tx reset");
        sequence_next = sequence_next + 1;
        read_register(24'h000703, 8'h00, value);
        check(value == 32'h4C54, "next request answered after the eth_tx reset");

        // -------------------------------------------------------------------
        // Core reset alone: by register, in mid-transfer, first access after
        // -------------------------------------------------------------------
        $display("%t  core reset", $time);
        write_register(24'h000709, 32'h1, 8'h00);
        read_register(24'h000708, 8'h00, value);
        check(value[2] == 1'b1, "status shows the core in reset");
        read_register(24'h000010, 8'h01, value);
        read_register(24'h000702, 8'h00, value);
        write_register(24'h000709, 32'h0, 8'h00);
        read_register(24'h000010, 8'h00, value);
        check(value == 32'hDEAD_BEEF, "core register after the reset ends");

        writes_before = bus_writes;
        request_header(sequence_next, 8'h04, 16'd256, 32'h0010_0100);
        for (index = 0; index < 256; index = index + 1)
            put_word(index, 32'h5A00_0000 + index);
        send(12 + 1024);
        #20000;
        core_locked = 1'b0;
        #1000;
        core_locked = 1'b1;
        wait_reply(reply_seen, 400000, arrived);
        check(arrived, "reply to the block write cut by a core reset");
        done_words = {reply_byte(reply_seen, 6), reply_byte(reply_seen, 7)};
        check_reply(reply_seen, sequence_next, 8'h04, 8'h01, done_words[15:0], 32'h0010_0100, 0);
        check(done_words > 0 && done_words < 256, "block write stops at the first failing word");
        check(bus_writes - writes_before == done_words || bus_writes - writes_before == done_words + 1,
              "no bus write after the failing word");
        reply_seen = reply_seen + 1;
        sequence_next = sequence_next + 1;
        wait (core_rst === 1'b0);
        request_header(sequence_next, 8'h01, 16'd1, 32'h0000_0010);
        send(12);
        wait_reply(reply_seen, 20000, arrived);
        check(arrived && reply_byte(reply_seen, 5) == 8'h00, "request sent as the core reset ends");
        reply_seen = reply_seen + 1;
        sequence_next = sequence_next + 1;
        check(bus_writes - writes_before == done_words || bus_writes - writes_before == done_words + 1,
              "no write replayed after the core reset");

        // core reset in the cycle a bus request is launched: it is absorbed
        writes_before = bus_writes;
        request_header(sequence_next, 8'h04, 16'd64, 32'h0010_0300);
        for (index = 0; index < 64; index = index + 1)
            put_word(index, 32'h7700_0000 + index);
        send(12 + 256);
        #6000;
        @(dut.request.bridge.request_toggle);
        core_locked = 1'b0;
        #1000;
        core_locked = 1'b1;
        wait_reply(reply_seen, 100000, arrived);
        check(arrived, "reply to the block write cut at a bus request");
        done_words = {reply_byte(reply_seen, 6), reply_byte(reply_seen, 7)};
        check_reply(reply_seen, sequence_next, 8'h04, 8'h01, done_words[15:0], 32'h0010_0300, 0);
        reply_seen = reply_seen + 1;
        sequence_next = sequence_next + 1;
        #5000;
        if (bus_writes - writes_before != done_words)
            $display("       %0d bus writes for %0d words done", bus_writes - writes_before, done_words);
        check(bus_writes - writes_before == done_words, "request launched into a core reset never executes");

        // -------------------------------------------------------------------
        // eth_rx and eth_tx reset by PLL loss, in mid-transfer
        // -------------------------------------------------------------------
        $display("%t  eth PLL loss", $time);
        writes_before = bus_writes;
        requests_before = bus_requests;
        request_header(sequence_next, 8'h04, 16'd256, 32'h0010_0200);
        send(12 + 1024);
        #10000;
        pll_locked = 1'b0;
        #500;
        first = bus_writes - writes_before;
        pll_locked = 1'b1;
        wait (dut.eth_rx_rst === 1'b0);
        #2000;
        check(bus_requests - requests_before <= first + 1, "abandoned block write stops");
        check(dut.frame.replies == reply_seen, "no reply to the abandoned request");
        sequence_next = sequence_next + 1;
        read_register(24'h000700, 8'h00, value);
        check(value == 32'h1234, "board MAC kept through the eth_rx reset");
        read_register(24'h000010, 8'h00, value);
        check(value == 32'hDEAD_BEEF, "core access after the eth_rx reset");

        // -------------------------------------------------------------------
        // Reset control and the PHY reset sequence
        // -------------------------------------------------------------------
        $display("%t  reset control and PHY reset", $time);
        write_register(24'h000709, 32'hE, 8'h00);
        check(!reset_core && reset_linka && reset_linkb && reset_out, "reset-control outputs");
        read_register(24'h000709, 8'h00, value);
        check(value == 32'hE, "reset-control register");
        write_register(24'h000709, 32'h10, 8'h00);
        check(!reset_linka && !reset_linkb && !reset_out, "reset-control bits cleared");
        wait (eth_rst_n === 1'b0);
        wait (eth_rst_n === 1'b1);
        check(low_time >= HOLD, "eth_rst_n low for the hold time after a request");
        wait (dut.eth_rx_rst === 1'b0);
        #500;
        read_register(24'h000700, 8'h00, value);
        check(value == 32'h1234, "board MAC kept through the PHY reset");
        read_register(24'h000709, 8'h00, value);
        check(value == 32'h0, "PHY reset sequence has ended");

        // -------------------------------------------------------------------
        // Counters
        // -------------------------------------------------------------------
        read_register(24'h00070B, 8'h00, value);
        $display("       requests with a non-zero status: %0d", value);
        check(value >= 20, "failed requests counted");

        check(idle_violations == 0, "bus master drives zeros while idle");
        #1000;
        if (errors == 0)
            $display("PASS  eth_request: %0d checks, %0d replies, %0d DAQ datagrams",
                     checks, dut.frame.replies, dut.frame.daqs);
        else
            $display("FAIL  eth_request: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    // DAQ datagram index against pushed record number, with its sequence
    task automatic check_daq (input integer index, input integer sequence_value,
                              input integer record);
        integer slot, length, position, differ;
        begin
            slot   = index % 64;
            length = record_lengths[record % 64];
            check(dut.frame.daq_lens[slot] == length + 8, "DAQ datagram length");
            check({dut.frame.daq_mem[slot * 2048], dut.frame.daq_mem[slot * 2048 + 1]} == 16'h4C44,
                  "DAQ magic");
            check({dut.frame.daq_mem[slot * 2048 + 2], dut.frame.daq_mem[slot * 2048 + 3]}
                  == sequence_value[15:0], "DAQ sequence number");
            check({dut.frame.daq_mem[slot * 2048 + 4], dut.frame.daq_mem[slot * 2048 + 5]}
                  == length[15:0], "DAQ record length");
            differ = 0;
            for (position = 0; position < length; position = position + 1)
                if (dut.frame.daq_mem[slot * 2048 + 8 + position]
                    != record_bytes[(record % 64) * 2048 + position])
                    differ = differ + 1;
            check(differ == 0, "DAQ record bytes");
            check(dut.frame.daq_macs[slot] == 48'h0200_0000_0077, "DAQ host MAC");
            check(dut.frame.daq_ips[slot] == 32'hC0A8_0165, "DAQ host IPv4");
            check(dut.frame.daq_srcs[slot] == 16'hD000 && dut.frame.daq_dsts[slot] == 16'hD000,
                  "DAQ ports");
        end
    endtask

    initial begin
        #30_000_000;
        $display("FAIL  eth_request: time-out with %0d errors after %0d checks", errors, checks);
        $finish;
    end

endmodule

`default_nettype wire
