// ===========================================================================
// tb_ehxplll.sv  PLL model: ratios, phases, lock and loss
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_ehxplll;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // -----------------------------------------------------------------------
    // Reference clocks
    // -----------------------------------------------------------------------
    reg ref_clk = 1'b0;
    reg ref_run = 1'b1;
    reg rx_clk  = 1'b0;

    always #12500 ref_clk = ref_run ? ~ref_clk : 1'b0;
    always #4000  rx_clk  = ~rx_clk;

    // -----------------------------------------------------------------------
    // Core and Ethernet settings
    // -----------------------------------------------------------------------
    wire core_clk, out_source, bc_source, core_locked;
    wire eth_clk, eth90_clk, eth_locked;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(5),  .CLKOP_CPHASE(4),   .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(3),   .CLKOS_CPHASE(2),   .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(16), .CLKOS2_FPHASE(4),
        .LOCK_CYCLES(16)
    ) core_pll (
        .CLKI(ref_clk), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(out_source), .CLKOS2(bc_source), .CLKOS3(),
        .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2),
        .LOCK_CYCLES(16)
    ) eth_pll (
        .CLKI(rx_clk), .CLKFB(eth_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(eth_clk), .CLKOS(eth90_clk), .CLKOS2(), .CLKOS3(),
        .LOCK(eth_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // -----------------------------------------------------------------------
    // Edge records
    // -----------------------------------------------------------------------
    realtime ref_edge = 0, core_edge = 0, core_last = 0, out_edge = 0, out_last = 0;
    realtime bc_edge = 0, bc_last = 0, eth_edge = 0, eth90_edge = 0;
    integer  core_edges = 0, ref_edges = 0;
    reg      measure = 1'b0;

    always @(posedge ref_clk) begin
        ref_edge  = $realtime;
        ref_edges = ref_edges + 1;
    end

    always @(posedge core_clk) begin
        core_last  = core_edge;
        core_edge  = $realtime;
        core_edges = core_edges + 1;
        if (measure && bc_edge > 0)
            check(core_edge - bc_edge >= 3000.0, "core edge too close after bc edge");
        if (measure) begin
            check(core_edge - core_last > 8332.0 && core_edge - core_last < 8335.0, "core period");
            check(core_edge - ref_edge < 1.0 || core_edge - ref_edge > 8332.0 && core_edge - ref_edge < 8335.0
                  || core_edge - ref_edge > 16665.0 && core_edge - ref_edge < 16668.0, "core edge off the reference grid");
        end
    end

    always @(posedge out_source) begin
        out_last = out_edge;
        out_edge = $realtime;
        if (measure)
            check(out_edge - out_last > 4999.0 && out_edge - out_last < 5001.0, "200 MHz period");
    end

    // Every bc_clk rising edge must be at least 3 ns from both neighbouring
    // core edges. The settings put it 4.17 ns from each.
    always @(posedge bc_source) begin
        bc_last = bc_edge;
        bc_edge = $realtime;
        if (measure) begin
            check(bc_edge - bc_last > 24999.0 && bc_edge - bc_last < 25001.0, "bc period");
            check(bc_edge - core_edge > 4165.0 && bc_edge - core_edge < 4168.0, "bc phase after core edge");
        end
    end

    always @(posedge eth_clk)
        eth_edge = $realtime;

    always @(posedge eth90_clk) begin
        eth90_edge = $realtime;
        if (measure)
            check(eth90_edge - eth_edge > 1999.0 && eth90_edge - eth_edge < 2001.0, "90 degree phase");
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer lock_edge;
    integer edges_after_loss;

    initial begin
        @(posedge core_locked);
        lock_edge = ref_edges;
        check(lock_edge >= 17 && lock_edge <= 19, "lock after 16 stable periods");
        check(out_source === 1'b0 && bc_source === 1'b0, "outputs low before the first edge");
        repeat (4) @(posedge ref_clk);
        measure = 1'b1;
        wait (eth_locked === 1'b1);
        repeat (200) @(posedge ref_clk);
        check(core_edges > 590, "core clock runs");

        // stop the reference
        measure = 1'b0;
        ref_run = 1'b0;
        #(2.5 * 25000 + 5000 + 25000);
        check(core_locked === 1'b0, "lock falls when the reference stops");
        #20000;
        edges_after_loss = core_edges;
        #200000;
        check(core_edges == edges_after_loss, "no core edges without a reference");
        check(eth_locked === 1'b1, "Ethernet PLL unaffected");

        // restart and relock
        ref_run = 1'b1;
        ref_edges = 0;
        @(posedge core_locked);
        check(ref_edges >= 17 && ref_edges <= 19, "relock after 16 stable periods");
        repeat (4) @(posedge ref_clk);
        measure = 1'b1;
        repeat (50) @(posedge ref_clk);

        if (errors == 0)
            $display("PASS tb_ehxplll");
        else
            $display("FAIL tb_ehxplll: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_ehxplll: time-out");
        $finish;
    end

endmodule

`default_nettype wire
