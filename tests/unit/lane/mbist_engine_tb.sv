// March engine bench

module mbist_engine_tb #(
    parameter int ADDR_BITS = 8
);

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 start = 1'b0;
    logic                 bist_en = 1'b0;
    logic                 done;
    logic                 fail;
    logic                 a_bist_men;
    logic                 a_bist_wen;
    logic                 a_bist_ren;
    logic [ADDR_BITS-1:0] a_bist_addr;
    logic [31:0]          a_bist_din;
    logic [31:0]          a_bist_bm;
    logic                 b_bist_men;
    logic                 b_bist_wen;
    logic                 b_bist_ren;
    logic [ADDR_BITS-1:0] b_bist_addr;
    logic [31:0]          b_bist_din;
    logic [31:0]          b_bist_bm;
    logic [31:0]          b_dout;
    logic [31:0]          a_dout;
    logic [31:0]          seen_dout;
    logic [ADDR_BITS-1:0] fault_addr = '0;
    logic                 fault_on = 1'b0;
    logic [ADDR_BITS-1:0] read_addr = '0;
    int                   cycles;
    int                   errors = 0;

    always #5 clk = ~clk;

    mbist_engine #(.ADDR_BITS(ADDR_BITS)) dut (
        .clk, .rst_n, .start, .done, .fail,
        .a_bist_men, .a_bist_wen, .a_bist_ren, .a_bist_addr, .a_bist_din, .a_bist_bm,
        .b_bist_men, .b_bist_wen, .b_bist_ren, .b_bist_addr, .b_bist_din, .b_bist_bm,
        .b_bist_dout(seen_dout)
    );

    // Pick the macro of this size
    if (ADDR_BITS == 10) begin : g_bank
        sram_2p_1024x32 u_ram (
            .rst_n,
            .a_clk(clk), .a_men(1'b0), .a_wen(1'b0), .a_ren(1'b0), .a_addr('0), .a_din('0), .a_bm('0), .a_dout,
            .b_clk(clk), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr('0), .b_din('0), .b_bm('0), .b_dout,
            .bist_en,
            .a_bist_men, .a_bist_wen, .a_bist_ren, .a_bist_addr, .a_bist_din, .a_bist_bm,
            .b_bist_men, .b_bist_wen, .b_bist_ren, .b_bist_addr, .b_bist_din, .b_bist_bm
        );
    end else begin : g_context
        sram_2p_256x32 u_ram (
            .rst_n,
            .a_clk(clk), .a_men(1'b0), .a_wen(1'b0), .a_ren(1'b0), .a_addr('0), .a_din('0), .a_bm('0), .a_dout,
            .b_clk(clk), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr('0), .b_din('0), .b_bm('0), .b_dout,
            .bist_en,
            .a_bist_men, .a_bist_wen, .a_bist_ren, .a_bist_addr, .a_bist_din, .a_bist_bm,
            .b_bist_men, .b_bist_wen, .b_bist_ren, .b_bist_addr, .b_bist_din, .b_bist_bm
        );
    end

    // Flip one read bit at the faulty address
    always @(posedge clk) begin
        if (b_bist_men) begin
            read_addr <= b_bist_addr;
        end
    end

    assign seen_dout = b_dout ^ {31'd0, fault_on && (read_addr == fault_addr)};

    task automatic run_march(input string name, input logic expect_fail);
        start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        cycles = 1;
        while (!done && cycles < 20000) begin
            @(posedge clk);
            #1 cycles++;
        end
        if (!done) begin
            $display("FAIL %s: no done after %0d cycles", name, cycles);
            errors++;
        end else if (fail != expect_fail) begin
            $display("FAIL %s: fail = %0b after %0d cycles", name, fail, cycles);
            errors++;
        end else begin
            $display("pass %s: done after %0d cycles, fail = %0b", name, cycles, fail);
        end
        if (cycles > 10 * (1 << ADDR_BITS) + 10) begin
            $display("FAIL %s: %0d cycles is more than 10N", name, cycles);
            errors++;
        end
    endtask

    initial begin
        $display("mbist_engine_tb: ADDR_BITS = %0d", ADDR_BITS);
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1 bist_en = 1'b1;
        repeat (2) @(posedge clk);

        run_march("clean macro", 1'b0);

        fault_addr = ADDR_BITS'(37);
        fault_on = 1'b1;
        run_march("stuck bit at 37", 1'b1);
        fault_on = 1'b0;

        run_march("restart after fault", 1'b0);

        repeat (2) @(posedge clk);
        #1 bist_en = 1'b0;
        repeat (3) @(posedge clk);
        if (errors == 0) begin
            $display("PASS mbist_engine_tb");
        end else begin
            $error("mbist_engine_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
