// ===========================================================================
// tb_io_clocks.sv  Clock settings of ltf_clocks on the PLL models
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_io_clocks;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    reg ref_clk = 1'b0;
    reg ref_run = 1'b1;
    reg rx_clk  = 1'b0;

    always #12500 ref_clk = ref_run ? ~ref_clk : 1'b0;
    always #4000  rx_clk  = ~rx_clk;

    wire core_clk, bc_clk, core_locked, out_eclk, out_locked;
    wire eth_tx_clk, eth_tx90_clk, eth_locked, osc_clk;

    ltf_clocks dut (
        .ref_clk_in(ref_clk), .eth_rx_clk(rx_clk),
        .core_clk(core_clk), .bc_clk(bc_clk), .core_locked(core_locked),
        .out_eclk(out_eclk), .out_locked(out_locked),
        .eth_tx_clk(eth_tx_clk), .eth_tx90_clk(eth_tx90_clk), .eth_locked(eth_locked),
        .osc_clk(osc_clk)
    );

    // -----------------------------------------------------------------------
    // Periods and phases
    // -----------------------------------------------------------------------
    reg      measure = 1'b0;
    realtime core_edge = 0, bc_edge = 0, out_edge = 0, tx_edge = 0, osc_edge = 0;
    integer  core_rises = 0, bc_rises = 0, out_rises = 0, tx90_rises = 0, osc_rises = 0;

    always @(posedge core_clk) begin
        if (measure) begin
            check($realtime - core_edge > 8332.0 && $realtime - core_edge < 8335.0, "core_clk 120 MHz");
            check($realtime - bc_edge >= 3000.0, "core edge at least 3 ns after a bc_clk edge");
        end
        core_edge  = $realtime;
        core_rises = core_rises + 1;
    end

    always @(posedge bc_clk) begin
        if (measure) begin
            check($realtime - bc_edge > 24999.0 && $realtime - bc_edge < 25001.0, "bc_clk 40 MHz");
            check($realtime - core_edge >= 3000.0, "bc_clk edge at least 3 ns after a core edge");
        end
        bc_edge  = $realtime;
        bc_rises = bc_rises + 1;
    end

    always @(posedge out_eclk) begin
        if (measure)
            check($realtime - out_edge > 4999.0 && $realtime - out_edge < 5001.0, "out_eclk 200 MHz");
        out_edge  = $realtime;
        out_rises = out_rises + 1;
    end

    always @(posedge eth_tx_clk) begin
        if (measure)
            check($realtime - tx_edge > 7999.0 && $realtime - tx_edge < 8001.0, "eth_tx_clk 125 MHz");
        tx_edge = $realtime;
    end

    always @(posedge eth_tx90_clk) begin
        if (measure)
            check($realtime - tx_edge > 1999.0 && $realtime - tx_edge < 2001.0, "eth_tx90_clk 2 ns after eth_tx_clk");
        tx90_rises = tx90_rises + 1;
    end

    always @(posedge osc_clk) begin
        if (osc_rises > 0)
            check($realtime - osc_edge > 412902.0 && $realtime - osc_edge < 412905.0, "osc_clk 310 MHz / 128");
        osc_edge  = $realtime;
        osc_rises = osc_rises + 1;
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer rises_at_loss;

    initial begin
        wait (core_locked === 1'b1 && eth_locked === 1'b1);
        check(out_locked === core_locked, "out_locked follows the core PLL");
        repeat (4) @(posedge ref_clk);
        measure = 1'b1;
        #3000000;
        check(core_rises > 300 && bc_rises > 100 && out_rises > 500 && tx90_rises > 300 && osc_rises > 5,
              "every clock runs");

        // reference lost, Ethernet keeps running
        measure = 1'b0;
        ref_run = 1'b0;
        #100000;
        check(core_locked === 1'b0 && out_locked === 1'b0, "core lock falls without a reference");
        check(eth_locked === 1'b1, "Ethernet lock independent of the reference");
        rises_at_loss = core_rises;
        #100000;
        check(core_rises == rises_at_loss, "core_clk stops without a reference");

        if (errors == 0)
            $display("PASS tb_io_clocks");
        else
            $display("FAIL tb_io_clocks: %0d errors", errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL tb_io_clocks: time-out");
        $finish;
    end

endmodule

`default_nettype wire
