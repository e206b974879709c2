// Packet decoder and register bench

`timescale 1ns/1ps

module packet_decoder_tb;

    localparam int FRAME_CYCLES = 40;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        f1_valid = 1'b0;
    logic [7:0]  f1_byte = '0;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [7:0]  cfg_data;
    logic [7:0]  packets_good;
    logic [7:0]  packets_bad;
    logic [27:0] ch_enable;
    logic [4:0]  preset_window;
    logic [3:0]  gain_kp;
    logic [3:0]  gain_ki;
    logic [4:0]  gen_threshold;
    int          errors = 0;
    int          writes = 0;
    byte         check_text [9] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    logic [7:0]  check_crc;

    packet_decoder dut_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .f1_valid     (f1_valid),
        .f1_byte      (f1_byte),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .packets_good (packets_good),
        .packets_bad  (packets_bad)
    );

    config_regs dut_regs (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .ch_enable     (ch_enable),
        .preset_window (preset_window),
        .gain_kp       (gain_kp),
        .gain_ki       (gain_ki),
        .gen_threshold (gen_threshold)
    );

    always #5 clk = ~clk;

    always @(posedge clk) begin
        if (cfg_write) begin
            writes++;
        end
    end

    // Compute the CRC bit by bit, apart from the design's byte-wise form
    function automatic logic [7:0] crc_serial(input logic [15:0] message);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'h00;
        for (int i = 15; i >= 0; i--) begin
            feedback = crc[7] ^ message[i];
            crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // Send one F1 byte in its frame
    task automatic send_f1(input logic [7:0] value, input int gap_cycles = FRAME_CYCLES);
        repeat (gap_cycles - 1) @(posedge clk);
        f1_valid <= 1'b1;
        f1_byte <= value;
        @(posedge clk);
        f1_valid <= 1'b0;
        f1_byte <= $urandom;
    endtask

    task automatic send_packet(input logic [7:0] addr, input logic [7:0] data, input logic corrupt = 1'b0);
        logic [7:0] crc;
        crc = crc_serial({addr, data});
        if (corrupt) begin
            crc = crc ^ 8'h10;
        end
        send_f1(8'h7E);
        send_f1(addr);
        send_f1(data);
        send_f1(crc);
        repeat (3) @(posedge clk);
    endtask

    task automatic expect_value(input string what, input int actual, input int expected);
        if (actual !== expected) begin
            $error("%s is %0d, expected %0d", what, actual, expected);
            errors++;
        end
    endtask

    initial begin
        $display("packet_decoder_tb: start");

        // Check the reference CRC on the standard check string
        check_crc = 8'h00;
        foreach (check_text[i]) begin
            for (int b = 7; b >= 0; b--) begin
                check_crc = {check_crc[6:0], 1'b0} ^ ((check_crc[7] ^ check_text[i][b]) ? 8'h07 : 8'h00);
            end
        end
        expect_value("reference CRC of 123456789", check_crc, 8'hF4);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        $display("check the reset values");
        expect_value("ch_enable", ch_enable, 28'hFFFFFFF);
        expect_value("preset_window", preset_window, 17);
        expect_value("gain_kp", gain_kp, 12);
        expect_value("gain_ki", gain_ki, 0);
        expect_value("gen_threshold", gen_threshold, 4);

        $display("hunt through noise, then a good packet");
        send_f1(8'h00);
        send_f1(8'h55);
        send_f1(8'h7F);
        send_packet(8'h04, 8'd20);
        expect_value("packets_good", packets_good, 1);
        expect_value("packets_bad", packets_bad, 0);
        expect_value("preset_window", preset_window, 20);

        $display("bad CRC is dropped and counted");
        send_packet(8'h05, 8'h21, 1'b1);
        expect_value("packets_good", packets_good, 1);
        expect_value("packets_bad", packets_bad, 1);
        expect_value("gain_kp", gain_kp, 12);
        expect_value("writes", writes, 1);

        $display("start byte inside a packet and packets back to back");
        send_packet(8'h7E, 8'h7E);
        send_packet(8'h05, 8'h21);
        expect_value("packets_good", packets_good, 3);
        expect_value("gain_kp", gain_kp, 1);
        expect_value("gain_ki", gain_ki, 2);

        $display("channel enables");
        send_packet(8'h00, 8'hA5);
        send_packet(8'h01, 8'h0F);
        send_packet(8'h02, 8'hF0);
        send_packet(8'h03, 8'hFA);
        expect_value("ch_enable", ch_enable, 28'hAF00FA5);

        $display("clamped fields");
        send_packet(8'h04, 8'd5);
        expect_value("preset_window low", preset_window, 17);
        send_packet(8'h04, 8'd30);
        expect_value("preset_window high", preset_window, 24);
        send_packet(8'h06, 8'd0);
        expect_value("gen_threshold zero", gen_threshold, 1);
        send_packet(8'h06, 8'd31);
        expect_value("gen_threshold", gen_threshold, 31);

        $display("unused address is counted and changes nothing");
        send_packet(8'h20, 8'h00);
        expect_value("packets_good", packets_good, 12);
        expect_value("ch_enable", ch_enable, 28'hAF00FA5);
        expect_value("preset_window", preset_window, 24);
        expect_value("gen_threshold", gen_threshold, 31);

        $display("a lost frame restarts the hunt");
        send_f1(8'h7E);
        send_f1(8'h06);
        send_f1(8'd9, 20000);
        send_f1(crc_serial({8'h06, 8'd9}));
        repeat (3) @(posedge clk);
        expect_value("gen_threshold", gen_threshold, 31);
        expect_value("packets_good", packets_good, 12);
        expect_value("packets_bad", packets_bad, 1);
        send_packet(8'h06, 8'd9);
        expect_value("gen_threshold", gen_threshold, 9);

        $display("reset in the middle of a packet");
        send_f1(8'h7E);
        send_f1(8'h05);
        rst_n <= 1'b0;
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        send_f1(8'h33);
        send_f1(crc_serial({8'h05, 8'h33}));
        repeat (3) @(posedge clk);
        expect_value("packets_good after reset", packets_good, 0);
        expect_value("gain_kp after reset", gain_kp, 12);

        if (errors == 0) begin
            $display("PASS packet_decoder_tb");
        end else begin
            $display("FAIL packet_decoder_tb with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("watchdog expired");
        $finish;
    end

endmodule
