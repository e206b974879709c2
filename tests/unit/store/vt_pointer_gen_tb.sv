// Pointer generator bench

module vt_pointer_gen_tb;

    localparam int VTS = 28;
    localparam int TX_PERIOD = 12;
    localparam int SUPERFRAME_CYCLES = 4 * 810 * TX_PERIOD;
    localparam int FIFO_DEPTH = 8;
    localparam logic [9:0] I_BITS = 10'h2AA;
    localparam logic [9:0] D_BITS = 10'h155;
    localparam int REALIGN_VT = 9;
    localparam int STOPPED_VT = 5;
    localparam int ENTRY_VT = 12;
    localparam int ENTRY_POINTER = 30;
    localparam int SECOND_POINTER = 60;
    localparam int SECOND_POINTER_BYTE = 140;
    localparam int CENTRE_FILL = 144;

    typedef enum int {NONE, INC, DEC} just_t;

    logic            clk = 1'b0;
    logic            rst_n = 1'b0;
    logic            test_enable = 1'b0;
    logic            rx_live = 1'b1;
    logic            tx_full;
    logic            tx_side_reset = 1'b0;
    logic [4:0]      gen_threshold = 5'd4;
    logic [7:0]      packets_good = 8'h34;
    logic [7:0]      packets_bad = 8'h12;
    logic [27:0]     vt_ok = '0;
    logic [2:0]      report_index;
    logic [7:0]      report_byte;
    logic [28*9-1:0] wr_ptr;
    logic [28*7-1:0] wr_phase;
    logic            realign_valid = 1'b0;
    logic [4:0]      realign_vt = '0;
    logic [8:0]      realign_addr = '0;
    logic            rd_req;
    logic [4:0]      rd_vt;
    logic [8:0]      rd_addr;
    logic            rd_gnt;
    logic            rd_valid;
    logic [7:0]      rd_data;
    logic            tx_push;
    logic [9:0]      tx_word;

    // Store and writer model
    logic [7:0] memory [VTS][288];
    int         write_addr [VTS];
    int         write_phase [VTS];
    longint     write_credit = 0;
    int         rate_per_mille = 0;
    bit         writer_stopped [VTS];
    bit         realign_request = 1'b0;
    bit         armed [VTS];
    bit         stale [VTS][288];
    logic [27:0] vt_ok_before = '0;
    int         entry_written = 0;
    int         stale_reads = 0;

    // Read responder
    int         grant_wait = 0;
    logic [7:0] data_pipe [3];
    logic [2:0] valid_pipe = '0;

    // FIFO model
    int         fifo_count = 0;
    int         drain_count = 0;

    // Receiver
    int          row = 0;
    int          column = 0;
    int          frame = 0;
    int          superframe = 0;
    logic [7:0]  bip_running = '0;
    logic [7:0]  bip_last = '0;
    logic [7:0]  v1_byte [VTS];
    bit          synced [VTS];
    bit          expect_ndf [VTS];
    bit          word_needs_ndf [VTS];
    bit          ais_only [VTS];
    bit          loose [VTS];
    int          entry_ais_bytes = 0;
    int          pointer [VTS];
    int          expect_phase [VTS];
    just_t       just [VTS];
    int          last_just [VTS];
    int          ndf_count [VTS];
    int          inc_count [VTS];
    int          dec_count [VTS];
    int          ais_bytes = 0;
    int          payload_bytes = 0;
    int          report_bytes = 0;
    int          errors = 0;

    always #5 clk = ~clk;

    vt_pointer_gen dut (.*);

    // State report source
    // Each index gets a byte of its own, so that a byte sent under the wrong index
    // or in the wrong slot shows.
    assign report_byte = 8'hA0 + 8'(report_index);

    always_comb begin
        for (int v = 0; v < VTS; v++) begin
            wr_ptr[v*9 +: 9] = 9'(write_addr[v]);
            wr_phase[v*7 +: 7] = 7'(write_phase[v]);
        end
    end

    // Write every region at the receive rate
    // A VT outside NORM writes nothing, and what its region holds goes stale. An
    // armed VT gives the realignment with its next V5, as the interpreter does.
    always @(posedge clk) begin
        realign_valid <= 1'b0;
        for (int v = 0; v < VTS; v++) begin
            if (vt_ok_before[v] && !vt_ok[v]) begin
                for (int a = 0; a < 288; a++) begin
                    stale[v][a] = 1'b1;
                end
            end
        end
        vt_ok_before <= vt_ok;
        write_credit += 104 * (1000 + rate_per_mille);
        if (write_credit >= longint'(SUPERFRAME_CYCLES) * 1000) begin
            write_credit -= longint'(SUPERFRAME_CYCLES) * 1000;
            for (int v = 0; v < VTS; v++) begin
                if (vt_ok[v] && !writer_stopped[v]) begin
                    if (v == REALIGN_VT && realign_request) begin
                        realign_request = 1'b0;
                        write_phase[v] = 0;
                        realign_valid <= 1'b1;
                        realign_vt <= 5'(v);
                        realign_addr <= 9'(write_addr[v]);
                    end
                    if (armed[v] && write_phase[v] == 0) begin
                        armed[v] = 1'b0;
                        realign_valid <= 1'b1;
                        realign_vt <= 5'(v);
                        realign_addr <= 9'(write_addr[v]);
                    end
                    if (v == ENTRY_VT) begin
                        entry_written++;
                    end
                    memory[v][write_addr[v]] = 8'(write_phase[v]);
                    stale[v][write_addr[v]] = 1'b0;
                    write_addr[v] = (write_addr[v] + 1) % 288;
                    write_phase[v] = (write_phase[v] + 1) % 104;
                end
            end
        end
    end

    // Grant reads after a short random wait, data three cycles later
    assign rd_gnt = rd_req && (grant_wait == 0);

    always @(posedge clk) begin
        if (rst_n && rd_gnt && stale[rd_vt][rd_addr]) begin
            stale_reads++;
            if (stale_reads <= 5) begin
                $display("ERROR: VT %0d reads stale byte %0d", rd_vt, rd_addr);
            end
        end
        if (rd_gnt) begin
            grant_wait <= $urandom_range(3);
        end else if (rd_req && grant_wait != 0) begin
            grant_wait <= grant_wait - 1;
        end
        valid_pipe <= {valid_pipe[1:0], rd_gnt};
        data_pipe[0] <= memory[rd_vt][rd_addr];
        data_pipe[1] <= data_pipe[0];
        data_pipe[2] <= data_pipe[1];
    end

    assign rd_valid = valid_pipe[2];
    assign rd_data = data_pipe[2];

    // Drain the transmit FIFO at the bus rate
    assign tx_full = (fifo_count == FIFO_DEPTH) || tx_side_reset;

    always @(posedge clk) begin
        int count;
        count = fifo_count;
        if (tx_side_reset) begin
            count = 0;
        end else begin
            if (tx_push && !tx_full) begin
                count++;
            end
            if (drain_count == TX_PERIOD - 1 && fifo_count != 0) begin
                count--;
            end
        end
        drain_count <= (drain_count == TX_PERIOD - 1) ? 0 : drain_count + 1;
        fifo_count <= count;
    end

    // Check one payload byte against the V5 count
    task automatic check_payload(input int v, input logic [7:0] data);
        payload_bytes++;
        if (data == 8'hFF) begin
            $display("ERROR: VT %0d superframe %0d: AIS byte in NORM", v, superframe);
            errors++;
        end
        if (synced[v] && int'(data) != expect_phase[v]) begin
            synced[v] = 1'b0;
            expect_ndf[v] = 1'b1;
        end
        expect_phase[v] = (int'(data) + 1) % 104;
    endtask

    // Read the pointer word of one VT
    task automatic check_word(input int v, input logic [15:0] word);
        logic [9:0] offset;
        offset = word[9:0];
        just[v] = NONE;
        if (word == 16'hFFFF || (ais_only[v] && word[15:8] == 8'hFF)) begin
            return;
        end
        if (ais_only[v]) begin
            ais_only[v] = 1'b0;
            word_needs_ndf[v] = 1'b1;
        end
        if (word[11:10] != 2'b11) begin
            $display("ERROR: VT %0d size bits %b", v, word[11:10]);
            errors++;
        end
        if (word[15:12] == 4'b1001) begin
            ndf_count[v]++;
            expect_ndf[v] = 1'b0;
            if (offset > 103) begin
                $display("ERROR: VT %0d new pointer %0d out of range", v, offset);
                errors++;
            end
            pointer[v] = int'(offset);
            synced[v] = 1'b1;
            expect_phase[v] = (104 - pointer[v]) % 104;
            last_just[v] = superframe;
            return;
        end
        if (word[15:12] != 4'b0110) begin
            $display("ERROR: VT %0d NDF bits %b", v, word[15:12]);
            errors++;
        end
        if (word_needs_ndf[v] && !loose[v]) begin
            $display("ERROR: VT %0d superframe %0d: no new data flag after a new alignment", v, superframe);
            errors++;
        end
        if (offset == 10'(pointer[v])) begin
            if (synced[v] && expect_phase[v] != (104 - pointer[v]) % 104) begin
                $display("ERROR: VT %0d superframe %0d: V5 not at pointer %0d", v, superframe, pointer[v]);
                errors++;
                synced[v] = 1'b0;
            end
        end else if ((offset ^ I_BITS) == 10'(pointer[v]) || (offset ^ D_BITS) == 10'(pointer[v])) begin
            just[v] = ((offset ^ I_BITS) == 10'(pointer[v])) ? INC : DEC;
            if (superframe - last_just[v] < 4) begin
                $display("ERROR: VT %0d justified %0d superframes after the last", v, superframe - last_just[v]);
                errors++;
            end
            last_just[v] = superframe;
            if (just[v] == INC) begin
                inc_count[v]++;
                pointer[v] = (pointer[v] + 1) % 104;
            end else begin
                dec_count[v]++;
                pointer[v] = (pointer[v] + 103) % 104;
            end
        end else begin
            $display("ERROR: VT %0d superframe %0d: pointer %0d after %0d without a new data flag",
                     v, superframe, offset, pointer[v]);
            errors++;
        end
    endtask

    // Follow the pushed frame and check every byte
    always @(posedge clk) begin
        if (tx_side_reset) begin
            row = 0;
            column = 0;
            frame = 0;
            bip_running = '0;
            bip_last = '0;
        end else if (tx_push && !tx_full) begin
            logic       mark;
            logic       spe;
            logic [7:0] data;
            logic [7:0] expected;
            bit         fixed;
            int         spe_column;
            mark = tx_word[9];
            spe = tx_word[8];
            data = tx_word[7:0];
            spe_column = column - 3;
            fixed = 1'b1;
            expected = 8'h00;
            if (spe != (column >= 3)) begin
                $display("ERROR: spe flag %0b at row %0d column %0d", spe, row, column);
                errors++;
            end
            if (mark != ((row == 0 && (column == 2 || spe_column == 0)) || (row == 0 && spe_column == 1 && frame == 0))) begin
                $display("ERROR: mark %0b at row %0d column %0d frame %0d", mark, row, column, frame);
                errors++;
            end
            if (column < 3) begin
                if (row == 0 && column == 2) expected = 8'h01;
                if (row == 1 && column == 1) expected = packets_bad;
                if (row == 1 && column == 2) expected = packets_good;
                if (row == 5 || row == 6 || (row == 7 && column == 0)) begin
                    expected = 8'(8'hA0 + (row - 5) * 3 + column);
                    report_bytes++;
                end
            end else if (spe_column == 0) begin
                if (row == 1) expected = bip_last;
                if (row == 2) expected = 8'h02;
                if (row == 5) expected = 8'(8'hFC + frame);
            end else if (spe_column != 29 && spe_column != 58) begin
                int group;
                int v;
                fixed = 1'b0;
                group = (spe_column < 29) ? 0 : (spe_column < 58) ? 1 : 2;
                v = spe_column - 1 - group * 29;
                if (v == ENTRY_VT && vt_ok[v] && ais_only[v] && data == 8'hFF) begin
                    entry_ais_bytes++;
                end
                if (vt_ok[v] == 1'b0 && ais_only[v]) begin
                    ais_bytes++;
                    if (data != 8'hFF) begin
                        $display("ERROR: VT %0d sends %h while in AIS", v, data);
                        errors++;
                    end
                end else if (row == 0 && group == 0) begin
                    case (frame)
                        0: begin
                            v1_byte[v] = data;
                            word_needs_ndf[v] = expect_ndf[v];
                            expect_ndf[v] = 1'b0;
                        end
                        1: check_word(v, {v1_byte[v], data});
                        2: begin
                            if (just[v] == DEC) begin
                                check_payload(v, data);
                            end else if (data != 8'h00 && data != 8'hFF) begin
                                $display("ERROR: VT %0d V3 %h", v, data);
                                errors++;
                            end
                        end
                        default: ;
                    endcase
                end else if (frame == 2 && row == 0 && group == 1 && just[v] == INC) begin
                    if (data != 8'h00) begin
                        $display("ERROR: VT %0d stuff byte %h", v, data);
                        errors++;
                    end
                end else if (data != 8'hFF || !ais_only[v]) begin
                    check_payload(v, data);
                end
            end
            if (fixed && data != expected) begin
                $display("ERROR: row %0d column %0d frame %0d: %h, expected %h", row, column, frame, data, expected);
                errors++;
            end
            if (spe) begin
                bip_running ^= data;
            end
            column++;
            if (column == 90) begin
                column = 0;
                row++;
                if (row == 9) begin
                    row = 0;
                    bip_last = bip_running;
                    bip_running = '0;
                    frame = (frame + 1) % 4;
                    if (frame == 0) begin
                        superframe++;
                    end
                end
            end
        end
    end

    // Run whole superframes
    task automatic run_superframes(input int count);
        int target;
        target = superframe + count;
        while (superframe < target) begin
            @(negedge clk);
        end
    endtask

    function automatic int total(input int counts [VTS]);
        total = 0;
        for (int v = 0; v < VTS; v++) begin
            total += counts[v];
        end
    endfunction

    initial begin
        int ndf_before [VTS];
        for (int v = 0; v < VTS; v++) begin
            write_addr[v] = 0;
            write_phase[v] = 0;
            writer_stopped[v] = 1'b0;
            synced[v] = 1'b0;
            expect_ndf[v] = 1'b0;
            word_needs_ndf[v] = 1'b0;
            ais_only[v] = 1'b1;
            loose[v] = 1'b0;
            armed[v] = 1'b0;
            pointer[v] = 0;
            expect_phase[v] = 0;
            just[v] = NONE;
            last_just[v] = -10;
            ndf_count[v] = 0;
            inc_count[v] = 0;
            dec_count[v] = 0;
            for (int a = 0; a < 288; a++) begin
                memory[v][a] = 8'hEE;
                stale[v][a] = 1'b1;
            end
        end

        $display("vt_pointer_gen_tb: reset, every VT in AIS");
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        run_superframes(3);
        if (ais_bytes < 3 * 4 * 27 * VTS - 2 * 27 * VTS) begin
            $display("ERROR: only %0d AIS bytes", ais_bytes);
            errors++;
        end

        $display("vt_pointer_gen_tb: VTs up, receive rate 1%% fast");
        vt_ok = '1;
        rate_per_mille = 10;
        run_superframes(14);
        for (int v = 0; v < VTS; v++) begin
            if (ndf_count[v] != 1 || dec_count[v] < 2 || inc_count[v] != 0) begin
                $display("ERROR: VT %0d: %0d new pointers, %0d increments, %0d decrements",
                         v, ndf_count[v], inc_count[v], dec_count[v]);
                errors++;
            end
        end
        $display("vt_pointer_gen_tb: %0d decrements", total(dec_count));

        $display("vt_pointer_gen_tb: receive rate 1%% slow");
        rate_per_mille = -10;
        run_superframes(20);
        for (int v = 0; v < VTS; v++) begin
            if (ndf_count[v] != 1 || inc_count[v] < 2) begin
                $display("ERROR: VT %0d: %0d new pointers, %0d increments", v, ndf_count[v], inc_count[v]);
                errors++;
            end
        end
        $display("vt_pointer_gen_tb: %0d increments", total(inc_count));

        $display("vt_pointer_gen_tb: realignment of VT %0d", REALIGN_VT);
        rate_per_mille = 0;
        realign_request = 1'b1;
        run_superframes(4);
        if (ndf_count[REALIGN_VT] != 2) begin
            $display("ERROR: VT %0d sent %0d new pointers around its realignment", REALIGN_VT, ndf_count[REALIGN_VT]);
            errors++;
        end

        $display("vt_pointer_gen_tb: writer of VT %0d stopped", STOPPED_VT);
        writer_stopped[STOPPED_VT] = 1'b1;
        run_superframes(3);
        writer_stopped[STOPPED_VT] = 1'b0;
        run_superframes(3);
        if (ndf_count[STOPPED_VT] < 2) begin
            $display("ERROR: VT %0d sent no new pointer after its fill ran out", STOPPED_VT);
            errors++;
        end

        $display("vt_pointer_gen_tb: receive frame lost and back");
        for (int v = 0; v < VTS; v++) begin
            ndf_before[v] = ndf_count[v];
        end
        rx_live = 1'b0;
        repeat (SUPERFRAME_CYCLES / 2) @(negedge clk);
        rx_live = 1'b1;
        run_superframes(3);
        for (int v = 0; v < VTS; v++) begin
            if (ndf_count[v] == ndf_before[v]) begin
                $display("ERROR: VT %0d sent no new pointer after the receive frame returned", v);
                errors++;
            end
        end

        $display("vt_pointer_gen_tb: transmit side reset");
        for (int v = 0; v < VTS; v++) begin
            ndf_before[v] = ndf_count[v];
        end
        tx_side_reset = 1'b1;
        repeat (3000) @(negedge clk);
        tx_side_reset = 1'b0;
        run_superframes(2);
        for (int v = 0; v < VTS; v++) begin
            if (ndf_count[v] != ndf_before[v] + 1) begin
                $display("ERROR: VT %0d sent %0d new pointers after the transmit reset", v, ndf_count[v] - ndf_before[v]);
                errors++;
            end
        end

        $display("vt_pointer_gen_tb: transmit FIFO full for a frame");
        for (int v = 0; v < VTS; v++) begin
            ndf_before[v] = ndf_count[v];
        end
        force tx_full = 1'b1;
        repeat (13000) @(negedge clk);
        release tx_full;
        run_superframes(2);
        for (int v = 0; v < VTS; v++) begin
            if (ndf_count[v] != ndf_before[v] + 1) begin
                $display("ERROR: VT %0d sent %0d new pointers after the stalled FIFO", v, ndf_count[v] - ndf_before[v]);
                errors++;
            end
        end

        $display("vt_pointer_gen_tb: VT %0d out of NORM and back with a new pointer", ENTRY_VT);
        ndf_before[ENTRY_VT] = ndf_count[ENTRY_VT];
        vt_ok[ENTRY_VT] = 1'b0;
        ais_only[ENTRY_VT] = 1'b1;
        synced[ENTRY_VT] = 1'b0;
        expect_ndf[ENTRY_VT] = 1'b0;
        word_needs_ndf[ENTRY_VT] = 1'b0;
        run_superframes(2);

        // Enter NORM, and take a second new pointer before the fill is centred
        // Bytes after the second jump count on the first V5 until the second V5 is
        // read, so the bench does not ask for a new data flag at once there.
        loose[ENTRY_VT] = 1'b1;
        entry_written = 0;
        entry_ais_bytes = 0;
        write_phase[ENTRY_VT] = 104 - ENTRY_POINTER;
        armed[ENTRY_VT] = 1'b1;
        vt_ok[ENTRY_VT] = 1'b1;
        while (entry_written < SECOND_POINTER_BYTE) begin
            @(negedge clk);
        end
        write_phase[ENTRY_VT] = 104 - SECOND_POINTER;
        armed[ENTRY_VT] = 1'b1;
        run_superframes(4);
        $display("vt_pointer_gen_tb: VT %0d sent %0d AIS bytes in NORM and %0d new pointers",
                 ENTRY_VT, entry_ais_bytes, ndf_count[ENTRY_VT] - ndf_before[ENTRY_VT]);

        // Check the wait, the realignment inside the fill and the settled payload
        // A VT slot comes a little more often than a written byte, so the wait for a
        // centre fill spans at least as many slots as the centre has bytes.
        if (entry_ais_bytes < CENTRE_FILL) begin
            $display("ERROR: VT %0d sent only %0d AIS bytes before its fill was centred", ENTRY_VT, entry_ais_bytes);
            errors++;
        end
        if (ndf_count[ENTRY_VT] < ndf_before[ENTRY_VT] + 2) begin
            $display("ERROR: VT %0d sent %0d new pointers, so the first V5 inside its fill was lost",
                     ENTRY_VT, ndf_count[ENTRY_VT] - ndf_before[ENTRY_VT]);
            errors++;
        end
        if (!synced[ENTRY_VT]) begin
            $display("ERROR: VT %0d payload does not follow its pointer", ENTRY_VT);
            errors++;
        end

        // Check the VT once settled
        loose[ENTRY_VT] = 1'b0;
        run_superframes(2);
        if (!synced[ENTRY_VT]) begin
            $display("ERROR: VT %0d payload does not follow its pointer once settled", ENTRY_VT);
            errors++;
        end

        $display("vt_pointer_gen_tb: %0d payload bytes checked, %0d stale reads", payload_bytes, stale_reads);
        $display("vt_pointer_gen_tb: %0d report bytes checked", report_bytes);
        if (report_bytes == 0) begin
            $display("ERROR: no report byte sent");
            errors++;
        end
        errors += stale_reads;
        if (errors == 0) begin
            $display("PASS vt_pointer_gen_tb");
        end else begin
            $display("FAIL vt_pointer_gen_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
