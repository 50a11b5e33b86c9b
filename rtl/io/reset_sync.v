// ===========================================================================
// reset_sync.v  Asynchronous assert, synchronous release
// ===========================================================================
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    reg [1:0] stages;

    always @(posedge clk or posedge arst)
        if (arst)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};

    assign rst = stages[1];

endmodule

`default_nettype wire
