// Timed clock stagger bench on the chip netlist

`timescale 1ns / 1ps

module stagger_tb;

    // Tester waveform
    localparam realtime PERIOD_NS = 40.0;
    localparam realtime PULSE_NS = 10.0;
    localparam realtime INPUT_NS = 30.0;
    localparam realtime SHORTEST_PULSE_NS = 5.0;

    // Pins
    logic clk = 0;
    logic rst_n = 1;
    logic test_mode = 1;
    logic scan_en = 0;
    logic bist_en = 0;
    logic rx_clk = 0;
    logic tx_clk = 0;
    logic [7:0] rx_data = '0;
    logic rx_spe = 0;
    logic rx_c1j1v1 = 0;
    `include "chip_pins.svh"

    `include "scan_probes.svh"

    wire [3:0] group_clk = {
        dut.\u_core.u_clock_stagger.gen_group[3].u_mux.u_cell .X,
        dut.\u_core.u_clock_stagger.gen_group[2].u_mux.u_cell .X,
        dut.\u_core.u_clock_stagger.gen_group[1].u_mux.u_cell .X,
        dut.\u_core.u_clock_stagger.gen_group[0].u_mux.u_cell .X
    };

    // Measurements
    bit measuring = 0;
    realtime period_start = 0.0;
    int sink_edges [SCAN_CHAINS][SCAN_MAX_LENGTH];
    int group_edges [4];
    realtime mux_rise [4];
    realtime first_rise [4];
    realtime last_rise [4];
    realtime shortest_high [4];
    realtime shortest_low [4];
    string high_where [4];
    string low_where [4];
    int errors = 0;

    task automatic error(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR [%0.3f ns] %s", $realtime, message);
        end
    endtask

    // Note a rising edge and the low time before it
    function automatic void rose(input int g, input realtime fell_at, input string where);
        if (!measuring) return;
        if (fell_at >= 0.0 && $realtime - fell_at < shortest_low[g]) begin
            shortest_low[g] = $realtime - fell_at;
            low_where[g] = where;
        end
    endfunction

    function automatic void fell(input int g, input realtime rose_at, input string where);
        if (!measuring) return;
        if (rose_at >= 0.0 && $realtime - rose_at < shortest_high[g]) begin
            shortest_high[g] = $realtime - rose_at;
            high_where[g] = where;
        end
    endfunction

    // Watch the group multiplexers
    for (genvar g = 0; g < 4; g++) begin : gen_group
        realtime rose_at = -1.0;
        realtime fell_at = -1.0;
        always @(posedge group_clk[g]) begin
            group_edges[g]++;
            mux_rise[g] = $realtime - period_start;
            rose(g, fell_at, $sformatf("group %0d multiplexer", g));
            rose_at = $realtime;
        end
        always @(negedge group_clk[g]) begin
            fell(g, rose_at, $sformatf("group %0d multiplexer", g));
            fell_at = $realtime;
        end
    end

    // Watch every flop's clock pin
    for (genvar k = 0; k < SCAN_CHAINS; k++) begin : gen_chain
        for (genvar p = 0; p < SCAN_LENGTH[k]; p++) begin : gen_flop
            realtime rose_at = -1.0;
            realtime fell_at = -1.0;
            always @(posedge scan_clk[k][p]) begin
                realtime offset;
                offset = $realtime - period_start;
                sink_edges[k][p]++;
                if (offset < first_rise[scan_group[k][p]]) first_rise[scan_group[k][p]] = offset;
                if (offset > last_rise[scan_group[k][p]]) last_rise[scan_group[k][p]] = offset;
                rose(scan_group[k][p], fell_at, scan_name[k][p]);
                rose_at = $realtime;
            end
            always @(negedge scan_clk[k][p]) begin
                fell(scan_group[k][p], rose_at, scan_name[k][p]);
                fell_at = $realtime;
            end
        end
    end

    // Give one tester period and count the edges in it
    // The period runs from one rising edge at the clock pin to the next; scan_en
    // moves at 30 ns to the mode of the next period.
    task automatic period(input string label, input logic next_shift);
        string offsets = "";
        foreach (group_edges[g]) begin
            group_edges[g] = 0;
            mux_rise[g] = -1.0;
            first_rise[g] = PERIOD_NS;
            last_rise[g] = 0.0;
        end
        foreach (sink_edges[k, p]) begin
            sink_edges[k][p] = 0;
        end
        period_start = $realtime;
        clk = 1;
        #(PULSE_NS);
        clk = 0;
        #(INPUT_NS - PULSE_NS);
        scan_en = next_shift;
        #(PERIOD_NS - INPUT_NS);

        if (!measuring) return;
        for (int g = 0; g < 4; g++) begin
            if (group_edges[g] != 1) begin
                error($sformatf("%s: group %0d multiplexer rose %0d times", label, g, group_edges[g]));
            end
        end
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            for (int p = 0; p < SCAN_LENGTH[k]; p++) begin
                if (sink_edges[k][p] != 1) begin
                    error($sformatf("%s: %s (group %0d) clocked %0d times", label, scan_name[k][p],
                        scan_group[k][p], sink_edges[k][p]));
                end
            end
        end
        for (int g = 0; g < 4; g++) begin
            offsets = {offsets, $sformatf("  %5.2f %5.2f-%5.2f", mux_rise[g], first_rise[g], last_rise[g])};
        end
        $display("%s  %s", offsets, label);
    endtask

    // Run a sequence of modes, one letter a period, s for shift and c for capture
    task automatic run(input string modes);
        for (int i = 0; i < modes.len(); i++) begin
            logic shift = (modes[i] == "s");
            logic next_shift = (i + 1 < modes.len()) ? (modes[i+1] == "s") : shift;
            string label = shift ? "shift" : "capture";
            if (next_shift != shift) begin
                label = {label, next_shift ? ", scan_en rises" : ", scan_en falls"};
            end
            period(label, next_shift);
        end
    endtask

    initial begin
        string corner;
        int flops;
        corner = "unnamed";
        void'($value$plusargs("corner=%s", corner));
        flops = 0;
        foreach (SCAN_LENGTH[k]) begin
            flops += SCAN_LENGTH[k];
        end
        for (int g = 0; g < 4; g++) begin
            shortest_high[g] = PERIOD_NS;
            shortest_low[g] = PERIOD_NS;
        end
        $display("stagger_tb: %s corner, tester waveform, edges counted at the 4 group multiplexers and %0d flops",
            corner, flops);
        $display("rising edges in ns after the clock pin's, each group at its multiplexer and first-last flop");
        $display("      group 0            group 1            group 2            group 3");

        // Settle the delay lines in capture
        #(PERIOD_NS);
        run("cc");
        measuring = 1;
        run("ccssssssscsssscccsssc");

        for (int g = 0; g < 4; g++) begin
            $display("  group %0d: shortest high %0.2f ns at %s", g, shortest_high[g], high_where[g]);
            $display("  group %0d: shortest low %0.2f ns at %s", g, shortest_low[g], low_where[g]);
            if (shortest_high[g] < SHORTEST_PULSE_NS || shortest_low[g] < SHORTEST_PULSE_NS) begin
                error($sformatf("group %0d has a pulse shorter than %0.1f ns", g, SHORTEST_PULSE_NS));
            end
        end
        if (errors == 0) begin
            $display("PASS stagger_tb: %s corner, one rising edge a group a period, no pulse under %0.1f ns",
                corner, SHORTEST_PULSE_NS);
        end else begin
            $error("FAIL stagger_tb: %s corner, %0d errors", corner, errors);
        end
        $finish;
    end

endmodule
