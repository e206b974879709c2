// Clock stagger bench under the tester waveform

`timescale 1ns/1ps

module clock_stagger_tb;

    logic       clk = 1'b0;
    logic       shift_mode = 1'b0;
    logic [3:0] clk_group;
    int         edges [4] = '{0, 0, 0, 0};
    realtime    rise_time [4];
    realtime    clk_rise_time;
    realtime    narrowest = 1000ns;
    int         clk_edges = 0;
    int         errors = 0;

    clock_stagger dut (
        .clk        (clk),
        .shift_mode (shift_mode),
        .clk_group  (clk_group)
    );

    // Count group edges and measure pulses
    always @(posedge clk) begin
        clk_edges++;
        clk_rise_time = $realtime;
    end

    for (genvar g = 0; g < 4; g++) begin : gen_watch
        realtime high_since = -1ns;
        always @(posedge clk_group[g]) begin
            edges[g]++;
            rise_time[g] = $realtime;
            high_since = $realtime;
        end
        always @(negedge clk_group[g]) begin
            if (high_since >= 0ns) begin
                if ($realtime - high_since < narrowest) begin
                    narrowest = $realtime - high_since;
                end
                if ($realtime - high_since < 2ns) begin
                    $error("group %0d pulse of %0.2f ns", g, $realtime - high_since);
                    errors++;
                end
            end
        end
    end

    task automatic check(input string what, input logic ok);
        if (!ok) begin
            $error("%s", what);
            errors++;
        end
    endtask

    // Give one tester period, scan_en moves 30 ns after the rising edge
    task automatic tester_period(input logic next_shift, output realtime offsets [4]);
        int counted [4];
        counted = edges;
        clk = 1'b1;
        #10ns;
        clk = 1'b0;
        #20ns;
        shift_mode = next_shift;
        #10ns;
        for (int g = 0; g < 4; g++) begin
            if (edges[g] != counted[g] + 1) begin
                $error("group %0d saw %0d edges in a tester period", g, edges[g] - counted[g]);
                errors++;
            end
            offsets[g] = rise_time[g] - clk_rise_time;
        end
    endtask

    // Run shift periods and check the stagger
    task automatic shift_periods(input int count, input logic last_shift);
        realtime offsets [4];
        for (int i = 0; i < count; i++) begin
            tester_period((i == count - 1) ? last_shift : 1'b1, offsets);
            for (int g = 1; g < 4; g++) begin
                if (offsets[g] - offsets[g-1] < 2.9ns) begin
                    $error("shift step from group %0d to %0d is %0.2f ns", g - 1, g, offsets[g] - offsets[g-1]);
                    errors++;
                end
            end
        end
        $display("  shift edges at %0.2f %0.2f %0.2f %0.2f ns", offsets[0], offsets[1], offsets[2], offsets[3]);
    endtask

    task automatic capture_period(input logic next_shift);
        realtime offsets [4];
        tester_period(next_shift, offsets);
        for (int g = 0; g < 4; g++) begin
            if (offsets[g] > 0.5ns) begin
                $error("capture edge of group %0d is %0.2f ns late", g, offsets[g]);
                errors++;
            end
        end
        $display("  capture edges at %0.2f %0.2f %0.2f %0.2f ns", offsets[0], offsets[1], offsets[2], offsets[3]);
    endtask

    initial begin
        $display("clock_stagger_tb: start, delay cell %0.2f ns", `DELAY_CELL_NS);

        $display("functional clock, 100 MHz");
        #7ns;
        repeat (20) begin
            clk = 1'b1;
            #5ns;
            clk = 1'b0;
            #5ns;
        end
        for (int g = 0; g < 4; g++) begin
            check($sformatf("group %0d missed functional edges", g), edges[g] == 20);
        end
        check("groups apart in functional mode", rise_time[3] == rise_time[0] && rise_time[0] == clk_rise_time);

        $display("tester waveform, capture then shift");
        #10ns;
        capture_period(1'b0);
        capture_period(1'b1);
        shift_periods(6, 1'b0);
        $display("shift to capture to shift");
        capture_period(1'b1);
        shift_periods(4, 1'b0);
        capture_period(1'b0);
        capture_period(1'b1);
        shift_periods(3, 1'b0);
        capture_period(1'b0);

        $display("back to the functional clock");
        edges = '{0, 0, 0, 0};
        repeat (10) begin
            clk = 1'b1;
            #5ns;
            clk = 1'b0;
            #5ns;
        end
        for (int g = 0; g < 4; g++) begin
            check($sformatf("group %0d missed functional edges", g), edges[g] == 10);
        end

        $display("  narrowest group pulse %0.2f ns", narrowest);
        if (errors == 0) begin
            $display("PASS clock_stagger_tb");
        end else begin
            $display("FAIL clock_stagger_tb with %0d errors", errors);
        end
        $finish;
    end

endmodule
