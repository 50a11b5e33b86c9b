// ===========================================================================
// residual_unit.v  Curvature-corrected residuals for one chain
// ===========================================================================
`default_nettype none

module residual_unit #(
    parameter integer CHAIN = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [8:0]   core_slot,
    input  wire [4:0]   core_cycle,
    input  wire         resync,
    input  wire [2:0]   cfg_k,
    input  wire         run,

    input  wire         rd_strobe,
    input  wire         rd_present,
    input  wire         rd_missing,
    input  wire [255:0] rd_record,

    output reg  [215:0] residuals,
    output reg  [5:0]   hitmap_next,
    output reg  [3:0]   sector,
    output reg  [7:0]   seed,

    output reg          cand_present,
    output reg          cand_missing,
    output reg          cand_short,
    output reg  [255:0] cand_record,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [23:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg          bus_err,
    output reg  [31:0]  bus_rdata
);

    localparam [23:0] KPHI_BASE = (CHAIN == 0) ? 24'h001000 : 24'h001100;

    wire slot_end = (core_cycle == 5'd23);
    wire flush    = slot_end | resync;

    // -----------------------------------------------------------------------
    // Input registers
    // -----------------------------------------------------------------------
    // The link receiver sits at the die edge, so its outputs are registered
    // here, in every cycle, before any logic or enable uses them
    reg         strobe_in;
    reg         present_in;
    reg         missing_in;
    reg [255:0] record_in;

    always @(posedge clk or posedge rst)
        if (rst)
            strobe_in <= 1'b0;
        else
            strobe_in <= rd_strobe;

    always @(posedge clk) begin
        present_in <= rd_present;
        missing_in <= rd_missing;
        record_in  <= rd_record;
    end

    // -----------------------------------------------------------------------
    // kphi table
    // -----------------------------------------------------------------------
    // One 16-entry LUT RAM per layer, so a sector's six entries are read
    // together. Each entry holds {-kphi, 3 x kphi, kphi} (19, 20 and 18
    // bits), which lets the first product stage select instead of add.
    reg [56:0] kphi_mem0 [0:15];
    reg [56:0] kphi_mem1 [0:15];
    reg [56:0] kphi_mem2 [0:15];
    reg [56:0] kphi_mem3 [0:15];
    reg [56:0] kphi_mem4 [0:15];
    reg [56:0] kphi_mem5 [0:15];

    wire       bus_hit = (bus_addr[23:7] == KPHI_BASE[23:7]) && (bus_addr[6:0] < 7'd96);
    wire [6:0] bus_offset = bus_addr[6:0];

    // s = offset div 6 for offsets below 96
    wire [13:0] offset_times_43 = {2'd0, bus_offset, 5'd0} + {4'd0, bus_offset, 3'd0}
                                + {6'd0, bus_offset, 1'b0} + {7'd0, bus_offset};
    wire [3:0]  bus_sector = offset_times_43[11:8];
    wire [6:0]  sector_times_6 = {1'b0, bus_sector, 2'b00} + {2'b00, bus_sector, 1'b0};
    wire [2:0]  bus_layer = bus_offset[2:0] - sector_times_6[2:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, bus_wdata[31:18], offset_times_43, sector_times_6};
    /* verilator lint_on UNUSEDSIGNAL */

    // Write register
    // A write reaches the table in the cycle after its request, so the
    // divide by six and the multiples are not in front of the write ports
    wire [19:0] write_triple  = {{2{bus_wdata[17]}}, bus_wdata[17:0]}
                              + {bus_wdata[17], bus_wdata[17:0], 1'b0};
    wire [18:0] write_negated = 19'd0 - {bus_wdata[17], bus_wdata[17:0]};

    reg        write_now;
    reg [3:0]  write_sector;
    reg [2:0]  write_layer;
    reg [56:0] write_entry;

    always @(posedge clk or posedge rst)
        if (rst)
            write_now <= 1'b0;
        else
            write_now <= bus_req & bus_we & bus_hit & ~run;

    always @(posedge clk) begin
        write_sector <= bus_sector;
        write_layer  <= bus_layer;
        write_entry  <= {write_negated, write_triple, bus_wdata[17:0]};
    end

    // Read address registers
    // They take the record's sector with the strobe and the pending bus
    // read otherwise. A bus read therefore uses the table only in a cycle
    // without strobe_in, and only once its sector has had a cycle to reach
    // the address registers. Each layer has its own copy, because one copy
    // drives the address of 90 LUT RAMs.
    reg        read_pending;
    reg        read_armed;
    reg [3:0]  read_sector;
    reg [2:0]  read_layer;
    wire [23:0] kphi_addr;

    genvar address_copy;
    generate
        for (address_copy = 0; address_copy < 6; address_copy = address_copy + 1) begin : gen_address
            fit_tap #(.WIDTH(4)) kphi_address (
                .clk (clk),
                .d   (rd_strobe ? rd_record[242:239] : read_sector),
                .q   (kphi_addr[4*address_copy +: 4])
            );
        end
    endgenerate

    wire read_now = read_pending & read_armed & ~strobe_in;

    wire [56:0] kphi_word0 = kphi_mem0[kphi_addr[3:0]];
    wire [56:0] kphi_word1 = kphi_mem1[kphi_addr[7:4]];
    wire [56:0] kphi_word2 = kphi_mem2[kphi_addr[11:8]];
    wire [56:0] kphi_word3 = kphi_mem3[kphi_addr[15:12]];
    wire [56:0] kphi_word4 = kphi_mem4[kphi_addr[19:16]];
    wire [56:0] kphi_word5 = kphi_mem5[kphi_addr[23:20]];

    wire [341:0] kphi_words = {kphi_word5, kphi_word4, kphi_word3,
                               kphi_word2, kphi_word1, kphi_word0};

    // The table is zero from configuration and no reset changes it
    integer initial_sector;

    initial
        for (initial_sector = 0; initial_sector < 16; initial_sector = initial_sector + 1) begin
            kphi_mem0[initial_sector] = 57'd0;
            kphi_mem1[initial_sector] = 57'd0;
            kphi_mem2[initial_sector] = 57'd0;
            kphi_mem3[initial_sector] = 57'd0;
            kphi_mem4[initial_sector] = 57'd0;
            kphi_mem5[initial_sector] = 57'd0;
        end

    always @(posedge clk) begin
        if (write_now && write_layer == 3'd0) kphi_mem0[write_sector] <= write_entry;
        if (write_now && write_layer == 3'd1) kphi_mem1[write_sector] <= write_entry;
        if (write_now && write_layer == 3'd2) kphi_mem2[write_sector] <= write_entry;
        if (write_now && write_layer == 3'd3) kphi_mem3[write_sector] <= write_entry;
        if (write_now && write_layer == 3'd4) kphi_mem4[write_sector] <= write_entry;
        if (write_now && write_layer == 3'd5) kphi_mem5[write_sector] <= write_entry;
    end

    reg [17:0] read_word;
    always @* begin
        case (read_layer)
            3'd0:    read_word = kphi_word0[17:0];
            3'd1:    read_word = kphi_word1[17:0];
            3'd2:    read_word = kphi_word2[17:0];
            3'd3:    read_word = kphi_word3[17:0];
            3'd4:    read_word = kphi_word4[17:0];
            default: read_word = kphi_word5[17:0];
        endcase
    end

    // -----------------------------------------------------------------------
    // Bus slave
    // -----------------------------------------------------------------------
    reg        answer_ack;
    reg        answer_err;
    reg [31:0] answer_data;

    // No request reaches the bus while a read is pending, so the answer
    // needs no request decode
    wire request   = bus_req && bus_hit;
    wire answering = read_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_armed   <= 1'b0;
            answer_ack   <= 1'b0;
            answer_err   <= 1'b0;
        end else begin
            read_armed <= read_pending && !answering;
            answer_ack <= request ? bus_we && !run : read_now;
            answer_err <= request && bus_we && run;
            if (request && !bus_we)
                read_pending <= 1'b1;
            else if (answering)
                read_pending <= 1'b0;
        end
    end

    // The read address follows the bus while no read is pending, which
    // keeps the request decode off its enable
    always @(posedge clk) begin
        if (!read_pending) begin
            read_sector <= bus_sector;
            read_layer  <= bus_layer;
        end
        answer_data <= answering ? {{14{read_word[17]}}, read_word} : 32'd0;
    end

    // A unit in reset refuses at once and changes nothing, and a write
    // while running is refused in the answer cycle
    always @* begin
        bus_ack   = answer_ack & ~rst;
        bus_err   = (rst & bus_req & bus_hit) | (answer_err & ~rst);
        bus_rdata = rst ? 32'd0 : answer_data;
    end

    // -----------------------------------------------------------------------
    // Record capture
    // -----------------------------------------------------------------------
    reg [255:0] record_q;
    reg         present_q;
    reg         missing_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            present_q <= 1'b0;
            missing_q <= 1'b1;
        end else if (strobe_in) begin
            present_q <= present_in;
            missing_q <= missing_in;
        end
    end

    always @(posedge clk)
        if (strobe_in)
            record_q <= record_in;

    // -----------------------------------------------------------------------
    // Seed x kphi
    // -----------------------------------------------------------------------
    // Shift-and-add in LUTs, so the residual unit takes no MULT18X18D.
    // Stage 1 selects the multiple of kphi for each pair of seed bits in
    // the strobe cycle, stage 2 adds pairs of pairs, stage 3 forms product
    // bits [25:4], of which [25:8] are used. The top pair carries the sign
    // of the seed, so its multiples are 0, kphi, -2 x kphi and -kphi.
    function [19:0] seed_multiple;
        input [1:0]  digit;
        input [19:0] one;
        input [19:0] two;
        input [19:0] three;
        case (digit)
            2'd0:    seed_multiple = 20'd0;
            2'd1:    seed_multiple = one;
            2'd2:    seed_multiple = two;
            default: seed_multiple = three;
        endcase
    endfunction

    reg [19:0] pair    [0:23];
    reg [21:0] quad    [0:11];
    reg [21:0] product [0:5];

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : gen_product
            wire [56:0] entry          = kphi_words[57*g +: 57];
            wire [19:0] single         = {{2{entry[17]}}, entry[17:0]};
            wire [19:0] double         = {entry[17], entry[17:0], 1'b0};
            wire [19:0] triple         = entry[37:18];
            wire [19:0] negated        = {entry[56], entry[56:38]};
            wire [19:0] negated_double = {entry[56:38], 1'b0};

            // Each layer has its own copy of the seed, because one copy
            // drives 480 selects
            wire [7:0]  seed_in;

            fit_tap #(.WIDTH(8)) seed_copy (
                .clk (clk),
                .d   (rd_record[232:225]),
                .q   (seed_in)
            );

            always @(posedge clk) begin
                if (strobe_in) begin
                    pair[4*g]   <= seed_multiple(seed_in[1:0], single, double, triple);
                    pair[4*g+1] <= seed_multiple(seed_in[3:2], single, double, triple);
                    pair[4*g+2] <= seed_multiple(seed_in[5:4], single, double, triple);
                    pair[4*g+3] <= seed_multiple(seed_in[7:6], single, negated_double, negated);
                end

                quad[2*g]   <= {{2{pair[4*g][19]}}, pair[4*g]} + {pair[4*g+1], 2'b00};
                quad[2*g+1] <= {{2{pair[4*g+2][19]}}, pair[4*g+2]} + {pair[4*g+3], 2'b00};

                product[g]  <= {{4{quad[2*g][21]}}, quad[2*g][21:4]} + quad[2*g+1];
            end
        end
    endgenerate

    // A record registered by cycle 20 has its products by cycle 23. The
    // flag is cleared at the slot end so a late record never reaches the
    // next slot.
    reg record_seen;

    always @(posedge clk or posedge rst) begin
        if (rst)
            record_seen <= 1'b0;
        else if (flush)
            record_seen <= 1'b0;
        else if (strobe_in)
            record_seen <= 1'b1;
    end

    // -----------------------------------------------------------------------
    // Read slots 0 to K-1 after a resync
    // -----------------------------------------------------------------------
    reg fresh;

    always @(posedge clk or posedge rst) begin
        if (rst)
            fresh <= 1'b1;
        else if (resync)
            fresh <= 1'b1;
        else if (core_slot[8:3] != 6'd0)
            fresh <= 1'b0;
    end

    reg forced_missing;

    always @(posedge clk)
        forced_missing <= fresh && (core_slot[8:3] == 6'd0) && (core_slot[2:0] < cfg_k);

    // -----------------------------------------------------------------------
    // Residuals and hand-over to the engine
    // -----------------------------------------------------------------------
    // The slot state and hit map are decided in cycle 21 and registered, so
    // the engine takes its hit map from a register in cycles 22 and 23. A
    // strobe can come no later than cycle 20 (C <= 17), so nothing they
    // depend on changes after the decision.
    wire slot_missing = ~record_seen | missing_q | forced_missing;
    wire slot_present = ~slot_missing & present_q;

    wire [5:0] record_hitmap = record_q[238:233];
    wire [2:0] layer_count = {2'b00, record_hitmap[0]} + {2'b00, record_hitmap[1]}
                           + {2'b00, record_hitmap[2]} + {2'b00, record_hitmap[3]}
                           + {2'b00, record_hitmap[4]} + {2'b00, record_hitmap[5]};

    reg hand_present;
    reg hand_missing;
    reg hand_short;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hand_present <= 1'b0;
            hand_missing <= 1'b1;
            hand_short   <= 1'b0;
            hitmap_next  <= 6'd0;
        end else if (core_cycle == 5'd21) begin
            hand_present <= slot_present;
            hand_missing <= slot_missing;
            hand_short   <= slot_present && (layer_count < 3'd4);
            hitmap_next  <= slot_present ? record_hitmap : 6'd0;
        end
    end

    // |phi| < 2^15 and |product >>> 8| <= 2^16, so r_phi always fits in 18
    // bits and the saturation of the residual never acts.
    reg [215:0] residual_next;
    integer layer;
    always @* begin
        for (layer = 0; layer < 6; layer = layer + 1) begin
            residual_next[36*layer +: 18] =
                {{2{record_q[32*layer+31]}}, record_q[32*layer+16 +: 16]} - product[layer][21:4];
            residual_next[36*layer+18 +: 18] =
                {{2{record_q[32*layer+15]}}, record_q[32*layer +: 16]};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cand_present <= 1'b0;
            cand_missing <= 1'b1;
            cand_short   <= 1'b0;
        end else if (resync) begin
            cand_present <= 1'b0;
            cand_missing <= 1'b1;
            cand_short   <= 1'b0;
        end else if (slot_end) begin
            cand_present <= hand_present;
            cand_missing <= hand_missing;
            cand_short   <= hand_short;
        end
    end

    // Data loads
    // Eight registered copies of the slot end, one per group of data bits,
    // so no enable is decoded from the slot timing. A copy also fires in
    // the first cycle of a resync when the old grid stood at cycle 22,
    // which changes only data that the cleared valid bits mask.
    wire [7:0] data_load;

    genvar copy;
    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : gen_load
            fit_tap load_copy (
                .clk (clk),
                .d   (core_cycle == 5'd22),
                .q   (data_load[copy])
            );
        end
    endgenerate

    // The engine starts only in the cycle after a slot end, which loads
    // these registers as well, so they need no reset
    integer group;
    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1)
            if (data_load[group])
                residuals[54*group +: 54] <= residual_next[54*group +: 54];
        if (data_load[4]) begin
            sector <= record_q[242:239];
            seed   <= record_q[232:225];
        end
        for (group = 0; group < 3; group = group + 1)
            if (data_load[5 + group])
                cand_record[86*group +: 86] <= record_q[86*group +: 86];
    end

endmodule

`default_nettype wire
