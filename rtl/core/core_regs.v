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
    output reg          parity_inject,
    output reg  [31:0]  score_dof4,
    output reg  [31:0]  score_dof6,
    output reg  [31:0]  score_dof8,
    output wire [2:0]   dup_shared,
    input  wire [2:0]   cut_select,
    output wire [48:0]  cut_limits,
    output reg  [15:0]  cut_mult,
    output reg  [107:0] roles,

    input  wire [31:0]  late_tracks,
    input  wire [15:0]  parity_errors_a,
    input  wire [15:0]  parity_errors_b,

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

    // A dup_shared above 6 can never be met, so it is passed on as 7
    reg [31:0] dup_word;
    assign dup_shared = (dup_word[31:3] != 29'd0) ? 3'd7 : dup_word[2:0];

    // Rows 0 to 3 carry invpt, phi0, tanl and z0, rows 4 to 11 chi
    localparam [35:0]  ROLES_SIZE  = {{8{3'd7}}, 3'd3, 3'd2, 3'd1, 3'd0};
    localparam [107:0] ROLES_RESET = {3{ROLES_SIZE}};

    // -----------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------
    wire hit_global = (bus_addr[23:8] == 16'h0000);
    wire hit_select = (bus_addr[23:8] == 16'h0004);
    wire hit_roles  = (bus_addr[23:6] == 18'h00048) && (bus_addr[5:4] != 2'b11);
    wire hit_coef_a = (bus_addr[23:16] == 8'h10);
    wire hit_coef_b = (bus_addr[23:16] == 8'h20);
    wire hit_coef   = hit_coef_a | hit_coef_b;
    wire hit        = hit_global | hit_select | hit_roles | hit_coef;

    wire [7:0] offset = bus_addr[7:0];

    // Row role of size n = 4 + addr[5:4] and row q = addr[3:0], q below 12
    wire       role_row   = hit_roles && (bus_addr[3:2] != 2'b11);
    wire [6:0] role_index = {1'b0, bus_addr[5:4], 4'd0} - {3'd0, bus_addr[5:4], 2'd0}
                          + {3'd0, bus_addr[3:0]};

    wire [7:0] cut_offset = offset - 8'h10;
    wire [2:0] cut        = cut_offset[4:2];
    wire       cut_field  = hit_select && (offset >= 8'h10) && (offset <= 8'h2F);

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, cut_offset[7:5]};
    /* verilator lint_on UNUSEDSIGNAL */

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
    reg [31:0] written;

    wire cut_write = bus_req && bus_we && cut_field && !rst;

    always @(posedge clk) begin
        if (cut_write && cut_offset[1:0] == 2'd0) invpt_mem[cut] <= bus_wdata[12:0];
        if (cut_write && cut_offset[1:0] == 2'd1) tanl_mem[cut]  <= bus_wdata[11:0];
        if (cut_write && cut_offset[1:0] == 2'd2) z0_mem[cut]    <= bus_wdata[11:0];
        if (cut_write && cut_offset[1:0] == 2'd3) chi2_mem[cut]  <= bus_wdata[11:0];
    end

    assign cut_limits = {chi2_mem[cut_select]  & {12{written[4*cut_select+3]}},
                         z0_mem[cut_select]    & {12{written[4*cut_select+2]}},
                         tanl_mem[cut_select]  & {12{written[4*cut_select+1]}},
                         invpt_mem[cut_select] & {13{written[4*cut_select]}}};

    wire [12:0] bus_invpt_max = invpt_mem[cut] & {13{written[4*cut]}};
    wire [11:0] bus_tanl_max  = tanl_mem[cut]  & {12{written[4*cut+1]}};
    wire [11:0] bus_z0_max    = z0_mem[cut]    & {12{written[4*cut+2]}};
    wire [11:0] bus_chi2_max  = chi2_mem[cut]  & {12{written[4*cut+3]}};

    // -----------------------------------------------------------------------
    // Read mux
    // -----------------------------------------------------------------------
    reg [31:0] read_value;

    always @* begin
        read_value = 32'd0;
        if (hit_global) begin
            case (offset)
                8'h00:   read_value = IDENTIFICATION;
                8'h02:   read_value = {30'd0, parity_inject, run};
                default: read_value = 32'd0;
            endcase
        end else if (hit_select) begin
            case (offset)
                8'h00:   read_value = score_dof4;
                8'h01:   read_value = score_dof6;
                8'h02:   read_value = score_dof8;
                8'h03:   read_value = dup_word;
                8'h04:   read_value = late_tracks;
                8'h05:   read_value = {16'd0, parity_errors_a};
                8'h06:   read_value = {16'd0, parity_errors_b};
                default: begin
                    if (cut_field) begin
                        case (cut_offset[1:0])
                            2'd0:    read_value = {19'd0, bus_invpt_max};
                            2'd1:    read_value = {20'd0, bus_tanl_max};
                            2'd2:    read_value = {20'd0, bus_z0_max};
                            default: read_value = {14'd0, cut_mult[2*cut +: 2], 4'd0, bus_chi2_max};
                        endcase
                    end
                end
            endcase
        end else if (role_row) begin
            read_value = {29'd0, roles[3*role_index +: 3]};
        end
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

    wire coef_in_range = (bus_addr[15:10] < 6'd40);
    wire coef_start    = bus_req && hit_coef && !run && coef_in_range;
    wire coef_ack      = coef_engine_b ? coef_b_ack : coef_a_ack;
    wire [17:0] coef_rdata = coef_engine_b ? coef_b_rdata : coef_a_rdata;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run           <= 1'b0;
            parity_inject <= 1'b0;
            score_dof4    <= SCORE_RESET;
            score_dof6    <= SCORE_RESET;
            score_dof8    <= SCORE_RESET;
            dup_word      <= 32'd0;
            written       <= 32'd0;
            cut_mult      <= 16'd0;
            roles         <= ROLES_RESET;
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
            answer_data <= 32'd0;
            coef_a_req  <= 1'b0;
            coef_b_req  <= 1'b0;

            // Coefficient access through the engine's second port
            if (coef_busy) begin
                coef_wait <= coef_wait + 4'd1;
                if (coef_ack) begin
                    coef_busy   <= 1'b0;
                    answer_ack  <= 1'b1;
                    answer_data <= coef_we ? 32'd0 : {14'd0, coef_rdata};
                end else if (coef_wait == COEF_TIMEOUT) begin
                    coef_busy  <= 1'b0;
                    answer_err <= 1'b1;
                end
            end

            if (bus_req && hit) begin
                if (hit_coef && run) begin
                    answer_err <= 1'b1;
                end else if (coef_start) begin
                    coef_busy     <= 1'b1;
                    coef_engine_b <= hit_coef_b;
                    coef_wait     <= 4'd0;
                    coef_a_req    <= hit_coef_a;
                    coef_b_req    <= hit_coef_b;
                    coef_we       <= bus_we;
                    coef_ram      <= bus_addr[15:10];
                    coef_addr     <= bus_addr[9:0];
                    coef_wdata    <= bus_wdata[16:0];
                end else begin
                    answer_ack  <= 1'b1;
                    answer_data <= bus_we ? 32'd0 : read_value;
                end
            end

            if (bus_req && bus_we && hit_global && offset == 8'h02) begin
                run           <= bus_wdata[0];
                parity_inject <= bus_wdata[1];
            end

            if (bus_req && bus_we && hit_select) begin
                case (offset)
                    8'h00: score_dof4 <= bus_wdata;
                    8'h01: score_dof6 <= bus_wdata;
                    8'h02: score_dof8 <= bus_wdata;
                    8'h03: dup_word   <= bus_wdata;
                    default: begin
                        if (cut_field) begin
                            written[{cut, cut_offset[1:0]}] <= 1'b1;
                            if (cut_offset[1:0] == 2'd3)
                                cut_mult[2*cut +: 2] <= bus_wdata[17:16];
                        end
                    end
                endcase
            end

            if (bus_req && bus_we && role_row)
                roles[3*role_index +: 3] <= bus_wdata[2:0];
        end
    end

    // A unit in reset refuses at once and changes nothing
    always @* begin
        bus_ack   = answer_ack & ~rst;
        bus_err   = rst ? (bus_req & hit) : answer_err;
        bus_rdata = rst ? 32'd0 : answer_data;
    end

endmodule

`default_nettype wire
