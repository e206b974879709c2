// Memory BIST bench on the chip netlist

`timescale 1ns / 1ps

module bist_tb;

    localparam realtime CLK_HALF_NS = 5.0;
    localparam realtime BUS_HALF_NS = 77.16;
    localparam realtime RESET_NS = 1000.0;
    localparam int LIMIT_CYCLES = 12000;
    localparam int MACROS = 10;

    // Pins
    logic clk = 0;
    logic rst_n = 0;
    logic test_mode = 0;
    logic scan_en = 0;
    logic bist_en = 1;
    logic rx_clk = 0;
    logic tx_clk = 0;
    logic [7:0] rx_data = '0;
    logic rx_spe = 0;
    logic rx_c1j1v1 = 0;
    `include "chip_pins.svh"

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

    // Hold one read data bit of a macro at 0
    // The macro then fails the all-ones background, and the bench must see the
    // chip report it.
    task automatic stick(input int macro);
        case (macro)
            0: force dut.\u_core.u_elastic_store.gen_bank[0].u_bank.u_sram.u_macro .B_DOUT[5] = 1'b0;
            1: force dut.\u_core.u_elastic_store.gen_bank[1].u_bank.u_sram.u_macro .B_DOUT[5] = 1'b0;
            2: force dut.\u_core.gen_lane[0].u_desync_lane.u_ctx_phase.u_macro .B_DOUT[5] = 1'b0;
            3: force dut.\u_core.gen_lane[0].u_desync_lane.u_ctx_integ.u_macro .B_DOUT[5] = 1'b0;
            4: force dut.\u_core.gen_lane[1].u_desync_lane.u_ctx_phase.u_macro .B_DOUT[5] = 1'b0;
            5: force dut.\u_core.gen_lane[1].u_desync_lane.u_ctx_integ.u_macro .B_DOUT[5] = 1'b0;
            6: force dut.\u_core.gen_lane[2].u_desync_lane.u_ctx_phase.u_macro .B_DOUT[5] = 1'b0;
            7: force dut.\u_core.gen_lane[2].u_desync_lane.u_ctx_integ.u_macro .B_DOUT[5] = 1'b0;
            8: force dut.\u_core.gen_lane[3].u_desync_lane.u_ctx_phase.u_macro .B_DOUT[5] = 1'b0;
            9: force dut.\u_core.gen_lane[3].u_desync_lane.u_ctx_integ.u_macro .B_DOUT[5] = 1'b0;
            default: $fatal(1, "no macro %0d", macro);
        endcase
    endtask

    initial begin
        int stuck;
        int cycle;
        int busy_from;
        int done_at;
        int errors;
        logic [7:0] status;
        logic busy;
        logic mark;

        stuck = -1;
        busy_from = -1;
        done_at = -1;
        errors = 0;
        void'($value$plusargs("stuck_macro=%d", stuck));
        $display("bist_tb: bist_en high from reset, done within %0d clk cycles", LIMIT_CYCLES);
        if (stuck >= 0) begin
            $display("macro %0d reads bit 5 as 0", stuck);
            stick(stuck);
        end

        // Reset with every clock running
        #(RESET_NS);
        @(negedge clk);
        rst_n = 1;
        $display("[%0.1f us] rst_n released", $realtime / 1000.0);

        // Strobe the status before each rising edge
        for (cycle = 1; cycle <= LIMIT_CYCLES; cycle++) begin
            @(posedge clk);
            #(2 * CLK_HALF_NS - 1.0);
            status = tx_data;
            busy = tx_spe;
            mark = tx_c1j1v1;
            if ($isunknown({status, busy, mark})) begin
                errors++;
                $display("ERROR cycle %0d: status pins unknown: tx_data %b tx_spe %b tx_c1j1v1 %b",
                    cycle, status, busy, mark);
                break;
            end
            if (status[1]) begin
                errors++;
                $display("ERROR cycle %0d: fail, first failing macro %0d", cycle, status[5:2]);
                break;
            end
            if (busy && busy_from < 0) begin
                busy_from = cycle;
                $display("[%0.1f us] cycle %0d: busy", $realtime / 1000.0, cycle);
            end
            if (cycle % 2000 == 0) begin
                $display("[%0.1f us] cycle %0d: busy %b done %b", $realtime / 1000.0, cycle, busy, status[0]);
            end
            if (status[0]) begin
                done_at = cycle;
                $display("[%0.1f us] cycle %0d: done", $realtime / 1000.0, cycle);
                break;
            end
        end

        // Hold the result for a few cycles more
        if (errors == 0 && done_at > 0) begin
            repeat (20) begin
                @(posedge clk);
                #(2 * CLK_HALF_NS - 1.0);
                if (tx_data !== 8'h01 || tx_spe !== 1'b0 || tx_c1j1v1 !== 1'b0) begin
                    errors++;
                    $display("ERROR after done: tx_data %b tx_spe %b tx_c1j1v1 %b, expected 00000001 0 0",
                        tx_data, tx_spe, tx_c1j1v1);
                    break;
                end
            end
        end

        if (busy_from < 0) begin
            errors++;
            $display("ERROR busy never rose");
        end
        if (done_at < 0 && errors == 0) begin
            errors++;
            $display("ERROR not done after %0d cycles", LIMIT_CYCLES);
        end
        if (errors == 0) begin
            $display("PASS bist_tb: all %0d macros done without a failure %0d cycles after reset", MACROS, done_at);
        end else begin
            $error("FAIL bist_tb");
        end
        $finish;
    end

endmodule
