// ===========================================================================
// eth_regs.v  Ethernet port registers, region 0x000700
// ===========================================================================
`default_nettype none

// Every register here keeps its value through eth_rx resets and is set only
// at configuration, so a PHY reset leaves the board addresses in place.
module eth_regs (
    input  wire        clk,

    input  wire        access,
    input  wire        write,
    input  wire [7:0]  offset,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,
    output reg  [7:0]  status,

    output wire [47:0] board_mac,
    output wire [31:0] board_ip,
    output wire [15:0] ctl_port,
    output wire [47:0] daq_mac,
    output wire [31:0] daq_ip,
    output wire [15:0] daq_port,
    output wire [3:0]  reset_control,

    input  wire        eth_locked,
    input  wire        core_in_reset,
    input  wire        tx_in_reset,
    input  wire        flash_busy,
    input  wire [31:0] flash_reg,

    input  wire        request_received,
    input  wire        request_failed,
    input  wire        frame_dropped,
    input  wire        daq_sent,

    input  wire        osc_in_reset,
    output reg         mdio_request,
    output reg  [26:0] mdio_command,
    input  wire        mdio_answer,
    input  wire [15:0] mdio_read_data,
    output reg         phy_request,
    input  wire        phy_request_seen,
    input  wire        phy_running
);

    localparam [7:0] STATUS_OK    = 8'h00;
    localparam [7:0] STATUS_RESET = 8'h01;
    localparam [7:0] STATUS_BUSY  = 8'h05;

    // -----------------------------------------------------------------------
    // Synchronisers from the osc domain and the PLL
    // -----------------------------------------------------------------------
    (* async_reg = "true" *) reg [1:0] locked_sync;
    (* async_reg = "true" *) reg [1:0] osc_reset_sync;
    (* async_reg = "true" *) reg [1:0] running_sync;
    (* async_reg = "true" *) reg [1:0] mdio_answer_sync;
    (* async_reg = "true" *) reg [1:0] phy_seen_sync;

    initial begin
        locked_sync      = 2'b00;
        osc_reset_sync   = 2'b11;
        running_sync     = 2'b00;
        mdio_answer_sync = 2'b00;
        phy_seen_sync    = 2'b00;
    end

    always @(posedge clk) begin
        locked_sync      <= {locked_sync[0], eth_locked};
        osc_reset_sync   <= {osc_reset_sync[0], osc_in_reset};
        running_sync     <= {running_sync[0], phy_running};
        mdio_answer_sync <= {mdio_answer_sync[0], mdio_answer};
        phy_seen_sync    <= {phy_seen_sync[0], phy_request_seen};
    end

    wire osc_down     = osc_reset_sync[1];
    wire mdio_busy    = (mdio_answer_sync[1] != mdio_request);
    wire phy_pending  = (phy_seen_sync[1] != phy_request);
    wire phy_sequence = phy_pending || running_sync[1];

    // -----------------------------------------------------------------------
    // Address registers
    // -----------------------------------------------------------------------
    reg [15:0] board_mac_high;
    reg [31:0] board_mac_low;
    reg [31:0] board_ip_reg;
    reg [15:0] ctl_port_reg;
    reg [15:0] daq_mac_high;
    reg [31:0] daq_mac_low;
    reg [31:0] daq_ip_reg;
    reg [15:0] daq_port_reg;
    reg [3:0]  reset_bits;

    initial begin
        board_mac_high = 16'h0002;
        board_mac_low  = 32'h0000_0001;
        board_ip_reg   = 32'hC0A8_010A;
        ctl_port_reg   = 16'h4C54;
        daq_mac_high   = 16'h0000;
        daq_mac_low    = 32'h0000_0000;
        daq_ip_reg     = 32'h0000_0000;
        daq_port_reg   = 16'h4C44;
        reset_bits     = 4'h0;
    end

    assign board_mac     = {board_mac_high, board_mac_low};
    assign board_ip      = board_ip_reg;
    assign ctl_port      = ctl_port_reg;
    assign daq_mac       = {daq_mac_high, daq_mac_low};
    assign daq_ip        = daq_ip_reg;
    assign daq_port      = daq_port_reg;
    assign reset_control = reset_bits;

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    reg [31:0] requests_received;
    reg [31:0] requests_failed;
    reg [31:0] frames_dropped;
    reg [31:0] daq_datagrams;

    initial begin
        requests_received = 32'd0;
        requests_failed   = 32'd0;
        frames_dropped    = 32'd0;
        daq_datagrams     = 32'd0;
    end

    // events are registered first, away from the executor's decisions
    reg [3:0] events;

    initial events = 4'd0;

    always @(posedge clk) begin
        events <= {daq_sent, frame_dropped, request_failed, request_received};
        if (events[0] && !(&requests_received)) requests_received <= requests_received + 1'b1;
        if (events[1] && !(&requests_failed))   requests_failed   <= requests_failed + 1'b1;
        if (events[2] && !(&frames_dropped))    frames_dropped    <= frames_dropped + 1'b1;
        if (events[3] && !(&daq_datagrams))     daq_datagrams     <= daq_datagrams + 1'b1;
    end

    // -----------------------------------------------------------------------
    // MDIO read data
    // -----------------------------------------------------------------------
    reg        mdio_was_busy;
    reg [15:0] mdio_data;

    initial begin
        mdio_was_busy = 1'b0;
        mdio_data     = 16'h0000;
    end

    always @(posedge clk) begin
        mdio_was_busy <= mdio_busy;
        if (mdio_was_busy && !mdio_busy && !mdio_command[26])
            mdio_data <= mdio_read_data;
    end

    // -----------------------------------------------------------------------
    // Access
    // -----------------------------------------------------------------------
    initial begin
        mdio_request = 1'b0;
        mdio_command = 27'd0;
        phy_request  = 1'b0;
    end

    wire phy_start = write_data[4];

    // The offset is taken into a local register and decoded a cycle later.
    // The executor holds it for two cycles before a write and three before
    // the read data is used.
    reg [7:0] offset_q;
    reg       select_reset_control, select_mdio;

    initial begin
        offset_q             = 8'd0;
        select_reset_control = 1'b0;
        select_mdio          = 1'b0;
    end

    always @(posedge clk) begin
        offset_q             <= offset;
        select_reset_control <= (offset_q == 8'h09);
        select_mdio          <= (offset_q == 8'h0E);
    end

    always @* begin
        status = STATUS_OK;
        if (write && select_reset_control && phy_start) begin
            if (flash_busy)
                status = STATUS_BUSY;
            else if (osc_down)
                status = STATUS_RESET;
        end
        if (write && select_mdio) begin
            if (osc_down)
                status = STATUS_RESET;
            else if (mdio_busy)
                status = STATUS_BUSY;
        end
    end

    // A write is carried out a cycle after its access, from registered
    // copies, to keep the status logic off the enables.
    reg        commit;
    reg [15:0] commit_target;
    reg [31:0] commit_data;
    reg        commit_narrow;

    initial begin
        commit        = 1'b0;
        commit_target = 16'd0;
        commit_data   = 32'd0;
        commit_narrow = 1'b0;
    end

    // The 16-bit registers take no word with bits above [15:0]
    always @(posedge clk) begin
        commit        <= access && write && status == STATUS_OK;
        commit_target <= (offset_q[7:4] == 4'h0) ? (16'd1 << offset_q[3:0]) : 16'd0;
        commit_data   <= write_data;
        commit_narrow <= (write_data[31:16] == 16'd0);
    end

    wire unused_targets = &{1'b0, commit_target[15], commit_target[13:10], commit_target[8]};

    always @(posedge clk)
        if (commit) begin
            if (commit_target[0] && commit_narrow) board_mac_high <= commit_data[15:0];
            if (commit_target[1])                  board_mac_low  <= commit_data;
            if (commit_target[2])                  board_ip_reg   <= commit_data;
            if (commit_target[3] && commit_narrow) ctl_port_reg   <= commit_data[15:0];
            if (commit_target[4] && commit_narrow) daq_mac_high   <= commit_data[15:0];
            if (commit_target[5])                  daq_mac_low    <= commit_data;
            if (commit_target[6])                  daq_ip_reg     <= commit_data;
            if (commit_target[7] && commit_narrow) daq_port_reg   <= commit_data[15:0];
            if (commit_target[9]) begin
                reset_bits <= commit_data[3:0];
                if (commit_data[4] && !phy_sequence)
                    phy_request <= ~phy_request;
            end
            if (commit_target[14]) begin
                mdio_command <= commit_data[26:0];
                mdio_request <= ~mdio_request;
            end
        end

    // The read mux is split over two stages, an eight-way pick by
    // offset_q[2:0] and then the final choice, to keep the 32-bit wide
    // select off one long path. The read data still follows the offset by
    // three cycles.
    reg [31:0] read_first, read_second, read_high;
    reg        pick_second, pick_high, pick_zero;
    reg [7:0]  pick;

    // one-hot copy of the offset, taken along with offset_q
    initial pick = 8'd1;

    always @(posedge clk)
        pick <= 8'd1 << offset[2:0];

    initial begin
        read_first  = 32'd0;
        read_second = 32'd0;
        read_high   = 32'd0;
        pick_second = 1'b0;
        pick_high   = 1'b0;
        pick_zero   = 1'b0;
        read_data   = 32'd0;
    end

    always @(posedge clk) begin
        pick_second <= offset_q[3];
        pick_high   <= (offset_q[7:4] == 4'h1);
        pick_zero   <= (offset_q[7:5] != 3'd0);

        read_first <= ({32{pick[0]}} & {16'd0, board_mac_high})
                    | ({32{pick[1]}} & board_mac_low)
                    | ({32{pick[2]}} & board_ip_reg)
                    | ({32{pick[3]}} & {16'd0, ctl_port_reg})
                    | ({32{pick[4]}} & {16'd0, daq_mac_high})
                    | ({32{pick[5]}} & daq_mac_low)
                    | ({32{pick[6]}} & daq_ip_reg)
                    | ({32{pick[7]}} & {16'd0, daq_port_reg});

        read_second <= ({32{pick[0]}} & {27'd0, flash_busy, tx_in_reset, core_in_reset,
                                         phy_sequence, locked_sync[1]})
                     | ({32{pick[1]}} & {27'd0, phy_sequence, reset_bits})
                     | ({32{pick[2]}} & requests_received)
                     | ({32{pick[3]}} & requests_failed)
                     | ({32{pick[4]}} & frames_dropped)
                     | ({32{pick[5]}} & daq_datagrams)
                     | ({32{pick[6]}} & {mdio_busy, 15'd0, mdio_data})
                     | ({32{pick[7]}} & flash_reg);

        case (offset_q[3:0])
            4'h0:    read_high <= 32'h0000_0000;
            4'h1:    read_high <= 32'h002F_FFFF;
            4'h2:    read_high <= 32'h0030_0000;
            4'h3:    read_high <= 32'h007F_0000;
            4'h4:    read_high <= 32'h0000_0100;
            default: read_high <= 32'd0;
        endcase

        if (pick_zero)
            read_data <= 32'd0;
        else if (pick_high)
            read_data <= read_high;
        else if (pick_second)
            read_data <= read_second;
        else
            read_data <= read_first;
    end

endmodule

`default_nettype wire
