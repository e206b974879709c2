// Chip reset from a start state
//
// With +core_alone, clk stops high during the pin reset, rst_n rises with both bus
// clocks and the stream running, and clk starts again after +core_stop_ns. The core
// alone is then in reset, every output must stay at 0, and the trace and the case
// stream start again when clk does.

`timescale 1ns / 1ps

module start_state_tb;

    localparam realtime CLK_HALF_NS = 5.0;
    localparam realtime BUS_HALF_NS = 77.16;
    localparam realtime WINDOW_NS = 100000.0;
    localparam int WORDS_MAX = 64 * 810;
    localparam logic [31:0] HASH_START = 32'h811c9dc5;

    // Pins
    logic clk = 0;
    logic rst_n = 1;
    logic test_mode = 0;
    logic scan_en = 0;
    logic bist_en = 0;
    logic rx_clk = 0;
    logic tx_clk = 0;
    logic [7:0] rx_data = '0;
    logic rx_spe = 0;
    logic rx_c1j1v1 = 0;
    wire [7:0] tx_data;
    wire tx_spe;
    wire tx_c1j1v1;
    wire [27:0] ds1_data;
    wire [27:0] ds1_clk;

    flatiron_vtm dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .bist_en   (bist_en),
        .rx_clk    (rx_clk),
        .rx_data   (rx_data),
        .rx_spe    (rx_spe),
        .rx_c1j1v1 (rx_c1j1v1),
        .tx_clk    (tx_clk),
        .tx_data   (tx_data),
        .tx_spe    (tx_spe),
        .tx_c1j1v1 (tx_c1j1v1),
        .ds1_data  (ds1_data),
        .ds1_clk   (ds1_clk)
    );

    wire [65:0] outputs = {tx_data, tx_spe, tx_c1j1v1, ds1_data, ds1_clk};

    // Run settings
    string start = "x";
    string case_dir = "tests/cases/normal";
    realtime reset_ns = 1000.0;
    realtime run_ns = 4000000.0;
    bit core_alone = 0;
    realtime core_stop_ns = 375000.0;

    logic [9:0] words [0:WORDS_MAX-1];
    logic [31:0] info [0:59];
    int word_count;
    int next_word = 0;
    bit streaming = 0;

    bit in_reset = 0;
    bit clk_stopped = 0;
    bit core_held = 0;
    bit watching = 0;
    int errors = 0;

    // Output trace
    logic [65:0] last_outputs;
    longint cycle = 0;
    logic [31:0] window_hash;
    logic [31:0] run_hash = HASH_START;
    int window = 0;
    int changes = 0;
    int frames = 0;
    int pulses = 0;
    int zero_bits = 0;
    longint total_frames = 0;
    longint total_pulses = 0;
    longint total_zero_bits = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) $display("[%9.3f us] ERROR start_state_tb: %s", $realtime / 1000.0, message);
    endtask

    // Fold one word into a hash
    function automatic logic [31:0] fold(logic [31:0] hash, logic [127:0] word);
        for (int i = 0; i < 16; i++) hash = (hash ^ 32'(word[8*i +: 8])) * 32'h01000193;
        return hash;
    endfunction

    // Clocks
    always #(CLK_HALF_NS) if (!clk_stopped || !clk) clk = ~clk;

    initial begin
        #23ns;
        forever #(BUS_HALF_NS) rx_clk = ~rx_clk;
    end

    initial begin
        #61ns;
        forever #(BUS_HALF_NS) tx_clk = ~tx_clk;
    end

    // Drive the case stream away from the sampling edge
    always @(negedge rx_clk) begin
        logic [9:0] word;
        word = '0;
        if (streaming && next_word < word_count) begin
            word = words[next_word];
            next_word++;
        end
        {rx_c1j1v1, rx_spe, rx_data} <= word;
    end

    // Check the outputs at 0 through reset
    always @(negedge clk) begin
        if ((in_reset || core_held) && outputs !== '0) fail($sformatf("outputs %h in reset", outputs));
    end

    // and at the bus clock while the core alone is in reset with clk stopped
    always @(negedge tx_clk) begin
        if (core_held && outputs !== '0) fail($sformatf("outputs %h with the core alone in reset", outputs));
    end

    // Trace the outputs on every core clock edge from the release on
    always @(posedge clk) begin
        if (watching) begin
            if ($isunknown(outputs)) fail($sformatf("unknown outputs %h", outputs));
            if (outputs !== last_outputs) begin
                window_hash = fold(window_hash, {62'(cycle), outputs});
                changes++;
            end
            pulses += $countones(ds1_clk & ~last_outputs[27:0]);
            zero_bits += $countones(ds1_clk & ~last_outputs[27:0] & ~ds1_data);
            last_outputs = outputs;
            cycle++;
        end
    end

    // Count transmit frames by their C1 byte
    always @(negedge tx_clk) begin
        if (watching && tx_c1j1v1 === 1'b1 && tx_spe === 1'b0 && tx_data === 8'h01) frames++;
    end

    // Report one window of the trace
    task automatic close_window();
        $display("WINDOW %0d %08h changes %0d frames %0d pulses %0d zero_bits %0d", window, window_hash, changes, frames,
                 pulses, zero_bits);
        run_hash = fold(run_hash, {96'(window), window_hash});
        total_frames += frames;
        total_pulses += pulses;
        total_zero_bits += zero_bits;
        window++;
        window_hash = HASH_START;
        changes = 0;
        frames = 0;
        pulses = 0;
        zero_bits = 0;
    endtask

    initial begin
        void'($value$plusargs("start=%s", start));
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("run_ns=%f", run_ns));
        void'($value$plusargs("core_stop_ns=%f", core_stop_ns));
        core_alone = $test$plusargs("core_alone");
        $readmemh({case_dir, "/info.hex"}, info);
        word_count = info[1];
        $readmemh({case_dir, "/rx.hex"}, words, 0, word_count - 1);
        $display("start_state_tb: start %s, rst_n low for %0.0f ns, %0.0f us traced, case %s", start, reset_ns,
                 run_ns / 1000.0, case_dir);
        if (core_alone) $display("start_state_tb: core alone in reset for %0.0f us with clk stopped", core_stop_ns / 1000.0);

        // Hold the assertions off until the reset has reached every register
        // A random start state may be one that the design never reaches, and a reset
        // that lands in BIST drops the macros' BIST enables while their ports run.
        $assertoff(0, dut);

        // Assert the reset on an edge
        // A register whose reset net starts low takes the reset only on its next clock
        // edge, so the pins are checked from the second edge of the slowest clock on.
        // A length of 0 leaves rst_n high, and the start state runs on.
        #1ns;
        if (reset_ns > 0) begin
            rst_n = 0;
            fork
                begin
                    fork
                        repeat (2) @(posedge rx_clk);
                        repeat (2) @(posedge tx_clk);
                    join
                    if (!rst_n) in_reset = 1;
                end
            join_none
            #(reset_ns);
        end
        if (core_alone) begin
            @(posedge clk);
            clk_stopped = 1;
            core_held = 1;
        end else begin
            @(negedge clk);
        end
        if (reset_ns > 0 && !in_reset) fail("the reset ended before two edges of each bus clock");
        in_reset = 0;
        rst_n = 1;
        $display("[%9.3f us] rst_n released", $realtime / 1000.0);

        // Stream and hold with clk stopped, then the stream again from its start
        if (core_alone) begin
            repeat (3) @(posedge rx_clk);
            streaming = 1;
            $display("[%9.3f us] receive stream started, clk stopped", $realtime / 1000.0);
            #(core_stop_ns);
            @(posedge rx_clk);
            next_word = 0;
            clk_stopped = 0;
            $display("[%9.3f us] clk running again, receive stream from its start", $realtime / 1000.0);
            fork
                begin
                    repeat (2) @(posedge clk);
                    #1;
                    core_held = 0;
                end
            join_none
        end
        $asserton(0, dut);

        // Trace from the next core clock edge
        last_outputs = outputs;
        window_hash = HASH_START;
        watching = 1;

        // Start the stream once the receive side is out of reset
        if (!core_alone) begin
            fork
                begin
                    repeat (3) @(posedge rx_clk);
                    streaming = 1;
                    $display("[%9.3f us] receive stream started", $realtime / 1000.0);
                end
            join_none
        end

        repeat (int'(run_ns / WINDOW_NS)) begin
            #(WINDOW_NS);
            close_window();
        end
        $display("pins: %0d transmit frames, %0d DS1 pulses, %0d of them with a 0 bit", total_frames, total_pulses,
                 total_zero_bits);
        $display("TRACE %08h", run_hash);

        if (total_frames == 0 || total_pulses == 0) fail("no transmit frame or no DS1 pulse after the reset");
        if (errors == 0) begin
            $display("PASS start_state_tb: start %s, trace %08h", start, run_hash);
        end else begin
            $display("FAIL start_state_tb: start %s, %0d errors", start, errors);
            $error("start_state_tb failed");
        end
        $finish;
    end

endmodule
