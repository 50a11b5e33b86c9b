// ===========================================================================
// tb_eclksyncb.sv  Edge clock stop model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_eclksyncb;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    reg  eclk = 1'b0;
    reg  stop = 1'b1;
    wire gated;

    always #2500 eclk = ~eclk;

    ECLKSYNCB dut (.ECLKI(eclk), .STOP(stop), .ECLKO(gated));

    // Pulse widths and edge counts
    realtime rise_time = 0, fall_time = 0;
    integer  rises = 0;
    integer  falls_in = 0;

    always @(negedge eclk)
        falls_in = falls_in + 1;

    always @(posedge gated) begin
        rises = rises + 1;
        if (fall_time > 0)
            check($realtime - fall_time >= 2499.0, "short low pulse");
        rise_time = $realtime;
        check(eclk === 1'b1, "output rise without an input rise");
    end

    always @(negedge gated) begin
        fall_time = $realtime;
        check($realtime - rise_time > 2499.0 && $realtime - rise_time < 2501.0, "short high pulse");
    end

    integer falls_at_release;
    integer rises_at_stop;

    initial begin
        #101300;
        check(rises == 0, "edges while stopped from power-up");

        // release in the middle of a high phase
        falls_at_release = falls_in;
        stop = 1'b0;
        @(posedge gated);
        check(falls_in - falls_at_release == 2, "release after two falling edges");
        #50000;
        check(rises >= 10, "clock runs after release");

        // stop in the middle of a low phase
        #1300;
        stop = 1'b1;
        rises_at_stop = rises;
        #20000;
        check(rises - rises_at_stop <= 2, "stop within two cycles");
        rises_at_stop = rises;
        #50000;
        check(rises == rises_at_stop, "no edges after stop");

        if (errors == 0)
            $display("PASS tb_eclksyncb");
        else
            $display("FAIL tb_eclksyncb: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
