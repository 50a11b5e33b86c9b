// ===========================================================================
// domain_reset.v  Clock-domain reset, asserted from configuration
// ===========================================================================
`default_nettype none

module domain_reset (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    // The stages start set, so a domain is in reset from configuration even
    // when arst is high without ever rising, and leaves it two edges after
    // its clock runs with arst low.
    reg [1:0] stages;

    initial stages = 2'b11;

    always @(posedge clk or posedge arst)
        if (arst)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};

    assign rst = stages[1];

endmodule

`default_nettype wire
