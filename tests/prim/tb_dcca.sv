// ===========================================================================
// tb_dcca.sv  Primary clock buffer model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_dcca;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    reg  clock_in = 1'b0;
    reg  enable   = 1'b1;
    wire clock_out;

    always #2500 clock_in = ~clock_in;

    DCCA dut (.CLKI(clock_in), .CE(enable), .CLKO(clock_out));

    realtime rise_time = 0;
    integer  rises = 0;

    always @(posedge clock_out) begin
        rise_time = $realtime;
        rises = rises + 1;
        check(clock_in === 1'b1, "rise without an input rise");
    end

    always @(negedge clock_out)
        check($realtime - rise_time > 2499.0 && $realtime - rise_time < 2501.0, "short high pulse");

    integer rises_before;

    initial begin
        #20000;
        check(rises >= 3, "clock passes");

        // drop CE in the middle of a high phase
        @(posedge clock_in);
        #1000 enable = 1'b0;
        rises_before = rises;
        #30000;
        check(rises == rises_before, "CE low stops the clock");

        // raise CE in the middle of a high phase
        @(posedge clock_in);
        #1000 enable = 1'b1;
        #1 check(clock_out === 1'b0, "no partial pulse on enable");
        #30000;
        check(rises > rises_before + 4, "clock resumes");

        if (errors == 0)
            $display("PASS tb_dcca");
        else
            $display("FAIL tb_dcca: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
