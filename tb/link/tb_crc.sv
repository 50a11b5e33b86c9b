// ===========================================================================
// tb_crc.sv  CRC-16 update cell against a bit-serial reference
// ===========================================================================
`default_nettype none

module tb_crc;

    function automatic [15:0] serial(input [15:0] start, input [287:0] message, input int count);
        logic [15:0] value;
        value = start;
        for (int index = count - 1; index >= 0; index--)
            value = {value[14:0], 1'b0} ^ ((value[15] ^ message[index]) ? 16'h1021 : 16'h0000);
        return value;
    endfunction

    function automatic [15:0] zeros(input [15:0] start, input int count);
        return serial(start, 288'd0, count);
    endfunction

    logic [15:0]  state;
    logic [3:0]   nibble;
    logic [7:0]   octet;
    logic [271:0] message;
    logic [15:0]  header;
    wire  [15:0]  nibble_step, shifted_step, backward_step, whole, idle, start_term;

    crc16_update #(.WIDTH(4))                   u_nibble   (.state(state),   .data(nibble),  .next_state(nibble_step));
    crc16_update #(.WIDTH(4), .DATA_SHIFT(56))  u_shifted  (.state(state),   .data(nibble),  .next_state(shifted_step));
    crc16_update #(.WIDTH(8), .DATA_SHIFT(-16)) u_backward (.state(16'h0),   .data(octet),   .next_state(backward_step));
    crc16_update #(.WIDTH(272))                 u_whole    (.state(16'hFFFF), .data(message), .next_state(whole));
    crc16_update #(.WIDTH(16), .STATE_SHIFT(256), .DATA_SHIFT(256))
                                                u_idle     (.state(16'hFFFF), .data(header),  .next_state(idle));
    crc16_update #(.WIDTH(1), .STATE_SHIFT(271)) u_start   (.state(16'hFFFF), .data(1'b0),    .next_state(start_term));

    int failures = 0;

    task automatic expect_equal(input string name, input [15:0] got, input [15:0] want);
        if (got !== want) begin
            failures++;
            if (failures < 10) $display("FAIL  %s: 0x%04x, expected 0x%04x", name, got, want);
        end
    endtask

    initial begin
        bit fault;
        fault = $test$plusargs("fault");
        for (int trial = 0; trial < 500; trial++) begin
            state  = 16'($urandom);
            nibble = 4'($urandom);
            octet  = 8'($urandom);
            header = 16'($urandom);
            for (int word = 0; word < 9; word++) message[32*word +: 32] = $urandom;
            #1;
            expect_equal("4-bit step", nibble_step, serial(state, {284'd0, nibble}, 4));
            expect_equal("pre-shifted step", shifted_step,
                         zeros(state, 4) ^ zeros(serial(16'h0, {284'd0, nibble}, 4), 56));
            expect_equal("backward step", zeros(backward_step, 16), serial(16'h0, {280'd0, octet}, 8));
            expect_equal("272-bit CRC", whole, serial(16'hFFFF, {16'd0, message}, 272)
                                               ^ (fault && trial == 7 ? 16'h0001 : 16'h0000));
            expect_equal("idle frame CRC", idle, serial(16'hFFFF, {header, 256'd0}, 272));
        end
        expect_equal("initial value term", start_term, zeros(16'hFFFF, 272));
        expect_equal("check value", serial(16'hFFFF, {216'd0, "123456789"}, 72), 16'h29B1);
        if (failures != 0)
            $fatal(1, "tb_crc failed");
        $display("PASS  tb_crc");
        $finish;
    end

endmodule

`default_nettype wire
