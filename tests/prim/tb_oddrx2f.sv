// ===========================================================================
// tb_oddrx2f.sv  4:1 output gearbox model, bit order and latency
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_oddrx2f;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // -----------------------------------------------------------------------
    // Clocks and words
    // -----------------------------------------------------------------------
    // SCLK rises with ECLK edges 0, 4, 8 and so on, and word k is taken at
    // edge 4k. Its D0 is on the wire from edge 4k + 2, one ECLK cycle later.
    reg     eclk = 1'b0;
    reg     sclk = 1'b0;
    reg     rst  = 1'b0;
    integer edge_index = -1;

    initial begin
        #10000;
        forever begin
            #2500;
            edge_index = edge_index + 1;
            eclk = ~eclk;
            if (eclk)
                sclk = ~sclk;
        end
    end

    reg [3:0] word = 4'b0000;
    reg [3:0] history [0:1023];
    wire      q;

    ODDRX2F dut (.SCLK(sclk), .ECLK(eclk), .RST(rst),
                 .D0(word[3]), .D1(word[2]), .D2(word[1]), .D3(word[0]), .Q(q));

    always @(posedge sclk) begin
        history[(edge_index / 4) % 1024] = word;
        word <= $urandom;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer bits_checked = 0;
    integer index;

    always @(eclk) begin
        index = edge_index;
        #1250;
        if (index >= 6 && !rst) begin
            check(q === history[((index - 2) / 4) % 1024][3 - (index - 2) % 4], "bit order or latency");
            bits_checked = bits_checked + 1;
        end
    end

    initial begin
        #1000000;
        check(bits_checked > 300, "bits compared");
        @(negedge eclk);
        rst = 1'b1;
        #1;
        check(q === 1'b0, "reset clears Q");
        #20000;
        if (errors == 0)
            $display("PASS tb_oddrx2f");
        else
            $display("FAIL tb_oddrx2f: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
