// ===========================================================================
// tb_usrmclk.sv  User flash clock model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_usrmclk;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    reg clock_in = 1'b0;
    reg tristate = 1'b0;

    USRMCLK dut (.USRMCLKI(clock_in), .USRMCLKTS(tristate));

    integer step;

    initial begin
        for (step = 0; step < 8; step = step + 1) begin
            #1000 clock_in = ~clock_in;
            #1 check(dut.CCLK === clock_in && dut.CCLK_OE === 1'b1, "CCLK follows USRMCLKI");
        end
        tristate = 1'b1;
        #1 check(dut.CCLK_OE === 1'b0, "CCLK released by USRMCLKTS");
        if (errors == 0)
            $display("PASS tb_usrmclk");
        else
            $display("FAIL tb_usrmclk: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
