// ===========================================================================
// event_sync.v  Single-cycle event carried across clocks by a toggle
// ===========================================================================
`default_nettype none

module event_sync (
    input  wire source_clk,
    input  wire source_rst,
    input  wire source_event,
    input  wire dest_clk,
    input  wire dest_rst,
    output wire dest_event
);

    // Events must be at least three destination cycles apart.
    reg toggle;

    always @(posedge source_clk or posedge source_rst)
        if (source_rst)
            toggle <= 1'b0;
        else if (source_event)
            toggle <= ~toggle;

    wire synced;
    reg  previous;

    sync_bit toggle_sync (
        .clk  (dest_clk),
        .arst (dest_rst),
        .d    (toggle),
        .q    (synced)
    );

    always @(posedge dest_clk or posedge dest_rst)
        if (dest_rst)
            previous <= 1'b0;
        else
            previous <= synced;

    assign dest_event = synced ^ previous;

endmodule

`default_nettype wire
