// ===========================================================================
// tb_oscg.sv  Internal oscillator model, 310 MHz / DIV
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_oscg;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    wire slow, fast;

    OSCG #(.DIV(128)) divide_128 (.OSC(slow));
    OSCG #(.DIV(2))   divide_2   (.OSC(fast));

    realtime slow_first = 0, fast_first = 0;
    integer  slow_rises = 0, fast_rises = 0;
    realtime slow_last = 0, fast_last = 0;

    always @(posedge slow) begin
        if (slow_rises == 0)
            slow_first = $realtime;
        slow_last  = $realtime;
        slow_rises = slow_rises + 1;
    end

    always @(posedge fast) begin
        if (fast_rises == 0)
            fast_first = $realtime;
        fast_last  = $realtime;
        fast_rises = fast_rises + 1;
    end

    // 2.42 MHz and 155 MHz on average over many periods
    initial begin
        #10000000;
        check(slow_rises > 20, "DIV 128 runs");
        check((slow_last - slow_first) / (slow_rises - 1) > 412900.0 &&
              (slow_last - slow_first) / (slow_rises - 1) < 412906.0, "DIV 128 period 412.9 ns");
        check((fast_last - fast_first) / (fast_rises - 1) > 6450.0 &&
              (fast_last - fast_first) / (fast_rises - 1) < 6453.0, "DIV 2 period 6.45 ns");
        if (errors == 0)
            $display("PASS tb_oscg");
        else
            $display("FAIL tb_oscg: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
