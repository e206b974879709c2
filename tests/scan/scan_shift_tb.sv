// Scan shift bench on the chip netlist

`timescale 1ns / 1ps

module scan_shift_tb;

    // Tester waveform
    localparam realtime PERIOD_NS = 40.0;
    localparam realtime PULSE_NS = 10.0;
    localparam realtime INPUT_NS = 30.0;
    localparam realtime STROBE_NS = 36.0;

    // Pins
    logic clk = 0;
    logic rst_n = 1;
    logic test_mode = 1;
    logic scan_en = 1;
    logic bist_en = 0;
    logic rx_clk = 0;
    logic tx_clk = 0;
    logic [7:0] rx_data = '0;
    logic rx_spe = 0;
    logic rx_c1j1v1 = 0;
    `include "chip_pins.svh"

    `include "scan_probes.svh"

    // What each flop holds by the chain listing
    logic expected [SCAN_CHAINS][SCAN_MAX_LENGTH];
    int measured_length [SCAN_CHAINS];
    int pin_errors [SCAN_CHAINS];
    int flop_errors [SCAN_CHAINS];
    int prints = 0;
    int edges = 0;
    int seed = 1;

    task automatic report(string message);
        if (prints < 30) begin
            $display("[%0d] ERROR %s", edges, message);
        end
        prints++;
    endtask

    // Give one tester period
    // The clock pulse comes first; the inputs for the next edge follow at 30 ns and
    // the outputs are strobed at 36 ns, as on the tester.
    task automatic period(input logic [7:0] scan_in, input logic next_scan_en, output logic [7:0] scan_out);
        clk = 1;
        #(PULSE_NS);
        clk = 0;
        #(INPUT_NS - PULSE_NS);
        rx_data = scan_in;
        scan_en = next_scan_en;
        #(STROBE_NS - INPUT_NS);
        scan_out = tx_data;
        #(PERIOD_NS - STROBE_NS);
    endtask

    // Shift the model by one edge
    task automatic shift_model(input logic [7:0] scan_in);
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            for (int p = SCAN_LENGTH[k] - 1; p > 0; p--) begin
                expected[k][p] = expected[k][p-1];
            end
            expected[k][0] = scan_in[k];
        end
    endtask

    // Compare the chain ends and every listed flop with the model
    task automatic check(input logic [7:0] scan_out);
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            if (scan_out[k] !== expected[k][SCAN_LENGTH[k]-1]) begin
                pin_errors[k]++;
                report($sformatf("tx_data[%0d] is %b, chain %0d predicts %b",
                    k, scan_out[k], k, expected[k][SCAN_LENGTH[k]-1]));
            end
            for (int p = 0; p < SCAN_LENGTH[k]; p++) begin
                if (scan_q[k][p] !== expected[k][p]) begin
                    flop_errors[k]++;
                    report($sformatf("chain %0d position %0d %s holds %b, predicted %b",
                        k, p, scan_name[k][p], scan_q[k][p], expected[k][p]));
                end
            end
        end
    endtask

    // Shift a sequence into every chain, one bit a chain an edge
    task automatic shift(input int count, input string kind, input logic last_scan_en);
        logic [7:0] scan_in;
        logic [7:0] scan_out;
        logic [7:0] at_edge;
        for (int n = 0; n < count; n++) begin
            for (int k = 0; k < SCAN_CHAINS; k++) begin
                scan_in[k] = (kind == "flush") ? n[1] : $urandom_range(1);
            end
            at_edge = rx_data;
            period(scan_in, (n == count - 1) ? last_scan_en : 1'b1, scan_out);
            edges++;
            shift_model(at_edge);
            for (int k = 0; k < SCAN_CHAINS; k++) begin
                if (measured_length[k] == 0 && scan_out[k] !== 1'bx) begin
                    measured_length[k] = edges;
                end
            end
            check(scan_out);
        end
    endtask

    // Capture on one edge with scan_en low
    // Each flop must take what its D pin held before the edge.
    task automatic capture();
        logic [7:0] scan_out;
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            for (int p = 0; p < SCAN_LENGTH[k]; p++) begin
                expected[k][p] = scan_d[k][p];
            end
        end
        period(rx_data, 1'b1, scan_out);
        edges++;
        check(scan_out);
    endtask

    function automatic int count_errors(input int errors [SCAN_CHAINS]);
        int total = 0;
        foreach (errors[k]) begin
            total += errors[k];
        end
        return total;
    endfunction

    initial begin
        int known;
        int length_errors;
        length_errors = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            for (int p = 0; p < SCAN_MAX_LENGTH; p++) begin
                expected[k][p] = 1'bx;
            end
            measured_length[k] = 0;
            pin_errors[k] = 0;
            flop_errors[k] = 0;
        end
        $display("scan_shift_tb: %0d chains, seed %0d", SCAN_CHAINS, seed);
        $display("zero-delay cells: the stagger's delays vanish, so this run checks connectivity and order");

        // Enter scan shift from unknown flops
        #(PERIOD_NS);

        $display("flush: 0011 through every chain, %0d edges", SCAN_MAX_LENGTH + 8);
        shift(SCAN_MAX_LENGTH + 8, "flush", 1'b1);
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            if (measured_length[k] != SCAN_LENGTH[k]) begin
                length_errors++;
                $display("ERROR chain %0d: first known bit at tx_data[%0d] after %0d edges, listing gives %0d flops",
                    k, k, measured_length[k], SCAN_LENGTH[k]);
            end else begin
                $display("  chain %0d: %0d flops, group %0d at scan-in, group %0d at scan-out", k,
                    measured_length[k], scan_group[k][0], scan_group[k][SCAN_LENGTH[k]-1]);
            end
        end
        $display("  %0d pin and %0d flop mismatches so far", count_errors(pin_errors), count_errors(flop_errors));

        $display("load: random pattern, %0d edges", SCAN_MAX_LENGTH);
        shift(SCAN_MAX_LENGTH, "random", 1'b0);
        $display("  %0d pin and %0d flop mismatches so far", count_errors(pin_errors), count_errors(flop_errors));

        $display("capture: one edge with scan_en low");
        capture();
        known = 0;
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            for (int p = 0; p < SCAN_LENGTH[k]; p++) begin
                known += (expected[k][p] !== 1'bx);
            end
        end
        $display("  %0d flops captured a known value", known);

        $display("unload: captured values out, random pattern in, %0d edges", SCAN_MAX_LENGTH);
        shift(SCAN_MAX_LENGTH, "random", 1'b1);

        for (int k = 0; k < SCAN_CHAINS; k++) begin
            $display("  chain %0d: %0d pin and %0d flop mismatches", k, pin_errors[k], flop_errors[k]);
        end
        if (length_errors == 0 && count_errors(pin_errors) == 0 && count_errors(flop_errors) == 0) begin
            $display("PASS scan_shift_tb: %0d edges, every chain as listed", edges);
        end else begin
            $error("FAIL scan_shift_tb: %0d length, %0d pin and %0d flop mismatches", length_errors,
                count_errors(pin_errors), count_errors(flop_errors));
        end
        $finish;
    end

endmodule
