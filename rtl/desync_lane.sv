// DS1 desynchronizer lane

module desync_lane #(
    parameter int LANE = 0,
    parameter int LANES = 4,
    localparam int CHANNELS_PER_LANE = ((28 + LANES - 1) / LANES > 7) ? (28 + LANES - 1) / LANES : 7,
    localparam int SLOT_BITS = $clog2(CHANNELS_PER_LANE)
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_enable,
    input  logic                           bist_stall,
    input  logic [CHANNELS_PER_LANE-1:0]   ch_enable,
    input  logic [4:0]                     preset_window,
    input  logic [3:0]                     gain_kp,
    input  logic [3:0]                     gain_ki,
    input  logic [CHANNELS_PER_LANE-1:0]   vt_ok,
    input  logic [CHANNELS_PER_LANE*9-1:0] wr_ptr,
    input  logic [CHANNELS_PER_LANE*7-1:0] wr_phase,
    input  logic                           realign_valid,
    input  logic [4:0]                     realign_vt,
    input  logic [8:0]                     realign_addr,
    output logic                           rd_req,
    output logic [4:0]                     rd_vt,
    output logic [8:0]                     rd_addr,
    input  logic                           rd_gnt,
    input  logic                           rd_valid,
    input  logic [7:0]                     rd_data,
    output logic                           step_valid,
    output logic [SLOT_BITS-1:0]           step_slot,
    output logic                           step_carry,
    output logic                           step_bit,
    input  logic                           bist_mode,
    input  logic                           bist_start,
    output logic [1:0]                     bist_done,
    output logic [1:0]                     bist_fail
);

    localparam int CHANNELS = CHANNELS_PER_LANE;
    localparam int FIRST_VT = LANE * CHANNELS;
    localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(CHANNELS - 1);

    // Nominal frequency word, rounded
    localparam longint unsigned NOMINAL_PRODUCT = 64'd1544000 * 64'(CHANNELS) * (64'd1 << 32);
    localparam logic [31:0] F_NOM = 32'((NOMINAL_PRODUCT + 64'd50000000) / 64'd100000000);

    localparam logic [2:0] MODE_OFF = 3'd0;
    localparam logic [2:0] MODE_COUNT = 3'd2;
    localparam logic [2:0] MODE_LOAD = 3'd3;
    localparam logic [2:0] MODE_TRACK = 3'd4;
    localparam logic [2:0] MODE_HOLD = 3'd5;
    localparam logic [2:0] MODE_HOLDOVER = 3'd6;

    localparam logic [31:0] INTEGRATOR_MAX = 32'h7fff_ffff;
    localparam logic [31:0] INTEGRATOR_MIN = 32'h8000_0000;

    // Channel state
    logic [2:0]            channel_mode [CHANNELS];
    logic [8:0]            channel_addr [CHANNELS];
    logic [6:0]            channel_position [CHANNELS];
    logic                  channel_pending [CHANNELS];
    logic [8:0]            channel_target [CHANNELS];
    logic                  channel_passed [CHANNELS];
    logic                  channel_wrapped [CHANNELS];
    logic [15:0]           channel_queue [CHANNELS];
    logic [4:0]            channel_count [CHANNELS];
    logic [1:0]            channel_c1_zeros [CHANNELS];
    logic [1:0]            channel_c2_zeros [CHANNELS];
    logic                  channel_pop_pending [CHANNELS];
    logic [CHANNELS-1:0]   channel_sample;
    logic [CHANNELS-1:0]   channel_pop;
    logic [CHANNELS-1:0]   channel_realign;
    logic [CHANNELS-1:0]   channel_load;
    logic [CHANNELS-1:0]   channel_clk;

    // Sampled channel
    logic                  sampled_enable;
    logic                  sampled_vt_ok;
    logic [8:0]            sampled_wr_ptr;
    logic [6:0]            sampled_wr_phase;
    logic                  sampled_realign;
    logic [2:0]            sampled_mode;
    logic [8:0]            sampled_addr;
    logic [6:0]            sampled_position;
    logic                  sampled_pending;
    logic [8:0]            sampled_target;
    logic                  sampled_passed;
    logic                  sampled_wrapped;
    logic [15:0]           sampled_queue;
    logic [4:0]            sampled_count;
    logic [1:0]            sampled_c1_zeros;
    logic [1:0]            sampled_c2_zeros;
    logic                  sampled_pop_pending;
    logic                  sampled_owned;

    // Destuffer step
    logic [2:0]            next_mode;
    logic [8:0]            next_addr;
    logic [6:0]            next_position;
    logic                  next_pending;
    logic [8:0]            next_target;
    logic                  next_passed;
    logic                  next_wrapped;
    logic [15:0]           next_queue;
    logic [4:0]            next_count;
    logic [1:0]            next_c1_zeros;
    logic [1:0]            next_c2_zeros;
    logic                  request;
    logic [6:0]            request_pos;
    logic [8:0]            step_fill;
    logic                  step_head;
    logic                  step_have;
    logic [3:0]            step_counted;

    // Store requester
    logic [SLOT_BITS-1:0]  owner;
    logic                  reading;
    logic                  held;
    logic [7:0]            held_byte;
    logic [6:0]            held_pos;

    // Preset window
    logic [23:0]           cycle_count;
    logic [23:0]           window_mask;
    logic                  window_edge;
    logic [4:0]            preset_shift;

    // Context loop stages
    logic [SLOT_BITS-1:0]  slot;
    logic                  valid_e1;
    logic [SLOT_BITS-1:0]  slot_e1;
    logic                  valid_e2;
    logic [SLOT_BITS-1:0]  slot_e2;
    logic [2:0]            mode_e2;
    logic [8:0]            fill_e2;
    logic [3:0]            delta_e2;
    logic                  bit_e2;
    logic                  have_e2;
    logic [31:0]           phase_e2;
    logic [31:0]           integrator_e2;
    logic                  valid_e3;
    logic [SLOT_BITS-1:0]  slot_e3;
    logic [2:0]            mode_e3;
    logic                  bit_e3;
    logic                  have_e3;
    logic [31:0]           phase_e3;
    logic [31:0]           integrator_e3;
    logic [31:0]           error_kp_e3;
    logic [31:0]           error_ki_e3;
    logic                  valid_e4;
    logic [SLOT_BITS-1:0]  slot_e4;
    logic [2:0]            mode_e4;
    logic                  bit_e4;
    logic                  have_e4;
    logic [31:0]           phase_e4;
    logic [31:0]           integrator_e4;
    logic [31:0]           base_e4;
    logic                  valid_e5;
    logic [SLOT_BITS-1:0]  slot_e5;
    logic [2:0]            mode_e5;
    logic                  bit_e5;
    logic                  pop_ready_e5;
    logic [31:0]           phase_e5;
    logic [31:0]           integrator_e5;
    logic                  deviation_sign_e5;
    logic [31:0]           frequency_e5;
    logic                  write_valid;
    logic [SLOT_BITS-1:0]  write_slot;
    logic [31:0]           phase_write;
    logic [31:0]           integrator_write;
    logic                  pop_valid;
    logic                  step_enabled;
    logic [SLOT_BITS-1:0]  pop_slot;

    // Stage arithmetic
    logic                  tracking_e2;
    logic [9:0]            error_e2;
    logic [31:0]           error_wide_e2;
    logic [31:0]           count_sum_e2;
    logic [32:0]           integrator_sum_e3;
    logic                  integrator_overflow_e3;
    logic [31:0]           integrator_next_e3;
    logic [31:0]           count_scaled_e3;
    logic [31:0]           preset_word_e4;
    logic [32:0]           deviation_e4;
    logic [32:0]           phase_sum_e5;
    logic [31:0]           preset_integrator_e5;
    logic                  deviation_fits_e5;

    // Context macros
    logic [31:0]           phase_read;
    logic [31:0]           integrator_read;
    logic [31:0]           phase_port_b_read;
    logic [31:0]           integrator_port_b_read;
    logic                  read_enable;
    logic                  write_enable;
    logic [7:0]            read_addr;
    logic [7:0]            write_addr;

    // BIST ports
    logic                  phase_bist_a_men;
    logic                  phase_bist_a_wen;
    logic                  phase_bist_a_ren;
    logic [7:0]            phase_bist_a_addr;
    logic [31:0]           phase_bist_a_din;
    logic [31:0]           phase_bist_a_bm;
    logic                  phase_bist_b_men;
    logic                  phase_bist_b_wen;
    logic                  phase_bist_b_ren;
    logic [7:0]            phase_bist_b_addr;
    logic [31:0]           phase_bist_b_din;
    logic [31:0]           phase_bist_b_bm;
    logic                  integrator_bist_a_men;
    logic                  integrator_bist_a_wen;
    logic                  integrator_bist_a_ren;
    logic [7:0]            integrator_bist_a_addr;
    logic [31:0]           integrator_bist_a_din;
    logic [31:0]           integrator_bist_a_bm;
    logic                  integrator_bist_b_men;
    logic                  integrator_bist_b_wen;
    logic                  integrator_bist_b_ren;
    logic [7:0]            integrator_bist_b_addr;
    logic [31:0]           integrator_bist_b_din;
    logic [31:0]           integrator_bist_b_bm;

    // Flag realignments of this lane's VTs
    always_comb begin
        for (int k = 0; k < CHANNELS; k++) begin
            channel_realign[k] = realign_valid && ({1'b0, realign_vt} == 6'(FIRST_VT + k));
        end
    end

    // Mark the preset window boundaries
    always_comb begin
        for (int i = 0; i < 24; i++) begin
            window_mask[i] = (5'(i) < preset_window);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
            window_edge <= 1'b0;
            preset_shift <= '0;
        end else begin
            cycle_count <= cycle_count + 24'd1;
            window_edge <= ((cycle_count & window_mask) == '0);
            preset_shift <= 5'(6'd32 - {1'b0, preset_window});
        end
    end

    // Enable each channel's clock
    // Every preset window boundary opens all channels, since it moves a waiting
    // or counting channel on without a step of its own.
    always_comb begin
        for (int k = 0; k < CHANNELS; k++) begin
            channel_load[k] = channel_sample[k] || channel_pop[k] || channel_realign[k] || window_edge;
        end
    end

    // Channel registers
    // Each gate opens in reset too. A reset that is already low when a simulation
    // starts brings no falling edge, and every other enable term is 0 in reset.
    for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
        clock_gate u_channel_gate (
            .clk         (clk),
            .enable      (!rst_n || channel_load[k]),
            .test_enable (test_enable),
            .gated_clk   (channel_clk[k])
        );

        destuffer_channel u_channel (
            .clk                  (channel_clk[k]),
            .rst_n                (rst_n),
            .sample               (channel_sample[k]),
            .window_edge          (window_edge),
            .pop                  (channel_pop[k]),
            .realign_hit          (channel_realign[k]),
            .realign_addr         (realign_addr),
            .next_mode            (next_mode),
            .next_rd_addr         (next_addr),
            .next_position        (next_position),
            .next_realign_pending (next_pending),
            .next_realign_target  (next_target),
            .next_realign_passed  (next_passed),
            .next_realign_wrapped (next_wrapped),
            .next_bit_queue       (next_queue),
            .next_queue_count     (next_count),
            .next_c1_zeros        (next_c1_zeros),
            .next_c2_zeros        (next_c2_zeros),
            .mode                 (channel_mode[k]),
            .rd_addr              (channel_addr[k]),
            .position             (channel_position[k]),
            .realign_pending      (channel_pending[k]),
            .realign_target       (channel_target[k]),
            .realign_passed       (channel_passed[k]),
            .realign_wrapped      (channel_wrapped[k]),
            .bit_queue            (channel_queue[k]),
            .queue_count          (channel_count[k]),
            .c1_zeros             (channel_c1_zeros[k]),
            .c2_zeros             (channel_c2_zeros[k]),
            .pop_pending          (channel_pop_pending[k])
        );
    end

    // Select the channel of the step at E1
    always_comb begin
        sampled_enable = 1'b0;
        sampled_vt_ok = 1'b0;
        sampled_wr_ptr = '0;
        sampled_wr_phase = '0;
        sampled_realign = 1'b0;
        sampled_mode = '0;
        sampled_addr = '0;
        sampled_position = '0;
        sampled_pending = 1'b0;
        sampled_target = '0;
        sampled_passed = 1'b0;
        sampled_wrapped = 1'b0;
        sampled_queue = '0;
        sampled_count = '0;
        sampled_c1_zeros = '0;
        sampled_c2_zeros = '0;
        sampled_pop_pending = 1'b0;
        for (int k = 0; k < CHANNELS; k++) begin
            if (slot_e1 == SLOT_BITS'(k)) begin
                sampled_enable = ch_enable[k];
                sampled_vt_ok = vt_ok[k];
                sampled_wr_ptr = wr_ptr[k*9 +: 9];
                sampled_wr_phase = wr_phase[k*7 +: 7];
                sampled_realign = channel_realign[k];
                sampled_mode = channel_mode[k];
                sampled_addr = channel_addr[k];
                sampled_position = channel_position[k];
                sampled_pending = channel_pending[k];
                sampled_target = channel_target[k];
                sampled_passed = channel_passed[k];
                sampled_wrapped = channel_wrapped[k];
                sampled_queue = channel_queue[k];
                sampled_count = channel_count[k];
                sampled_c1_zeros = channel_c1_zeros[k];
                sampled_c2_zeros = channel_c2_zeros[k];
                sampled_pop_pending = channel_pop_pending[k];
            end
        end
        sampled_owned = (owner == slot_e1);
    end

    // Step the destuffer of that channel
    destuffer u_destuffer (
        .enable               (sampled_enable),
        .vt_ok                (sampled_vt_ok),
        .wr_ptr               (sampled_wr_ptr),
        .wr_phase             (sampled_wr_phase),
        .realign_hit          (sampled_realign),
        .realign_addr         (realign_addr),
        .busy                 (reading && sampled_owned),
        .free                 (!reading && (!held || sampled_owned)),
        .arrived              (held && sampled_owned),
        .arrived_byte         (held_byte),
        .arrived_pos          (held_pos),
        .mode                 (sampled_mode),
        .rd_addr              (sampled_addr),
        .position             (sampled_position),
        .realign_pending      (sampled_pending),
        .realign_target       (sampled_target),
        .realign_passed       (sampled_passed),
        .realign_wrapped      (sampled_wrapped),
        .bit_queue            (sampled_queue),
        .queue_count          (sampled_count),
        .c1_zeros             (sampled_c1_zeros),
        .c2_zeros             (sampled_c2_zeros),
        .pop_pending          (sampled_pop_pending),
        .next_mode            (next_mode),
        .next_rd_addr         (next_addr),
        .next_position        (next_position),
        .next_realign_pending (next_pending),
        .next_realign_target  (next_target),
        .next_realign_passed  (next_passed),
        .next_realign_wrapped (next_wrapped),
        .next_bit_queue       (next_queue),
        .next_queue_count     (next_count),
        .next_c1_zeros        (next_c1_zeros),
        .next_c2_zeros        (next_c2_zeros),
        .request              (request),
        .request_pos          (request_pos),
        .fill                 (step_fill),
        .head_bit             (step_head),
        .have_bit             (step_have),
        .counted_bits         (step_counted)
    );

    // Read the store for the lane
    lane_store_requester #(
        .CHANNELS (CHANNELS),
        .FIRST_VT (FIRST_VT)
    ) u_requester (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (valid_e1 && request),
        .start_slot (slot_e1),
        .start_addr (sampled_addr),
        .start_pos  (request_pos),
        .apply      (valid_e1 && held && sampled_owned),
        .rd_req     (rd_req),
        .rd_vt      (rd_vt),
        .rd_addr    (rd_addr),
        .rd_gnt     (rd_gnt),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data),
        .owner      (owner),
        .reading    (reading),
        .held       (held),
        .held_byte  (held_byte),
        .held_pos   (held_pos)
    );

    // E0: step the slot counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= (slot == LAST_SLOT) ? '0 : slot + 1'b1;
        end
    end

    // Hold the read port off through reset
    // A reset that lands in BIST drops the macros' BIST enables at once. The read
    // port opens only on the first edge after reset, so it never starts in the same
    // cycle as the macro leaves BIST.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= !bist_stall;
        end
    end

    assign read_addr = 8'(slot);

    // E1: follow the read address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e1 <= 1'b0;
            slot_e1 <= '0;
        end else begin
            valid_e1 <= read_enable;
            slot_e1 <= slot;
        end
    end

    // E2: step the channel beside its context
    always_comb begin
        for (int k = 0; k < CHANNELS; k++) begin
            channel_sample[k] = valid_e1 && (slot_e1 == SLOT_BITS'(k));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e2 <= 1'b0;
            slot_e2 <= '0;
            mode_e2 <= MODE_OFF;
            fill_e2 <= '0;
            delta_e2 <= '0;
            bit_e2 <= 1'b0;
            have_e2 <= 1'b0;
        end else begin
            valid_e2 <= valid_e1;
            slot_e2 <= slot_e1;
            mode_e2 <= sampled_mode;
            fill_e2 <= step_fill;
            delta_e2 <= step_counted;
            bit_e2 <= step_head;
            have_e2 <= step_have;
        end
    end

    // Register the read data at the macro pins
    // The context macros give their data 5.3 ns after the clock at the slow
    // corner, so nothing may sit between their outputs and these registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_e2 <= '0;
            integrator_e2 <= '0;
        end else begin
            phase_e2 <= phase_read;
            integrator_e2 <= integrator_read;
        end
    end

    // E3: shift the phase error by both gains
    always_comb begin
        tracking_e2 = (mode_e2 == MODE_TRACK);
        error_e2 = tracking_e2 ? {1'b0, fill_e2} - 10'd144 : '0;
        error_wide_e2 = {{19{error_e2[9]}}, error_e2, 3'd0};
        count_sum_e2 = integrator_e2 + {28'd0, delta_e2};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e3 <= 1'b0;
            slot_e3 <= '0;
            mode_e3 <= MODE_OFF;
            bit_e3 <= 1'b0;
            have_e3 <= 1'b0;
            phase_e3 <= '0;
            integrator_e3 <= '0;
            error_kp_e3 <= '0;
            error_ki_e3 <= '0;
        end else begin
            valid_e3 <= valid_e2;
            slot_e3 <= slot_e2;
            mode_e3 <= mode_e2;
            bit_e3 <= bit_e2;
            have_e3 <= have_e2;
            phase_e3 <= phase_e2;
            error_kp_e3 <= error_wide_e2 << gain_kp;
            error_ki_e3 <= error_wide_e2 << gain_ki;
            if (mode_e2 == MODE_COUNT || mode_e2 == MODE_LOAD) begin
                integrator_e3 <= count_sum_e2;
            end else begin
                integrator_e3 <= integrator_e2;
            end
        end
    end

    // E4: update the integrator
    always_comb begin
        integrator_sum_e3 = {integrator_e3[31], integrator_e3} + {error_ki_e3[31], error_ki_e3};
        integrator_overflow_e3 = (integrator_sum_e3[32] != integrator_sum_e3[31]);
        if (integrator_overflow_e3) begin
            integrator_next_e3 = integrator_sum_e3[32] ? INTEGRATOR_MIN : INTEGRATOR_MAX;
        end else begin
            integrator_next_e3 = integrator_sum_e3[31:0];
        end
        if (CHANNELS == 7) begin
            count_scaled_e3 = (integrator_e3 << 3) - integrator_e3;
        end else begin
            count_scaled_e3 = (integrator_e3 << 3) + (integrator_e3 << 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e4 <= 1'b0;
            slot_e4 <= '0;
            mode_e4 <= MODE_OFF;
            bit_e4 <= 1'b0;
            have_e4 <= 1'b0;
            phase_e4 <= '0;
            integrator_e4 <= '0;
            base_e4 <= '0;
        end else begin
            valid_e4 <= valid_e3;
            slot_e4 <= slot_e3;
            mode_e4 <= mode_e3;
            bit_e4 <= bit_e3;
            have_e4 <= have_e3;
            phase_e4 <= phase_e3;
            base_e4 <= F_NOM + error_kp_e3;
            case (mode_e3)
                MODE_TRACK, MODE_HOLDOVER: integrator_e4 <= integrator_next_e3;
                MODE_LOAD: integrator_e4 <= count_scaled_e3;
                MODE_COUNT, MODE_HOLD: integrator_e4 <= integrator_e3;
                default: integrator_e4 <= '0;
            endcase
        end
    end

    // E5: form the frequency word, or the preset deviation
    always_comb begin
        preset_word_e4 = integrator_e4 << preset_shift;
        deviation_e4 = {1'b0, preset_word_e4} - {1'b0, F_NOM};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e5 <= 1'b0;
            slot_e5 <= '0;
            mode_e5 <= MODE_OFF;
            bit_e5 <= 1'b1;
            pop_ready_e5 <= 1'b0;
            phase_e5 <= '0;
            integrator_e5 <= '0;
            deviation_sign_e5 <= 1'b0;
            frequency_e5 <= '0;
        end else begin
            valid_e5 <= valid_e4;
            slot_e5 <= slot_e4;
            mode_e5 <= mode_e4;
            bit_e5 <= (mode_e4 == MODE_TRACK && have_e4) ? bit_e4 : 1'b1;
            pop_ready_e5 <= valid_e4 && (mode_e4 == MODE_TRACK) && have_e4;
            phase_e5 <= (mode_e4 == MODE_OFF) ? '0 : phase_e4;
            deviation_sign_e5 <= deviation_e4[32];
            if (mode_e4 == MODE_LOAD) begin
                integrator_e5 <= deviation_e4[31:0];
            end else begin
                integrator_e5 <= integrator_e4;
            end
            case (mode_e4)
                MODE_OFF: frequency_e5 <= '0;
                MODE_TRACK, MODE_HOLDOVER: frequency_e5 <= base_e4 + {{8{integrator_e4[31]}}, integrator_e4[31:8]};
                default: frequency_e5 <= F_NOM;
            endcase
        end
    end

    // E6: add the frequency word to the phase
    // The carry goes out combinationally, so ds1_out registers it in this same cycle.
    always_comb begin
        phase_sum_e5 = {1'b0, phase_e5} + {1'b0, frequency_e5};
        deviation_fits_e5 = (integrator_e5[31:23] == {9{deviation_sign_e5}});
        if (deviation_fits_e5) begin
            preset_integrator_e5 = {integrator_e5[23:0], 8'd0};
        end else begin
            preset_integrator_e5 = deviation_sign_e5 ? INTEGRATOR_MIN : INTEGRATOR_MAX;
        end
    end

    always_comb begin
        step_enabled = 1'b0;
        for (int k = 0; k < CHANNELS; k++) begin
            if (slot_e5 == SLOT_BITS'(k)) begin
                step_enabled = ch_enable[k];
            end
        end
    end

    assign step_valid = valid_e5 && (mode_e5 != MODE_OFF) && step_enabled;
    assign step_slot = slot_e5;
    assign step_carry = phase_sum_e5[32];
    assign step_bit = bit_e5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_slot <= '0;
            phase_write <= '0;
            integrator_write <= '0;
            pop_valid <= 1'b0;
            pop_slot <= '0;
        end else begin
            write_valid <= valid_e5;
            write_slot <= slot_e5;
            phase_write <= phase_sum_e5[31:0];
            integrator_write <= (mode_e5 == MODE_LOAD) ? preset_integrator_e5 : integrator_e5;
            pop_valid <= pop_ready_e5 && phase_sum_e5[32];
            pop_slot <= slot_e5;
        end
    end

    // E7: write back and release the sent bit
    always_comb begin
        for (int k = 0; k < CHANNELS; k++) begin
            channel_pop[k] = pop_valid && (pop_slot == SLOT_BITS'(k));
        end
    end

    assign write_enable = write_valid && !bist_stall;
    assign write_addr = 8'(write_slot);

    sram_2p_256x32 u_ctx_phase (
        .rst_n       (rst_n),
        .a_clk       (clk),
        .a_men       (read_enable),
        .a_wen       (1'b0),
        .a_ren       (read_enable),
        .a_addr      (read_addr),
        .a_din       ('0),
        .a_bm        ('0),
        .a_dout      (phase_read),
        .b_clk       (clk),
        .b_men       (write_enable),
        .b_wen       (write_enable),
        .b_ren       (1'b0),
        .b_addr      (write_addr),
        .b_din       (phase_write),
        .b_bm        ('1),
        .b_dout      (phase_port_b_read),
        .bist_en     (bist_mode),
        .a_bist_men  (phase_bist_a_men),
        .a_bist_wen  (phase_bist_a_wen),
        .a_bist_ren  (phase_bist_a_ren),
        .a_bist_addr (phase_bist_a_addr),
        .a_bist_din  (phase_bist_a_din),
        .a_bist_bm   (phase_bist_a_bm),
        .b_bist_men  (phase_bist_b_men),
        .b_bist_wen  (phase_bist_b_wen),
        .b_bist_ren  (phase_bist_b_ren),
        .b_bist_addr (phase_bist_b_addr),
        .b_bist_din  (phase_bist_b_din),
        .b_bist_bm   (phase_bist_b_bm)
    );

    sram_2p_256x32 u_ctx_integ (
        .rst_n       (rst_n),
        .a_clk       (clk),
        .a_men       (read_enable),
        .a_wen       (1'b0),
        .a_ren       (read_enable),
        .a_addr      (read_addr),
        .a_din       ('0),
        .a_bm        ('0),
        .a_dout      (integrator_read),
        .b_clk       (clk),
        .b_men       (write_enable),
        .b_wen       (write_enable),
        .b_ren       (1'b0),
        .b_addr      (write_addr),
        .b_din       (integrator_write),
        .b_bm        ('1),
        .b_dout      (integrator_port_b_read),
        .bist_en     (bist_mode),
        .a_bist_men  (integrator_bist_a_men),
        .a_bist_wen  (integrator_bist_a_wen),
        .a_bist_ren  (integrator_bist_a_ren),
        .a_bist_addr (integrator_bist_a_addr),
        .a_bist_din  (integrator_bist_a_din),
        .a_bist_bm   (integrator_bist_a_bm),
        .b_bist_men  (integrator_bist_b_men),
        .b_bist_wen  (integrator_bist_b_wen),
        .b_bist_ren  (integrator_bist_b_ren),
        .b_bist_addr (integrator_bist_b_addr),
        .b_bist_din  (integrator_bist_b_din),
        .b_bist_bm   (integrator_bist_b_bm)
    );

    // Memory BIST beside each context macro
    mbist_engine #(.ADDR_BITS(8)) u_bist_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (bist_start),
        .done        (bist_done[0]),
        .fail        (bist_fail[0]),
        .a_bist_men  (phase_bist_a_men),
        .a_bist_wen  (phase_bist_a_wen),
        .a_bist_ren  (phase_bist_a_ren),
        .a_bist_addr (phase_bist_a_addr),
        .a_bist_din  (phase_bist_a_din),
        .a_bist_bm   (phase_bist_a_bm),
        .b_bist_men  (phase_bist_b_men),
        .b_bist_wen  (phase_bist_b_wen),
        .b_bist_ren  (phase_bist_b_ren),
        .b_bist_addr (phase_bist_b_addr),
        .b_bist_din  (phase_bist_b_din),
        .b_bist_bm   (phase_bist_b_bm),
        .b_bist_dout (phase_port_b_read)
    );

    mbist_engine #(.ADDR_BITS(8)) u_bist_integ (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (bist_start),
        .done        (bist_done[1]),
        .fail        (bist_fail[1]),
        .a_bist_men  (integrator_bist_a_men),
        .a_bist_wen  (integrator_bist_a_wen),
        .a_bist_ren  (integrator_bist_a_ren),
        .a_bist_addr (integrator_bist_a_addr),
        .a_bist_din  (integrator_bist_a_din),
        .a_bist_bm   (integrator_bist_a_bm),
        .b_bist_men  (integrator_bist_b_men),
        .b_bist_wen  (integrator_bist_b_wen),
        .b_bist_ren  (integrator_bist_b_ren),
        .b_bist_addr (integrator_bist_b_addr),
        .b_bist_din  (integrator_bist_b_din),
        .b_bist_bm   (integrator_bist_b_bm),
        .b_bist_dout (integrator_port_b_read)
    );

endmodule
