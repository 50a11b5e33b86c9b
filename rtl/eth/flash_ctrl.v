// ===========================================================================
// flash_ctrl.v  SPI flash controller with field-region guard
// ===========================================================================
`default_nettype none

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

    output reg         spi_sck,
    output reg         spi_cs_n,
    output reg         spi_mosi,
    input  wire        spi_miso
);

    // -----------------------------------------------------------------------
    // Flash map
    // -----------------------------------------------------------------------
    localparam [23:0] FIELD_END   = 24'h2FFFFF;
    localparam [23:0] MARK_PAGE   = 24'h000100;
    localparam [31:0] MARK_MIN    = 32'h0000_0200;
    localparam [31:0] MARK_MAX    = {8'd0, FIELD_END} + 32'd1;

    // -----------------------------------------------------------------------
    // Request opcodes and status codes
    // -----------------------------------------------------------------------
    localparam [7:0] OP_READ     = 8'h10;
    localparam [7:0] OP_ERASE    = 8'h11;
    localparam [7:0] OP_PROGRAM  = 8'h12;
    localparam [7:0] OP_STATUS   = 8'h13;
    localparam [7:0] OP_MARK     = 8'h14;

    localparam [7:0] ST_OK       = 8'h00;
    localparam [7:0] ST_REFUSED  = 8'h04;
    localparam [7:0] ST_BUSY     = 8'h05;
    localparam [7:0] ST_BAD      = 8'h06;
    localparam [7:0] ST_VERIFY   = 8'h07;

    // -----------------------------------------------------------------------
    // Flash chip commands
    // -----------------------------------------------------------------------
    localparam [7:0] CMD_PROGRAM = 8'h02;
    localparam [7:0] CMD_READ    = 8'h03;
    localparam [7:0] CMD_STATUS  = 8'h05;
    localparam [7:0] CMD_WREN    = 8'h06;
    localparam [7:0] CMD_ERASE   = 8'hD8;

    // Chip select stays high for 18 cycles (144 ns) between commands
    localparam [3:0] CS_GAP      = 4'd15;

    // -----------------------------------------------------------------------
    // States and operation steps
    // -----------------------------------------------------------------------
    localparam [2:0] S_IDLE      = 3'd0;
    localparam [2:0] S_FETCH     = 3'd1;
    localparam [2:0] S_SELECT    = 3'd2;
    localparam [2:0] S_COMMAND   = 3'd3;
    localparam [2:0] S_SHIFT     = 3'd4;
    localparam [2:0] S_DESELECT  = 3'd5;
    localparam [2:0] S_GAP       = 3'd6;
    localparam [2:0] S_NEXT      = 3'd7;

    localparam [3:0] STEP_WAIT       = 4'd0;
    localparam [3:0] STEP_READ       = 4'd1;
    localparam [3:0] STEP_WREN       = 4'd2;
    localparam [3:0] STEP_ERASE      = 4'd3;
    localparam [3:0] STEP_PROGRAM    = 4'd4;
    localparam [3:0] STEP_CHECK      = 4'd5;
    localparam [3:0] STEP_SUM        = 4'd6;
    localparam [3:0] STEP_SETTLE     = 4'd7;
    localparam [3:0] STEP_VERIFY     = 4'd8;
    localparam [3:0] STEP_BACKGROUND = 4'd9;

    reg  [2:0] state;
    reg  [3:0] step;

    wire idle       = (state == S_IDLE);
    wire background = !idle && (step == STEP_BACKGROUND);

    // -----------------------------------------------------------------------
    // Request register and check
    // -----------------------------------------------------------------------
    // The request is registered, checked in the next cycle and acted on in
    // the one after, so the guard arithmetic has a cycle of its own.
    reg         request;
    reg  [7:0]  request_op;
    reg  [23:0] request_addr;
    reg  [10:0] request_count;

    always @(posedge clk or posedge rst)
        if (rst) begin
            request       <= 1'b0;
            request_op    <= 8'd0;
            request_addr  <= 24'd0;
            request_count <= 11'd0;
        end else begin
            request <= flash_start && (idle || background);
            if (flash_start) begin
                request_op    <= flash_op;
                request_addr  <= flash_addr;
                request_count <= flash_count;
            end
        end

    reg request_bad;

    always @*
        case (request_op)
            OP_READ:    request_bad = (request_count == 11'd0) || (request_count > 11'd1024);
            OP_ERASE:   request_bad = (request_count != 11'd0) || (request_addr[15:0] != 16'd0);
            OP_PROGRAM: request_bad = (request_count != 11'd256) || (request_addr[7:0] != 8'd0);
            OP_STATUS:  request_bad = (request_count != 11'd0);
            OP_MARK:    request_bad = (request_count != 11'd264);
            default:    request_bad = 1'b1;
        endcase

    // A misaligned erase or program is answered "bad request" first, so the
    // sector number alone tells whether its last byte lies beyond the field
    // region. This holds because the region ends on a sector.
    wire changes_flash   = (request_op == OP_ERASE) || (request_op == OP_PROGRAM);
    wire beyond_field    = request_addr[23:16] > FIELD_END[23:16];
    wire request_refused = changes_flash &&
                           (beyond_field ||
                            ((request_op == OP_PROGRAM) && (request_addr == MARK_PAGE)));

    reg checked;
    reg checked_bad;
    reg checked_refused;
    reg checked_status;
    reg checked_changes;

    always @(posedge clk or posedge rst)
        if (rst) begin
            checked         <= 1'b0;
            checked_bad     <= 1'b0;
            checked_refused <= 1'b0;
            checked_status  <= 1'b0;
            checked_changes <= 1'b0;
        end else begin
            checked         <= request;
            checked_bad     <= request_bad;
            checked_refused <= request_refused;
            checked_status  <= (request_op == OP_STATUS);
            checked_changes <= changes_flash;
        end

    wire       answer_now    = checked_bad || checked_refused || checked_status || background;
    wire [7:0] answer_status = checked_bad     ? ST_BAD     :
                               checked_refused ? ST_REFUSED :
                               checked_status  ? ST_OK      : ST_BUSY;

    // -----------------------------------------------------------------------
    // SPI byte shifter
    // -----------------------------------------------------------------------
    // Mode 0 at clk / 4. MISO is sampled on the edge that lowers SCK, one
    // SCK period after the falling edge that made the flash drive it. That
    // leaves 32 ns for the round trip through USRMCLK and the flash output
    // delay.
    reg        shifting;
    reg  [1:0] phase;
    reg  [2:0] bit_index;
    reg  [6:0] tx_shift;
    reg  [7:0] rx_shift;
    reg        rx_valid;
    reg        byte_end;
    reg        byte_is_data;

    reg        byte_load;
    reg  [7:0] byte_tx;
    reg        load_is_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            shifting     <= 1'b0;
            phase        <= 2'd0;
            bit_index    <= 3'd0;
            tx_shift     <= 7'd0;
            rx_shift     <= 8'd0;
            rx_valid     <= 1'b0;
            byte_end     <= 1'b0;
            byte_is_data <= 1'b0;
            spi_sck      <= 1'b0;
            spi_mosi     <= 1'b0;
        end else begin
            rx_valid <= byte_end && byte_is_data;
            byte_end <= shifting && (phase == 2'd2) && (bit_index == 3'd7);

            if (shifting && phase == 2'd3)
                rx_shift <= {rx_shift[6:0], spi_miso};

            if (byte_load) begin
                shifting     <= 1'b1;
                phase        <= 2'd0;
                bit_index    <= 3'd0;
                tx_shift     <= byte_tx[6:0];
                spi_mosi     <= byte_tx[7];
                spi_sck      <= 1'b0;
                byte_is_data <= load_is_data;
            end else if (shifting) begin
                phase <= phase + 2'd1;
                if (phase == 2'd1)
                    spi_sck <= 1'b1;
                if (phase == 2'd3) begin
                    spi_sck <= 1'b0;
                    if (bit_index == 3'd7)
                        shifting <= 1'b0;
                    else begin
                        bit_index <= bit_index + 3'd1;
                        tx_shift  <= {tx_shift[5:0], 1'b0};
                        spi_mosi  <= tx_shift[6];
                    end
                end
            end
        end

    // -----------------------------------------------------------------------
    // CRC-32 of the field image
    // -----------------------------------------------------------------------
    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32_update crc_step (
        .crc  (crc),
        .data (rx_shift),
        .next (crc_next)
    );

    // -----------------------------------------------------------------------
    // Sequencer registers
    // -----------------------------------------------------------------------
    reg         op_read;
    reg         op_erase;
    reg         op_mark;
    reg  [23:0] op_addr;
    reg  [10:0] op_count;

    reg  [7:0]  command;
    reg  [23:0] command_addr;
    reg         command_has_addr;
    reg  [21:0] command_length;
    reg         command_writes;
    reg  [1:0]  header_left;
    reg  [21:0] data_left;
    reg  [3:0]  gap_count;

    reg         next_load;
    reg         next_is_data;
    reg  [7:0]  next_byte;

    reg  [3:0]  fetch_count;
    reg  [31:0] mark_crc;
    reg  [31:0] mark_length;
    reg         length_good;
    reg         crc_good;
    reg         mismatch;

    reg  [7:0]  chip_status;
    reg         marked;
    reg         mark_failed;

    wire chip_wip = chip_status[0];

    assign flash_busy = !idle;
    assign flash_reg  = {21'd0, flash_busy, mark_failed, marked, chip_status};

    // Next byte, prepared during the current one
    always @* begin
        byte_load    = 1'b0;
        byte_tx      = command;
        load_is_data = 1'b0;
        if (state == S_COMMAND)
            byte_load = 1'b1;
        else if (state == S_SHIFT && byte_end && next_load) begin
            byte_load    = 1'b1;
            byte_tx      = next_byte;
            load_is_data = next_is_data;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            next_load    <= 1'b0;
            next_is_data <= 1'b0;
            next_byte    <= 8'd0;
            length_good  <= 1'b0;
            crc_good     <= 1'b0;
        end else begin
            next_load    <= (header_left != 2'd0) || (data_left != 22'd0);
            next_is_data <= (header_left == 2'd0);
            case (header_left)
                2'd3:    next_byte <= command_addr[23:16];
                2'd2:    next_byte <= command_addr[15:8];
                2'd1:    next_byte <= command_addr[7:0];
                default: next_byte <= command_writes ? flash_wr_data : 8'h00;
            endcase
            length_good <= (mark_length >= MARK_MIN) && (mark_length <= MARK_MAX);
            crc_good    <= (~crc == mark_crc);
        end

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= S_IDLE;
            step             <= STEP_WAIT;
            op_read          <= 1'b0;
            op_erase         <= 1'b0;
            op_mark          <= 1'b0;
            op_addr          <= 24'd0;
            op_count         <= 11'd0;
            command          <= 8'd0;
            command_addr     <= 24'd0;
            command_has_addr <= 1'b0;
            command_length   <= 22'd0;
            command_writes   <= 1'b0;
            header_left      <= 2'd0;
            data_left        <= 22'd0;
            gap_count        <= 4'd0;
            fetch_count      <= 4'd0;
            mark_crc         <= 32'd0;
            mark_length      <= 32'd0;
            mismatch         <= 1'b0;
            crc              <= 32'hFFFF_FFFF;
            chip_status      <= 8'd0;
            marked           <= 1'b0;
            mark_failed      <= 1'b0;
            spi_cs_n         <= 1'b1;
            flash_wr_index   <= 11'd0;
            flash_rd_valid   <= 1'b0;
            flash_rd_data    <= 8'd0;
            flash_done       <= 1'b0;
            flash_status     <= ST_OK;
        end else begin
            flash_done     <= 1'b0;
            flash_rd_valid <= 1'b0;

            // Received bytes
            if (rx_valid)
                case (step)
                    STEP_WAIT, STEP_SETTLE, STEP_BACKGROUND:
                        chip_status <= rx_shift;
                    STEP_READ: begin
                        flash_rd_valid <= 1'b1;
                        flash_rd_data  <= rx_shift;
                    end
                    STEP_SUM:
                        crc <= crc_next;
                    STEP_VERIFY: begin
                        if (rx_shift != flash_wr_data)
                            mismatch <= 1'b1;
                        flash_wr_index <= flash_wr_index + 11'd1;
                    end
                    default: ;
                endcase

            // New request, answered at once or started when idle
            if (checked && answer_now) begin
                flash_done   <= 1'b1;
                flash_status <= answer_status;
            end else if (checked && idle) begin
                op_read  <= (request_op == OP_READ);
                op_erase <= (request_op == OP_ERASE);
                op_mark  <= (request_op == OP_MARK);
                op_addr  <= request_addr;
                op_count <= request_count;
                if (checked_changes)
                    marked <= 1'b0;
                if (request_op == OP_MARK) begin
                    fetch_count <= 4'd0;
                    state       <= S_FETCH;
                end else begin
                    step             <= STEP_WAIT;
                    command          <= CMD_STATUS;
                    command_has_addr <= 1'b0;
                    command_length   <= 22'd1;
                    command_writes   <= 1'b0;
                    state            <= S_SELECT;
                end
            end

            case (state)
                // Mark good takes its CRC and length, big-endian, from
                // request bytes 0 to 7. Each byte arrives two edges after
                // its index.
                S_FETCH: begin
                    fetch_count    <= fetch_count + 4'd1;
                    flash_wr_index <= {7'd0, fetch_count};
                    if (fetch_count >= 4'd2 && fetch_count <= 4'd9)
                        {mark_crc, mark_length} <= {mark_crc[23:0], mark_length, flash_wr_data};
                    if (fetch_count == 4'd10) begin
                        step  <= STEP_CHECK;
                        state <= S_NEXT;
                    end
                end

                S_SELECT: begin
                    spi_cs_n <= 1'b0;
                    state    <= S_COMMAND;
                end

                S_COMMAND: begin
                    header_left <= command_has_addr ? 2'd3 : 2'd0;
                    data_left   <= command_length;
                    state       <= S_SHIFT;
                end

                S_SHIFT:
                    if (byte_end) begin
                        if (!next_load)
                            state <= S_DESELECT;
                        else if (!next_is_data)
                            header_left <= header_left - 2'd1;
                        else begin
                            data_left <= data_left - 22'd1;
                            if (command_writes)
                                flash_wr_index <= flash_wr_index + 11'd1;
                        end
                    end

                S_DESELECT: begin
                    spi_cs_n  <= 1'b1;
                    gap_count <= CS_GAP;
                    state     <= S_GAP;
                end

                S_GAP: begin
                    gap_count <= gap_count - 4'd1;
                    if (gap_count == 4'd0)
                        state <= S_NEXT;
                end

                // Next command of the operation, from the results of the last
                S_NEXT: begin
                    state            <= S_SELECT;
                    command          <= CMD_STATUS;
                    command_has_addr <= 1'b0;
                    command_length   <= 22'd1;
                    command_writes   <= 1'b0;

                    case (step)
                        STEP_CHECK:
                            if (!length_good) begin
                                flash_done   <= 1'b1;
                                flash_status <= ST_BAD;
                                state        <= S_IDLE;
                            end else
                                step <= STEP_WAIT;

                        STEP_WAIT:
                            if (chip_wip)
                                step <= STEP_WAIT;
                            else if (op_read) begin
                                step             <= STEP_READ;
                                command          <= CMD_READ;
                                command_addr     <= op_addr;
                                command_has_addr <= 1'b1;
                                command_length   <= {11'd0, op_count};
                            end else if (op_mark) begin
                                step             <= STEP_SUM;
                                command          <= CMD_READ;
                                command_addr     <= 24'd0;
                                command_has_addr <= 1'b1;
                                command_length   <= mark_length[21:0];
                                crc              <= 32'hFFFF_FFFF;
                            end else begin
                                step           <= STEP_WREN;
                                command        <= CMD_WREN;
                                command_length <= 22'd0;
                            end

                        STEP_READ: begin
                            flash_done   <= 1'b1;
                            flash_status <= ST_OK;
                            state        <= S_IDLE;
                        end

                        STEP_WREN:
                            if (op_erase) begin
                                step             <= STEP_ERASE;
                                command          <= CMD_ERASE;
                                command_addr     <= op_addr;
                                command_has_addr <= 1'b1;
                                command_length   <= 22'd0;
                            end else begin
                                step             <= STEP_PROGRAM;
                                command          <= CMD_PROGRAM;
                                command_addr     <= op_mark ? MARK_PAGE : op_addr;
                                command_has_addr <= 1'b1;
                                command_length   <= 22'd256;
                                command_writes   <= 1'b1;
                                flash_wr_index   <= op_mark ? 11'd8 : 11'd0;
                            end

                        STEP_ERASE, STEP_PROGRAM:
                            if (op_mark)
                                step <= STEP_SETTLE;
                            else begin
                                flash_done   <= 1'b1;
                                flash_status <= ST_OK;
                                step         <= STEP_BACKGROUND;
                            end

                        STEP_SUM:
                            if (!crc_good) begin
                                flash_done   <= 1'b1;
                                flash_status <= ST_VERIFY;
                                mark_failed  <= 1'b1;
                                state        <= S_IDLE;
                            end else begin
                                step           <= STEP_WREN;
                                command        <= CMD_WREN;
                                command_length <= 22'd0;
                            end

                        STEP_SETTLE:
                            if (!chip_wip) begin
                                step             <= STEP_VERIFY;
                                command          <= CMD_READ;
                                command_addr     <= MARK_PAGE;
                                command_has_addr <= 1'b1;
                                command_length   <= 22'd256;
                                flash_wr_index   <= 11'd8;
                                mismatch         <= 1'b0;
                            end

                        STEP_VERIFY: begin
                            flash_done   <= 1'b1;
                            flash_status <= mismatch ? ST_VERIFY : ST_OK;
                            marked       <= !mismatch;
                            mark_failed  <= mismatch;
                            state        <= S_IDLE;
                        end

                        STEP_BACKGROUND:
                            if (!chip_wip)
                                state <= S_IDLE;

                        default:
                            state <= S_IDLE;
                    endcase
                end

                default: ;
            endcase
        end

endmodule

`default_nettype wire
