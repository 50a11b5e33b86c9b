// ===========================================================================
// tb_jtag_bridge.sv  JTAG ER1 register access through the TAP model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_jtag_bridge;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4167 clk = ~clk;

    reg tck = 1'b0, tms = 1'b1, tdi = 1'b0;

    wire        bus_req, bus_we;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack = 1'b0, bus_err = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;

    jtag_bridge bridge (
        .clk (clk), .rst (rst),
        .bus_req (bus_req), .bus_we (bus_we), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_ack (bus_ack), .bus_err (bus_err), .bus_rdata (bus_rdata)
    );

    // dedicated pins of the TAP
    initial begin
        force bridge.tap.TCK = tck;
        force bridge.tap.TMS = tms;
        force bridge.tap.TDI = tdi;
    end

    // register file with one unmapped region
    reg [31:0] registers [0:15];
    integer    errors = 0;

    always @(posedge clk) begin
        bus_ack   <= 1'b0;
        bus_err   <= 1'b0;
        bus_rdata <= 32'd0;
        if (bus_req) begin
            if (bus_addr[23]) begin
                bus_err <= 1'b1;
            end else begin
                bus_ack <= 1'b1;
                if (bus_we)
                    registers[bus_addr[3:0]] <= bus_wdata;
                else
                    bus_rdata <= registers[bus_addr[3:0]];
            end
        end
    end

    // JTAG bit-banging at 10 MHz
    task automatic clock_bit(input bit tms_value, input bit tdi_value, output bit tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #50000 tck = 1'b1;
        tdo_value = bridge.tap.TDO;
        #50000 tck = 1'b0;
    endtask

    task automatic shift_ir(input [7:0] code);
        bit tdo;
        integer i;
        clock_bit(0, 0, tdo);
        clock_bit(1, 0, tdo);
        clock_bit(1, 0, tdo);
        clock_bit(0, 0, tdo);
        clock_bit(0, 0, tdo);
        for (i = 0; i < 8; i = i + 1)
            clock_bit(i == 7, code[i], tdo);
        clock_bit(1, 0, tdo);
        clock_bit(0, 0, tdo);
    endtask

    task automatic scan_dr(input [56:0] value, output [56:0] captured);
        bit tdo;
        integer i;
        clock_bit(1, 0, tdo);
        clock_bit(0, 0, tdo);
        clock_bit(0, 0, tdo);
        for (i = 0; i < 57; i = i + 1) begin
            clock_bit(i == 56, value[i], tdo);
            captured[i] = tdo;
        end
        clock_bit(1, 0, tdo);
        // idle while the request crosses to the core and back
        for (i = 0; i < 6; i = i + 1)
            clock_bit(0, 0, tdo);
    endtask

    task automatic check_capture(input [56:0] captured, input done, input error, input [31:0] data);
        if (captured[33] !== done || captured[32] !== error || captured[31:0] !== data) begin
            $display("FAIL captured done %b error %b data %h, expected %b %b %h",
                     captured[33], captured[32], captured[31:0], done, error, data);
            errors = errors + 1;
        end
    endtask

    reg [56:0] captured;
    reg [31:0] pattern;

    initial begin
        if (!$value$plusargs("pattern=%h", pattern))
            pattern = 32'hDEADBEEF;
        #100000 rst = 1'b0;

        // write, read back, unmapped read
        shift_ir(8'h32);
        scan_dr({1'b1, 24'h000005, 32'hDEADBEEF}, captured);
        scan_dr({1'b0, 24'h000005, 32'h0}, captured);
        check_capture(captured, 1'b1, 1'b0, 32'h0);
        scan_dr({1'b0, 24'h800000, 32'h0}, captured);
        check_capture(captured, 1'b1, 1'b0, pattern);
        scan_dr({1'b0, 24'h000000, 32'h0}, captured);
        check_capture(captured, 1'b1, 1'b1, 32'h0);

        // another instruction leaves the bus alone
        shift_ir(8'h38);
        scan_dr({1'b1, 24'h000005, 32'h12345678}, captured);
        shift_ir(8'h32);
        scan_dr({1'b0, 24'h000005, 32'h0}, captured);
        scan_dr({1'b0, 24'h000000, 32'h0}, captured);
        check_capture(captured, 1'b1, 1'b0, 32'hDEADBEEF);

        if (errors == 0)
            $display("PASS tb_jtag_bridge");
        $finish;
    end

endmodule

`default_nettype wire
