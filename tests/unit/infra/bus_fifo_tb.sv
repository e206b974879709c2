// Bus FIFO bench across unrelated clocks

`timescale 1ns/1ps

module bus_fifo_tb;

    localparam realtime BUS_HALF = 77.16ns;

    realtime     core_half = 5ns;
    logic        clk_run = 1'b1;
    logic        clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        tx_clk = 1'b0;
    logic        rx_clk_run = 1'b0;
    logic        tx_clk_run = 1'b0;
    logic        rst_n;
    logic        rx_rst_n;
    logic        tx_rst_n;

    logic [9:0]  rx_word = '0;
    logic        rx_valid;
    logic [7:0]  rx_byte;
    logic        rx_byte_spe;
    logic        rx_byte_mark;

    logic        tx_push = 1'b0;
    logic [9:0]  tx_word = '0;
    logic [9:0]  next_word = 10'h001;
    logic        tx_full;
    logic        tx_side_reset;
    logic        test_mode = 1'b0;
    logic        bist_mode = 1'b0;
    logic [9:0]  bist_status = 10'h2A5;
    logic [7:0]  scan_out = 8'h3C;
    logic [7:0]  tx_data;
    logic        tx_spe;
    logic        tx_c1j1v1;

    logic [9:0]  rx_sent [$];
    logic [9:0]  rx_log [$];
    logic [9:0]  stop_word;
    logic [9:0]  tx_sent [$];
    logic        slow_core = 1'b0;
    logic        watch_tx = 1'b1;
    logic        rx_resync = 1'b1;
    logic        tx_resync = 1'b1;
    int          rx_received = 0;
    int          rx_dropped = 0;
    int          tx_received = 0;
    int          received_mark;
    int          sent_mark;
    int          errors = 0;

    rx_bus_if dut_rx (
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .rx_data      (rx_word[7:0]),
        .rx_spe       (rx_word[8]),
        .rx_c1j1v1    (rx_word[9]),
        .clk          (clk),
        .rst_n        (rst_n),
        .rx_valid     (rx_valid),
        .rx_byte      (rx_byte),
        .rx_byte_spe  (rx_byte_spe),
        .rx_byte_mark (rx_byte_mark)
    );

    tx_bus_if dut_tx (
        .clk           (clk),
        .rst_n         (rst_n),
        .tx_push       (tx_push),
        .tx_word       (tx_word),
        .tx_full       (tx_full),
        .tx_side_reset (tx_side_reset),
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_rst_n),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .bist_status   (bist_status),
        .scan_out      (scan_out),
        .tx_data       (tx_data),
        .tx_spe        (tx_spe),
        .tx_c1j1v1     (tx_c1j1v1)
    );

    // Run three unrelated clocks
    always #(core_half) clk = clk_run ? ~clk : clk;

    initial begin
        #13.7ns;
        forever begin
            #(BUS_HALF) rx_clk = rx_clk_run ? ~rx_clk : 1'b0;
        end
    end

    initial begin
        #41.3ns;
        forever begin
            #(BUS_HALF * 1.0007) tx_clk = tx_clk_run ? ~tx_clk : 1'b0;
        end
    end

    // Drive a counting byte stream on the receive bus
    always @(posedge rx_clk) begin
        if (rx_rst_n) begin
            rx_sent.push_back(rx_word);
            if (rx_sent.size() > 64) begin
                void'(rx_sent.pop_front());
            end
        end
        rx_word <= rx_word + 10'd1;
    end

    // Check that received words are the sent ones in order
    always @(negedge clk) begin
        if (rx_valid) begin
            int skipped;
            skipped = 0;
            while (rx_sent.size() > 0 && rx_sent[0] !== {rx_byte_mark, rx_byte_spe, rx_byte}) begin
                void'(rx_sent.pop_front());
                skipped++;
            end
            if (rx_sent.size() == 0) begin
                $error("rx word %h was never sent or came out of order", {rx_byte_mark, rx_byte_spe, rx_byte});
                errors++;
            end else begin
                void'(rx_sent.pop_front());
            end
            if (skipped > 0 && !slow_core && !rx_resync) begin
                $error("rx lost %0d words", skipped);
                errors++;
            end
            rx_received++;
            rx_log.push_back({rx_byte_mark, rx_byte_spe, rx_byte});
            rx_dropped += skipped;
            rx_resync <= 1'b0;
        end
    end

    // Push counting words whenever the FIFO has room
    // The bench decides on the falling edge, where tx_full is settled until the next
    // rising edge.
    always @(negedge clk) begin
        logic go;
        go = ($urandom_range(0, 3) != 0) && !tx_full && rst_n;
        tx_push <= go;
        if (go) begin
            tx_word <= next_word;
            tx_sent.push_back(next_word);
            next_word <= (next_word == 10'h3FF) ? 10'h001 : next_word + 10'd1;
        end
    end

    // Check the transmit bus words in order, 0 while empty
    always @(posedge tx_clk) begin
        #2ns;
        if (tx_rst_n && watch_tx) begin
            if ({tx_c1j1v1, tx_spe, tx_data} != '0) begin
                if (tx_sent.size() == 0 || tx_sent[0] !== {tx_c1j1v1, tx_spe, tx_data}) begin
                    $error("tx word %h, expected %h", {tx_c1j1v1, tx_spe, tx_data}, tx_sent.size() ? tx_sent[0] : 10'h000);
                    errors++;
                end else begin
                    void'(tx_sent.pop_front());
                    tx_received++;
                    tx_resync <= 1'b0;
                end
            end else if (!slow_core && !tx_resync) begin
                $error("tx bus ran empty");
                errors++;
            end
        end
    end

    task automatic check(input string what, input logic ok);
        if (!ok) begin
            $error("%s", what);
            errors++;
        end
    endtask

    task automatic wait_rx(input int words);
        repeat (words) @(posedge rx_clk);
    endtask

    // Forget what a reset threw away
    task automatic flush_rx;
        rx_sent.delete();
        rx_resync = 1'b1;
    endtask

    task automatic flush_tx;
        tx_sent.delete();
        tx_resync = 1'b1;
    endtask

    initial begin
        $display("bus_fifo_tb: start");
        rst_n = 1'b0;
        rx_rst_n = 1'b0;
        tx_rst_n = 1'b0;

        $display("core leaves reset, bus clocks stopped, bus sides stay in reset");
        #100ns;
        rst_n = 1'b1;
        #5us;
        check("rx_valid while the receive side is in reset", rx_received == 0);
        check("tx_full low while the transmit side is in reset", tx_full === 1'b1);
        check("tx_side_reset low while the transmit side is in reset", tx_side_reset === 1'b1);
        check("transmit pins not 0 in reset", {tx_c1j1v1, tx_spe, tx_data} === '0);

        $display("bus clocks start, bus sides leave reset");
        rx_clk_run = 1'b1;
        tx_clk_run = 1'b1;
        #500ns;
        flush_rx();
        flush_tx();
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        wait_rx(400);
        check("too few rx words", rx_received > 390);
        check("rx dropped words at full core speed", rx_dropped == 0);
        check("too few tx words", tx_received > 390);
        check("tx_side_reset stays high", tx_side_reset === 1'b0);
        $display("  rx %0d words, tx %0d words", rx_received, tx_received);

        $display("slow core clock, the receive writer drops words and never waits");
        slow_core = 1'b1;
        core_half = 250ns;
        wait_rx(200);
        core_half = 5ns;
        wait_rx(20);
        slow_core = 1'b0;
        check("no rx words dropped with a slow core", rx_dropped > 0);
        rx_dropped = 0;
        wait_rx(100);
        check("rx dropped words after the core sped up", rx_dropped == 0);
        $display("  rx %0d words, tx %0d words", rx_received, tx_received);

        $display("core clock stopped, the FIFO keeps the oldest words");
        @(negedge clk);
        slow_core = 1'b1;
        clk_run = 1'b0;
        @(negedge rx_clk);
        stop_word = rx_word;
        wait_rx(15);
        rx_log.delete();
        clk_run = 1'b1;
        wait_rx(20);
        slow_core = 1'b0;
        check("first word after the stop is not among the oldest", (int'(rx_log[0]) - int'(stop_word)) inside {[-3:3]});
        for (int i = 1; i < 4; i++) begin
            check("the kept words are not consecutive", rx_log[i] == rx_log[0] + 10'(i));
        end
        check("the stream did not continue with the newest words", rx_log[4] - rx_log[3] > 10'd8);
        $display("  stopped at word %h, then received %h %h %h %h %h", stop_word, rx_log[0], rx_log[1], rx_log[2], rx_log[3], rx_log[4]);

        $display("receive side in reset alone");
        @(posedge rx_clk);
        #20ns;
        rx_rst_n = 1'b0;
        #20ns;
        received_mark = rx_received;
        wait_rx(20);
        check("rx words while the receive side is in reset", rx_received == received_mark);
        flush_rx();
        rx_rst_n = 1'b1;
        wait_rx(100);
        check("rx stream did not resume", rx_received > received_mark + 95);

        $display("transmit side in reset alone");
        #20ns;
        tx_rst_n = 1'b0;
        #1ns;
        check("transmit pins not 0 at reset", {tx_c1j1v1, tx_spe, tx_data} === '0);
        #19ns;
        check("tx_full low during transmit reset", tx_full === 1'b1);
        check("tx_side_reset low during transmit reset", tx_side_reset === 1'b1);
        flush_tx();
        #3us;
        tx_rst_n = 1'b1;
        sent_mark = tx_received;
        wait_rx(100);
        check("tx stream did not resume", tx_received > sent_mark + 90);
        check("tx_side_reset stays high after the transmit reset", tx_side_reset === 1'b0);

        $display("core side reset alone");
        @(posedge clk);
        rst_n = 1'b0;
        received_mark = rx_received;
        flush_rx();
        flush_tx();
        #3us;
        check("rx words while the core is in reset", rx_received == received_mark);
        check("transmit pins not 0 while the core is in reset", {tx_c1j1v1, tx_spe, tx_data} === '0);
        rst_n = 1'b1;
        flush_rx();
        sent_mark = tx_received;
        wait_rx(100);
        check("rx stream did not resume after core reset", rx_received > received_mark + 95);
        check("tx stream did not resume after core reset", tx_received > sent_mark + 90);

        $display("pin multiplexers");
        watch_tx = 1'b0;
        bist_mode = 1'b1;
        #1ns;
        check("BIST status not on the pins", {tx_spe, tx_c1j1v1, tx_data} === bist_status);
        test_mode = 1'b1;
        #1ns;
        check("scan outputs not on tx_data", tx_data === scan_out);
        check("tx_spe left BIST status in test mode", tx_spe === bist_status[9]);

        $display("  rx %0d words, tx %0d words", rx_received, tx_received);
        if (errors == 0) begin
            $display("PASS bus_fifo_tb");
        end else begin
            $display("FAIL bus_fifo_tb with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("watchdog expired");
        $finish;
    end

endmodule
