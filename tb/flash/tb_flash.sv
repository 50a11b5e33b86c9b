// ===========================================================================
// tb_flash.sv  Flash controller, guard and field update
// ===========================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_flash;

    localparam [7:0] OP_READ    = 8'h10;
    localparam [7:0] OP_ERASE   = 8'h11;
    localparam [7:0] OP_PROGRAM = 8'h12;
    localparam [7:0] OP_STATUS  = 8'h13;
    localparam [7:0] OP_MARK    = 8'h14;

    localparam [7:0] ST_OK      = 8'h00;
    localparam [7:0] ST_REFUSED = 8'h04;
    localparam [7:0] ST_BUSY    = 8'h05;
    localparam [7:0] ST_BAD     = 8'h06;
    localparam [7:0] ST_VERIFY  = 8'h07;

    localparam integer FLASH_SIZE  = 8388608;
    localparam integer GOLDEN_BASE = 24'h300000;
    localparam integer MARK_PAGE   = 24'h000100;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg rst = 1'b1;

    // -----------------------------------------------------------------------
    // Request layer side
    // -----------------------------------------------------------------------
    reg         flash_start = 1'b0;
    reg  [7:0]  flash_op    = 8'd0;
    reg  [23:0] flash_addr  = 24'd0;
    reg  [10:0] flash_count = 11'd0;
    wire [10:0] flash_wr_index;
    reg  [7:0]  flash_wr_data = 8'd0;
    wire        flash_rd_valid;
    wire [7:0]  flash_rd_data;
    wire        flash_done;
    wire [7:0]  flash_status;
    wire        flash_busy;
    wire [31:0] flash_reg;

    reg  [7:0]  request_data [0:2047];

    always @(posedge clk)
        flash_wr_data <= request_data[flash_wr_index];

    reg  [7:0]  read_data [0:1023];
    integer     read_total = 0;
    integer     read_start = 0;
    wire [31:0] read_count = read_total - read_start;

    always @(posedge clk)
        if (flash_rd_valid) begin
            read_data[read_count[9:0]] <= flash_rd_data;
            read_total                 <= read_total + 1;
        end

    // -----------------------------------------------------------------------
    // Controller, pins and flash
    // -----------------------------------------------------------------------
    wire spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire pad_cs_n, pad_mosi, pad_miso;

    flash_ctrl controller (
        .clk            (clk),
        .rst            (rst),
        .flash_start    (flash_start),
        .flash_op       (flash_op),
        .flash_addr     (flash_addr),
        .flash_count    (flash_count),
        .flash_wr_index (flash_wr_index),
        .flash_wr_data  (flash_wr_data),
        .flash_rd_valid (flash_rd_valid),
        .flash_rd_data  (flash_rd_data),
        .flash_done     (flash_done),
        .flash_status   (flash_status),
        .flash_busy     (flash_busy),
        .flash_reg      (flash_reg),
        .spi_sck        (spi_sck),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso)
    );

    flash_io pins (
        .sck        (spi_sck),
        .cs_n       (spi_cs_n),
        .mosi       (spi_mosi),
        .miso       (spi_miso),
        .wp_n       (1'b1),
        .hold_n     (1'b1),
        .pad_cs_n   (pad_cs_n),
        .pad_mosi   (pad_mosi),
        .pad_miso   (pad_miso),
        .pad_wp_n   (),
        .pad_hold_n ()
    );

    wire pad_sck = pins.user_clock.CCLK;

    spi_flash_model #(
        .PROGRAM_NS (20000),
        .ERASE_NS   (50000)
    ) chip (
        .sck  (pad_sck),
        .cs_n (pad_cs_n),
        .mosi (pad_mosi),
        .miso (pad_miso)
    );

    integer selects = 0;
    always @(negedge pad_cs_n)
        selects = selects + 1;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer checks   = 0;
    integer failures = 0;
    integer stop;

    task check;
        input             condition;
        input [8*72-1:0]  label;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL at %0t: %0s", $time, label);
                if (stop)
                    $finish;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Files
    // -----------------------------------------------------------------------
    reg [8*256-1:0] update_file, mark_file;
    reg [7:0]       update  [0:65535];
    reg [31:0]      mark    [0:1];
    reg [7:0]       snapshot [GOLDEN_BASE:FLASH_SIZE-1];
    reg [31:0]      mark_crc;
    integer         length;
    integer         fault;

    // -----------------------------------------------------------------------
    // Requests
    // -----------------------------------------------------------------------
    // Set to start the next request on this edge, without a free cycle
    reg immediate = 1'b0;

    task request;
        input [7:0]      op;
        input [23:0]     addr;
        input [10:0]     count;
        input [7:0]      expected;
        input [8*72-1:0] label;
        integer          cycles;
        integer          selects_before;
        reg              busy_before;
        begin
            if (!immediate)
                @(negedge clk);
            immediate      = 1'b0;
            selects_before = selects;
            busy_before    = flash_busy;
            read_start     = read_total;
            flash_start = 1'b1;
            flash_op    = op;
            flash_addr  = addr;
            flash_count = count;
            @(negedge clk);
            flash_start = 1'b0;
            cycles      = 0;
            while (!flash_done && cycles < 2000000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            check(flash_done, label);
            if (flash_status !== expected)
                $display("INFO %0s: status %02h, expected %02h", label, flash_status, expected);
            check(flash_status === expected, label);
            if ((expected == ST_BAD || expected == ST_REFUSED) && !busy_before)
                check(selects == selects_before, label);
        end
    endtask

    task wait_idle;
        integer polls;
        begin
            polls = 0;
            request(OP_STATUS, 24'd0, 11'd0, ST_OK, "status while the chip works");
            while (flash_reg[10] && polls < 1000) begin
                #2000;
                request(OP_STATUS, 24'd0, 11'd0, ST_OK, "status while the chip works");
                polls = polls + 1;
            end
            check(!flash_reg[10], "operation ends");
        end
    endtask

    task read_compare;
        input [23:0]     addr;
        input [10:0]     count;
        input [8*72-1:0] label;
        integer          offset;
        integer          wrong;
        begin
            request(OP_READ, addr, count, ST_OK, label);
            check(read_count == count, label);
            wrong = 0;
            for (offset = 0; offset < count; offset = offset + 1)
                if (read_data[offset] !== chip.memory[(addr + offset) % FLASH_SIZE])
                    wrong = wrong + 1;
            if (wrong != 0)
                $display("INFO %0s: %0d bytes differ from the flash", label, wrong);
            check(wrong == 0, label);
        end
    endtask

    task program_page;
        input [23:0]     addr;
        input [8*72-1:0] label;
        integer          offset;
        begin
            for (offset = 0; offset < 256; offset = offset + 1)
                request_data[offset] = update[addr + offset];
            request(OP_PROGRAM, addr, 11'd256, ST_OK, label);
            wait_idle;
        end
    endtask

    task erase_field_start;
        integer sector;
        begin
            for (sector = 0; sector * 65536 < length; sector = sector + 1) begin
                request(OP_ERASE, sector * 65536, 11'd0, ST_OK, "erase of the field image sectors");
                wait_idle;
            end
        end
    endtask

    task program_update;
        input integer last;
        integer page;
        begin
            for (page = 0; page * 256 < length && page <= last; page = page + 1)
                if (page * 256 != MARK_PAGE)
                    program_page(page * 256, "program of a field image page");
        end
    endtask

    task mark_good;
        input [31:0]     crc;
        input [31:0]     size;
        input [7:0]      expected;
        input [8*72-1:0] label;
        integer          offset;
        begin
            {request_data[0], request_data[1], request_data[2], request_data[3]} = crc;
            {request_data[4], request_data[5], request_data[6], request_data[7]} = size;
            for (offset = 0; offset < 256; offset = offset + 1)
                request_data[8 + offset] = update[MARK_PAGE + offset];
            request(OP_MARK, 24'h000100, 11'd264, expected, label);
        end
    endtask

    function mark_page_erased;
        input dummy;
        integer offset;
        begin
            mark_page_erased = 1'b1;
            for (offset = 0; offset < 256; offset = offset + 1)
                if (chip.memory[MARK_PAGE + offset] !== 8'hFF)
                    mark_page_erased = 1'b0;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer offset, sector, wrong, cycle;

    initial begin
        if (!$test$plusargs("flash_image=") ||
            !$value$plusargs("update=%s", update_file) ||
            !$value$plusargs("mark=%s", mark_file)) begin
            $display("ERROR +flash_image, +update and +mark are required");
            $finish;
        end
        fault = $test$plusargs("fault");
        stop  = $test$plusargs("stop");
        wait (chip.loaded);
        $readmemh(update_file, update);
        $readmemh(mark_file, mark);
        mark_crc = mark[0];
        length   = mark[1];
        for (offset = GOLDEN_BASE; offset < FLASH_SIZE; offset = offset + 1)
            snapshot[offset] = chip.memory[offset];
        for (offset = 0; offset < 2048; offset = offset + 1)
            request_data[offset] = 8'h00;

        // Reset, then a read in the first cycle after it
        repeat (10) @(negedge clk);
        check(pad_cs_n === 1'b1, "chip select high in reset");
        rst       = 1'b0;
        immediate = 1'b1;
        read_compare(GOLDEN_BASE, 11'd16, "read in the first cycle after reset");
        request(OP_STATUS, 24'd0, 11'd0, ST_OK, "status");
        check(flash_reg[10:8] == 3'b000, "status bits after reset");

        // Reads anywhere
        read_compare(24'h7FFF00, 11'd256, "read of the jump");
        read_compare(24'h2FFE00, 11'd1024, "read across the golden base");
        read_compare(24'h000000, 11'd1, "read of one byte");

        // Malformed requests
        request(OP_READ,    24'h000000, 11'd0,    ST_BAD, "read of zero bytes");
        request(OP_READ,    24'h000000, 11'd1025, ST_BAD, "read of 1,025 bytes");
        request(OP_ERASE,   24'h010100, 11'd0,    ST_BAD, "erase not sector aligned");
        request(OP_ERASE,   24'h010000, 11'd1,    ST_BAD, "erase with a count");
        request(OP_PROGRAM, 24'h010080, 11'd256,  ST_BAD, "program not page aligned");
        request(OP_PROGRAM, 24'h010000, 11'd255,  ST_BAD, "program of 255 bytes");
        request(OP_STATUS,  24'h000000, 11'd4,    ST_BAD, "status with a count");
        request(OP_MARK,    24'h000100, 11'd256,  ST_BAD, "mark good of 256 bytes");
        request(8'h15,      24'h000000, 11'd0,    ST_BAD, "unknown opcode 0x15");
        request(8'h02,      24'h000000, 11'd1,    ST_BAD, "bus opcode");

        // Guard
        request(OP_ERASE,   24'h300000, 11'd0,   ST_REFUSED, "erase of the golden base");
        request(OP_ERASE,   24'h5F0000, 11'd0,   ST_REFUSED, "erase of the last golden sector");
        request(OP_ERASE,   24'h600000, 11'd0,   ST_REFUSED, "erase in the unused space");
        request(OP_ERASE,   24'h7F0000, 11'd0,   ST_REFUSED, "erase of the jump sector");
        request(OP_ERASE,   24'h800000, 11'd0,   ST_REFUSED, "erase aliasing sector 0");
        request(OP_ERASE,   24'hFF0000, 11'd0,   ST_REFUSED, "erase aliasing the jump sector");
        request(OP_PROGRAM, 24'h300000, 11'd256, ST_REFUSED, "program of the golden base");
        request(OP_PROGRAM, 24'h5FFF00, 11'd256, ST_REFUSED, "program of the last golden page");
        request(OP_PROGRAM, 24'h7FFF00, 11'd256, ST_REFUSED, "program of the jump");
        request(OP_PROGRAM, 24'h000100, 11'd256, ST_REFUSED, "program of the mark page");
        request(OP_PROGRAM, 24'h800100, 11'd256, ST_REFUSED, "program aliasing the mark page");

        // Erase and program inside the field region
        request(OP_ERASE, 24'h010000, 11'd0, ST_OK, "erase of field sector 1");
        check(flash_busy && flash_reg[10], "busy after the erase is answered");
        request(OP_READ,    24'h000000, 11'd4,   ST_BUSY, "read while the chip erases");
        request(OP_PROGRAM, 24'h020000, 11'd256, ST_BUSY, "program while the chip erases");
        request(OP_ERASE,   24'h020000, 11'd0,   ST_BUSY, "erase while the chip erases");
        request(OP_MARK,    24'h000100, 11'd264, ST_BUSY, "mark good while the chip erases");
        request(OP_ERASE,   24'h300000, 11'd0,   ST_REFUSED, "golden erase while the chip erases");
        wait_idle;
        check(flash_reg[0] == 1'b0, "status register shows the end of the erase");
        read_compare(24'h010000, 11'd1024, "read of the erased sector");
        wrong = 0;
        for (offset = 24'h010000; offset < 24'h020000; offset = offset + 1)
            if (chip.memory[offset] !== 8'hFF)
                wrong = wrong + 1;
        check(wrong == 0, "field sector 1 erased");

        for (offset = 0; offset < 256; offset = offset + 1)
            request_data[offset] = offset ^ 8'h5A;
        request(OP_PROGRAM, 24'h010000, 11'd256, ST_OK, "program of a field page");
        wait_idle;
        read_compare(24'h010000, 11'd256, "read of the programmed page");
        wrong = 0;
        for (offset = 0; offset < 256; offset = offset + 1)
            if (chip.memory[24'h010000 + offset] !== (offset ^ 8'h5A))
                wrong = wrong + 1;
        check(wrong == 0, "page holds the request data");
        for (offset = 0; offset < 256; offset = offset + 1)
            request_data[offset] = 8'h0F;
        request(OP_PROGRAM, 24'h2FFF00, 11'd256, ST_OK, "program of the last field page");
        wait_idle;
        check(chip.memory[24'h2FFF00] === 8'h0F && chip.memory[24'h2FFFFF] === 8'h0F,
              "last field page programmed");

        // Reset while the chip erases
        request(OP_ERASE, 24'h020000, 11'd0, ST_OK, "erase of field sector 2");
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst       = 1'b0;
        immediate = 1'b1;
        read_compare(24'h020000, 11'd16, "read after a reset during an erase");
        check(read_data[0] === 8'hFF && read_data[15] === 8'hFF, "read returns the erased sector");

        // A runaway host erasing from the field base to the end of flash
        for (sector = 0; sector < 128; sector = sector + 1) begin
            if (sector < 48) begin
                request(OP_ERASE, sector * 65536, 11'd0, ST_OK, "erase sweep inside the field region");
                wait_idle;
            end else
                request(OP_ERASE, sector * 65536, 11'd0, ST_REFUSED, "erase sweep beyond the field region");
        end
        check(mark_page_erased(1'b0), "mark page erased by the sweep");

        if (fault) begin
            $display("INFO +fault: one golden byte changed behind the controller");
            chip.memory[GOLDEN_BASE + 24'h0AB] = chip.memory[GOLDEN_BASE + 24'h0AB] ^ 8'h01;
        end

        // Update cut by a reset in the middle of a page program
        program_update(5);
        for (offset = 0; offset < 256; offset = offset + 1)
            request_data[offset] = update[24'h000600 + offset];
        @(negedge clk);
        flash_start = 1'b1;
        flash_op    = OP_PROGRAM;
        flash_addr  = 24'h000600;
        flash_count = 11'd256;
        @(negedge clk);
        flash_start = 1'b0;
        cycle = 0;
        while (chip.bit_count < 40 + 8 * 100 + 3) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        rst = 1'b1;
        #1;
        check(spi_cs_n === 1'b1 && pad_cs_n === 1'b1, "chip select high at once in reset");
        check(!flash_busy, "controller cleared by reset");
        repeat (4) @(negedge clk);
        rst       = 1'b0;
        immediate = 1'b1;
        request(OP_STATUS, 24'd0, 11'd0, ST_OK, "status in the first cycle after reset");
        check(chip.aborted == 1, "cut page program not carried out");
        check(chip.memory[24'h000600] === 8'hFF, "cut page left erased");
        mark_good(mark_crc, length, ST_VERIFY, "mark good after the cut update");
        check(flash_reg[9:8] == 2'b10, "mark failure flagged");
        check(mark_page_erased(1'b0), "mark page erased after the cut update");

        // Reset during the check of mark good
        program_update(1000);
        @(negedge clk);
        {request_data[0], request_data[1], request_data[2], request_data[3]} = mark_crc;
        {request_data[4], request_data[5], request_data[6], request_data[7]} = length;
        flash_start = 1'b1;
        flash_op    = OP_MARK;
        flash_addr  = 24'h000100;
        flash_count = 11'd264;
        @(negedge clk);
        flash_start = 1'b0;
        repeat (20000) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        check(mark_page_erased(1'b0), "mark page erased after reset in mark good");

        // Mark good refused on a wrong CRC, a bad length and a failed program
        mark_good(mark_crc ^ 32'h0000_0001, length, ST_VERIFY, "mark good with a wrong CRC");
        check(mark_page_erased(1'b0), "mark page erased after a wrong CRC");
        check(flash_reg[9:8] == 2'b10, "mark failure flagged after a wrong CRC");
        mark_good(mark_crc, 32'h0000_0100, ST_BAD, "mark good of 256 bytes only");
        mark_good(mark_crc, 32'h0030_0001, ST_BAD, "mark good beyond the field region");
        chip.protect = 1'b1;
        mark_good(mark_crc, length, ST_VERIFY, "mark good with the program lost");
        chip.protect = 1'b0;
        check(mark_page_erased(1'b0), "mark page erased after a lost program");

        // Good update
        mark_good(mark_crc, length, ST_OK, "mark good of the complete update");
        check(flash_reg[9:8] == 2'b01, "field image marked");
        wrong = 0;
        for (offset = 0; offset < length; offset = offset + 1)
            if (chip.memory[offset] !== update[offset])
                wrong = wrong + 1;
        check(wrong == 0, "field image and mark page in the flash");
        read_compare(24'h000100, 11'd256, "read of the mark page");

        // A second mark good finds the mark page already written
        mark_good(mark_crc, length, ST_VERIFY, "second mark good");
        request(OP_ERASE, 24'h000000, 11'd0, ST_OK, "erase of field sector 0");
        check(flash_reg[8] == 1'b0, "mark cleared by an erase");
        wait_idle;

        // Golden region, unused space and jump sector untouched
        wrong = 0;
        for (offset = GOLDEN_BASE; offset < FLASH_SIZE; offset = offset + 1)
            if (chip.memory[offset] !== snapshot[offset]) begin
                if (wrong == 0)
                    $display("INFO first changed byte above the field region at %06h", offset);
                wrong = wrong + 1;
            end
        check(wrong == 0, "golden region, unused space and jump sector unchanged");
        check(chip.ignored == 0, "no command sent while the chip was busy");
        check(chip.violations == 0, "no SPI timing violation at the flash");

        if (failures == 0)
            $display("PASS %0d checks, %0d erases, %0d programs, %0.3f ms simulated",
                     checks, chip.erases, chip.programs, $realtime / 1.0e6);
        else
            $display("FAIL %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule

`default_nettype wire
