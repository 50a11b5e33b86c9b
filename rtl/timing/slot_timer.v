// ===========================================================================
// slot_timer.v  Slot counters, resync timing and timing registers
// ===========================================================================
`default_nettype none

module slot_timer (
    input  wire        clk,
    input  wire        rst,
    input  wire        bc_clk,
    input  wire        tc_accept,
    input  wire        tc_command,

    output reg  [8:0]  core_slot,
    output reg  [4:0]  core_cycle,
    output wire [11:0] core_bc,
    output reg  [15:0] frame_count,
    output reg         slot_start,
    output reg         resync,
    output reg         resync_soon,
    output reg         accept,
    output reg  [11:0] accept_bc,

    output reg  [2:0]  cfg_k,
    output reg  [4:0]  cfg_c,
    output reg  [8:0]  cfg_dec_delay,
    output reg  [3:0]  cfg_window,
    output reg  [8:0]  cfg_win_off,
    output reg  [7:0]  cfg_acc_delay,

    input  wire        bus_req,
    input  wire        bus_we,
    input  wire [23:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ack,
    output reg         bus_err,
    output reg  [31:0] bus_rdata
);

    // -----------------------------------------------------------------------
    // Trigger control
    // -----------------------------------------------------------------------
    reg  [1:0] cfg_tc_phase;
    wire       bc_next_first;
    wire       bc_seen;
    wire       accept_bit;
    wire       resync_command;
    wire       unknown_command;
    wire       command_error;

    tc_decoder decoder (
        .clk             (clk),
        .rst             (rst),
        .bc_clk          (bc_clk),
        .tc_accept       (tc_accept),
        .tc_command      (tc_command),
        .tc_phase        (cfg_tc_phase),
        .bc_next_first   (bc_next_first),
        .bc_seen         (bc_seen),
        .accept_bit      (accept_bit),
        .resync_command  (resync_command),
        .unknown_command (unknown_command),
        .command_error   (command_error)
    );

    // -----------------------------------------------------------------------
    // Resync countdown
    // -----------------------------------------------------------------------
    // Counts BC boundaries after the parity bit. Slot 0 begins at the 16th,
    // and resync_soon marks the 8th, exactly one slot earlier.
    reg [4:0] bcs_to_resync;

    wire resync_next = bc_next_first && (bcs_to_resync == 5'd1);
    wire soon_next   = bc_next_first && (bcs_to_resync == 5'd9);

    always @(posedge clk or posedge rst)
        if (rst)
            bcs_to_resync <= 5'd0;
        else if (resync_command)
            bcs_to_resync <= bc_next_first ? 5'd15 : 5'd16;
        else if (bc_next_first && bcs_to_resync != 5'd0)
            bcs_to_resync <= bcs_to_resync - 5'd1;

    // -----------------------------------------------------------------------
    // Slot counters
    // -----------------------------------------------------------------------
    reg       running;
    reg [2:0] bc_in_slot;

    assign core_bc = {core_slot, bc_in_slot};

    wire slot_next = (core_cycle == 5'd23);

    always @(posedge clk or posedge rst)
        if (rst) begin
            running     <= 1'b0;
            core_cycle  <= 5'd0;
            core_slot   <= 9'd0;
            frame_count <= 16'd0;
            bc_in_slot  <= 3'd0;
            slot_start  <= 1'b0;
            resync      <= 1'b0;
            resync_soon <= 1'b0;
        end else begin
            resync      <= resync_next;
            resync_soon <= soon_next && !resync_next;
            if (resync_next || (!running && bc_seen && bc_next_first)) begin
                running     <= 1'b1;
                core_cycle  <= 5'd0;
                core_slot   <= 9'd0;
                frame_count <= 16'd0;
                bc_in_slot  <= 3'd0;
                slot_start  <= 1'b1;
            end else if (running) begin
                core_cycle <= slot_next ? 5'd0 : core_cycle + 5'd1;
                slot_start <= slot_next;
                if (bc_next_first)
                    bc_in_slot <= bc_in_slot + 3'd1;
                if (slot_next) begin
                    core_slot   <= core_slot + 9'd1;
                    frame_count <= frame_count + 16'd1;
                end
            end
        end

    // -----------------------------------------------------------------------
    // Accepts
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            accept    <= 1'b0;
            accept_bc <= 12'd0;
        end else begin
            accept <= accept_bit;
            if (accept_bit)
                accept_bc <= core_bc - {4'd0, cfg_acc_delay};
        end

    // -----------------------------------------------------------------------
    // Command counters
    // -----------------------------------------------------------------------
    reg [15:0] unknown_count;
    reg [15:0] error_count;
    reg [15:0] resync_count;

    always @(posedge clk or posedge rst)
        if (rst) begin
            unknown_count <= 16'd0;
            error_count   <= 16'd0;
            resync_count  <= 16'd0;
        end else begin
            if (unknown_command)
                unknown_count <= unknown_count + 16'd1;
            if (command_error)
                error_count <= error_count + 16'd1;
            if (resync_command)
                resync_count <= resync_count + 16'd1;
        end

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    // K, C, dec_delay, W, win_off and acc_delay read back at once and reach
    // the datapath at the next resync. A value out of range is ignored.
    wire       bus_hit  = bus_req && (bus_addr[23:8] == 16'h0003);
    wire [7:0] register = bus_addr[7:0];
    wire       write    = bus_hit && bus_we;

    always @* bus_err = bus_hit && rst;

    reg [2:0] next_k;
    reg [4:0] next_c;
    reg [8:0] next_dec_delay;
    reg [3:0] next_window;
    reg [8:0] next_win_off;
    reg [7:0] next_acc_delay;

    wire k_ok         = (bus_wdata[31:3] == 29'd0) && (bus_wdata[2:0] != 3'd0);
    wire c_ok         = (bus_wdata[31:5] == 27'd0) && (bus_wdata[4:0] <= 5'd23);
    wire slots_ok     = (bus_wdata[31:9] == 23'd0);
    wire window_ok    = (bus_wdata[31:4] == 28'd0) && (bus_wdata[3:0] != 4'd0)
                      && (bus_wdata[3:0] <= 4'd8);
    wire acc_delay_ok = (bus_wdata[31:8] == 24'd0);
    wire tc_phase_ok  = (bus_wdata[31:2] == 30'd0) && (bus_wdata[1:0] != 2'd3);

    reg [31:0] read_value;

    always @* begin
        case (register)
        8'h00:   read_value = {29'd0, next_k};
        8'h01:   read_value = {27'd0, next_c};
        8'h02:   read_value = {23'd0, next_dec_delay};
        8'h03:   read_value = {28'd0, next_window};
        8'h04:   read_value = {23'd0, next_win_off};
        8'h05:   read_value = {24'd0, next_acc_delay};
        8'h06:   read_value = {16'd0, unknown_count};
        8'h07:   read_value = {16'd0, error_count};
        8'h08:   read_value = {16'd0, resync_count};
        8'h09:   read_value = {30'd0, cfg_tc_phase};
        8'h0A:   read_value = {16'd0, frame_count};
        default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_ack        <= 1'b0;
            bus_rdata      <= 32'd0;
            next_k         <= 3'd2;
            next_c         <= 5'd12;
            next_dec_delay <= 9'd12;
            next_window    <= 4'd3;
            next_win_off   <= 9'd4;
            next_acc_delay <= 8'd200;
            cfg_tc_phase   <= 2'd1;
        end else begin
            bus_ack   <= bus_hit;
            bus_rdata <= (bus_hit && !bus_we) ? read_value : 32'd0;
            if (write && register == 8'h00 && k_ok)         next_k         <= bus_wdata[2:0];
            if (write && register == 8'h01 && c_ok)         next_c         <= bus_wdata[4:0];
            if (write && register == 8'h02 && slots_ok)     next_dec_delay <= bus_wdata[8:0];
            if (write && register == 8'h03 && window_ok)    next_window    <= bus_wdata[3:0];
            if (write && register == 8'h04 && slots_ok)     next_win_off   <= bus_wdata[8:0];
            if (write && register == 8'h05 && acc_delay_ok) next_acc_delay <= bus_wdata[7:0];
            if (write && register == 8'h09 && tc_phase_ok)  cfg_tc_phase   <= bus_wdata[1:0];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            cfg_k         <= 3'd2;
            cfg_c         <= 5'd12;
            cfg_dec_delay <= 9'd12;
            cfg_window    <= 4'd3;
            cfg_win_off   <= 9'd4;
            cfg_acc_delay <= 8'd200;
        end else if (resync_next) begin
            cfg_k         <= next_k;
            cfg_c         <= next_c;
            cfg_dec_delay <= next_dec_delay;
            cfg_window    <= next_window;
            cfg_win_off   <= next_win_off;
            cfg_acc_delay <= next_acc_delay;
        end

endmodule

`default_nettype wire
