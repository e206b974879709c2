// Memory BIST sequencer bench

`timescale 1ns/1ps

module mbist_ctrl_tb;

    localparam int LANES = 4;
    localparam int MACROS = 2 + 2 * LANES;

    logic              clk = 1'b0;
    logic              rst_n;
    logic              bist_en = 1'b0;
    logic              bist_stall;
    logic              bist_mode;
    logic              bist_start;
    logic [MACROS-1:0] bist_done = '1;
    logic [MACROS-1:0] bist_fail = '0;
    logic [9:0]        bist_status;
    int                run_cycles [MACROS];
    int                fail_cycle [MACROS];
    int                cycle = 0;
    int                stall_cycle;
    int                mode_on_cycle;
    int                start_cycle;
    int                request_off_cycle;
    int                mode_off_cycle;
    int                errors = 0;

    mbist_ctrl #(
        .LANES (LANES)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .bist_en     (bist_en),
        .bist_stall  (bist_stall),
        .bist_mode   (bist_mode),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_status (bist_status)
    );

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Model the engines
    // Done and fail clear one cycle after start, as the engines do, and hold
    // their old values in the start cycle.
    for (genvar m = 0; m < MACROS; m++) begin : gen_engine
        int count = -1;
        always @(posedge clk) begin
            if (bist_start) begin
                count <= 0;
                bist_done[m] <= 1'b0;
                bist_fail[m] <= 1'b0;
                if (!bist_mode) begin
                    $error("start while BIST mode is off");
                    errors++;
                end
            end else if (count >= 0) begin
                count <= count + 1;
                if (count == fail_cycle[m]) begin
                    bist_fail[m] <= 1'b1;
                end
                if (count == run_cycles[m]) begin
                    bist_done[m] <= 1'b1;
                    count <= -1;
                end
            end
        end
    end

    // Record when the outputs move
    logic last_stall = 1'b0;
    logic last_mode = 1'b0;

    always @(negedge clk) begin
        if (bist_stall && !last_stall) begin
            stall_cycle = cycle;
        end
        if (bist_mode && !last_mode) begin
            mode_on_cycle = cycle;
        end
        if (!bist_mode && last_mode) begin
            mode_off_cycle = cycle;
        end
        if (bist_start) begin
            start_cycle = cycle;
        end
        last_stall = bist_stall;
        last_mode = bist_mode;
    end

    task automatic expect_value(input string what, input int actual, input int expected);
        if (actual !== expected) begin
            $error("%s is %0d, expected %0d", what, actual, expected);
            errors++;
        end
    endtask

    task automatic expect_at_least(input string what, input int actual, input int minimum);
        if (actual < minimum) begin
            $error("%s is %0d, at least %0d expected", what, actual, minimum);
            errors++;
        end
    endtask

    // Run one BIST from request to release
    task automatic run_bist(input int first_fail);
        int started;
        #3.3ns;
        bist_en = 1'b1;
        started = cycle;
        wait (bist_stall && bist_mode && bist_status[9]);
        @(posedge clk);
        expect_value("done during the run", bist_status[0], 0);
        wait (bist_status[0] === 1'b1);
        #1ns;
        $display("  done %0d cycles after the request, status %b", cycle - started, bist_status);
        expect_value("busy after done", bist_status[9], 0);
        expect_value("fail", bist_status[1], first_fail >= 0);
        expect_value("first failing macro", bist_status[5:2], first_fail >= 0 ? first_fail : 0);
        expect_value("status bits 8 to 6", bist_status[8:6], 0);
        expect_at_least("idle cycles from stall to BIST mode", mode_on_cycle - stall_cycle, 3);
        expect_at_least("idle cycles from BIST mode to start", start_cycle - mode_on_cycle, 2);
        repeat (20) @(posedge clk);
        expect_value("done held", bist_status[0], 1);
        expect_value("BIST mode held", bist_mode, 1);
        #2.1ns;
        bist_en = 1'b0;
        request_off_cycle = cycle;
        wait (!bist_mode);
        @(posedge clk);
        expect_at_least("cycles from request off to BIST mode off", mode_off_cycle - request_off_cycle, 4);
        repeat (10) @(posedge clk);
        expect_value("stall after BIST", bist_stall, 1);
    endtask

    initial begin
        $display("mbist_ctrl_tb: start");
        rst_n = 1'b0;
        foreach (run_cycles[m]) begin
            run_cycles[m] = (m < 2) ? 300 : 80 + 7 * m;
            fail_cycle[m] = -2;
        end
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        expect_value("stall out of reset", bist_stall, 0);
        expect_value("BIST mode out of reset", bist_mode, 0);
        expect_value("status out of reset", bist_status, 0);

        $display("BIST with no failure");
        run_bist(-1);

        $display("BIST with failures in macros 5 and then 3");
        fail_cycle[5] = 20;
        fail_cycle[3] = 40;
        run_bist(5);

        $display("BIST with failures in macros 7 and 4 in one cycle and a store bank later");
        fail_cycle[5] = -2;
        fail_cycle[3] = -2;
        fail_cycle[7] = 30;
        fail_cycle[4] = 30;
        fail_cycle[1] = 200;
        run_bist(4);

        $display("a request cut short still runs to done");
        foreach (fail_cycle[m]) begin
            fail_cycle[m] = -2;
        end
        #3.3ns;
        bist_en = 1'b1;
        wait (bist_mode);
        #1.7ns;
        bist_en = 1'b0;
        wait (!bist_mode);
        expect_value("engines not done when BIST mode fell", &bist_done, 1);

        $display("reset releases the stall");
        rst_n = 1'b0;
        #20ns;
        rst_n = 1'b1;
        #1ns;
        expect_value("stall after reset", bist_stall, 0);

        if (errors == 0) begin
            $display("PASS mbist_ctrl_tb");
        end else begin
            $display("FAIL mbist_ctrl_tb with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $error("watchdog expired");
        $finish;
    end

endmodule
