// Receive to transmit path bench

module store_path_tb;

    localparam int LANES = 4;
    localparam int VTS = 28;
    localparam int FIFO_DEPTH = 8;
    localparam int RX_RATE = 6480;
    localparam int TX_RATE = 6450;
    localparam logic [9:0] I_BITS = 10'h2AA;
    localparam logic [9:0] D_BITS = 10'h155;
    localparam int AIS_VT = 11;
    localparam int AIS_POINTER = 83;

    typedef enum int {NONE, INC, DEC} just_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    // Receive source position
    int rx_credit = 0;
    int rx_row = 0;
    int rx_column = 0;
    int rx_frame = 3;
    int rx_superframes = -1;
    int source_phase [VTS];
    int source_pointer [VTS];
    bit source_ndf [VTS];
    bit source_ais [VTS];

    // Transmit FIFO model
    int         tx_credit = 0;
    int         fifo_count = 0;
    logic       tx_full;
    logic       tx_push;
    logic [9:0] tx_word;

    logic                   rx_valid = 1'b0;
    logic [7:0]             rx_byte = '0;
    logic                   rx_byte_spe = 1'b0;
    logic                   rx_byte_mark = 1'b0;
    logic                   frame_start;
    logic                   f1_valid;
    logic [7:0]             f1_byte;
    logic                   vt_valid;
    logic [4:0]             vt_index;
    logic [3:0]             vt_row;
    logic [1:0]             vt_frame;
    logic                   vt_first;
    logic [7:0]             vt_byte;
    logic                   rx_live;
    logic                   wr_valid;
    logic [4:0]             wr_vt;
    logic [8:0]             wr_addr;
    logic [7:0]             wr_byte;
    logic [27:0]            vt_ok;
    logic [2:0]             report_index;
    logic [7:0]             report_byte;
    logic [28*9-1:0]        wr_ptr;
    logic [28*7-1:0]        wr_phase;
    logic                   realign_valid;
    logic [4:0]             realign_vt;
    logic [8:0]             realign_addr;
    logic [LANES:0]         rd_req;
    logic [(LANES+1)*5-1:0] rd_vt;
    logic [(LANES+1)*9-1:0] rd_addr;
    logic [LANES:0]         rd_gnt;
    logic [LANES:0]         rd_valid;
    logic [(LANES+1)*8-1:0] rd_data;
    logic [1:0]             bist_done;
    logic [1:0]             bist_fail;

    // Transmit receiver
    int          row = 0;
    int          column = 0;
    int          frame = 0;
    int          superframe = 0;
    logic [7:0]  v1_byte [VTS];
    bit          synced [VTS];
    bit          ais_seen [VTS];
    int          pointer [VTS];
    int          expect_phase [VTS];
    just_t       just [VTS];
    int          ndf_count [VTS];
    int          just_count [VTS];
    int          locked_ndf [VTS];
    int          payload_bytes = 0;
    int          report_bytes = 0;
    int          ais_reports = 0;
    bit          all_norm = 1'b0;
    int          errors = 0;

    always #5 clk = ~clk;

    rx_framer u_framer (.*);

    vt_pointer_interp u_interp (.*);

    elastic_store #(.LANES(LANES)) u_store (
        .clk, .rst_n, .test_enable, .bist_stall(1'b0),
        .wr_valid, .wr_vt, .wr_addr, .wr_byte,
        .rd_req, .rd_vt, .rd_addr, .rd_gnt, .rd_valid, .rd_data,
        .bist_mode(1'b0), .bist_start(1'b0), .bist_done, .bist_fail
    );

    vt_pointer_gen u_gen (
        .clk, .rst_n, .test_enable, .rx_live, .tx_full, .tx_side_reset(1'b0), .gen_threshold(5'd4),
        .packets_good(8'h00), .packets_bad(8'h00),
        .vt_ok, .report_index, .report_byte, .wr_ptr, .wr_phase, .realign_valid, .realign_vt, .realign_addr,
        .rd_req(rd_req[0]), .rd_vt(rd_vt[4:0]), .rd_addr(rd_addr[8:0]),
        .rd_gnt(rd_gnt[0]), .rd_valid(rd_valid[0]), .rd_data(rd_data[7:0]),
        .tx_push, .tx_word
    );

    assign rd_req[LANES:1] = '0;
    assign rd_vt[(LANES+1)*5-1:5] = '0;
    assign rd_addr[(LANES+1)*9-1:9] = '0;
    assign tx_full = (fifo_count == FIFO_DEPTH);

    // Send the receive frame: SPE locked at column 4, VT v at pointer 3v
    // A VT in AIS sends all ones. A new data flag stays on until the V2 that carries it.
    always @(posedge clk) begin
        rx_valid <= 1'b0;
        rx_credit += RX_RATE;
        if (rx_credit >= 100000) begin
            logic [7:0] data;
            logic       spe;
            logic       mark;
            int         spe_column;
            rx_credit -= 100000;
            spe_column = rx_column - 3;
            spe = (rx_column >= 3);
            mark = (rx_row == 0) && (rx_column == 2 || spe_column == 0 || (spe_column == 1 && rx_frame == 0));
            data = 8'h00;
            if (spe && spe_column != 0 && spe_column != 29 && spe_column != 58) begin
                int group;
                int v;
                logic [15:0] word;
                group = (spe_column < 29) ? 0 : (spe_column < 58) ? 1 : 2;
                v = spe_column - 1 - group * 29;
                word = {source_ndf[v] ? 4'b1001 : 4'b0110, 2'b11, 10'(source_pointer[v])};
                if (source_ais[v]) begin
                    data = 8'hFF;
                end else if (rx_row == 0 && group == 0) begin
                    if (rx_frame == 0) data = word[15:8];
                    if (rx_frame == 1) begin
                        data = word[7:0];
                        if (source_ndf[v]) begin
                            source_ndf[v] = 1'b0;
                            source_phase[v] = (104 - source_pointer[v]) % 104;
                        end
                    end
                end else begin
                    data = 8'(source_phase[v]);
                    source_phase[v] = (source_phase[v] + 1) % 104;
                end
            end
            rx_valid <= 1'b1;
            rx_byte <= data;
            rx_byte_spe <= spe;
            rx_byte_mark <= mark;
            rx_column++;
            if (rx_column == 90) begin
                rx_column = 0;
                rx_row++;
                if (rx_row == 9) begin
                    rx_row = 0;
                    rx_frame = (rx_frame + 1) % 4;
                    if (rx_frame == 0) begin
                        rx_superframes++;
                    end
                end
            end
        end
    end

    // Drain the transmit FIFO a little slower than the receive bus
    always @(posedge clk) begin
        int count;
        count = fifo_count;
        tx_credit += TX_RATE;
        if (tx_credit >= 100000) begin
            tx_credit -= 100000;
            if (count != 0) begin
                count--;
            end
        end
        if (tx_push && !tx_full) begin
            count++;
        end
        fifo_count <= count;
    end

    // Follow the V5 count of the payload
    // Every count byte after a new data flag must match the pointer, so a byte read
    // from a stale region fails. All ones carries no count: the receive side sends
    // it in AIS, and the store passes it on until the VT leaves NORM.
    task automatic check_payload(input int v, input logic [7:0] data);
        if (data == 8'hFF) begin
            synced[v] = 1'b0;
            expect_phase[v] = (expect_phase[v] + 1) % 104;
            return;
        end
        payload_bytes++;
        if (synced[v] && int'(data) != expect_phase[v]) begin
            $display("ERROR: VT %0d superframe %0d: byte of count %0d where %0d was due", v, superframe, data,
                     expect_phase[v]);
            errors++;
            synced[v] = 1'b0;
        end
        expect_phase[v] = (int'(data) + 1) % 104;
    endtask

    // Read the pointer word of one VT
    task automatic check_word(input int v, input logic [15:0] word);
        logic [9:0] offset;
        offset = word[9:0];
        just[v] = NONE;
        if (word[15:8] == 8'hFF || (word[7:0] == 8'hFF && !vt_ok[v])) begin
            synced[v] = 1'b0;
            ais_seen[v] = 1'b1;
            return;
        end
        if (word[15:12] == 4'b1001) begin
            ndf_count[v]++;
            pointer[v] = int'(offset);
            synced[v] = 1'b1;
            ais_seen[v] = 1'b0;
            expect_phase[v] = (104 - pointer[v]) % 104;
        end else if (ais_seen[v]) begin
            $display("ERROR: VT %0d superframe %0d: pointer word %h after AIS without a new data flag", v, superframe, word);
            errors++;
        end else if (offset == 10'(pointer[v])) begin
            if (expect_phase[v] != (104 - pointer[v]) % 104) begin
                $display("ERROR: VT %0d superframe %0d: V5 not at pointer %0d", v, superframe, pointer[v]);
                errors++;
            end
            synced[v] = 1'b1;
        end else if ((offset ^ I_BITS) == 10'(pointer[v])) begin
            just[v] = INC;
            just_count[v]++;
            pointer[v] = (pointer[v] + 1) % 104;
        end else if ((offset ^ D_BITS) == 10'(pointer[v])) begin
            just[v] = DEC;
            just_count[v]++;
            pointer[v] = (pointer[v] + 103) % 104;
        end else begin
            $display("ERROR: VT %0d superframe %0d: pointer word %h after %0d", v, superframe, word, pointer[v]);
            errors++;
        end
    endtask

    // Check one state report byte
    // The first frame leaves before any VT can be in NORM. Once every VT is in NORM
    // only the AIS of AIS_VT may change a byte, and no field is ever 00.
    task automatic check_report(input int index, input logic [7:0] data);
        logic [7:0] ais_byte;
        ais_byte = 8'h55 | (8'h03 << (2 * (3 - AIS_VT % 4)));
        report_bytes++;
        if (superframe == 0 && frame == 0) begin
            if (data != 8'hAA) begin
                $display("ERROR: report byte %0d of the first frame %h, expected aa", index, data);
                errors++;
            end
        end else if (all_norm) begin
            if (index == AIS_VT / 4 && data == ais_byte) begin
                ais_reports++;
            end else if (data != 8'h55) begin
                $display("ERROR: superframe %0d frame %0d: report byte %0d %h with every VT in NORM", superframe, frame,
                         index, data);
                errors++;
            end
        end
        for (int field = 0; field < 4; field++) begin
            if (data[2*field +: 2] == 2'b00) begin
                $display("ERROR: superframe %0d frame %0d: report byte %0d %h has a field 00", superframe, frame,
                         index, data);
                errors++;
                break;
            end
        end
    endtask

    // Follow the transmit frame
    always @(posedge clk) begin
        if (tx_push && !tx_full) begin
            int spe_column;
            spe_column = column - 3;
            if (column < 3 && (row == 5 || row == 6 || (row == 7 && column == 0))) begin
                check_report((row - 5) * 3 + column, tx_word[7:0]);
            end
            if (column >= 3 && spe_column != 0 && spe_column != 29 && spe_column != 58) begin
                int group;
                int v;
                logic [7:0] data;
                data = tx_word[7:0];
                group = (spe_column < 29) ? 0 : (spe_column < 58) ? 1 : 2;
                v = spe_column - 1 - group * 29;
                if (row == 0 && group == 0) begin
                    if (frame == 0) begin
                        v1_byte[v] = data;
                    end else if (frame == 1) begin
                        check_word(v, {v1_byte[v], data});
                    end else if (frame == 2 && just[v] == DEC) begin
                        check_payload(v, data);
                    end
                end else if (!(frame == 2 && row == 0 && group == 1 && just[v] == INC)) begin
                    check_payload(v, data);
                end
            end
            column++;
            if (column == 90) begin
                column = 0;
                row++;
                if (row == 9) begin
                    row = 0;
                    frame = (frame + 1) % 4;
                    if (frame == 0) begin
                        superframe++;
                    end
                end
            end
        end
    end

    // Wait for the next receive superframe to start
    task automatic next_rx_superframe();
        int target;
        target = rx_superframes + 1;
        while (rx_superframes < target) begin
            @(negedge clk);
        end
    endtask

    initial begin
        int ais_superframes;
        for (int v = 0; v < VTS; v++) begin
            source_phase[v] = 0;
            source_pointer[v] = 3 * v;
            source_ndf[v] = 1'b1;
            source_ais[v] = 1'b0;
            synced[v] = 1'b0;
            ais_seen[v] = 1'b1;
            pointer[v] = 0;
            expect_phase[v] = 0;
            just[v] = NONE;
            ndf_count[v] = 0;
            just_count[v] = 0;
        end

        $display("store_path_tb: reset");
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        $display("store_path_tb: locking every VT");
        while (superframe < 4) begin
            @(negedge clk);
        end
        if (vt_ok != '1) begin
            $display("ERROR: VTs not in NORM: %h", vt_ok);
            errors++;
        end
        all_norm = (vt_ok == '1);
        for (int v = 0; v < VTS; v++) begin
            locked_ndf[v] = ndf_count[v];
            just_count[v] = 0;
        end

        $display("store_path_tb: running with the transmit bus 0.5%% slow");
        while (superframe < 24) begin
            @(negedge clk);
        end
        for (int v = 0; v < VTS; v++) begin
            if (!synced[v] || ndf_count[v] != locked_ndf[v] || just_count[v] < 2 || vt_ok[v] != 1'b1) begin
                $display("ERROR: VT %0d synced %0b, %0d new pointers, %0d justifications",
                         v, synced[v], ndf_count[v] - locked_ndf[v], just_count[v]);
                errors++;
            end
        end

        $display("store_path_tb: VT %0d in AIS, back with pointer %0d", AIS_VT, AIS_POINTER);
        for (int v = 0; v < VTS; v++) begin
            locked_ndf[v] = ndf_count[v];
        end
        next_rx_superframe();
        source_ais[AIS_VT] = 1'b1;
        ais_superframes = 0;
        while (vt_ok[AIS_VT] && ais_superframes < 6) begin
            next_rx_superframe();
            ais_superframes++;
        end
        if (vt_ok[AIS_VT]) begin
            $display("ERROR: VT %0d still in NORM after %0d superframes of AIS", AIS_VT, ais_superframes);
            errors++;
        end

        // Resume with a new pointer
        // The region behind the write address holds the all ones taken in before the
        // AIS was confirmed, and bytes of the old alignment behind them.
        next_rx_superframe();
        source_ais[AIS_VT] = 1'b0;
        source_pointer[AIS_VT] = AIS_POINTER;
        source_ndf[AIS_VT] = 1'b1;
        for (int s = 0; s < 6; s++) begin
            next_rx_superframe();
        end
        for (int v = 0; v < VTS; v++) begin
            int expected;
            expected = (v == AIS_VT) ? 1 : 0;
            if (!synced[v] || ndf_count[v] != locked_ndf[v] + expected || vt_ok[v] != 1'b1) begin
                $display("ERROR: VT %0d synced %0b, %0d new pointers around the AIS of VT %0d",
                         v, synced[v], ndf_count[v] - locked_ndf[v], AIS_VT);
                errors++;
            end
        end

        if (ais_reports == 0) begin
            $display("ERROR: no report byte showed VT %0d in AIS", AIS_VT);
            errors++;
        end

        $display("store_path_tb: %0d payload bytes and %0d report bytes checked, %0d showed VT %0d in AIS",
                 payload_bytes, report_bytes, ais_reports, AIS_VT);
        if (errors == 0) begin
            $display("PASS store_path_tb");
        end else begin
            $display("FAIL store_path_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
