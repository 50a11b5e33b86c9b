// ===========================================================================
// phy_models.sv  Behavioural input and output link gearing
// ===========================================================================
`default_nettype none

// ---------------------------------------------------------------------------
// Input gearing
// ---------------------------------------------------------------------------
// Data is taken on both edges of the centre-aligned forwarded clock. sclk
// rises on every second rising edge, and its first rise after rst falls
// on the first or the second rising edge (start_phase), as CLKDIVF may.
module tb_link_phy (
    input  wire        pad_clk,
    input  wire [3:0]  pad_data,
    input  wire        rst,
    input  wire        start_phase,
    output logic       sclk,
    output logic [15:0] data
);

    logic [3:0] shift [0:3];
    int         rising_edges;
    int         bits_taken;

    initial begin
        sclk = 1'b0;
        data = 16'd0;
        rising_edges = 0;
        bits_taken = 0;
        for (int lane = 0; lane < 4; lane++) shift[lane] = 4'd0;
    end

    always @(posedge rst) begin
        sclk <= 1'b0;
        data <= 16'd0;
        rising_edges = 0;
        bits_taken = 0;
    end

    always @(pad_clk) if (!rst) begin
        for (int lane = 0; lane < 4; lane++)
            shift[lane] = {shift[lane][2:0], pad_data[lane]};
        bits_taken++;
        if (pad_clk) begin
            rising_edges++;
            if (rising_edges > int'(start_phase) && (rising_edges - int'(start_phase)) % 2 == 1) begin
                sclk = 1'b1;
                for (int lane = 0; lane < 4; lane++)
                    data[4*lane +: 4] <= shift[lane];
            end else begin
                sclk = 1'b0;
            end
        end
    end

endmodule

// ---------------------------------------------------------------------------
// Output gearing
// ---------------------------------------------------------------------------
// out_sclk is eclk divided by two, starting on the first or second eclk
// rising edge after rst. A word registered by the fabric at one sclk edge
// leaves the pad from DELAY sclk periods later, bit 4l+3 first, one bit
// per eclk edge.
module tb_out_phy #(
    parameter integer DELAY = 1
) (
    input  wire        eclk,
    input  wire        rst,
    input  wire        start_phase,
    output logic       sclk,
    input  wire [15:0] data,
    output logic [3:0] pad_data
);

    int          eclk_rises;
    logic [15:0] queue [0:7];
    int          queued;
    logic [15:0] sending;
    int          bit_index;

    initial begin
        sclk = 1'b0;
        pad_data = 4'd0;
        eclk_rises = 0;
        queued = 0;
        bit_index = 4;
        sending = 16'd0;
    end

    always @(posedge rst) begin
        sclk = 1'b0;
        eclk_rises = 0;
        queued = 0;
        bit_index = 4;
    end

    always @(eclk) if (!rst) begin
        if (eclk) begin
            eclk_rises++;
            if (eclk_rises > int'(start_phase) && (eclk_rises - int'(start_phase)) % 2 == 1) begin
                sclk = 1'b1;
                for (int stage = 7; stage > 0; stage--) queue[stage] = queue[stage - 1];
                queue[0] = data;
                queued++;
                if (queued >= DELAY) begin
                    sending = queue[DELAY - 1];
                    bit_index = 0;
                end
            end else begin
                sclk = 1'b0;
            end
        end
        if (bit_index < 4) begin
            for (int lane = 0; lane < 4; lane++)
                pad_data[lane] = sending[4*lane + 3 - bit_index];
            bit_index++;
        end
    end

endmodule

`default_nettype wire
