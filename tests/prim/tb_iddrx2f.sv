// ===========================================================================
// tb_iddrx2f.sv  1:4 input gearbox model, bit order and latency
// ===========================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_iddrx2f;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // -----------------------------------------------------------------------
    // Clocks and data
    // -----------------------------------------------------------------------
    // ECLK edge n samples bit n. SCLK rises with ECLK edges 0, 4, 8 and so on.
    reg         eclk = 1'b0;
    reg         sclk = 1'b0;
    reg         rst  = 1'b0;
    reg         data = 1'b0;
    reg [511:0] bits;
    integer     edge_index = -1;

    initial begin
        bits = {16{$urandom}};
        #10000;
        forever begin
            #1250 data = bits[(edge_index + 1) % 512];
            #1250;
            edge_index = edge_index + 1;
            eclk = ~eclk;
            if (eclk)
                sclk = ~sclk;
        end
    end

    wire q0, q1, q2, q3;

    IDDRX2F dut (.D(data), .SCLK(sclk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
                 .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    // Group g holds bits 4g to 4g + 3 and is on Q from ECLK edge 4g + 4.
    integer words = 0;
    integer first;

    always @(posedge sclk) begin
        #1;
        if (edge_index >= 8 && !rst) begin
            first = edge_index - 4;
            check({q0, q1, q2, q3} == {bits[first % 512], bits[(first + 1) % 512],
                                       bits[(first + 2) % 512], bits[(first + 3) % 512]},
                  "group order or latency");
            words = words + 1;
        end
    end

    initial begin
        #1000000;
        check(words > 90, "words compared");
        @(negedge eclk);
        rst = 1'b1;
        #1;
        check({q0, q1, q2, q3} === 4'b0000, "reset clears Q");
        #20000;
        if (errors == 0)
            $display("PASS tb_iddrx2f");
        else
            $display("FAIL tb_iddrx2f: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
