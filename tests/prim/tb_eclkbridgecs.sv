// ===========================================================================
// tb_eclkbridgecs.sv  Edge clock bridge model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_eclkbridgecs;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    reg  clock_zero = 1'b0;
    reg  clock_one  = 1'b0;
    reg  select     = 1'b0;
    wire bridged;

    always #2500 clock_zero = ~clock_zero;
    always #1700 clock_one  = ~clock_one;

    ECLKBRIDGECS dut (.CLK0(clock_zero), .CLK1(clock_one), .SEL(select), .ECSOUT(bridged));

    integer step;

    initial begin
        for (step = 0; step < 40; step = step + 1) begin
            #613;
            if (step == 20)
                select = 1'b1;
            #1 check(bridged === (select ? clock_one : clock_zero), "SEL picks the input");
        end
        if (errors == 0)
            $display("PASS tb_eclkbridgecs");
        else
            $display("FAIL tb_eclkbridgecs: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
