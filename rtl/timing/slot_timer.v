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
    output reg  [8:0]  cfg_history_offset,

    output wire [8:0]  next_slot,
    output wire [4:0]  next_cycle,
    output wire [11:0] next_bc,
    output wire        next_resync,
    output wire        next_resync_soon,
    output wire        next_slot_start,

    input  wire        counter_clear,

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
    // resync_armed and soon_armed hold bcs_to_resync == 1 and == 9, so the
    // grid decode starts from flops.
    //
    // The command is decoded from the pin register in the cycle of its
    // parity bit and registered once, because the pin is at the die edge.
    // The countdown takes it a cycle later with the BC boundary of that
    // first cycle, and the command clears the armed flags of that cycle as
    // a countdown of 15 or 16 would, so every count is the same as without
    // the register.
    reg [4:0] bcs_to_resync;
    reg       resync_armed;
    reg       soon_armed;
    reg [4:0] bcs_following;
    reg       command_taken;
    reg       command_first;

    always @(posedge clk or posedge rst)
        if (rst) begin
            command_taken <= 1'b0;
            command_first <= 1'b0;
        end else begin
            command_taken <= resync_command;
            command_first <= bc_next_first;
        end

    always @* begin
        bcs_following = bcs_to_resync;
        if (command_taken)
            bcs_following = command_first ? (bc_next_first ? 5'd14 : 5'd15)
                                          : (bc_next_first ? 5'd15 : 5'd16);
        else if (bc_next_first && bcs_to_resync != 5'd0)
            bcs_following = bcs_to_resync - 5'd1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            bcs_to_resync <= 5'd0;
            resync_armed  <= 1'b0;
            soon_armed    <= 1'b0;
        end else begin
            bcs_to_resync <= bcs_following;
            resync_armed  <= (bcs_following == 5'd1) && !resync_command;
            soon_armed    <= (bcs_following == 5'd9) && !resync_command;
        end

    wire resync_next = bc_next_first && resync_armed;
    wire soon_next   = bc_next_first && soon_armed;

    // -----------------------------------------------------------------------
    // Slot counters
    // -----------------------------------------------------------------------
    // The next values are decoded once and drive both the counters and the
    // slot taps. They carry the reset values while rst is high, so a tap
    // loaded from them equals the counters in every cycle.
    reg       running;
    reg [2:0] bc_in_slot;

    assign core_bc = {core_slot, bc_in_slot};

    // slot_next is core_cycle == 23, registered from next_cycle. The
    // grid starts on a BC start, either at a resync or as soon as the phase
    // is found, and bc_next_first is never set before phase_locked.
    reg  slot_next;
    wire grid_start = bc_next_first && (resync_armed || !running);
    wire grid_zero  = rst || grid_start;
    wire advance    = running && slot_next;

    // Each next value is one LUT behind the flops and the increments
    wire [8:0] slot_step  = advance ? core_slot + 9'd1 : core_slot;
    wire [4:0] cycle_step = !running ? core_cycle : slot_next ? 5'd0 : core_cycle + 5'd1;
    wire [2:0] bc_step    = (running && bc_next_first) ? bc_in_slot + 3'd1 : bc_in_slot;

    assign next_slot        = grid_zero ? 9'd0 : slot_step;
    assign next_cycle       = grid_zero ? 5'd0 : cycle_step;
    assign next_bc          = grid_zero ? 12'd0 : {slot_step, bc_step};
    assign next_resync      = !rst && resync_next;
    assign next_resync_soon = !rst && soon_next && !resync_armed;
    assign next_slot_start  = !rst && (grid_start || (running ? slot_next : slot_start));

    always @(posedge clk or posedge rst)
        if (rst) begin
            running     <= 1'b0;
            slot_next   <= 1'b0;
            core_cycle  <= 5'd0;
            core_slot   <= 9'd0;
            frame_count <= 16'd0;
            bc_in_slot  <= 3'd0;
            slot_start  <= 1'b0;
            resync      <= 1'b0;
            resync_soon <= 1'b0;
        end else begin
            running     <= running || grid_start;
            slot_next   <= (next_cycle == 5'd23);
            core_cycle  <= next_cycle;
            core_slot   <= next_slot;
            bc_in_slot  <= next_bc[2:0];
            slot_start  <= next_slot_start;
            resync      <= next_resync;
            resync_soon <= next_resync_soon;
            if (grid_start)
                frame_count <= 16'd0;
            else if (advance)
                frame_count <= frame_count + 16'd1;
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
    // The events are registered once to keep the decode off the counter
    // enables, and the clear with them, so a clear still wins over an event
    // of its own cycle.
    reg unknown_event;
    reg error_event;
    reg resync_event;
    reg clear_event;

    always @(posedge clk or posedge rst)
        if (rst) begin
            unknown_event <= 1'b0;
            error_event   <= 1'b0;
            resync_event  <= 1'b0;
            clear_event   <= 1'b0;
        end else begin
            unknown_event <= unknown_command;
            error_event   <= command_error;
            resync_event  <= resync_command;
            clear_event   <= counter_clear;
        end

    wire [31:0] unknown_count;
    wire [31:0] error_count;
    wire [31:0] resync_count;

    sat_counter unknown_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (clear_event),
        .increment (unknown_event),
        .count     (unknown_count)
    );

    sat_counter error_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (clear_event),
        .increment (error_event),
        .count     (error_count)
    );

    sat_counter resync_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (clear_event),
        .increment (resync_event),
        .count     (resync_count)
    );

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    // K, C, dec_delay, W, win_off and acc_delay read back at once and reach
    // the datapath at the next resync. A value out of range is ignored.
    // The request is registered, decoded into registered flags and then
    // answered, three cycles after it was raised.
    wire bus_hit = bus_req && (bus_addr[23:8] == 16'h0003);

    always @* bus_err = bus_hit && rst;

    reg        request;
    reg        request_we;
    reg [7:0]  register;
    reg [31:0] request_data;

    always @(posedge clk or posedge rst)
        if (rst)
            request <= 1'b0;
        else
            request <= bus_hit;

    always @(posedge clk) begin
        request_we   <= bus_we;
        register     <= bus_addr[7:0];
        request_data <= bus_wdata;
    end

    wire k_ok         = (request_data[31:3] == 29'd0) && (request_data[2:0] != 3'd0);
    wire c_ok         = (request_data[31:5] == 27'd0) && (request_data[4:0] <= 5'd17);
    wire slots_ok     = (request_data[31:9] == 23'd0);
    wire window_ok    = (request_data[31:4] == 28'd0) && (request_data[3:0] != 4'd0)
                      && (request_data[3:0] <= 4'd8);
    wire acc_delay_ok = (request_data[31:8] == 24'd0);
    wire tc_phase_ok  = (request_data[31:2] == 30'd0) && (request_data[1:0] != 2'd3);

    // Decoded request
    reg        decoded;
    reg        decoded_we;
    reg [8:0]  decoded_data;
    reg [10:0] read_select;
    reg        write_k, write_c, write_dec_delay, write_window, write_win_off;
    reg        write_acc_delay, write_tc_phase;

    integer index;

    always @(posedge clk or posedge rst)
        if (rst)
            decoded <= 1'b0;
        else
            decoded <= request;

    always @(posedge clk) begin
        decoded_we   <= request_we;
        decoded_data <= request_data[8:0];
        for (index = 0; index < 11; index = index + 1)
            read_select[index] <= ({24'd0, register} == index);
        write_k         <= request_we && (register == 8'h00) && k_ok;
        write_c         <= request_we && (register == 8'h01) && c_ok;
        write_dec_delay <= request_we && (register == 8'h02) && slots_ok;
        write_window    <= request_we && (register == 8'h03) && window_ok;
        write_win_off   <= request_we && (register == 8'h04) && slots_ok;
        write_acc_delay <= request_we && (register == 8'h05) && acc_delay_ok;
        write_tc_phase  <= request_we && (register == 8'h09) && tc_phase_ok;
    end

    // Pending values and answer
    reg [2:0] pending_k;
    reg [4:0] pending_c;
    reg [8:0] pending_dec_delay;
    reg [3:0] pending_window;
    reg [8:0] pending_win_off;
    reg [7:0] pending_acc_delay;

    wire [31:0] read_value = ({32{read_select[0]}}  & {29'd0, pending_k})
                           | ({32{read_select[1]}}  & {27'd0, pending_c})
                           | ({32{read_select[2]}}  & {23'd0, pending_dec_delay})
                           | ({32{read_select[3]}}  & {28'd0, pending_window})
                           | ({32{read_select[4]}}  & {23'd0, pending_win_off})
                           | ({32{read_select[5]}}  & {24'd0, pending_acc_delay})
                           | ({32{read_select[6]}}  & unknown_count)
                           | ({32{read_select[7]}}  & error_count)
                           | ({32{read_select[8]}}  & resync_count)
                           | ({32{read_select[9]}}  & {30'd0, cfg_tc_phase})
                           | ({32{read_select[10]}} & {16'd0, frame_count});

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_ack           <= 1'b0;
            bus_rdata         <= 32'd0;
            pending_k         <= 3'd2;
            pending_c         <= 5'd12;
            pending_dec_delay <= 9'd10;
            pending_window    <= 4'd3;
            pending_win_off   <= 9'd4;
            pending_acc_delay <= 8'd200;
            cfg_tc_phase      <= 2'd1;
        end else begin
            bus_ack   <= decoded;
            bus_rdata <= (decoded && !decoded_we) ? read_value : 32'd0;
            if (decoded && write_k)         pending_k         <= decoded_data[2:0];
            if (decoded && write_c)         pending_c         <= decoded_data[4:0];
            if (decoded && write_dec_delay) pending_dec_delay <= decoded_data[8:0];
            if (decoded && write_window)    pending_window    <= decoded_data[3:0];
            if (decoded && write_win_off)   pending_win_off   <= decoded_data[8:0];
            if (decoded && write_acc_delay) pending_acc_delay <= decoded_data[7:0];
            if (decoded && write_tc_phase)  cfg_tc_phase      <= decoded_data[1:0];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            cfg_k         <= 3'd2;
            cfg_c         <= 5'd12;
            cfg_dec_delay <= 9'd10;
            cfg_window    <= 4'd3;
            cfg_win_off   <= 9'd4;
            cfg_acc_delay <= 8'd200;
            cfg_history_offset <= 9'd4 - 9'd10 + 9'd1;
        end else if (resync_next) begin
            cfg_k         <= pending_k;
            cfg_c         <= pending_c;
            cfg_dec_delay <= pending_dec_delay;
            cfg_window    <= pending_window;
            cfg_win_off   <= pending_win_off;
            cfg_acc_delay <= pending_acc_delay;
            cfg_history_offset <= pending_win_off - pending_dec_delay + 9'd1;
        end

endmodule

`default_nettype wire
