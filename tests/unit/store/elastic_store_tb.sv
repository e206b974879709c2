// Elastic store bench

module elastic_store_tb;

    localparam int LANES = 4;
    localparam int REQUESTERS = LANES + 1;
    localparam int VTS = 28;
    localparam int MAX_WAIT = 5;

    logic                    clk = 1'b0;
    logic                    rst_n = 1'b0;
    logic                    test_enable = 1'b0;
    logic                    bist_stall = 1'b0;
    logic                    wr_valid = 1'b0;
    logic [4:0]              wr_vt = '0;
    logic [8:0]              wr_addr = '0;
    logic [7:0]              wr_byte = '0;
    logic [LANES:0]          rd_req = '0;
    logic [REQUESTERS*5-1:0] rd_vt = '0;
    logic [REQUESTERS*9-1:0] rd_addr = '0;
    logic [LANES:0]          rd_gnt;
    logic [LANES:0]          rd_valid;
    logic [REQUESTERS*8-1:0] rd_data;
    logic                    bist_mode = 1'b0;
    logic                    bist_start = 1'b0;
    logic [1:0]              bist_done;
    logic [1:0]              bist_fail;

    // Bench traffic controls, set between edges
    int         reads_left [REQUESTERS];
    int         read_bank [REQUESTERS];
    bit         direct_read [REQUESTERS];
    int         direct_vt [REQUESTERS];
    int         direct_addr [REQUESTERS];
    int         writes_left = 0;
    bit         direct_write = 1'b0;
    int         direct_write_vt;
    int         direct_write_addr;
    logic [7:0] direct_write_byte;

    logic [7:0] shadow [VTS][288];
    logic [7:0] expect_data [REQUESTERS][4];
    int         expect_cycle [REQUESTERS][4];
    int         expect_head [REQUESTERS];
    int         expect_tail [REQUESTERS];
    bit         back_to_back = 1'b0;
    int         waiting_since [REQUESTERS];
    bit         busy [REQUESTERS];
    int         gap [REQUESTERS];
    int         next_addr [VTS];
    int         write_vt = 0;
    int         cycle = 0;
    int         errors = 0;
    int         reads = 0;
    int         collisions = 0;
    int         worst_wait = 0;
    int         wait_histogram [8];
    logic [LANES:0] previous_req = '0;
    logic [LANES:0] previous_gnt = '0;
    logic [LANES:0] collided = '0;

    always #5 clk = ~clk;

    elastic_store #(.LANES(LANES)) dut (.*);

    // Drive each requester like a flop-based reader
    // It holds its request until granted and waits for its data before the next one.
    for (genvar r = 0; r < REQUESTERS; r++) begin : gen_reader
        always @(posedge clk) begin
            if (rd_req[r]) begin
                if (rd_gnt[r]) begin
                    rd_req[r] <= 1'b0;
                    busy[r] = !back_to_back;
                end
            end else if (busy[r]) begin
                if (rd_valid[r]) begin
                    busy[r] = 1'b0;
                    gap[r] = $urandom_range(2);
                end
            end else if (direct_read[r]) begin
                direct_read[r] = 1'b0;
                rd_req[r] <= 1'b1;
                rd_vt[r*5 +: 5] <= 5'(direct_vt[r]);
                rd_addr[r*9 +: 9] <= 9'(direct_addr[r]);
            end else if (gap[r] != 0 && !back_to_back) begin
                gap[r]--;
            end else if (reads_left[r] > 0) begin
                reads_left[r]--;
                rd_req[r] <= 1'b1;
                rd_vt[r*5 +: 5] <= 5'((read_bank[r] < 0 ? $urandom_range(1) : read_bank[r]) * 14 + $urandom_range(13));
                rd_addr[r*9 +: 9] <= 9'($urandom_range(287));
            end
        end
    end

    // Write the regions in the order of the interpreter
    always @(posedge clk) begin
        wr_valid <= 1'b0;
        if (direct_write) begin
            direct_write = 1'b0;
            wr_valid <= 1'b1;
            wr_vt <= 5'(direct_write_vt);
            wr_addr <= 9'(direct_write_addr);
            wr_byte <= direct_write_byte;
        end else if (writes_left > 0 && $urandom_range(1) == 1) begin
            writes_left--;
            wr_valid <= 1'b1;
            wr_vt <= 5'(write_vt);
            wr_addr <= 9'(next_addr[write_vt]);
            wr_byte <= 8'($urandom);
            next_addr[write_vt] = (next_addr[write_vt] + 1) % 288;
            write_vt = (write_vt + 1) % VTS;
        end
    end

    // Check grants, data and writes in mid-cycle
    always @(negedge clk) begin
        cycle++;
        for (int r = 0; r < REQUESTERS; r++) begin
            if (rd_req[r] && (!previous_req[r] || previous_gnt[r])) begin
                waiting_since[r] = cycle;
            end
            if (rd_gnt[r] && collided[r]) begin
                $display("ERROR: requester %0d granted the word written in its decision cycle", r);
                errors++;
            end
            if (rd_gnt[r] && !rd_req[r]) begin
                $display("ERROR: grant to requester %0d without a request", r);
                errors++;
            end
            if (rd_gnt[r]) begin
                int waited;
                waited = cycle - waiting_since[r] - 1;
                if (waited > worst_wait) begin
                    worst_wait = waited;
                end
                wait_histogram[waited > 7 ? 7 : waited]++;
                expect_data[r][expect_tail[r]] = shadow[rd_vt[r*5 +: 5]][rd_addr[r*9 +: 9]];
                expect_cycle[r][expect_tail[r]] = cycle + 3;
                expect_tail[r] = (expect_tail[r] + 1) % 4;
            end
            if (rd_valid[r]) begin
                reads++;
                if (expect_head[r] == expect_tail[r] || expect_cycle[r][expect_head[r]] != cycle) begin
                    $display("ERROR: requester %0d data at cycle %0d, not 3 cycles after its grant", r, cycle);
                    errors++;
                end else if (rd_data[r*8 +: 8] != expect_data[r][expect_head[r]]) begin
                    $display("ERROR: requester %0d read %h, expected %h", r, rd_data[r*8 +: 8],
                             expect_data[r][expect_head[r]]);
                    errors++;
                end
                if (expect_head[r] != expect_tail[r]) begin
                    expect_head[r] = (expect_head[r] + 1) % 4;
                end
            end else if (expect_head[r] != expect_tail[r] && expect_cycle[r][expect_head[r]] <= cycle) begin
                $display("ERROR: requester %0d data missing at cycle %0d", r, cycle);
                errors++;
                expect_head[r] = (expect_head[r] + 1) % 4;
            end
        end
        collided = '0;
        if (wr_valid && !bist_stall) begin
            for (int r = 0; r < REQUESTERS; r++) begin
                if (rd_req[r] && !rd_gnt[r] && rd_vt[r*5 +: 5] == wr_vt && rd_addr[r*9+2 +: 7] == wr_addr[8:2]) begin
                    collisions++;
                    collided[r] = 1'b1;
                end
            end
            shadow[wr_vt][wr_addr] = wr_byte;
        end
        previous_req = rd_req;
        previous_gnt = rd_gnt;
    end

    // Wait until all traffic has drained
    task automatic drain();
        bit idle;
        do begin
            @(negedge clk);
            idle = (writes_left == 0) && (rd_req == '0);
            for (int r = 0; r < REQUESTERS; r++) begin
                idle = idle && (reads_left[r] == 0) && !busy[r] && !direct_read[r];
            end
        end while (!idle);
        repeat (4) @(negedge clk);
    endtask

    initial begin
        for (int r = 0; r < REQUESTERS; r++) begin
            reads_left[r] = 0;
            read_bank[r] = 0;
            direct_read[r] = 1'b0;
            expect_head[r] = 0;
            expect_tail[r] = 0;
            busy[r] = 1'b0;
            gap[r] = 0;
        end
        for (int v = 0; v < VTS; v++) begin
            next_addr[v] = 0;
        end

        $display("elastic_store_tb: reset");
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(negedge clk);

        $display("elastic_store_tb: filling every region");
        writes_left = VTS * 288;
        drain();

        $display("elastic_store_tb: reads of the word being written");
        direct_write = 1'b1;
        direct_write_vt = 3;
        direct_write_addr = 40;
        direct_write_byte = 8'h5A;
        direct_vt[0] = 3;
        direct_addr[0] = 40;
        direct_vt[1] = 3;
        direct_addr[1] = 41;
        direct_vt[2] = 17;
        direct_addr[2] = 41;
        for (int r = 0; r < 3; r++) begin
            direct_read[r] = 1'b1;
        end
        @(negedge clk);
        drain();
        if (collisions != 2) begin
            $display("ERROR: %0d collisions seen, expected 2", collisions);
            errors++;
        end

        $display("elastic_store_tb: five readers on one bank with writes");
        writes_left = 6000;
        for (int r = 0; r < REQUESTERS; r++) begin
            read_bank[r] = 0;
            reads_left[r] = 800;
        end
        drain();

        $display("elastic_store_tb: readers over both banks");
        writes_left = 6000;
        for (int r = 0; r < REQUESTERS; r++) begin
            read_bank[r] = -1;
            reads_left[r] = 800;
        end
        drain();

        $display("elastic_store_tb: five readers asking back to back");
        back_to_back = 1'b1;
        writes_left = 6000;
        for (int r = 0; r < REQUESTERS; r++) begin
            read_bank[r] = 1;
            reads_left[r] = 800;
        end
        drain();
        back_to_back = 1'b0;

        $display("elastic_store_tb: %0d reads, %0d collisions, most refusals %0d", reads, collisions, worst_wait);
        $display("elastic_store_tb: refusals of 0 to 7 or more cycles: %p", wait_histogram);
        if (worst_wait > MAX_WAIT) begin
            $display("ERROR: a reader was refused %0d cycles", worst_wait);
            errors++;
        end

        $display("elastic_store_tb: stall");
        bist_stall = 1'b1;
        direct_vt[0] = 2;
        direct_addr[0] = 7;
        direct_read[0] = 1'b1;
        direct_write = 1'b1;
        direct_write_vt = 2;
        direct_write_addr = 8;
        direct_write_byte = ~shadow[2][8];
        repeat (8) begin
            @(negedge clk);
            if (rd_gnt != '0) begin
                $display("ERROR: grant during the stall");
                errors++;
            end
            if (dut.gen_bank[0].u_bank.a_men || dut.gen_bank[0].u_bank.b_men) begin
                $display("ERROR: bank 0 enabled during the stall");
                errors++;
            end
        end

        $display("elastic_store_tb: memory BIST");
        bist_mode = 1'b1;
        repeat (3) @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        for (int n = 0; n < 20000 && bist_done != 2'b11; n++) begin
            @(negedge clk);
        end
        if (bist_done != 2'b11 || bist_fail != 2'b00) begin
            $display("ERROR: BIST done %b fail %b", bist_done, bist_fail);
            errors++;
        end

        if (errors == 0) begin
            $display("PASS elastic_store_tb");
        end else begin
            $display("FAIL elastic_store_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
