// Core bench at any lane count

`timescale 1ns / 1ps

module lanes_tb #(
    parameter int LANES = 4
);

    localparam int CHANNELS = 28;
    localparam int FRAME_BYTES = 810;
    localparam int MAX_WORDS = 64 * FRAME_BYTES;
    localparam int MAX_EVENTS = 4096;

    // Pin timing
    localparam realtime CLK_NS = 10.0;
    localparam realtime BUS_NS = 154.32;
    localparam realtime RESET_NS = 1000.0;

    // Fresh start of a channel after its VT enters NORM
    // The interpreter takes up to 20 us to show the new state, the store region
    // takes 144 bytes in at most 0.70 ms, and the preset waits for a window
    // boundary and counts for one window.
    localparam realtime STATE_LATENCY_NS = 20000.0;
    localparam realtime FILL_NS = 700000.0;
    localparam int WINDOW = 17;

    // DS1 rate after the preset
    // By the phase of its window against the VT superframe, one channel's count
    // can be off by some 3.5 bytes, 1.4% at W = 17, so a channel may be off by
    // 4 bytes a window. The errors of the channels average out, and their mean
    // must be within 0.5%, which a 7-slot preset word misses.
    localparam real DS1_HZ = 1.544e6;
    localparam real RATE_TOLERANCE = 32.0 / (DS1_HZ * (2.0 ** WINDOW) * CLK_NS * 1.0e-9);
    localparam real MEAN_TOLERANCE = 0.005;
    localparam realtime MEASURE_NS = 400000.0;
    localparam int MEASURE_LEAST = 200;

    // Nominal word rate
    // Measured over about 1 ms before the VT enters NORM, where one step of jitter at
    // each end is 0.02%.
    localparam real NOMINAL_TOLERANCE = 0.0005;

    localparam int GRID = ((CHANNELS + LANES - 1) / LANES > 7) ? (CHANNELS + LANES - 1) / LANES : 7;

    // Pins
    logic clk = 0;
    logic rst_n = 0;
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

    vtm_core #(
        .LANES (LANES)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .bist_en   (1'b0),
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

    // Run settings
    string case_dir = "tests/cases/normal";
    int step_cycles = GRID;
    int errors = 0;
    int error_prints = 0;

    // Receive stream
    logic [9:0] words [0:MAX_WORDS-1];
    logic [31:0] events [0:MAX_EVENTS-1];
    int word_count = 0;
    int next_word = 0;
    int stream_loops = 0;
    bit streaming = 0;
    realtime stream_start = 0;

    // Step grid and rate of each channel
    longint cycle = 0;
    bit residue_known [CHANNELS];
    int residue [CHANNELS];
    longint pulses [CHANNELS];
    realtime nominal_until [CHANNELS];
    realtime nominal_first [CHANNELS];
    realtime nominal_last [CHANNELS];
    int nominal_pulses [CHANNELS];
    realtime measure_from [CHANNELS];
    realtime first_pulse [CHANNELS];
    realtime last_pulse [CHANNELS];
    int measured [CHANNELS];
    int payload_zeros [CHANNELS];
    realtime run_end = 0;

    // Transmit frames
    bit tx_synced = 0;
    int tx_position = 0;
    int tx_frames = 0;
    realtime first_c1 = 0;
    realtime last_c1 = 0;

    task automatic fail(string message);
        errors++;
        if (error_prints < 30) begin
            error_prints++;
            $display("[%9.1f us] ERROR lanes: %s", $realtime / 1000.0, message);
        end
    endtask

    // Clocks
    always #(CLK_NS / 2) clk = ~clk;

    initial begin
        #20.0;
        forever #(BUS_NS / 2) rx_clk = ~rx_clk;
    end

    initial begin
        #60.0;
        forever #(BUS_NS / 2) tx_clk = ~tx_clk;
    end

    // Drive one byte each cycle, away from the sampling edge
    // The stream starts again at its end, so its VTs stay in NORM.
    always @(negedge rx_clk) begin
        if (streaming) begin
            {rx_c1j1v1, rx_spe, rx_data} <= words[next_word];
            next_word++;
            if (next_word == word_count) begin
                next_word = 0;
                stream_loops++;
            end
        end
    end

    // Count cycles
    always @(posedge clk) cycle <= cycle + 1;

    // Check each DS1 pulse against its channel's grid
    always @(negedge clk) begin
        if (rst_n) begin
            if ($isunknown({ds1_clk, ds1_data})) fail("unknown value on the DS1 pins");
            for (int c = 0; c < CHANNELS; c++) begin
                if (ds1_clk[c] === 1'b1) see_pulse(c);
            end
        end
    end

    task automatic see_pulse(int c);
        int r = int'(cycle % step_cycles);
        pulses[c]++;
        if (!residue_known[c]) begin
            residue_known[c] = 1;
            residue[c] = r;
        end else if (r != residue[c]) begin
            fail($sformatf("channel %0d pulses at residue %0d of %0d, first at %0d", c, r, step_cycles, residue[c]));
        end
        if ($realtime < nominal_until[c]) begin
            if (nominal_pulses[c] == 0) nominal_first[c] = $realtime;
            nominal_last[c] = $realtime;
            nominal_pulses[c]++;
        end
        if ($realtime >= measure_from[c]) begin
            if (measured[c] == 0) first_pulse[c] = $realtime;
            last_pulse[c] = $realtime;
            measured[c]++;
            if (ds1_data[c] === 1'b0) payload_zeros[c]++;
        end
    endtask

    // Follow the transmit frames from C1
    always @(negedge tx_clk) begin
        if (rst_n) begin
            if ($isunknown({tx_data, tx_spe, tx_c1j1v1})) fail("unknown value on the transmit bus");
            if (tx_synced) tx_position++;
            if (tx_c1j1v1 === 1'b1 && tx_spe === 1'b0) begin
                if (tx_synced && tx_position != FRAME_BYTES)
                    fail($sformatf("transmit C1 after %0d bytes, not %0d", tx_position, FRAME_BYTES));
                if (!tx_synced) first_c1 = $realtime;
                tx_synced = 1;
                tx_position = 0;
                tx_frames++;
                last_c1 = $realtime;
            end
        end
    end

    // Read the case stream and its pointer events
    task automatic load_case();
        int file;
        file = $fopen({case_dir, "/rx.hex"}, "r");
        if (file == 0) begin
            fail({"no stream in ", case_dir});
            return;
        end
        $fclose(file);
        for (int i = 0; i < MAX_WORDS; i++) words[i] = 'x;
        $readmemh({case_dir, "/rx.hex"}, words);
        while (word_count < MAX_WORDS && !$isunknown(words[word_count])) word_count++;
        for (int e = 0; e < MAX_EVENTS; e++) events[e] = 'x;
        $readmemh({case_dir, "/events.hex"}, events);
        $display("[%9.1f us] lanes: case %s, %0d frames", $realtime / 1000.0, case_dir, word_count / FRAME_BYTES);
        if (word_count == 0 || word_count % FRAME_BYTES != 0)
            fail($sformatf("stream of %0d bytes is not whole frames", word_count));
    endtask

    // Bound each channel's preset end
    task automatic plan_presets();
        realtime window_ns = (2.0 ** WINDOW) * CLK_NS;
        realtime latest = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            measure_from[c] = -1;
            nominal_until[c] = 0;
        end
        for (int e = 0; e < MAX_EVENTS && !$isunknown(events[e]); e++) begin
            int vt = events[e][20:16];
            int frame = events[e][31:24];
            if (events[e][9:8] == 2'd1 && measure_from[vt] < 0) begin
                nominal_until[vt] = stream_start + frame * FRAME_BYTES * BUS_NS;
                measure_from[vt] = stream_start + (frame + 1) * FRAME_BYTES * BUS_NS + STATE_LATENCY_NS +
                                   FILL_NS + 2 * window_ns;
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (measure_from[c] < 0) begin
                fail($sformatf("VT %0d never enters NORM in the case", c));
                measure_from[c] = 1.0e12;
            end else if (measure_from[c] > latest) begin
                latest = measure_from[c];
            end
        end
        run_end = latest + MEASURE_NS;
        $display("[%9.1f us] lanes: presets end by %0.1f us, run to %0.1f us", $realtime / 1000.0, latest / 1000.0,
                 run_end / 1000.0);
    endtask

    // Report progress
    task automatic report_progress();
        longint total = 0;
        for (int c = 0; c < CHANNELS; c++) total += pulses[c];
        $display("[%9.1f us] lanes: %0d DS1 pulses, %0d transmit frames, stream pass %0d, %0d errors", $realtime / 1000.0,
                 total, tx_frames, stream_loops + 1, errors);
    endtask

    // Check the grid and rates of one lane
    task automatic check_lane(int g, inout real rate_sum, inout int rate_channels);
        string residues = "";
        string nominals = "";
        string rates = "";
        for (int c = g * GRID; c < CHANNELS && c < (g + 1) * GRID; c++) begin
            real rate;
            if (pulses[c] == 0) begin
                fail($sformatf("channel %0d never pulses", c));
                continue;
            end

            // Check one residue a slot
            for (int d = g * GRID; d < c; d++) begin
                if (residue_known[d] && residue[d] == residue[c])
                    fail($sformatf("channels %0d and %0d of lane %0d share residue %0d", d, c, g, residue[c]));
            end
            residues = {residues, $sformatf(" %0d", residue[c])};

            // Nominal word
            if (nominal_pulses[c] < MEASURE_LEAST) begin
                fail($sformatf("channel %0d has %0d pulses before its VT enters NORM, %0d needed", c, nominal_pulses[c],
                               MEASURE_LEAST));
            end else begin
                rate = (nominal_pulses[c] - 1) / ((nominal_last[c] - nominal_first[c]) * 1.0e-9);
                nominals = {nominals, $sformatf(" %0.4f", rate / 1.0e6)};
                if (rate < DS1_HZ * (1.0 - NOMINAL_TOLERANCE) || rate > DS1_HZ * (1.0 + NOMINAL_TOLERANCE))
                    fail($sformatf("channel %0d sends at %0.4f MHz at the nominal word", c, rate / 1.0e6));
            end

            // Preset word
            if (measured[c] < MEASURE_LEAST) begin
                fail($sformatf("channel %0d has %0d pulses after its preset, %0d needed", c, measured[c], MEASURE_LEAST));
                continue;
            end
            rate = (measured[c] - 1) / ((last_pulse[c] - first_pulse[c]) * 1.0e-9);
            rates = {rates, $sformatf(" %0.4f", rate / 1.0e6)};
            rate_sum += rate;
            rate_channels++;
            if (rate < DS1_HZ * (1.0 - RATE_TOLERANCE) || rate > DS1_HZ * (1.0 + RATE_TOLERANCE))
                fail($sformatf("channel %0d sends at %0.4f MHz after its preset, %0.2f%% off", c, rate / 1.0e6,
                               (rate / DS1_HZ - 1.0) * 100.0));
            if (payload_zeros[c] == 0) fail($sformatf("channel %0d sends only ones after its preset", c));
        end
        $display("[%9.1f us] lanes: lane %0d residues mod %0d:%s", $realtime / 1000.0, g, step_cycles, residues);
        $display("[%9.1f us] lanes: lane %0d nominal rates in MHz:%s", $realtime / 1000.0, g, nominals);
        $display("[%9.1f us] lanes: lane %0d rates after the preset in MHz:%s", $realtime / 1000.0, g, rates);
    endtask

    // Check the lanes, the mean rate and the frames
    task automatic final_checks();
        real rate_sum = 0;
        int rate_channels = 0;
        real mean;
        for (int g = 0; g * GRID < CHANNELS; g++) check_lane(g, rate_sum, rate_channels);

        // Mean rate
        if (rate_channels > 0) begin
            mean = rate_sum / rate_channels;
            $display("[%9.1f us] lanes: mean rate after the preset %0.4f MHz, %0.2f%% off, over %0d channels",
                     $realtime / 1000.0, mean / 1.0e6, (mean / DS1_HZ - 1.0) * 100.0, rate_channels);
            if (mean < DS1_HZ * (1.0 - MEAN_TOLERANCE) || mean > DS1_HZ * (1.0 + MEAN_TOLERANCE))
                fail($sformatf("mean rate after the preset %0.4f MHz", mean / 1.0e6));
        end

        // Transmit frames
        $display("[%9.1f us] lanes: %0d transmit frames of %0d bytes, the first at %0.1f us", $realtime / 1000.0, tx_frames,
                 FRAME_BYTES, first_c1 / 1000.0);
        if (tx_frames == 0 || first_c1 - stream_start > 2 * FRAME_BYTES * BUS_NS)
            fail("no transmit frame in the first two frame times");
        if ($realtime - last_c1 > (FRAME_BYTES + 1) * BUS_NS) fail("transmit frames stop before the end");
    endtask

    initial begin
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("step_cycles=%d", step_cycles));
        $display("[%9.1f us] lanes: LANES %0d, %0d slots a lane, %0d lanes with channels", $realtime / 1000.0, LANES, GRID,
                 (CHANNELS + GRID - 1) / GRID);
        $display("[%9.1f us] lanes: grid of %0d cycles, rates within %0.2f%% and their mean within %0.2f%% of %0.3f MHz",
                 $realtime / 1000.0, step_cycles, RATE_TOLERANCE * 100.0, MEAN_TOLERANCE * 100.0, DS1_HZ / 1.0e6);
        for (int c = 0; c < CHANNELS; c++) begin
            residue_known[c] = 0;
            pulses[c] = 0;
            measured[c] = 0;
            payload_zeros[c] = 0;
            nominal_pulses[c] = 0;
        end
        load_case();

        // Release reset and start the stream
        #(RESET_NS);
        @(posedge clk);
        #2;
        rst_n = 1;
        repeat (3) @(posedge rx_clk);
        stream_start = $realtime;
        streaming = word_count > 0;
        plan_presets();

        // Run with progress reports
        while ($realtime + 500000.0 < run_end) begin
            #500000.0;
            report_progress();
        end
        #(run_end - $realtime);
        report_progress();
        final_checks();
        if (errors == 0) $display("PASS lanes_tb LANES=%0d", LANES);
        else $display("FAIL lanes_tb LANES=%0d: %0d errors", LANES, errors);
        $finish;
    end

endmodule
