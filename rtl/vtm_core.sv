// Retimer and desynchronizer core

module vtm_core #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        bist_en,
    input  logic        rx_clk,
    input  logic [7:0]  rx_data,
    input  logic        rx_spe,
    input  logic        rx_c1j1v1,
    input  logic        tx_clk,
    output logic [7:0]  tx_data,
    output logic        tx_spe,
    output logic        tx_c1j1v1,
    output logic [27:0] ds1_data,
    output logic [27:0] ds1_clk
);

    localparam int CHANNELS = 28;
    localparam int CHANNELS_PER_LANE = ((CHANNELS + LANES - 1) / LANES > 7) ? (CHANNELS + LANES - 1) / LANES : 7;
    localparam int SLOT_BITS = $clog2(CHANNELS_PER_LANE);
    localparam int SLOTS = LANES * CHANNELS_PER_LANE;
    localparam int MACROS = 2 + 2 * LANES;

    // Clocks and resets
    logic [3:0] clk_group;
    logic       shift_mode;
    logic       rst_core_n;
    logic       rx_rst_n;
    logic       tx_rst_n;
    logic       rx_clk_int;
    logic       tx_clk_int;

    // Receive path
    logic       rx_valid;
    logic [7:0] rx_byte;
    logic       rx_byte_spe;
    logic       rx_byte_mark;
    // The frame start pulse has no user in the core
    /* verilator lint_off UNUSEDSIGNAL */
    logic       frame_start;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       f1_valid;
    logic [7:0] f1_byte;
    logic       vt_valid;
    logic [4:0] vt_index;
    logic [3:0] vt_row;
    logic [1:0] vt_frame;
    logic       vt_first;
    logic [7:0] vt_byte;
    logic       rx_live;

    // Configuration
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [7:0]  cfg_data;
    logic [7:0]  packets_good;
    logic [7:0]  packets_bad;
    logic [27:0] ch_enable;
    logic [4:0]  preset_window;
    logic [3:0]  gain_kp;
    logic [3:0]  gain_ki;
    logic [4:0]  gen_threshold;

    // Store writes and pointer state
    logic              wr_valid;
    logic [4:0]        wr_vt;
    logic [8:0]        wr_addr;
    logic [7:0]        wr_byte;
    logic [27:0]       vt_ok;
    logic [2:0]        report_index;
    logic [7:0]        report_byte;
    logic [28*9-1:0]   wr_ptr;
    logic [28*7-1:0]   wr_phase;
    logic              realign_valid;
    logic [4:0]        realign_vt;
    logic [8:0]        realign_addr;

    // Store reads, requester 0 the generator and 1 + g lane g
    logic [LANES:0]         rd_req;
    logic [(LANES+1)*5-1:0] rd_vt;
    logic [(LANES+1)*9-1:0] rd_addr;
    logic [LANES:0]         rd_gnt;
    logic [LANES:0]         rd_valid;
    logic [(LANES+1)*8-1:0] rd_data;

    // Transmit path
    logic       tx_push;
    logic [9:0] tx_word;
    logic       tx_full;
    logic       tx_side_reset;
    logic [7:0] scan_out;

    // Memory BIST
    logic              bist_stall;
    logic              bist_mode;
    logic              bist_start;
    logic [MACROS-1:0] bist_done;
    logic [MACROS-1:0] bist_fail;
    logic [9:0]        bist_status;

    // Channels padded to whole lanes
    logic [SLOTS-1:0]   slot_enable;
    logic [SLOTS-1:0]   slot_ok;
    logic [SLOTS*9-1:0] slot_wr_ptr;
    logic [SLOTS*7-1:0] slot_wr_phase;
    // Spare slots past channel 27 drive no pin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SLOTS-1:0]   slot_ds1_clk;
    logic [SLOTS-1:0]   slot_ds1_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Mode, resets and bus clocks
    test_ctrl u_test_ctrl (
        .clk        (clk_group[0]),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .rx_clk     (rx_clk),
        .tx_clk     (tx_clk),
        .clk_group  (clk_group),
        .rst_core_n (rst_core_n),
        .rx_rst_n   (rx_rst_n),
        .tx_rst_n   (tx_rst_n),
        .rx_clk_int (rx_clk_int),
        .tx_clk_int (tx_clk_int),
        .shift_mode (shift_mode)
    );

    // Group clocks
    clock_stagger u_clock_stagger (
        .clk        (clk),
        .shift_mode (shift_mode),
        .clk_group  (clk_group)
    );

    // Receive bus
    rx_bus_if u_rx_bus_if (
        .rx_clk       (rx_clk_int),
        .rx_rst_n     (rx_rst_n),
        .rx_data      (rx_data),
        .rx_spe       (rx_spe),
        .rx_c1j1v1    (rx_c1j1v1),
        .clk          (clk_group[0]),
        .rst_n        (rst_core_n),
        .test_enable  (shift_mode),
        .rx_valid     (rx_valid),
        .rx_byte      (rx_byte),
        .rx_byte_spe  (rx_byte_spe),
        .rx_byte_mark (rx_byte_mark)
    );

    rx_framer u_rx_framer (
        .clk          (clk_group[0]),
        .rst_n        (rst_core_n),
        .test_enable  (shift_mode),
        .rx_valid     (rx_valid),
        .rx_byte      (rx_byte),
        .rx_byte_spe  (rx_byte_spe),
        .rx_byte_mark (rx_byte_mark),
        .frame_start  (frame_start),
        .f1_valid     (f1_valid),
        .f1_byte      (f1_byte),
        .vt_valid     (vt_valid),
        .vt_index     (vt_index),
        .vt_row       (vt_row),
        .vt_frame     (vt_frame),
        .vt_first     (vt_first),
        .vt_byte      (vt_byte),
        .rx_live      (rx_live)
    );

    // Configuration packets and registers
    packet_decoder u_packet_decoder (
        .clk          (clk_group[0]),
        .rst_n        (rst_core_n),
        .test_enable  (shift_mode),
        .f1_valid     (f1_valid),
        .f1_byte      (f1_byte),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .packets_good (packets_good),
        .packets_bad  (packets_bad)
    );

    config_regs u_config_regs (
        .clk           (clk_group[0]),
        .rst_n         (rst_core_n),
        .test_enable   (shift_mode),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .ch_enable     (ch_enable),
        .preset_window (preset_window),
        .gain_kp       (gain_kp),
        .gain_ki       (gain_ki),
        .gen_threshold (gen_threshold)
    );

    // Pointer interpretation
    vt_pointer_interp u_vt_pointer_interp (
        .clk           (clk_group[1]),
        .rst_n         (rst_core_n),
        .test_enable   (shift_mode),
        .rx_live       (rx_live),
        .vt_valid      (vt_valid),
        .vt_index      (vt_index),
        .vt_row        (vt_row),
        .vt_frame      (vt_frame),
        .vt_first      (vt_first),
        .vt_byte       (vt_byte),
        .wr_valid      (wr_valid),
        .wr_vt         (wr_vt),
        .wr_addr       (wr_addr),
        .wr_byte       (wr_byte),
        .vt_ok         (vt_ok),
        .report_index  (report_index),
        .report_byte   (report_byte),
        .wr_ptr        (wr_ptr),
        .wr_phase      (wr_phase),
        .realign_valid (realign_valid),
        .realign_vt    (realign_vt),
        .realign_addr  (realign_addr)
    );

    // Elastic store
    elastic_store #(
        .LANES (LANES)
    ) u_elastic_store (
        .clk        (clk_group[3]),
        .rst_n      (rst_core_n),
        .test_enable (shift_mode),
        .bist_stall (bist_stall),
        .wr_valid   (wr_valid),
        .wr_vt      (wr_vt),
        .wr_addr    (wr_addr),
        .wr_byte    (wr_byte),
        .rd_req     (rd_req),
        .rd_vt      (rd_vt),
        .rd_addr    (rd_addr),
        .rd_gnt     (rd_gnt),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data),
        .bist_mode  (bist_mode),
        .bist_start (bist_start),
        .bist_done  (bist_done[1:0]),
        .bist_fail  (bist_fail[1:0])
    );

    // Pointer generation
    vt_pointer_gen u_vt_pointer_gen (
        .clk           (clk_group[2]),
        .rst_n         (rst_core_n),
        .test_enable   (shift_mode),
        .rx_live       (rx_live),
        .tx_full       (tx_full),
        .tx_side_reset (tx_side_reset),
        .gen_threshold (gen_threshold),
        .packets_good  (packets_good),
        .packets_bad   (packets_bad),
        .vt_ok         (vt_ok),
        .report_index  (report_index),
        .report_byte   (report_byte),
        .wr_ptr        (wr_ptr),
        .wr_phase      (wr_phase),
        .realign_valid (realign_valid),
        .realign_vt    (realign_vt),
        .realign_addr  (realign_addr),
        .rd_req        (rd_req[0]),
        .rd_vt         (rd_vt[4:0]),
        .rd_addr       (rd_addr[8:0]),
        .rd_gnt        (rd_gnt[0]),
        .rd_valid      (rd_valid[0]),
        .rd_data       (rd_data[7:0]),
        .tx_push       (tx_push),
        .tx_word       (tx_word)
    );

    // Transmit bus
    // The scan chain ends are joined to scan_out in the layout, the RTL holds them at 0.
    assign scan_out = '0;

    tx_bus_if u_tx_bus_if (
        .clk           (clk_group[3]),
        .rst_n         (rst_core_n),
        .test_enable   (shift_mode),
        .tx_push       (tx_push),
        .tx_word       (tx_word),
        .tx_full       (tx_full),
        .tx_side_reset (tx_side_reset),
        .tx_clk        (tx_clk_int),
        .tx_rst_n      (tx_rst_n),
        .test_mode     (test_mode),
        .bist_mode     (bist_mode),
        .bist_status   (bist_status),
        .scan_out      (scan_out),
        .tx_data       (tx_data),
        .tx_spe        (tx_spe),
        .tx_c1j1v1     (tx_c1j1v1)
    );

    // Memory BIST control
    mbist_ctrl #(
        .LANES (LANES)
    ) u_mbist_ctrl (
        .clk         (clk_group[3]),
        .rst_n       (rst_core_n),
        .bist_en     (bist_en),
        .bist_stall  (bist_stall),
        .bist_mode   (bist_mode),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_status (bist_status)
    );

    // Spread the channels over the lane slots
    // Slots past channel 27 are never enabled and never in NORM.
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
        if (s < CHANNELS) begin : gen_used
            assign slot_enable[s] = ch_enable[s];
            assign slot_ok[s] = vt_ok[s];
            assign slot_wr_ptr[s*9 +: 9] = wr_ptr[s*9 +: 9];
            assign slot_wr_phase[s*7 +: 7] = wr_phase[s*7 +: 7];
            assign ds1_clk[s] = slot_ds1_clk[s];
            assign ds1_data[s] = slot_ds1_data[s];
        end else begin : gen_spare
            assign slot_enable[s] = 1'b0;
            assign slot_ok[s] = 1'b0;
            assign slot_wr_ptr[s*9 +: 9] = '0;
            assign slot_wr_phase[s*7 +: 7] = '0;
        end
    end

    // Desynchronizer lanes and their DS1 outputs
    // Lane g runs on group g modulo 4, beside its own pads.
    for (genvar g = 0; g < LANES; g++) begin : gen_lane
        logic                 step_valid;
        logic [SLOT_BITS-1:0] step_slot;
        logic                 step_carry;
        logic                 step_bit;

        desync_lane #(
            .LANE  (g),
            .LANES (LANES)
        ) u_desync_lane (
            .clk           (clk_group[g % 4]),
            .rst_n         (rst_core_n),
            .test_enable   (shift_mode),
            .bist_stall    (bist_stall),
            .ch_enable     (slot_enable[g*CHANNELS_PER_LANE +: CHANNELS_PER_LANE]),
            .preset_window (preset_window),
            .gain_kp       (gain_kp),
            .gain_ki       (gain_ki),
            .vt_ok         (slot_ok[g*CHANNELS_PER_LANE +: CHANNELS_PER_LANE]),
            .wr_ptr        (slot_wr_ptr[g*CHANNELS_PER_LANE*9 +: CHANNELS_PER_LANE*9]),
            .wr_phase      (slot_wr_phase[g*CHANNELS_PER_LANE*7 +: CHANNELS_PER_LANE*7]),
            .realign_valid (realign_valid),
            .realign_vt    (realign_vt),
            .realign_addr  (realign_addr),
            .rd_req        (rd_req[g+1]),
            .rd_vt         (rd_vt[(g+1)*5 +: 5]),
            .rd_addr       (rd_addr[(g+1)*9 +: 9]),
            .rd_gnt        (rd_gnt[g+1]),
            .rd_valid      (rd_valid[g+1]),
            .rd_data       (rd_data[(g+1)*8 +: 8]),
            .step_valid    (step_valid),
            .step_slot     (step_slot),
            .step_carry    (step_carry),
            .step_bit      (step_bit),
            .bist_mode     (bist_mode),
            .bist_start    (bist_start),
            .bist_done     (bist_done[2+2*g +: 2]),
            .bist_fail     (bist_fail[2+2*g +: 2])
        );

        ds1_out #(
            .CHANNELS_PER_LANE (CHANNELS_PER_LANE)
        ) u_ds1_out (
            .clk        (clk_group[g % 4]),
            .rst_n      (rst_core_n),
            .step_valid (step_valid),
            .step_slot  (step_slot),
            .step_carry (step_carry),
            .step_bit   (step_bit),
            .ds1_clk    (slot_ds1_clk[g*CHANNELS_PER_LANE +: CHANNELS_PER_LANE]),
            .ds1_data   (slot_ds1_data[g*CHANNELS_PER_LANE +: CHANNELS_PER_LANE])
        );
    end

endmodule
