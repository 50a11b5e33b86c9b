// ===========================================================================
// tb_oddrx1f.sv  2:1 output register model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_oddrx1f;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // The pair taken at edge 2m is sent as D0 from edge 2m + 2 and D1 from
    // edge 2m + 3.
    reg     sclk = 1'b0;
    reg     rst  = 1'b0;
    integer edge_index = -1;

    initial begin
        #10000;
        forever begin
            #4000;
            edge_index = edge_index + 1;
            sclk = ~sclk;
        end
    end

    reg [1:0] pair = 2'b00;
    reg [1:0] history [0:1023];
    wire      q;

    ODDRX1F dut (.SCLK(sclk), .RST(rst), .D0(pair[1]), .D1(pair[0]), .Q(q));

    always @(posedge sclk) begin
        history[(edge_index / 2) % 1024] = pair;
        pair <= $urandom;
    end

    integer bits_checked = 0;
    integer index;

    always @(sclk) begin
        index = edge_index;
        #2000;
        if (index >= 4 && !rst) begin
            check(q === history[((index - 2) / 2) % 1024][1 - (index % 2)], "bit order or latency");
            bits_checked = bits_checked + 1;
        end
    end

    initial begin
        #1000000;
        check(bits_checked > 200, "bits compared");
        @(negedge sclk);
        rst = 1'b1;
        #1;
        check(q === 1'b0, "reset clears Q");
        #20000;
        if (errors == 0)
            $display("PASS tb_oddrx1f");
        else
            $display("FAIL tb_oddrx1f: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
