// Chip top with pad ring

module flatiron_vtm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_en,
    input  wire        rx_clk,
    input  wire [7:0]  rx_data,
    input  wire        rx_spe,
    input  wire        rx_c1j1v1,
    input  wire        tx_clk,
    output wire [7:0]  tx_data,
    output wire        tx_spe,
    output wire        tx_c1j1v1,
    output wire [27:0] ds1_data,
    output wire [27:0] ds1_clk
);

    logic core_clk;
    logic core_rst_n;
    logic core_test_mode;
    logic core_scan_en;
    logic core_bist_en;
    logic core_rx_clk;
    logic [7:0] core_rx_data;
    logic core_rx_spe;
    logic core_rx_c1j1v1;
    logic core_tx_clk;
    logic [7:0] core_tx_data;
    logic core_tx_spe;
    logic core_tx_c1j1v1;
    logic [27:0] core_ds1_data;
    logic [27:0] core_ds1_clk;

    // Core
    vtm_core #(
        .LANES (4)
    ) u_core (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .bist_en   (core_bist_en),
        .rx_clk    (core_rx_clk),
        .rx_data   (core_rx_data),
        .rx_spe    (core_rx_spe),
        .rx_c1j1v1 (core_rx_c1j1v1),
        .tx_clk    (core_tx_clk),
        .tx_data   (core_tx_data),
        .tx_spe    (core_tx_spe),
        .tx_c1j1v1 (core_tx_c1j1v1),
        .ds1_data  (core_ds1_data),
        .ds1_clk   (core_ds1_clk)
    );

    // Input pads
    // Pad supply pins stay open here, the layout's global connection joins them.
    /* verilator lint_off PINMISSING */
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(core_bist_en));
    sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
    sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(core_rx_data[0]));
    sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(core_rx_data[1]));
    sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(core_rx_data[2]));
    sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(core_rx_data[3]));
    sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(core_rx_data[4]));
    sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(core_rx_data[5]));
    sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(core_rx_data[6]));
    sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(core_rx_data[7]));
    sg13g2_IOPadIn u_pad_rx_spe (.pad(rx_spe), .p2c(core_rx_spe));
    sg13g2_IOPadIn u_pad_rx_c1j1v1 (.pad(rx_c1j1v1), .p2c(core_rx_c1j1v1));
    sg13g2_IOPadIn u_pad_tx_clk (.pad(tx_clk), .p2c(core_tx_clk));

    // Output pads
    sg13g2_IOPadOut30mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(core_tx_data[0]));
    sg13g2_IOPadOut30mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(core_tx_data[1]));
    sg13g2_IOPadOut30mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(core_tx_data[2]));
    sg13g2_IOPadOut30mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(core_tx_data[3]));
    sg13g2_IOPadOut30mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(core_tx_data[4]));
    sg13g2_IOPadOut30mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(core_tx_data[5]));
    sg13g2_IOPadOut30mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(core_tx_data[6]));
    sg13g2_IOPadOut30mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(core_tx_data[7]));
    sg13g2_IOPadOut30mA u_pad_tx_spe (.pad(tx_spe), .c2p(core_tx_spe));
    sg13g2_IOPadOut30mA u_pad_tx_c1j1v1 (.pad(tx_c1j1v1), .c2p(core_tx_c1j1v1));
    sg13g2_IOPadOut30mA u_pad_ds1_data_0 (.pad(ds1_data[0]), .c2p(core_ds1_data[0]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_1 (.pad(ds1_data[1]), .c2p(core_ds1_data[1]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_2 (.pad(ds1_data[2]), .c2p(core_ds1_data[2]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_3 (.pad(ds1_data[3]), .c2p(core_ds1_data[3]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_4 (.pad(ds1_data[4]), .c2p(core_ds1_data[4]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_5 (.pad(ds1_data[5]), .c2p(core_ds1_data[5]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_6 (.pad(ds1_data[6]), .c2p(core_ds1_data[6]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_7 (.pad(ds1_data[7]), .c2p(core_ds1_data[7]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_8 (.pad(ds1_data[8]), .c2p(core_ds1_data[8]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_9 (.pad(ds1_data[9]), .c2p(core_ds1_data[9]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_10 (.pad(ds1_data[10]), .c2p(core_ds1_data[10]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_11 (.pad(ds1_data[11]), .c2p(core_ds1_data[11]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_12 (.pad(ds1_data[12]), .c2p(core_ds1_data[12]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_13 (.pad(ds1_data[13]), .c2p(core_ds1_data[13]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_14 (.pad(ds1_data[14]), .c2p(core_ds1_data[14]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_15 (.pad(ds1_data[15]), .c2p(core_ds1_data[15]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_16 (.pad(ds1_data[16]), .c2p(core_ds1_data[16]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_17 (.pad(ds1_data[17]), .c2p(core_ds1_data[17]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_18 (.pad(ds1_data[18]), .c2p(core_ds1_data[18]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_19 (.pad(ds1_data[19]), .c2p(core_ds1_data[19]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_20 (.pad(ds1_data[20]), .c2p(core_ds1_data[20]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_21 (.pad(ds1_data[21]), .c2p(core_ds1_data[21]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_22 (.pad(ds1_data[22]), .c2p(core_ds1_data[22]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_23 (.pad(ds1_data[23]), .c2p(core_ds1_data[23]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_24 (.pad(ds1_data[24]), .c2p(core_ds1_data[24]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_25 (.pad(ds1_data[25]), .c2p(core_ds1_data[25]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_26 (.pad(ds1_data[26]), .c2p(core_ds1_data[26]));
    sg13g2_IOPadOut30mA u_pad_ds1_data_27 (.pad(ds1_data[27]), .c2p(core_ds1_data[27]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_0 (.pad(ds1_clk[0]), .c2p(core_ds1_clk[0]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_1 (.pad(ds1_clk[1]), .c2p(core_ds1_clk[1]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_2 (.pad(ds1_clk[2]), .c2p(core_ds1_clk[2]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_3 (.pad(ds1_clk[3]), .c2p(core_ds1_clk[3]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_4 (.pad(ds1_clk[4]), .c2p(core_ds1_clk[4]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_5 (.pad(ds1_clk[5]), .c2p(core_ds1_clk[5]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_6 (.pad(ds1_clk[6]), .c2p(core_ds1_clk[6]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_7 (.pad(ds1_clk[7]), .c2p(core_ds1_clk[7]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_8 (.pad(ds1_clk[8]), .c2p(core_ds1_clk[8]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_9 (.pad(ds1_clk[9]), .c2p(core_ds1_clk[9]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_10 (.pad(ds1_clk[10]), .c2p(core_ds1_clk[10]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_11 (.pad(ds1_clk[11]), .c2p(core_ds1_clk[11]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_12 (.pad(ds1_clk[12]), .c2p(core_ds1_clk[12]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_13 (.pad(ds1_clk[13]), .c2p(core_ds1_clk[13]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_14 (.pad(ds1_clk[14]), .c2p(core_ds1_clk[14]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_15 (.pad(ds1_clk[15]), .c2p(core_ds1_clk[15]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_16 (.pad(ds1_clk[16]), .c2p(core_ds1_clk[16]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_17 (.pad(ds1_clk[17]), .c2p(core_ds1_clk[17]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_18 (.pad(ds1_clk[18]), .c2p(core_ds1_clk[18]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_19 (.pad(ds1_clk[19]), .c2p(core_ds1_clk[19]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_20 (.pad(ds1_clk[20]), .c2p(core_ds1_clk[20]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_21 (.pad(ds1_clk[21]), .c2p(core_ds1_clk[21]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_22 (.pad(ds1_clk[22]), .c2p(core_ds1_clk[22]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_23 (.pad(ds1_clk[23]), .c2p(core_ds1_clk[23]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_24 (.pad(ds1_clk[24]), .c2p(core_ds1_clk[24]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_25 (.pad(ds1_clk[25]), .c2p(core_ds1_clk[25]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_26 (.pad(ds1_clk[26]), .c2p(core_ds1_clk[26]));
    sg13g2_IOPadOut30mA u_pad_ds1_clk_27 (.pad(ds1_clk[27]), .c2p(core_ds1_clk[27]));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    /* verilator lint_on PINMISSING */

endmodule
