// Four-state reset bench on the chip netlist

`timescale 1ns / 1ps

module reset_tb;

    localparam realtime CLK_HALF_NS = 5.0;
    localparam realtime BUS_HALF_NS = 77.16;
    localparam realtime RESET_NS = 1000.0;
    localparam realtime RUN_NS = 5000.0;

    // Outputs must be known from this many clk cycles after rst_n rises
    localparam int KNOWN_AFTER_CYCLES = 0;

    // Pins
    logic clk = 0;
    logic rst_n = 0;
    logic test_mode = 0;
    logic scan_en = 0;
    logic bist_en = 0;
    logic rx_clk = 0;
    logic tx_clk = 0;
    logic [7:0] rx_data = '0;
    logic rx_spe = 0;
    logic rx_c1j1v1 = 0;
    `include "chip_pins.svh"

    // Every output pin
    wire [65:0] outputs = {tx_data, tx_spe, tx_c1j1v1, ds1_data, ds1_clk};

    // Clocks
    always #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #23ns;
        forever #(BUS_HALF_NS) rx_clk = ~rx_clk;
    end

    initial begin
        #61ns;
        forever #(BUS_HALF_NS) tx_clk = ~tx_clk;
    end

    // Drive random bytes on the receive bus
    always @(negedge rx_clk) begin
        rx_data <= 8'($urandom);
        rx_spe <= 1'($urandom);
        rx_c1j1v1 <= 1'($urandom_range(15) == 0);
    end

    function automatic string unknown_pins(input logic [65:0] value);
        string names = "";
        for (int i = 0; i < 8; i++) begin
            if ($isunknown(value[58+i])) names = {names, $sformatf(" tx_data[%0d]", i)};
        end
        if ($isunknown(value[57])) names = {names, " tx_spe"};
        if ($isunknown(value[56])) names = {names, " tx_c1j1v1"};
        for (int c = 0; c < 28; c++) begin
            if ($isunknown(value[28+c])) names = {names, $sformatf(" ds1_data[%0d]", c)};
        end
        for (int c = 0; c < 28; c++) begin
            if ($isunknown(value[c])) names = {names, $sformatf(" ds1_clk[%0d]", c)};
        end
        return (names == "") ? " none" : names;
    endfunction

    realtime released_at;
    realtime first_known = -1.0;
    realtime last_unknown = -1.0;
    int errors = 0;
    bit watching = 0;

    // Watch every output change from the bound on
    always @(outputs) begin
        if ($isunknown(outputs)) begin
            last_unknown = $realtime;
            if (watching) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR [%0.3f us] unknown:%s", $realtime / 1000.0, unknown_pins(outputs));
                end
            end
        end else if (first_known < 0) begin
            first_known = $realtime;
        end
    end

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("reset_tb: rst_n low for %0.0f ns from unknown state, seed %0d", RESET_NS, seed);

        #(RESET_NS / 2);
        $display("[%0.3f us] in reset, unknown outputs:%s", $realtime / 1000.0, unknown_pins(outputs));
        #(RESET_NS / 2);
        rst_n = 1;
        released_at = $realtime;
        $display("[%0.3f us] rst_n released, unknown outputs:%s", $realtime / 1000.0, unknown_pins(outputs));

        // Check from the stated cycle on
        repeat (KNOWN_AFTER_CYCLES) @(posedge clk);
        watching = 1;
        if ($isunknown(outputs)) begin
            errors++;
            $display("ERROR [%0.3f us] unknown %0d cycles after release:%s", $realtime / 1000.0,
                KNOWN_AFTER_CYCLES, unknown_pins(outputs));
        end
        $display("[%0.3f us] watching all 66 outputs", $realtime / 1000.0);

        for (int us = 1; us * 1000.0 <= RUN_NS; us++) begin
            #1000ns;
            $display("[%0.3f us] %0d us after release: tx_data %h tx_spe %b ds1_clk %h", $realtime / 1000.0,
                us, tx_data, tx_spe, ds1_clk);
        end

        if (first_known < 0) begin
            $display("outputs never all known");
        end else begin
            $display("outputs all known from %0.3f us, %0.1f ns after rst_n fell", first_known / 1000.0, first_known);
        end
        if (last_unknown >= 0) begin
            $display("last unknown output at %0.3f us", last_unknown / 1000.0);
        end
        if (errors == 0) begin
            $display("PASS reset_tb: every output known from %0d clk cycles after release for %0.0f us",
                KNOWN_AFTER_CYCLES, RUN_NS / 1000.0);
        end else begin
            $error("FAIL reset_tb: %0d unknown output changes", errors);
        end
        $finish;
    end

endmodule
