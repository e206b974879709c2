// Configuration registers

module config_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [7:0]  cfg_data,
    output logic [27:0] ch_enable,
    output logic [4:0]  preset_window,
    output logic [3:0]  gain_kp,
    output logic [3:0]  gain_ki,
    output logic [4:0]  gen_threshold
);

    localparam logic [7:0] ADDR_CH_ENABLE0 = 8'h00;
    localparam logic [7:0] ADDR_CH_ENABLE1 = 8'h01;
    localparam logic [7:0] ADDR_CH_ENABLE2 = 8'h02;
    localparam logic [7:0] ADDR_CH_ENABLE3 = 8'h03;
    localparam logic [7:0] ADDR_PRESET_WINDOW = 8'h04;
    localparam logic [7:0] ADDR_LOOP_GAIN = 8'h05;
    localparam logic [7:0] ADDR_GEN_THRESHOLD = 8'h06;

    localparam logic [4:0] WINDOW_MIN = 5'd17;
    localparam logic [4:0] WINDOW_MAX = 5'd24;

    logic [4:0] window_value;
    logic [4:0] threshold_value;
    logic       channel_load;
    logic       gain_load;
    logic       window_load;
    logic       channel_clk;
    logic       gain_clk;
    logic       window_clk;

    // Clamp on write
    // The fields are stored already clamped, so the core sees only legal values.
    always_comb begin
        window_value = cfg_data[4:0];
        if (window_value < WINDOW_MIN) begin
            window_value = WINDOW_MIN;
        end else if (window_value > WINDOW_MAX) begin
            window_value = WINDOW_MAX;
        end
        threshold_value = (cfg_data[4:0] == '0) ? 5'd1 : cfg_data[4:0];
    end

    // Open each group on its writes and in reset
    // A reset that is already low when a simulation starts brings no falling edge,
    // and registers behind a closed gate would keep their start values.
    always_comb begin
        channel_load = !rst_n || (cfg_write && (cfg_addr == ADDR_CH_ENABLE0 || cfg_addr == ADDR_CH_ENABLE1
                                                 || cfg_addr == ADDR_CH_ENABLE2 || cfg_addr == ADDR_CH_ENABLE3));
        gain_load = !rst_n || (cfg_write && cfg_addr == ADDR_LOOP_GAIN);
        window_load = !rst_n || (cfg_write && (cfg_addr == ADDR_PRESET_WINDOW || cfg_addr == ADDR_GEN_THRESHOLD));
    end

    // Gate each group's clock
    // The window and the threshold have five bits each, so they share one gate.
    clock_gate u_channel_gate (
        .clk         (clk),
        .enable      (channel_load),
        .test_enable (test_enable),
        .gated_clk   (channel_clk)
    );

    clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_load),
        .test_enable (test_enable),
        .gated_clk   (gain_clk)
    );

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    // Write the channel enables
    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            ch_enable <= '1;
        end else if (cfg_write) begin
            case (cfg_addr)
                ADDR_CH_ENABLE0: ch_enable[7:0] <= cfg_data;
                ADDR_CH_ENABLE1: ch_enable[15:8] <= cfg_data;
                ADDR_CH_ENABLE2: ch_enable[23:16] <= cfg_data;
                ADDR_CH_ENABLE3: ch_enable[27:24] <= cfg_data[3:0];
                default: ;
            endcase
        end
    end

    // Write the loop gains
    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_kp <= 4'd12;
            gain_ki <= 4'd0;
        end else if (cfg_write && cfg_addr == ADDR_LOOP_GAIN) begin
            {gain_ki, gain_kp} <= cfg_data;
        end
    end

    // Write the preset window and the generator threshold
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            preset_window <= 5'd17;
            gen_threshold <= 5'd4;
        end else if (cfg_write) begin
            case (cfg_addr)
                ADDR_PRESET_WINDOW: preset_window <= window_value;
                ADDR_GEN_THRESHOLD: gen_threshold <= threshold_value;
                default: ;
            endcase
        end
    end

endmodule
