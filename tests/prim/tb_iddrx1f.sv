// ===========================================================================
// tb_iddrx1f.sv  1:2 input register model
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_iddrx1f;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // SCLK edge n samples bit n. Rising edges have even n.
    reg         sclk = 1'b0;
    reg         rst  = 1'b0;
    reg         data = 1'b0;
    reg [511:0] bits;
    integer     edge_index = -1;

    initial begin
        bits = {16{$urandom}};
        #10000;
        forever begin
            #2000 data = bits[(edge_index + 1) % 512];
            #2000;
            edge_index = edge_index + 1;
            sclk = ~sclk;
        end
    end

    wire q0, q1;

    IDDRX1F dut (.D(data), .SCLK(sclk), .RST(rst), .Q0(q0), .Q1(q1));

    // The pair sampled at edges 2m and 2m + 1 is on Q from edge 2m + 2.
    integer pairs = 0;

    always @(posedge sclk) begin
        #1;
        if (edge_index >= 4 && !rst) begin
            check(q0 === bits[(edge_index - 2) % 512] && q1 === bits[(edge_index - 1) % 512], "pair order or latency");
            pairs = pairs + 1;
        end
    end

    initial begin
        #1000000;
        check(pairs > 100, "pairs compared");
        @(negedge sclk);
        rst = 1'b1;
        #1;
        check(q0 === 1'b0 && q1 === 1'b0, "reset clears Q");
        #20000;
        if (errors == 0)
            $display("PASS tb_iddrx1f");
        else
            $display("FAIL tb_iddrx1f: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
