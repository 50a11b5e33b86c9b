// ===========================================================================
// core_regs.v  Core registers, row roles and coefficient access
// ===========================================================================
`default_nettype none

module core_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg          bus_err,
    output reg  [31:0]  bus_rdata,

    output reg          run,
    output reg          run_armed,
    output reg          running,
    output reg          parity_inject,
    output reg          counter_clear,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire         resync_soon,
    output reg  [31:0]  score_dof4,
    output reg  [31:0]  score_dof6,
    output reg  [31:0]  score_dof8,
    output wire [2:0]   dup_shared,
    input  wire [2:0]   cut_select,
    output wire [48:0]  cut_limits,
    output reg  [15:0]  cut_mult,
    output reg  [107:0] roles,

    input  wire [31:0]  late_tracks,
    input  wire [31:0]  duplicate_tracks,
    input  wire [15:0]  parity_errors_a,
    input  wire [15:0]  parity_errors_b,

    input  wire         out_locked,
    input  wire         linka_reset,
    input  wire         linkb_reset,
    input  wire         out_reset,
    input  wire         eth_tx_reset,

    output reg          coef_a_req,
    output reg          coef_b_req,
    output reg          coef_we,
    output reg  [5:0]   coef_ram,
    output reg  [9:0]   coef_addr,
    output reg  [16:0]  coef_wdata,
    input  wire         coef_a_ack,
    input  wire         coef_b_ack,
    input  wire [17:0]  coef_a_rdata,
    input  wire [17:0]  coef_b_rdata
);

    localparam [31:0] IDENTIFICATION = 32'h4C54_4631;
    localparam [31:0] SCORE_RESET    = 32'h0000_0006;
    localparam [3:0]  COEF_TIMEOUT   = 4'd12;

    reg [2:0] dup_word;
    assign dup_shared = dup_word;

    // Rows 0 to 3 carry invpt, phi0, tanl and z0, rows 4 to 11 chi
    localparam [35:0]  ROLES_SIZE  = {{8{3'd7}}, 3'd3, 3'd2, 3'd1, 3'd0};
    localparam [107:0] ROLES_RESET = {3{ROLES_SIZE}};

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------
    // The other bits come from other clock domains or straight from a PLL
    wire out_locked_synced;
    wire linka_reset_synced;
    wire linkb_reset_synced;
    wire out_reset_synced;
    wire eth_tx_reset_synced;

    sync_bit #(
        .WIDTH (5)
    ) status_sync (
        .clk  (clk),
        .arst (rst),
        .d    ({out_locked, linka_reset, linkb_reset, out_reset, eth_tx_reset}),
        .q    ({out_locked_synced, linka_reset_synced, linkb_reset_synced, out_reset_synced,
                eth_tx_reset_synced})
    );

    wire [31:0] status = {26'd0, eth_tx_reset_synced, out_reset_synced, linkb_reset_synced,
                          linka_reset_synced, out_locked_synced, running};

    // -----------------------------------------------------------------------
    // Request and decode
    // -----------------------------------------------------------------------
    // The request is registered as it arrives and again as decoded flags,
    // so it is acted on and answered two cycles later than it would be from
    // the bus itself. Only the refusal in reset is decoded from the bus.
    wire hit = (bus_addr[23:8] == 16'h0000) | (bus_addr[23:8] == 16'h0004)
             | ((bus_addr[23:6] == 18'h00048) && (bus_addr[5:4] != 2'b11))
             | (bus_addr[23:16] == 8'h10) | (bus_addr[23:16] == 8'h20);

    reg        request;
    reg        request_we;
    reg [23:0] request_addr;
    reg [31:0] request_data;

    always @(posedge clk or posedge rst)
        if (rst)
            request <= 1'b0;
        else
            request <= bus_req;

    always @(posedge clk) begin
        request_we   <= bus_we;
        request_addr <= bus_addr;
        request_data <= bus_wdata;
    end

    // The cut table's bus read port has its own copy of the address, to
    // keep it off the fan-out of the decode. It loads only with a request,
    // because synthesis merges a plain copy back into request_addr.
    reg [2:0] read_cut;
    reg [1:0] read_field;

    always @(posedge clk)
        if (bus_req) begin
            read_cut   <= {bus_addr[5], bus_addr[3:2]};
            read_field <= bus_addr[1:0];
        end

    // Row role of size n = 4 + addr[5:4] and row q = addr[3:0], q below 12
    wire [7:0] offset      = request_addr[7:0];
    wire       is_global   = (request_addr[23:8] == 16'h0000);
    wire       is_select   = (request_addr[23:8] == 16'h0004);
    wire       is_roles    = (request_addr[23:6] == 18'h00048) && (request_addr[5:4] != 2'b11);
    wire       is_coef_a   = (request_addr[23:16] == 8'h10);
    wire       is_coef_b   = (request_addr[23:16] == 8'h20);
    wire       is_cut      = is_select && (offset[7:4] == 4'h1 || offset[7:4] == 4'h2);

    // Ranges of the one-field registers
    wire dup_in_range = (request_data[31:3] == 29'd0) && (request_data[2:0] != 3'd7);
    wire cut_in_range = (offset[1:0] == 2'd0) ? (request_data[31:13] == 19'd0)
                      : (offset[1:0] == 2'd3) || (request_data[31:12] == 20'd0);

    reg        decoded;
    reg        decoded_we;
    reg [31:0] decoded_data;
    reg [15:0] decoded_addr;
    reg        hit_roles, hit_coef_a, hit_coef_b, coef_in_range;
    reg        role_row;
    reg [35:0] role_select;
    reg        cut_shown;
    reg [31:0] written;
    reg [2:0]  cut;
    reg [1:0]  field;
    reg        read_id, read_control, read_status;
    reg        read_score4, read_score6, read_score8, read_dup, read_late;
    reg        read_parity_a, read_parity_b, read_duplicates;
    reg        write_control, write_clear;
    reg        write_score4, write_score6, write_score8, write_dup, write_cut;

    integer row;

    function integer row_address;
        input integer index;
        row_address = 16 * (index / 12) + index % 12;
    endfunction

    always @(posedge clk or posedge rst)
        if (rst)
            decoded <= 1'b0;
        else
            decoded <= request && (is_global || is_select || is_roles || is_coef_a || is_coef_b);

    // Equality compares only, so no carry chain sits in the decode
    always @(posedge clk) begin
        decoded_we    <= request_we;
        decoded_data  <= request_data;
        decoded_addr  <= request_addr[15:0];
        hit_roles     <= is_roles;
        hit_coef_a    <= is_coef_a;
        hit_coef_b    <= is_coef_b;
        coef_in_range <= (request_addr[15:13] != 3'b111) && (request_addr[15:13] != 3'b110)
                      && (request_addr[15:13] != 3'b101);
        for (row = 0; row < 36; row = row + 1)
            role_select[row] <= is_roles && (request_addr[3:2] != 2'b11)
                             && ({26'd0, request_addr[5:0]} == row_address(row));
        cut           <= {offset[5], offset[3:2]};
        field         <= offset[1:0];

        write_control   <= request_we && is_global && (offset == 8'h02);
        write_clear     <= request_we && is_global && (offset == 8'h03) && request_data[0];
        write_score4    <= request_we && is_select && (offset == 8'h00);
        write_score6    <= request_we && is_select && (offset == 8'h01);
        write_score8    <= request_we && is_select && (offset == 8'h02);
        write_dup       <= request_we && is_select && (offset == 8'h03) && dup_in_range;
        write_cut       <= request_we && is_cut && cut_in_range;
    end

    // Each read flag carries the request and its direction, so the answer
    // register takes the read mux with no further gate. The flags are reset
    // to keep a request from before a reset off the answer.
    wire request_read = request && !request_we;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_id         <= 1'b0;
            read_control    <= 1'b0;
            read_status     <= 1'b0;
            read_score4     <= 1'b0;
            read_score6     <= 1'b0;
            read_score8     <= 1'b0;
            read_dup        <= 1'b0;
            read_late       <= 1'b0;
            read_parity_a   <= 1'b0;
            read_parity_b   <= 1'b0;
            read_duplicates <= 1'b0;
            cut_shown       <= 1'b0;
            role_row        <= 1'b0;
        end else begin
            read_id         <= request_read && is_global && (offset == 8'h00);
            read_control    <= request_read && is_global && (offset == 8'h02);
            read_status     <= request_read && is_global && (offset == 8'h04);
            read_score4     <= request_read && is_select && (offset == 8'h00);
            read_score6     <= request_read && is_select && (offset == 8'h01);
            read_score8     <= request_read && is_select && (offset == 8'h02);
            read_dup        <= request_read && is_select && (offset == 8'h03);
            read_late       <= request_read && is_select && (offset == 8'h04);
            read_parity_a   <= request_read && is_select && (offset == 8'h05);
            read_parity_b   <= request_read && is_select && (offset == 8'h06);
            read_duplicates <= request_read && is_select && (offset == 8'h07);
            cut_shown       <= request_read && is_cut && written[{offset[5], offset[3:0]}];
            role_row        <= request_read && is_roles && (request_addr[3:2] != 2'b11);
        end

    wire hit_coef = hit_coef_a | hit_coef_b;

    // -----------------------------------------------------------------------
    // Cut table
    // -----------------------------------------------------------------------
    // The limits sit in LUT RAM with one read port for the decision unit
    // and one for the bus. LUT RAM has no reset, so a field reads as zero
    // until it is written after the last reset.
    reg [12:0] invpt_mem [0:7];
    reg [11:0] tanl_mem  [0:7];
    reg [11:0] z0_mem    [0:7];
    reg [11:0] chi2_mem  [0:7];

    reg        select_held;
    reg        held_score4, held_score6, held_score8, held_dup, held_cut;
    reg [2:0]  held_cut_index;
    reg [1:0]  held_field;
    reg [31:0] held_data;
    wire       select_commit;

    // The field of a held cut write is decoded when it is held, so the
    // commit reaches each table's write enable through one gate. select_held
    // is cleared by the reset, so no table is written in reset.
    reg  [3:0] held_cut_field;

    wire cut_write = select_commit && held_cut;

    always @(posedge clk) begin
        if (select_commit && held_cut_field[0]) invpt_mem[held_cut_index] <= held_data[12:0];
        if (select_commit && held_cut_field[1]) tanl_mem[held_cut_index]  <= held_data[11:0];
        if (select_commit && held_cut_field[2]) z0_mem[held_cut_index]    <= held_data[11:0];
        if (select_commit && held_cut_field[3]) chi2_mem[held_cut_index]  <= held_data[11:0];
    end

    // The select and the limits are registered beside the table, so both
    // cross the die from flop to flop
    reg [2:0]  select_read;
    reg [48:0] limits_read;

    always @(posedge clk) begin
        select_read <= cut_select;
        limits_read <= {chi2_mem[select_read]  & {12{written[4*select_read+3]}},
                        z0_mem[select_read]    & {12{written[4*select_read+2]}},
                        tanl_mem[select_read]  & {12{written[4*select_read+1]}},
                        invpt_mem[select_read] & {13{written[4*select_read]}}};
    end

    assign cut_limits = limits_read;

    // -----------------------------------------------------------------------
    // Read mux
    // -----------------------------------------------------------------------
    // The cut and row-role tables are read with the decode, from the
    // registered request, and the rest of the mux follows a cycle later.
    // Only one request is open at a time, so no write can fall between.
    // The written flag of a cut field is taken with the decode into
    // cut_shown, so the table read carries no mask.
    reg [31:0] cut_value;
    reg [8:0]  role_values;
    reg [1:0]  role_size;

    function [2:0] role_of_row;
        input [35:0] table_rows;
        input [3:0]  q;
        role_of_row = (q < 4'd12) ? table_rows[3*q +: 3] : 3'd0;
    endfunction

    always @(posedge clk) begin
        case (read_field)
            2'd0:    cut_value <= {19'd0, invpt_mem[read_cut]};
            2'd1:    cut_value <= {20'd0, tanl_mem[read_cut]};
            2'd2:    cut_value <= {20'd0, z0_mem[read_cut]};
            default: cut_value <= {14'd0, cut_mult[2*read_cut +: 2], 4'd0, chi2_mem[read_cut]};
        endcase
        role_values <= {role_of_row(roles[107:72], request_addr[3:0]),
                        role_of_row(roles[71:36],  request_addr[3:0]),
                        role_of_row(roles[35:0],   request_addr[3:0])};
        role_size   <= request_addr[5:4];
    end

    wire [2:0] role_value = (role_size == 2'd0) ? role_values[2:0]
                          : (role_size == 2'd1) ? role_values[5:3] : role_values[8:6];

    wire [31:0] read_value = ({32{read_id}}         & IDENTIFICATION)
                           | ({32{read_control}}    & {30'd0, parity_inject, run})
                           | ({32{read_status}}     & status)
                           | ({32{read_score4}}     & score_dof4)
                           | ({32{read_score6}}     & score_dof6)
                           | ({32{read_score8}}     & score_dof8)
                           | ({32{read_dup}}        & {29'd0, dup_word})
                           | ({32{read_late}}       & late_tracks)
                           | ({32{read_duplicates}} & duplicate_tracks)
                           | ({32{read_parity_a}}   & {16'd0, parity_errors_a})
                           | ({32{read_parity_b}}   & {16'd0, parity_errors_b})
                           | ({32{cut_shown}}       & cut_value)
                           | ({32{role_row}}        & {29'd0, role_value});

    // -----------------------------------------------------------------------
    // Selection writes
    // -----------------------------------------------------------------------
    // Score, dup_shared and cut writes are held and answered at the end of
    // cycle 23, so every stage sees one setting for a whole core slot. A
    // resync also ends a slot, and the wait limit serves a core whose slot
    // counter has not yet started.
    reg       slot_last;
    reg       wait_done;
    reg [4:0] select_wait;

    always @(posedge clk)
        slot_last <= (core_cycle == 5'd22);

    assign select_commit = select_held && (slot_last || resync || wait_done);

    wire select_write = decoded && (write_score4 || write_score6 || write_score8 || write_dup
                                    || write_cut);

    always @(posedge clk or posedge rst)
        if (rst) begin
            select_held <= 1'b0;
            select_wait <= 5'd0;
            wait_done   <= 1'b0;
        end else if (select_write) begin
            select_held <= 1'b1;
            select_wait <= 5'd0;
            wait_done   <= 1'b0;
        end else if (select_held) begin
            select_held <= !select_commit;
            select_wait <= select_wait + 5'd1;
            wait_done   <= (select_wait == 5'd23);
        end

    always @(posedge clk)
        if (select_write) begin
            held_score4    <= write_score4;
            held_score6    <= write_score6;
            held_score8    <= write_score8;
            held_dup       <= write_dup;
            held_cut       <= write_cut;
            held_cut_field <= {4{write_cut}} & (4'b0001 << field);
            held_cut_index <= cut;
            held_field     <= field;
            held_data      <= decoded_data;
        end

    // -----------------------------------------------------------------------
    // Register writes and answers
    // -----------------------------------------------------------------------
    reg        answer_ack;
    reg        answer_err;
    reg [31:0] answer_data;

    reg        coef_busy;
    reg        coef_engine_b;
    reg [3:0]  coef_wait;

    wire coef_start = decoded && hit_coef && !run && coef_in_range;
    wire coef_ack   = coef_engine_b ? coef_b_ack : coef_a_ack;

    // A coefficient read answers with the data of the engine that acks
    wire coef_read_a = coef_busy && !coef_we && !coef_engine_b && coef_a_ack;
    wire coef_read_b = coef_busy && !coef_we && coef_engine_b && coef_b_ack;
    wire [31:0] coef_value = {14'd0, ({18{coef_read_a}} & coef_a_rdata)
                                   | ({18{coef_read_b}} & coef_b_rdata)};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run           <= 1'b0;
            parity_inject <= 1'b0;
            score_dof4    <= SCORE_RESET;
            score_dof6    <= SCORE_RESET;
            score_dof8    <= SCORE_RESET;
            dup_word      <= 3'd0;
            written       <= 32'd0;
            cut_mult      <= 16'd0;
            answer_ack    <= 1'b0;
            answer_err    <= 1'b0;
            answer_data   <= 32'd0;
            coef_busy     <= 1'b0;
            coef_engine_b <= 1'b0;
            coef_wait     <= 4'd0;
            coef_a_req    <= 1'b0;
            coef_b_req    <= 1'b0;
            coef_we       <= 1'b0;
            coef_ram      <= 6'd0;
            coef_addr     <= 10'd0;
            coef_wdata    <= 17'd0;
        end else begin
            answer_ack  <= 1'b0;
            answer_err  <= 1'b0;
            answer_data <= read_value | coef_value;
            coef_a_req  <= 1'b0;
            coef_b_req  <= 1'b0;

            // Coefficient access through the engine's second port
            if (coef_busy) begin
                coef_wait <= coef_wait + 4'd1;
                if (coef_ack) begin
                    coef_busy  <= 1'b0;
                    answer_ack <= 1'b1;
                end else if (coef_wait == COEF_TIMEOUT) begin
                    coef_busy  <= 1'b0;
                    answer_err <= 1'b1;
                end
            end

            if (decoded) begin
                if ((hit_coef || (hit_roles && decoded_we)) && run) begin
                    answer_err <= 1'b1;
                end else if (coef_start) begin
                    coef_busy     <= 1'b1;
                    coef_engine_b <= hit_coef_b;
                    coef_wait     <= 4'd0;
                    coef_a_req    <= hit_coef_a;
                    coef_b_req    <= hit_coef_b;
                    coef_we       <= decoded_we;
                    coef_ram      <= decoded_addr[15:10];
                    coef_addr     <= decoded_addr[9:0];
                    coef_wdata    <= decoded_data[16:0];
                end else if (!select_write) begin
                    answer_ack <= 1'b1;
                end
            end

            if (select_commit)
                answer_ack <= 1'b1;

            if (decoded && write_control) begin
                run           <= decoded_data[0];
                parity_inject <= decoded_data[1];
            end

            if (select_commit && held_score4) score_dof4 <= held_data;
            if (select_commit && held_score6) score_dof6 <= held_data;
            if (select_commit && held_score8) score_dof8 <= held_data;
            if (select_commit && held_dup)    dup_word   <= held_data[2:0];

            if (cut_write) begin
                written[{held_cut_index, held_field}] <= 1'b1;
                if (held_field == 2'd3)
                    cut_mult[2*held_cut_index +: 2] <= held_data[17:16];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Row roles
    // -----------------------------------------------------------------------
    // The table takes its contents at configuration and keeps them through a
    // core reset, like the kphi and coefficient memories.
    wire role_write = decoded && decoded_we && !run && !rst;

    initial roles = ROLES_RESET;

    integer entry;

    always @(posedge clk)
        for (entry = 0; entry < 36; entry = entry + 1)
            if (role_write && role_select[entry])
                roles[3*entry +: 3] <= decoded_data[2:0];

    // -----------------------------------------------------------------------
    // Counter clear and running
    // -----------------------------------------------------------------------
    // Frame 0 of a grid is built in slot -1, so run is armed at the start of
    // that slot and running follows at slot 0 only when it was armed. Both
    // clear with run.
    always @(posedge clk or posedge rst)
        if (rst) begin
            counter_clear <= 1'b0;
            run_armed     <= 1'b0;
            running       <= 1'b0;
        end else begin
            counter_clear <= decoded && write_clear;
            run_armed     <= run && (run_armed || resync_soon);
            running       <= run && (running || (resync && run_armed));
        end

    // A unit in reset refuses at once and changes nothing
    always @* begin
        bus_ack   = answer_ack & ~rst;
        bus_err   = rst ? (bus_req & hit) : answer_err;
        bus_rdata = rst ? 32'd0 : answer_data;
    end

endmodule

`default_nettype wire
