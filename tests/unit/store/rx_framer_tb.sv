// Receive framer bench

module rx_framer_tb;

    localparam int J1_ROW = 3;
    localparam int J1_COLUMN = 50;
    localparam int BYTE_GAP = 15;

    typedef struct packed {
        logic [4:0] index;
        logic [3:0] row;
        logic [1:0] frame;
        logic       first;
        logic [7:0] data;
    } vt_expect_t;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_enable = 1'b0;
    logic       rx_valid = 1'b0;
    logic [7:0] rx_byte = '0;
    logic       rx_byte_spe = 1'b0;
    logic       rx_byte_mark = 1'b0;
    logic       frame_start;
    logic       f1_valid;
    logic [7:0] f1_byte;
    logic       vt_valid;
    logic [4:0] vt_index;
    logic [3:0] vt_row;
    logic [1:0] vt_frame;
    logic       vt_first;
    logic [7:0] vt_byte;
    logic       rx_live;

    vt_expect_t expected [$];
    logic [7:0] f1_expected [$];
    int         errors = 0;
    int         vt_seen = 0;
    int         f1_seen = 0;
    int         starts_seen = 0;
    longint     cycle = 0;
    longint     last_start = 0;
    int         spe_count = -1;
    int         superframe_frame = 1;
    bit         locked = 1'b0;

    always #5 clk = ~clk;

    rx_framer dut (.*);

    // Send one byte after a bus period
    task automatic send(input logic [7:0] data, input logic spe, input logic mark);
        repeat (BYTE_GAP - 1) @(posedge clk);
        rx_valid <= 1'b1;
        rx_byte <= data;
        rx_byte_spe <= spe;
        rx_byte_mark <= mark;
        @(posedge clk);
        rx_valid <= 1'b0;
    endtask

    // Send one SPE byte and note what the framer must report
    task automatic send_spe();
        int column;
        int row;
        int group;
        logic mark;
        logic [7:0] data;
        vt_expect_t item;
        if (spe_count == 782) begin
            spe_count = -1;
        end
        spe_count++;
        column = spe_count % 87;
        row = spe_count / 87;
        data = 8'(spe_count * 7 + 3);
        mark = 1'b0;
        if (spe_count == 0) begin
            superframe_frame = (superframe_frame + 1) % 4;
            mark = 1'b1;
        end else if (spe_count == 1) begin
            mark = (superframe_frame == 0);
            if (mark) begin
                locked = 1'b1;
            end
        end
        if (locked && column != 0 && column != 29 && column != 58) begin
            group = (column < 29) ? 0 : (column < 58) ? 1 : 2;
            item.index = 5'(column - 1 - group * 29);
            item.row = 4'(row);
            item.frame = 2'(superframe_frame);
            item.first = (row == 0) && (group == 0);
            item.data = data;
            expected.push_back(item);
        end
        send(data, 1'b1, mark);
    endtask

    // Send one frame with the SPE starting at J1_ROW, J1_COLUMN
    task automatic send_frame(input int number);
        for (int row = 0; row < 9; row++) begin
            for (int column = 0; column < 90; column++) begin
                if (column < 3) begin
                    if (row == 0 && column == 2) begin
                        send(8'h01, 1'b0, 1'b1);
                    end else if (row == 1 && column == 2) begin
                        f1_expected.push_back(8'(8'hA0 + number));
                        send(8'(8'hA0 + number), 1'b0, 1'b0);
                    end else begin
                        send(8'h00, 1'b0, 1'b0);
                    end
                end else if (spe_count < 0 && !(row == J1_ROW && column == J1_COLUMN)) begin
                    send(8'h00, 1'b1, 1'b0);
                end else begin
                    send_spe();
                end
            end
        end
    endtask

    // Compare every framer output with the expected stream
    always @(negedge clk) begin
        cycle++;
        if (frame_start) begin
            starts_seen++;
            last_start = cycle;
        end
        if (f1_valid) begin
            f1_seen++;
            if (f1_expected.size() == 0 || f1_byte != f1_expected[0]) begin
                $display("ERROR: F1 byte %h unexpected", f1_byte);
                errors++;
            end else begin
                void'(f1_expected.pop_front());
            end
        end
        if (vt_valid) begin
            vt_seen++;
            if (expected.size() == 0) begin
                $display("ERROR: VT byte with nothing expected");
                errors++;
            end else begin
                if ({vt_index, vt_row, vt_frame, vt_first, vt_byte} != expected[0]) begin
                    $display("ERROR: VT byte %0d: got vt %0d row %0d frame %0d first %0b byte %h, expected %p",
                           vt_seen, vt_index, vt_row, vt_frame, vt_first, vt_byte, expected[0]);
                    errors++;
                end
                void'(expected.pop_front());
            end
        end
    end

    initial begin
        $display("rx_framer_tb: reset");
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        if (rx_live) begin
            $display("ERROR: rx_live high before any C1");
            errors++;
        end

        $display("rx_framer_tb: sending 6 frames");
        for (int n = 0; n < 6; n++) begin
            send_frame(n);
        end
        repeat (4) @(posedge clk);
        if (!rx_live) begin
            $display("ERROR: rx_live low while frames arrive");
            errors++;
        end
        if (starts_seen != 6 || f1_seen != 6) begin
            $display("ERROR: saw %0d frame starts and %0d F1 bytes, expected 6 each", starts_seen, f1_seen);
            errors++;
        end
        if (expected.size() != 0) begin
            $display("ERROR: %0d VT bytes missing", expected.size());
            errors++;
        end
        $display("rx_framer_tb: %0d VT bytes checked", vt_seen);

        $display("rx_framer_tb: stopping the bytes for 4 frame times");
        while (cycle < last_start + 49990) begin
            @(posedge clk);
        end
        if (!rx_live) begin
            $display("ERROR: rx_live fell before 50,000 cycles");
            errors++;
        end
        repeat (100) @(posedge clk);
        if (rx_live) begin
            $display("ERROR: rx_live still high after 50,000 cycles without C1");
            errors++;
        end

        if (errors == 0) begin
            $display("PASS rx_framer_tb");
        end else begin
            $display("FAIL rx_framer_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
