// ===========================================================================
// stand_ins.v  Frame layer and flash controller stand-ins
// ===========================================================================
`timescale 1ns / 1ps
`default_nettype none

// ---------------------------------------------------------------------------
// Frame layer: datagrams in by task, sources drained into capture memories
// ---------------------------------------------------------------------------
module eth_frame (
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire [9:0]  phy_rx_data,
    input  wire [47:0] board_mac,
    input  wire [31:0] board_ip,
    input  wire [15:0] ctl_port,

    output reg         rx_start,
    output reg  [47:0] rx_mac,
    output reg  [31:0] rx_ip,
    output reg  [15:0] rx_port,
    output reg         rx_valid,
    output reg  [7:0]  rx_data,
    output reg         rx_end,
    output reg         rx_good,
    output reg         rx_drop,

    input  wire        tx_clk,
    input  wire        tx_rst,
    output wire [9:0]  phy_tx_data,

    input  wire        reply_req,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_src_port,
    input  wire [15:0] reply_dst_port,
    input  wire [10:0] reply_length,
    input  wire [7:0]  reply_data,
    output reg         reply_next,
    output reg         reply_done,

    input  wire        daq_req,
    input  wire [47:0] daq_mac,
    input  wire [31:0] daq_ip,
    input  wire [15:0] daq_src_port,
    input  wire [15:0] daq_dst_port,
    input  wire [10:0] daq_length,
    input  wire [7:0]  daq_data,
    output reg         daq_next,
    output reg         daq_done
);

    assign phy_tx_data = 10'd0;

    initial begin
        rx_start = 1'b0; rx_mac = 48'd0; rx_ip = 32'd0; rx_port = 16'd0;
        rx_valid = 1'b0; rx_data = 8'd0; rx_end = 1'b0; rx_good = 1'b0; rx_drop = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Receive side
    // -----------------------------------------------------------------------
    reg [7:0] send_bytes [0:2047];
    integer   gap_every = 0;

    task automatic send_datagram (
        input [47:0] mac,
        input [31:0] ip,
        input [15:0] port,
        input integer length,
        input good
    );
        integer index;
        begin
            @(posedge rx_clk);
            #1;
            rx_start = 1'b1; rx_mac = mac; rx_ip = ip; rx_port = port;
            @(posedge rx_clk);
            #1;
            rx_start = 1'b0;
            for (index = 0; index < length; index = index + 1) begin
                rx_valid = 1'b1;
                rx_data  = send_bytes[index];
                @(posedge rx_clk);
                #1;
                rx_valid = 1'b0;
                if (gap_every != 0 && (index % gap_every) == 0) begin
                    @(posedge rx_clk);
                    #1;
                end
            end
            rx_end  = 1'b1;
            rx_good = good;
            @(posedge rx_clk);
            #1;
            rx_end  = 1'b0;
            rx_good = 1'b0;
        end
    endtask

    task automatic drop_frame;
        begin
            @(posedge rx_clk);
            #1 rx_drop = 1'b1;
            @(posedge rx_clk);
            #1 rx_drop = 1'b0;
        end
    endtask

    // -----------------------------------------------------------------------
    // Transmit side: replies first, one datagram at a time
    // -----------------------------------------------------------------------
    localparam integer SLOTS = 64;

    reg [7:0]  reply_mem   [0:SLOTS*2048-1];
    reg [47:0] reply_macs  [0:SLOTS-1];
    reg [31:0] reply_ips   [0:SLOTS-1];
    reg [15:0] reply_srcs  [0:SLOTS-1];
    reg [15:0] reply_dsts  [0:SLOTS-1];
    integer    reply_lens  [0:SLOTS-1];
    real       reply_times [0:SLOTS-1];
    integer    replies = 0;

    reg [7:0]  daq_mem   [0:SLOTS*2048-1];
    reg [47:0] daq_macs  [0:SLOTS-1];
    reg [31:0] daq_ips   [0:SLOTS-1];
    reg [15:0] daq_srcs  [0:SLOTS-1];
    reg [15:0] daq_dsts  [0:SLOTS-1];
    integer    daq_lens  [0:SLOTS-1];
    integer    daqs = 0;

    integer stall_seed = 7;
    // +fault flips one data byte of the first reply longer than 100 bytes
    reg     corrupt_long  = 1'b0;
    integer taken;
    integer slot;
    reg     sending_reply;

    initial begin
        reply_next = 1'b0; reply_done = 1'b0; daq_next = 1'b0; daq_done = 1'b0;
        sending_reply = 1'b0;
    end

    // Bytes are taken with random stalls, then the frame ends 20 cycles later.
    always begin
        @(posedge tx_clk);
        #1;
        if (!tx_rst && (reply_req || daq_req)) begin
            sending_reply = reply_req;
            taken = 0;
            slot = sending_reply ? replies % SLOTS : daqs % SLOTS;
            if (sending_reply) begin
                reply_macs[slot] = reply_mac; reply_ips[slot] = reply_ip;
                reply_srcs[slot] = reply_src_port; reply_dsts[slot] = reply_dst_port;
                reply_lens[slot] = reply_length;
            end else begin
                daq_macs[slot] = daq_mac; daq_ips[slot] = daq_ip;
                daq_srcs[slot] = daq_src_port; daq_dsts[slot] = daq_dst_port;
                daq_lens[slot] = daq_length;
            end
            while (!tx_rst && taken < (sending_reply ? reply_length : daq_length)) begin
                if (($random(stall_seed) & 3) != 0) begin
                    if (sending_reply) begin
                        reply_mem[slot*2048 + taken] = reply_data
                            ^ ((corrupt_long && reply_length > 100 && taken == 20) ? 8'h01 : 8'h00);
                        if (corrupt_long && reply_length > 100 && taken == 20)
                            corrupt_long = 1'b0;
                        reply_next = 1'b1;
                    end else begin
                        daq_mem[slot*2048 + taken] = daq_data;
                        daq_next = 1'b1;
                    end
                    taken = taken + 1;
                end
                @(posedge tx_clk);
                #1;
                reply_next = 1'b0;
                daq_next   = 1'b0;
            end
            repeat (20) @(posedge tx_clk);
            #1;
            if (!tx_rst) begin
                if (sending_reply) reply_done = 1'b1; else daq_done = 1'b1;
                if (sending_reply) begin
                    reply_times[slot] = $realtime;
                    replies = replies + 1;
                end else
                    daqs = daqs + 1;
            end
            @(posedge tx_clk);
            #1;
            reply_done = 1'b0;
            daq_done   = 1'b0;
        end
    end

    wire unused = &{1'b0, rx_rst, phy_rx_data, board_mac, board_ip, ctl_port};

endmodule

// ---------------------------------------------------------------------------
// Flash controller: fixed patterns and a busy window after erase and program
// ---------------------------------------------------------------------------
module flash_ctrl (
    input  wire        clk,
    input  wire        rst,
    input  wire        flash_start,
    input  wire [7:0]  flash_op,
    input  wire [23:0] flash_addr,
    input  wire [10:0] flash_count,
    output reg  [10:0] flash_wr_index,
    input  wire [7:0]  flash_wr_data,
    output reg         flash_rd_valid,
    output reg  [7:0]  flash_rd_data,
    output reg         flash_done,
    output reg  [7:0]  flash_status,
    output wire        flash_busy,
    output wire [31:0] flash_reg,
    output wire        spi_sck,
    output wire        spi_cs_n,
    output wire        spi_mosi,
    input  wire        spi_miso
);

    assign spi_sck  = 1'b0;
    assign spi_cs_n = 1'b1;
    assign spi_mosi = 1'b0;

    reg [7:0] page [0:255];
    integer   chip_busy = 0;
    reg       running = 1'b0;
    integer   index;
    integer   starts = 0;

    assign flash_busy = running || chip_busy != 0;
    assign flash_reg  = {21'd0, running, 2'b00, 7'd0, chip_busy != 0};

    initial begin
        flash_wr_index = 11'd0; flash_rd_valid = 1'b0; flash_rd_data = 8'd0;
        flash_done = 1'b0; flash_status = 8'd0;
    end

    always @(posedge clk)
        if (chip_busy != 0) chip_busy <= chip_busy - 1;

    always @(posedge clk)
        if (!rst && flash_start) begin
            starts = starts + 1;
            running = 1'b1;
            case (flash_op)
                8'h10: begin
                    repeat (20) @(posedge clk);
                    for (index = 0; index < flash_count; index = index + 1) begin
                        #1 flash_rd_valid = 1'b1;
                        flash_rd_data = flash_addr[7:0] + index[7:0] ^ 8'h5A;
                        @(posedge clk);
                        #1 flash_rd_valid = 1'b0;
                        @(posedge clk);
                    end
                    flash_status = 8'h00;
                end
                8'h12: begin
                    // bytes 0 to 7 one cycle after their index, the others
                    // three cycles after
                    for (index = 0; index < 256; index = index + 1) begin
                        #1 flash_wr_index = index[10:0];
                        @(posedge clk);
                        @(posedge clk);
                        if (index >= 8) begin
                            @(posedge clk);
                            @(posedge clk);
                        end
                        page[index] = flash_wr_data;
                    end
                    flash_status = 8'h00;
                    chip_busy = 2000;
                end
                8'h11: begin
                    repeat (10) @(posedge clk);
                    flash_status = (flash_addr >= 24'h300000) ? 8'h04 : 8'h00;
                    if (flash_status == 8'h00) chip_busy = 2000;
                end
                8'h14: begin
                    repeat (10) @(posedge clk);
                    flash_status = 8'h07;
                end
                default: begin
                    repeat (5) @(posedge clk);
                    flash_status = 8'h00;
                end
            endcase
            #1 flash_done = 1'b1;
            running = 1'b0;
            @(posedge clk);
            #1 flash_done = 1'b0;
        end

    wire unused = &{1'b0, spi_miso};

endmodule

`default_nettype wire
