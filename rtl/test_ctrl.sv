// Mode decode, resets and bus clocks

module test_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       rx_clk,
    input  logic       tx_clk,
    // Groups 1 and 2 clock no register here, the port carries all four
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0] clk_group,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic       rst_core_n,
    output logic       rx_rst_n,
    output logic       tx_rst_n,
    output logic       rx_clk_int,
    output logic       tx_clk_int,
    output logic       shift_mode
);

    logic core_release;
    logic rx_release;
    logic tx_release;

    // Decode scan shift
    assign shift_mode = test_mode & scan_en;

    // Take the bus registers onto the scan group clocks in test mode
    clock_mux u_rx_clk_mux (
        .clk_a   (rx_clk),
        .clk_b   (clk_group[0]),
        .select  (test_mode),
        .clk_out (rx_clk_int)
    );

    clock_mux u_tx_clk_mux (
        .clk_a   (tx_clk),
        .clk_b   (clk_group[3]),
        .select  (test_mode),
        .clk_out (tx_clk_int)
    );

    // Release each domain on two of its own edges
    sync_2ff u_sync_rst_core (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_release)
    );

    sync_2ff u_sync_rst_rx (
        .clk   (rx_clk_int),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (rx_release)
    );

    sync_2ff u_sync_rst_tx (
        .clk   (tx_clk_int),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (tx_release)
    );

    // Bypass the synchronizers in test mode
    // The tester then controls every reset from the pin, as scan needs. Each bypass
    // is a kit multiplexer, because synthesis otherwise adds a consensus term that
    // leaves the raw pin wired to every reset pin in normal operation too.
    sg13g2_mux2_1 u_core_reset_mux (.A0(core_release), .A1(rst_n), .S(test_mode), .X(rst_core_n));
    sg13g2_mux2_1 u_rx_reset_mux (.A0(rx_release), .A1(rst_n), .S(test_mode), .X(rx_rst_n));
    sg13g2_mux2_1 u_tx_reset_mux (.A0(tx_release), .A1(rst_n), .S(test_mode), .X(tx_rst_n));

endmodule
