// Desynchronizer lane bench

module desync_lane_tb #(
    parameter int LANES = 4,
    parameter int WINDOW = 16,
    parameter int KP = 14,
    parameter int KI = 0,
    parameter int RUN_CYCLES = 800000,
    parameter int SCENARIO = 0
);

    localparam int CHANNELS = ((28 + LANES - 1) / LANES > 7) ? (28 + LANES - 1) / LANES : 7;
    localparam int SLOT_BITS = $clog2(CHANNELS);
    localparam longint NOMINAL = (64'd1544000 * 64'(CHANNELS) * (64'd1 << 32) + 64'd50000000) / 64'd100000000;
    localparam int SUPERFRAME_CYCLES = 50000;
    localparam int REGION = 288;

    // Scenario 0 gives each channel its own case, scenario 1 runs presets only,
    // scenario 2 drives the loop out of its window with strong gains.
    localparam int CH_REPLACE = 1;
    localparam int CH_DARK = 2;
    localparam int CH_STUFF_CYCLE = 3;
    localparam int CH_HOLD = 4;
    localparam int CH_LATE = 5;
    localparam int CH_REALIGN = 6;

    // Scenario 0 timeline in cycles, for a 2^16 cycle window
    localparam longint LATE_ENABLE_AT = 50000;
    localparam longint REALIGN_AT = 280000;
    localparam longint DARK_DISABLE_AT = 300000;
    localparam longint DARK_LOSS_AT = 310000;
    localparam longint REPLACE_FIRST_AT = 320000;
    localparam longint REPLACE_SECOND_AT = 325000;
    localparam longint DARK_ENABLE_AT = 330000;
    localparam longint DARK_RETURN_AT = 350000;
    localparam longint DARK_REALIGN_AT = 355000;
    localparam longint HOLD_LOSS_AT = 380000;
    localparam longint HOLD_RETURN_AT = 405000;
    localparam longint TIMELINE_END = 700000;

    // Count a byte as stale when written this many cycles before a fresh start was seen
    localparam longint STALE_MARGIN = 8;

    logic                         clk = 1'b0;
    logic                         rst_n = 1'b0;
    logic                         bist_stall = 1'b0;
    logic [CHANNELS-1:0]          ch_enable;
    logic [4:0]                   preset_window = 5'(WINDOW);
    int                           run_cycles = RUN_CYCLES;
    int                           run_window;
    logic [3:0]                   gain_kp = 4'(KP);
    logic [3:0]                   gain_ki = 4'(KI);
    logic [CHANNELS-1:0]          vt_ok;
    logic [CHANNELS*9-1:0]        wr_ptr;
    logic [CHANNELS*7-1:0]        wr_phase;
    logic                         realign_valid;
    logic [4:0]                   realign_vt;
    logic [8:0]                   realign_addr;
    logic                         rd_req;
    logic [4:0]                   rd_vt;
    logic [8:0]                   rd_addr;
    logic                         rd_gnt;
    logic                         rd_valid;
    logic [7:0]                   rd_data;
    logic                         step_valid;
    logic [SLOT_BITS-1:0]         step_slot;
    logic                         step_carry;
    logic                         step_bit;
    logic                         bist_mode = 1'b0;
    logic                         bist_start = 1'b0;
    logic [1:0]                   bist_done;
    logic [1:0]                   bist_fail;
    logic [CHANNELS-1:0]          ds1_clk;
    logic [CHANNELS-1:0]          ds1_data;

    int errors = 0;
    longint cycle = 0;

    always #5 clk = ~clk;

    desync_lane #(.LANE(0), .LANES(LANES)) dut (
        .clk, .rst_n, .bist_stall,
        .ch_enable, .preset_window, .gain_kp, .gain_ki,
        .vt_ok, .wr_ptr, .wr_phase, .realign_valid, .realign_vt, .realign_addr,
        .rd_req, .rd_vt, .rd_addr, .rd_gnt, .rd_valid, .rd_data,
        .step_valid, .step_slot, .step_carry, .step_bit,
        .bist_mode, .bist_start, .bist_done, .bist_fail,
        .test_enable (1'b0)
    );

    ds1_out #(.CHANNELS_PER_LANE(CHANNELS)) u_out (
        .clk, .rst_n, .step_valid, .step_slot, .step_carry, .step_bit, .ds1_clk, .ds1_data
    );

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, text);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // VT sources writing the store regions

    logic [7:0] region_byte [CHANNELS][REGION];
    int         region_bits [CHANNELS][REGION];
    int         write_addr [CHANNELS];
    int         write_pos [CHANNELS];
    int         byte_timer [CHANNELS];
    logic [22:0] prbs [CHANNELS];
    localparam int HISTORY = 1 << 20;
    bit         source_bits [CHANNELS][HISTORY];
    int         source_count [CHANNELS];
    int         superframe [CHANNELS];
    bit         s1_data [CHANNELS];
    bit         s2_data [CHANNELS];
    longint     written_at [CHANNELS][REGION];
    bit         source_on [CHANNELS];
    int         stuff_pattern [CHANNELS];
    int         byte_rate [CHANNELS];
    longint     realign_at [CHANNELS];
    bit         realign_moves [CHANNELS];
    int         replaced [CHANNELS];

    // Take the next DS1 bit of a source
    function automatic bit next_bit(input int k);
        bit b;
        b = prbs[k][22] ^ prbs[k][17];
        prbs[k] = {prbs[k][21:0], b};
        source_bits[k][source_count[k] % HISTORY] = b;
        source_count[k]++;
        return b;
    endfunction

    // Build the byte at superframe position p
    function automatic logic [7:0] make_byte(input int k, input int p, output int bits);
        int q;
        int s;
        logic [7:0] value;
        bit c1;
        bit c2;
        q = p % 26;
        s = p / 26;
        value = 8'h00;
        bits = 0;
        if (q == 0) begin
            value = 8'ha5;
        end else if (q == 1) begin
            if (s == 0) begin
                value[1] = next_bit(k);
                bits = 1;
            end else begin
                // Vote the C bits two to one, so the majority rule is exercised.
                c1 = (s == 2) ? s1_data[k] : !s1_data[k];
                c2 = (s == 1) ? s2_data[k] : !s2_data[k];
                value[7] = c1;
                value[6] = c2;
                if (s < 3) begin
                    value[1] = next_bit(k);
                    bits = 1;
                end else begin
                    value[2] = s1_data[k] ? next_bit(k) : 1'b1;
                    value[1] = s2_data[k] ? next_bit(k) : 1'b0;
                    bits = int'(s1_data[k]) + int'(s2_data[k]);
                end
            end
        end else begin
            for (int i = 7; i >= 0; i--) begin
                value[i] = next_bit(k);
            end
            bits = 8;
        end
        return value;
    endfunction

    // Choose the stuffing of a new superframe: 771, 772 or 773 bits
    function automatic void choose_stuffing(input int k);
        int kind;
        case (stuff_pattern[k])
            0: kind = 1;
            1: kind = 0;
            2: kind = 2;
            default: kind = superframe[k] % 3;
        endcase
        s1_data[k] = (kind >= 1);
        s2_data[k] = (kind == 2);
        superframe[k]++;
    endfunction

    initial begin
        for (int k = 0; k < CHANNELS; k++) begin
            write_addr[k] = (k * 37) % REGION;
            write_pos[k] = (k * 11) % 104;
            byte_timer[k] = k * 3000;
            prbs[k] = 23'h1 + 23'(k * 7919);
            source_count[k] = 0;
            superframe[k] = 0;
            stuff_pattern[k] = k % 4;
            source_on[k] = 1'b1;
            byte_rate[k] = 104;
            s1_data[k] = 1'b1;
            s2_data[k] = 1'b0;
            realign_at[k] = -1;
            realign_moves[k] = 1'b1;
            replaced[k] = 0;

            // Leave stale bytes in the region, which no reader may take
            for (int a = 0; a < REGION; a++) begin
                region_byte[k][a] = 8'($urandom);
                region_bits[k][a] = 0;
                written_at[k][a] = -1000000;
            end
        end
        if (SCENARIO == 0) begin
            stuff_pattern[CH_STUFF_CYCLE] = 3;
        end
    end

    always_comb begin
        for (int k = 0; k < CHANNELS; k++) begin
            wr_ptr[k*9 +: 9] = 9'(write_addr[k]);
            wr_phase[k*7 +: 7] = 7'(write_pos[k]);
        end
    end

    // Write one byte per 50000/104 cycles
    // A lost VT writes nothing while its DS1 runs on upstream, so the bytes
    // behind the write address are stale when it returns.
    always @(posedge clk) begin
        realign_valid <= 1'b0;
        if (rst_n) begin
            for (int k = 0; k < CHANNELS; k++) begin
                byte_timer[k] = byte_timer[k] + byte_rate[k];
                if (byte_timer[k] >= SUPERFRAME_CYCLES) begin
                    int bits;
                    logic [7:0] value;
                    byte_timer[k] = byte_timer[k] - SUPERFRAME_CYCLES;

                    // Announce a V5 at this byte, away from the current one
                    if (source_on[k] && realign_at[k] >= 0 && cycle >= realign_at[k] && write_pos[k] != 0) begin
                        if (dut.channel_pending[k]) begin
                            replaced[k]++;
                            $display("cycle %0d: channel %0d replaces its realignment at address %0d, not yet reached",
                                     cycle, k, dut.channel_target[k]);
                        end
                        if (realign_moves[k]) begin
                            write_pos[k] = 0;
                        end
                        realign_at[k] = -1;
                        realign_valid <= 1'b1;
                        realign_vt <= 5'(k);
                        realign_addr <= 9'(write_addr[k]);
                        if (realign_moves[k]) begin
                            $display("cycle %0d: channel %0d realigns at address %0d", cycle, k, write_addr[k]);
                        end else begin
                            $display("cycle %0d: channel %0d realigns at address %0d with no V5 there", cycle, k,
                                     write_addr[k]);
                        end
                    end

                    // Make the byte and store it while the VT is up
                    if (write_pos[k] == 0) begin
                        choose_stuffing(k);
                    end
                    value = make_byte(k, write_pos[k], bits);
                    write_pos[k] = (write_pos[k] + 1) % 104;
                    if (source_on[k]) begin
                        region_byte[k][write_addr[k]] = value;
                        region_bits[k][write_addr[k]] = bits;
                        written_at[k][write_addr[k]] = cycle;
                        write_addr[k] = (write_addr[k] + 1) % REGION;
                    end
                end
            end
        end
    end

    // Store read port with a random grant delay

    int       grant_wait = 0;
    int       return_timer = 0;
    int       return_vt;
    int       return_addr;
    int       returned_bits;
    longint   reads_of [CHANNELS];
    int       window_bits [CHANNELS];
    longint   count_start [CHANNELS];
    longint   fresh_at [CHANNELS];

    initial begin
        for (int k = 0; k < CHANNELS; k++) begin
            window_bits[k] = 0;
            reads_of[k] = 0;
            fresh_at[k] = 0;
        end
    end

    always @(posedge clk) begin
        rd_gnt <= 1'b0;
        rd_valid <= 1'b0;
        if (return_timer > 0) begin
            return_timer = return_timer - 1;
            if (return_timer == 0) begin
                rd_valid <= 1'b1;
                rd_data <= region_byte[return_vt][return_addr];
                returned_bits = region_bits[return_vt][return_addr];
            end
        end
        if (rd_req && !rd_gnt) begin
            if (grant_wait == 0) begin
                rd_gnt <= 1'b1;
                return_vt = int'(rd_vt);
                return_addr = int'(rd_addr);
                return_timer = 3;
                grant_wait = $urandom_range(0, 4);
                if (return_vt >= CHANNELS) begin
                    fail($sformatf("read of VT %0d outside the lane", return_vt));
                    return_vt = 0;
                end
                reads_of[return_vt]++;
                if (!ch_enable[return_vt]) begin
                    fail($sformatf("read for disabled channel %0d", return_vt));
                end
                if (written_at[return_vt][return_addr] < fresh_at[return_vt] - STALE_MARGIN) begin
                    fail($sformatf("channel %0d reads the stale byte at %0d", return_vt, return_addr));
                end
            end else begin
                grant_wait--;
            end
        end
    end

    // Slot timing and the pulse residues

    int     last_slot = -1;
    longint pulse_residue [CHANNELS];
    longint pulses [CHANNELS];

    initial begin
        for (int k = 0; k < CHANNELS; k++) begin
            pulse_residue[k] = -1;
            pulses[k] = 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && dut.valid_e5) begin
            if (last_slot >= 0 && int'(step_slot) != (last_slot + 1) % CHANNELS) begin
                fail($sformatf("slot %0d follows slot %0d", step_slot, last_slot));
            end
            last_slot = int'(step_slot);
            for (int k = 0; k < CHANNELS; k++) begin
                if (ds1_clk[k]) begin
                    pulses[k]++;
                    if (pulse_residue[k] < 0) begin
                        pulse_residue[k] = cycle % CHANNELS;
                    end else if (cycle % CHANNELS != pulse_residue[k]) begin
                        fail($sformatf("channel %0d pulses off its residue", k));
                    end
                    if (!ch_enable[k]) begin
                        fail($sformatf("disabled channel %0d pulses", k));
                    end
                end
            end
        end
    end

    // Functional macro ports idle from the cycle after the stall
    logic stall_seen;

    always @(posedge clk) begin
        if (rst_n && stall_seen && bist_stall && (dut.read_enable || dut.write_enable)) begin
            fail("lane active during the BIST stall");
        end
        stall_seen <= rst_n && bist_stall;
    end

    // Read port closed through reset
    always @(posedge clk) begin
        if (!rst_n && dut.read_enable) begin
            fail("context read port open in reset");
        end
    end

    // Context write followed by the read of the next visit

    logic [31:0] written_phase [CHANNELS];
    logic [31:0] written_integrator [CHANNELS];
    bit          written [CHANNELS];
    int          read_stage [2];
    longint      write_cycle [CHANNELS];
    longint      raw_checks = 0;

    initial begin
        read_stage[0] = -1;
        read_stage[1] = -1;
        for (int k = 0; k < CHANNELS; k++) begin
            written[k] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            // Data registered two edges after the macro took the read address
            if (read_stage[1] >= 0 && written[read_stage[1]]) begin
                if (dut.phase_e2 !== written_phase[read_stage[1]] ||
                    dut.integrator_e2 !== written_integrator[read_stage[1]]) begin
                    fail($sformatf("slot %0d read %h %h after writing %h %h", read_stage[1],
                                   dut.phase_e2, dut.integrator_e2,
                                   written_phase[read_stage[1]], written_integrator[read_stage[1]]));
                end
                raw_checks++;
            end
            read_stage[1] = read_stage[0];
            read_stage[0] = dut.read_enable ? int'(dut.read_addr) : -1;
            if (dut.write_enable) begin
                int a;
                a = int'(dut.write_addr);
                if (dut.read_enable && int'(dut.read_addr) == a) begin
                    fail($sformatf("slot %0d read and written in one cycle", a));
                end
                written_phase[a] = dut.phase_write;
                written_integrator[a] = dut.integrator_write;
                written[a] = 1'b1;
                write_cycle[a] = cycle;
            end
            // The slot is read again in the cycle after its write-back
            if (CHANNELS == 7 && dut.read_enable && written[int'(dut.read_addr)] &&
                cycle - write_cycle[int'(dut.read_addr)] != 1) begin
                fail($sformatf("slot %0d read %0d cycles after its write", dut.read_addr,
                               cycle - write_cycle[int'(dut.read_addr)]));
            end
        end
    end

    // Loop arithmetic model, checked at every step

    localparam int MODE_OFF = 0;
    localparam int MODE_WAIT = 1;
    localparam int MODE_COUNT = 2;
    localparam int MODE_LOAD = 3;
    localparam int MODE_TRACK = 4;
    localparam int MODE_HOLD = 5;
    localparam int MODE_HOLDOVER = 6;
    localparam int MODE_FILL = 7;

    typedef struct {
        logic [31:0] phase;
        logic [31:0] integrator;
        bit          carry;
        bit          data_bit;
    } step_result_t;

    function automatic longint saturate(input longint value);
        if (value > 64'sd2147483647) return 64'sd2147483647;
        if (value < -64'sd2147483648) return -64'sd2147483648;
        return value;
    endfunction

    function automatic step_result_t model_step(input int mode, input logic [31:0] phase,
                                                input logic [31:0] integrator, input int fill,
                                                input int delta, input bit head, input bit have,
                                                input int kp, input int ki, input int window);
        step_result_t r;
        longint error;
        longint integ;
        longint frequency;
        longint sum;
        longint count;
        longint word;
        error = 0;
        integ = longint'(signed'(integrator));
        frequency = NOMINAL;
        r.data_bit = 1'b1;
        case (mode)
            MODE_OFF: begin
                r.phase = 0;
                r.integrator = 0;
                r.carry = 0;
                return r;
            end
            MODE_WAIT, MODE_FILL: integ = 0;
            MODE_COUNT: integ = longint'(integrator) + delta;
            MODE_LOAD: begin
                count = longint'(integrator) + delta;
                word = ((count * CHANNELS) << (32 - window)) & 64'hffff_ffff;
                integ = saturate((word - NOMINAL) * 256);
            end
            MODE_TRACK, MODE_HOLDOVER: begin
                if (mode == MODE_TRACK) begin
                    error = 8 * fill - 1152;
                    r.data_bit = have ? head : 1'b1;
                end
                integ = saturate(integ + (error <<< ki));
                frequency = (NOMINAL + (integ >>> 8) + (error <<< kp)) & 64'hffff_ffff;
            end
            default: ;
        endcase
        sum = longint'(phase) + frequency;
        r.phase = sum[31:0];
        r.carry = sum[32];
        r.integrator = integ[31:0];
        return r;
    endfunction

    // Check the model against hand-computed steps
    task automatic check_hand_steps();
        step_result_t r;
        r = model_step(MODE_TRACK, 32'hf000_0000, 32'd4096, 150, 0, 1'b0, 1'b1, 3, 2, 14);
        if (CHANNELS == 7 && !(r.integrator == 32'd4288 && r.phase == 32'd195765009 && r.carry && r.data_bit == 1'b0)) begin
            fail($sformatf("hand step 1: %0d %0d %0d", r.integrator, r.phase, r.carry));
        end
        r = model_step(MODE_TRACK, 32'd0, 32'h7fff_ff00, 256, 0, 1'b1, 1'b1, 0, 15, 14);
        if (CHANNELS == 7 && !(r.integrator == 32'h7fff_ffff && r.phase == 32'd472589568 && !r.carry)) begin
            fail($sformatf("hand step 2: %h %0d", r.integrator, r.phase));
        end
        r = model_step(MODE_LOAD, 32'd5, 32'd60, 144, 3, 1'b1, 1'b1, 0, 0, 12);
        if (CHANNELS == 7 && !(r.integrator == 32'he4de_7f00 && r.phase == 32'd464200070)) begin
            fail($sformatf("hand step 3: %h %0d", r.integrator, r.phase));
        end
        r = model_step(MODE_LOAD, 32'd0, 32'd258990, 144, 10, 1'b1, 1'b1, 0, 0, 24);
        if (CHANNELS == 7 && r.integrator != 32'hfee6_7f00) begin
            fail($sformatf("hand step 4: %h", r.integrator));
        end
        r = model_step(MODE_LOAD, 32'd0, 32'd80, 144, 0, 1'b1, 1'b1, 0, 0, 12);
        if (CHANNELS == 7 && r.integrator != 32'h7fff_ffff) begin
            fail($sformatf("hand step 5: %h", r.integrator));
        end
        $display("hand-computed steps checked");
    endtask

    step_result_t expected [CHANNELS];
    bit           expected_valid [CHANNELS];
    int           expected_mode [CHANNELS];
    longint       model_checks = 0;
    longint       load_steps = 0;
    longint       saturated_steps = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // Predict from the E2 registers
            if (dut.valid_e2) begin
                int s;
                s = int'(dut.slot_e2);
                expected[s] = model_step(int'(dut.mode_e2), dut.phase_e2, dut.integrator_e2,
                                         int'(dut.fill_e2), int'(dut.delta_e2), dut.bit_e2,
                                         dut.have_e2, int'(gain_kp), int'(gain_ki), int'(preset_window));
                expected_valid[s] = 1'b1;
                expected_mode[s] = int'(dut.mode_e2);
                if (int'(dut.mode_e2) == MODE_TRACK &&
                    (expected[s].integrator == 32'h7fff_ffff || expected[s].integrator == 32'h8000_0000)) begin
                    saturated_steps++;
                end
                if (int'(dut.mode_e2) == MODE_LOAD) begin
                    longint count;
                    count = longint'(dut.integrator_e2) + longint'(dut.delta_e2);
                    load_steps++;
                    // Votes missed before a recent re-centre may move the first S bits.
                    if (count != longint'(window_bits[s]) &&
                        !(cycle - count_start[s] < 50000 + (1 << preset_window) && count - window_bits[s] <= 2 && window_bits[s] - count <= 2)) begin
                        fail($sformatf("channel %0d counted %0d bits, the store delivered %0d", s, count, window_bits[s]));
                    end
                    $display("cycle %0d: channel %0d preset count %0d at W=%0d gives I = %0d (%h)",
                             cycle, s, count, preset_window, signed'(expected[s].integrator), expected[s].integrator);
                end
            end
            // Compare the carry at E6
            if (dut.valid_e5) begin
                int s;
                s = int'(dut.slot_e5);
                if (expected_valid[s] && (step_carry !== expected[s].carry ||
                    (step_carry && expected_mode[s] != MODE_OFF && step_bit !== expected[s].data_bit))) begin
                    fail($sformatf("slot %0d mode %0d carry %b bit %b, model %b %b", s, expected_mode[s],
                                   step_carry, step_bit, expected[s].carry, expected[s].data_bit));
                end
            end
            // Compare the write-back
            if (dut.write_valid) begin
                int s;
                s = int'(dut.write_slot);
                if (expected_valid[s]) begin
                    if (dut.phase_write !== expected[s].phase || dut.integrator_write !== expected[s].integrator) begin
                        fail($sformatf("slot %0d mode %0d wrote %h %h, model %h %h", s, expected_mode[s],
                                       dut.phase_write, dut.integrator_write,
                                       expected[s].phase, expected[s].integrator));
                    end
                    model_checks++;
                    expected_valid[s] = 1'b0;
                end
            end
        end
    end

    // Destuffed bits against the source

    int     matched_at [CHANNELS];
    bit     first_bits [CHANNELS][48];
    int     first_count [CHANNELS];
    longint matched_bits [CHANNELS];
    longint track_bits [CHANNELS];
    int     mode_e6 [CHANNELS];
    bit     from_queue [CHANNELS];
    longint recentres [CHANNELS];
    longint fresh_starts [CHANNELS];
    longint fresh_matched [CHANNELS];
    int     last_mode [CHANNELS];

    initial begin
        for (int k = 0; k < CHANNELS; k++) begin
            matched_at[k] = -1;
            first_count[k] = 0;
            matched_bits[k] = 0;
            track_bits[k] = 0;
            recentres[k] = 0;
            fresh_starts[k] = 0;
            fresh_matched[k] = 0;
            last_mode[k] = MODE_OFF;
        end
    end

    // Name the modes that a fresh start leaves
    function automatic bit idle_mode(input int mode);
        return mode == MODE_OFF || mode == MODE_HOLD || mode == MODE_HOLDOVER;
    endfunction

    // Measure a channel's fill from its read point
    function automatic int channel_fill(input int k);
        return (int'(wr_ptr[k*9 +: 9]) - int'(dut.channel_addr[k]) + REGION) % REGION;
    endfunction

    // Find where the first output bits sit in the source
    function automatic int find_alignment(input int k);
        int n;
        int found;
        n = 48;
        found = -1;
        for (int start = 0; start + n <= source_count[k] && start + n <= HISTORY; start++) begin
            bit same;
            same = 1'b1;
            for (int i = 0; i < n && same; i++) begin
                if (source_bits[k][start + i] != first_bits[k][i]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                if (found >= 0) begin
                    return -2;
                end
                found = start;
            end
        end
        return found;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            // Count the bits of bytes taken in by steps of the counting window
            for (int k = 0; k < CHANNELS; k++) begin
                if (int'(dut.channel_mode[k]) == MODE_WAIT || int'(dut.channel_mode[k]) == MODE_FILL ||
                    int'(dut.channel_mode[k]) == MODE_OFF) begin
                    window_bits[k] = 0;
                    count_start[k] = cycle;
                end else if (int'(dut.channel_mode[k]) == MODE_COUNT && dut.valid_e1 && dut.held &&
                             int'(dut.owner) == k && int'(dut.slot_e1) == k) begin
                    window_bits[k] = window_bits[k] + returned_bits;
                end
            end
            for (int k = 0; k < CHANNELS; k++) begin
                int m;
                m = int'(dut.channel_mode[k]);
                if (m != last_mode[k]) begin
                    // Tell a fresh start from a re-centre out of the fill window
                    if (idle_mode(last_mode[k]) && !idle_mode(m)) begin
                        fresh_starts[k]++;
                        fresh_at[k] = cycle;
                        fresh_matched[k] = 0;
                    end else if (m == MODE_WAIT && last_mode[k] != MODE_FILL) begin
                        recentres[k]++;
                    end

                    // Count only from the centre fill
                    if (m == MODE_COUNT && channel_fill(k) < 144) begin
                        fail($sformatf("channel %0d counts from a fill of %0d bytes", k, channel_fill(k)));
                    end
                    $display("cycle %0d: channel %0d mode %0d -> %0d, read address %0d, fill %0d", cycle, k,
                             last_mode[k], m, dut.channel_addr[k], channel_fill(k));
                    last_mode[k] = m;
                end
            end
            if (dut.valid_e5) begin
                int s;
                s = int'(dut.slot_e5);
                mode_e6[s] = int'(dut.mode_e5);
                from_queue[s] = dut.pop_ready_e5;
                if (mode_e6[s] != MODE_TRACK) begin
                    matched_at[s] = -1;
                    first_count[s] = 0;
                end
            end
            for (int k = 0; k < CHANNELS; k++) begin
                if (ds1_clk[k] && mode_e6[k] == MODE_TRACK) begin
                    track_bits[k]++;
                    if (!from_queue[k]) begin
                        fail($sformatf("channel %0d had no bit ready at a carry", k));
                    end else if (matched_at[k] < 0) begin
                        first_bits[k][first_count[k]] = ds1_data[k];
                        first_count[k]++;
                        if (first_count[k] == 48) begin
                            matched_at[k] = find_alignment(k);
                            if (matched_at[k] < 0) begin
                                fail($sformatf("channel %0d output not found in its source", k));
                                matched_at[k] = -3;
                            end else begin
                                matched_at[k] += 48;
                                matched_bits[k] += 48;
                                fresh_matched[k] += 48;
                            end
                        end
                    end else if (matched_at[k] >= 0) begin
                        if (source_bits[k][matched_at[k] % HISTORY] != ds1_data[k]) begin
                            fail($sformatf("channel %0d bit %0d differs from the source", k, matched_at[k]));
                        end
                        matched_at[k]++;
                        matched_bits[k]++;
                        fresh_matched[k]++;
                    end
                end else if (ds1_clk[k] && mode_e6[k] != MODE_TRACK && ds1_data[k] != 1'b1) begin
                    fail($sformatf("channel %0d sends a zero outside tracking", k));
                end
            end
        end
    end

    // Scenario

    // Wait for a cycle of the timeline
    task automatic wait_until(input longint at);
        while (cycle < at) begin
            @(posedge clk);
        end
    endtask

    initial begin
        ch_enable = '1;
        vt_ok = '1;
        realign_valid = 1'b0;
        realign_vt = '0;
        realign_addr = '0;
        rd_data = '0;
        rd_gnt = 1'b0;
        rd_valid = 1'b0;
        for (int k = 0; k < CHANNELS; k++) begin
            expected_valid[k] = 1'b0;
            mode_e6[k] = MODE_OFF;
            from_queue[k] = 1'b0;
        end
        if ($value$plusargs("window=%d", run_window)) begin
            preset_window = 5'(run_window);
        end
        void'($value$plusargs("cycles=%d", run_cycles));
        $display("desync_lane_tb: %0d channels, F_nom %0d, W %0d, kp %0d, ki %0d, scenario %0d",
                 CHANNELS, NOMINAL, preset_window, KP, KI, SCENARIO);
        if (SCENARIO == 0) begin
            ch_enable[CH_LATE] = 1'b0;
        end
        if (SCENARIO == 1) begin
            ch_enable = 1;
        end
        check_hand_steps();
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        if (SCENARIO == 0) begin
            longint dark_reads;
            longint dark_pulses;

            // Enable the late channel after its pins were checked at 0
            wait_until(LATE_ENABLE_AT);
            if (ds1_data[CH_LATE] || pulses[CH_LATE] != 0 || reads_of[CH_LATE] != 0) begin
                fail("disabled channel was not quiet");
            end
            #1 ch_enable[CH_LATE] = 1'b1;
            $display("cycle %0d: channel %0d enabled", cycle, CH_LATE);

            // Realign one channel while it tracks
            wait_until(REALIGN_AT);
            realign_at[CH_REALIGN] = cycle;

            // Disable one channel and lose its VT
            wait_until(DARK_DISABLE_AT);
            #1 ch_enable[CH_DARK] = 1'b0;
            $display("cycle %0d: channel %0d disabled", cycle, CH_DARK);
            wait_until(DARK_LOSS_AT);
            #1 vt_ok[CH_DARK] = 1'b0;
            source_on[CH_DARK] = 1'b0;
            $display("cycle %0d: channel %0d VT lost", cycle, CH_DARK);

            // Replace a realignment before the reader reaches it
            // The first one has no V5 in the data, so only a reader that skips
            // it stays in step with the source.
            wait_until(REPLACE_FIRST_AT);
            realign_moves[CH_REPLACE] = 1'b0;
            realign_at[CH_REPLACE] = cycle;
            while (realign_at[CH_REPLACE] >= 0) begin
                @(posedge clk);
            end
            wait_until(REPLACE_SECOND_AT);
            realign_moves[CH_REPLACE] = 1'b1;
            realign_at[CH_REPLACE] = cycle;

            // Enable the dark channel while its VT is still down
            wait_until(DARK_ENABLE_AT);
            #1 ch_enable[CH_DARK] = 1'b1;
            $display("cycle %0d: channel %0d enabled with its VT down", cycle, CH_DARK);
            repeat (100) @(posedge clk);
            dark_reads = reads_of[CH_DARK];
            dark_pulses = pulses[CH_DARK];

            // Bring the VT back, then realign it before the reader starts
            wait_until(DARK_RETURN_AT);
            if (reads_of[CH_DARK] != dark_reads || pulses[CH_DARK] == dark_pulses ||
                last_mode[CH_DARK] != MODE_HOLD) begin
                fail($sformatf("channel %0d with its VT down: %0d reads, %0d pulses, mode %0d", CH_DARK,
                               reads_of[CH_DARK] - dark_reads, pulses[CH_DARK] - dark_pulses, last_mode[CH_DARK]));
            end
            #1 vt_ok[CH_DARK] = 1'b1;
            source_on[CH_DARK] = 1'b1;
            $display("cycle %0d: channel %0d VT back", cycle, CH_DARK);
            wait_until(DARK_REALIGN_AT);
            realign_at[CH_DARK] = cycle;

            // Lose and regain one VT while its channel tracks
            wait_until(HOLD_LOSS_AT);
            #1 vt_ok[CH_HOLD] = 1'b0;
            source_on[CH_HOLD] = 1'b0;
            $display("cycle %0d: channel %0d VT lost", cycle, CH_HOLD);
            wait_until(HOLD_RETURN_AT);
            #1 vt_ok[CH_HOLD] = 1'b1;
            source_on[CH_HOLD] = 1'b1;
            $display("cycle %0d: channel %0d VT back", cycle, CH_HOLD);
            wait_until((run_cycles > TIMELINE_END) ? run_cycles : TIMELINE_END);

            // Disable one channel and see its pins drop
            #1 ch_enable[0] = 1'b0;
            repeat (CHANNELS + 2) @(posedge clk);
            if (ds1_data[0] || ds1_clk[0]) begin
                fail("channel 0 pins not at 0 after disable");
            end

            // Stall the lane and test both context macros
            #1 bist_stall = 1'b1;
            repeat (2) @(posedge clk);
            #1 bist_mode = 1'b1;
            repeat (2) @(posedge clk);
            #1 bist_start = 1'b1;
            @(posedge clk);
            #1 bist_start = 1'b0;
            repeat (3000) @(posedge clk);
            if (bist_done != 2'b11 || bist_fail != 2'b00) begin
                fail($sformatf("context BIST done %b fail %b", bist_done, bist_fail));
            end else begin
                $display("cycle %0d: context BIST done, no fails", cycle);
            end
            #1 bist_mode = 1'b0;
            repeat (3) @(posedge clk);
        end else if (SCENARIO == 2) begin
            // Stall one VT and rush another while both stay in NORM
            repeat (run_cycles / 3) @(posedge clk);
            byte_rate[2] = 0;
            byte_rate[3] = 208;
            $display("cycle %0d: channel 2 stalls, channel 3 runs at twice the byte rate", cycle);
            repeat (70000) @(posedge clk);
            byte_rate[2] = 104;
            byte_rate[3] = 104;
            $display("cycle %0d: channels 2 and 3 back at the normal byte rate", cycle);
            repeat (run_cycles - run_cycles / 3 - 70000) @(posedge clk);
        end else begin
            repeat (run_cycles) @(posedge clk);
        end

        $display("summary: %0d model checks, %0d read-after-write checks, %0d preset loads, %0d saturated steps",
                 model_checks, raw_checks, load_steps, saturated_steps);
        for (int k = 0; k < CHANNELS; k++) begin
            $display("channel %0d: %0d pulses, %0d tracking bits, %0d matched, %0d reads, %0d fresh starts, %0d re-centres, mode %0d",
                     k, pulses[k], track_bits[k], matched_bits[k], reads_of[k], fresh_starts[k], recentres[k],
                     last_mode[k]);
        end
        if (model_checks == 0 || raw_checks == 0) begin
            fail("checkers did not run");
        end
        if (SCENARIO == 0) begin
            for (int k = 1; k < CHANNELS; k++) begin
                if (matched_bits[k] < 1000) begin
                    fail($sformatf("channel %0d matched only %0d bits", k, matched_bits[k]));
                end
                if (recentres[k] != 0) begin
                    fail($sformatf("channel %0d re-centred", k));
                end
                if (realign_at[k] >= 0) begin
                    fail($sformatf("channel %0d did not realign", k));
                end
            end
            if (fresh_starts[CH_HOLD] != 2 || fresh_starts[CH_DARK] != 2) begin
                fail("a VT return did not give exactly one fresh start");
            end
            if (fresh_matched[CH_HOLD] < 1000 || fresh_matched[CH_DARK] < 1000) begin
                fail($sformatf("after their VT returned, channel %0d matched %0d bits and channel %0d %0d bits",
                               CH_HOLD, fresh_matched[CH_HOLD], CH_DARK, fresh_matched[CH_DARK]));
            end
            if (replaced[CH_REPLACE] != 1) begin
                fail("the second realignment did not meet a pending first one");
            end
        end else if (SCENARIO == 1) begin
            if (load_steps == 0 || last_mode[0] != MODE_TRACK) begin
                fail("preset did not end in tracking");
            end
        end else begin
            longint window_recentres;
            window_recentres = 0;
            for (int k = 0; k < CHANNELS; k++) begin
                window_recentres += recentres[k];
            end
            if (recentres[2] == 0 || recentres[3] == 0) begin
                fail("a channel did not re-centre on leaving its fill window");
            end
            if (saturated_steps == 0) begin
                fail("the integrator never reached its limits");
            end
            if (window_recentres != recentres[2] + recentres[3]) begin
                fail("a steady channel re-centred");
            end
        end
        if (errors == 0) begin
            $display("PASS desync_lane_tb");
        end else begin
            $error("desync_lane_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
