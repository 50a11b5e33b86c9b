// ===========================================================================
// tb_delayg.sv  Static delay model, 25 ps per tap
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_delayg;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    reg  data = 1'b0;
    wire short_delay, long_delay;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(11)) eleven (.A(data), .Z(short_delay));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) forty  (.A(data), .Z(long_delay));

    // Every input edge must come out 275 ps and 1000 ps later.
    realtime input_edges [0:63];
    integer  input_count = 0, short_count = 0, long_count = 0;

    always @(data) if ($realtime > 0) begin
        input_edges[input_count] = $realtime;
        input_count = input_count + 1;
    end

    always @(short_delay) if ($realtime > 0) begin
        check($realtime - input_edges[short_count] == 275.0, "11 taps give 275 ps");
        short_count = short_count + 1;
    end

    always @(long_delay) if ($realtime > 0) begin
        check($realtime - input_edges[long_count] == 1000.0, "40 taps give 1000 ps");
        long_count = long_count + 1;
    end

    initial begin
        #10000;
        data = 1'b1;
        #2500 data = 1'b0;
        #2500 data = 1'b1;
        #300  data = 1'b0;
        #5000 data = 1'b1;
        #100  data = 1'b0;
        #5000;
        check(short_count == input_count && long_count == input_count, "every edge passes, short pulses too");

        if (errors == 0)
            $display("PASS tb_delayg");
        else
            $display("FAIL tb_delayg: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
