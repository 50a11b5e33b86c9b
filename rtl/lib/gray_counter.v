// ===========================================================================
// gray_counter.v  Binary counter with a registered Gray copy
// ===========================================================================
`default_nettype none

module gray_counter #(
    parameter integer WIDTH = 3
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             enable,
    output reg  [WIDTH-1:0] binary,
    output reg  [WIDTH-1:0] gray
);

    wire [WIDTH-1:0] next = binary + {{(WIDTH-1){1'b0}}, 1'b1};

    always @(posedge clk or posedge rst)
        if (rst) begin
            binary <= {WIDTH{1'b0}};
            gray   <= {WIDTH{1'b0}};
        end else if (enable) begin
            binary <= next;
            gray   <= next ^ (next >> 1);
        end

endmodule

`default_nettype wire
