// Chip pins and instance of the netlist benches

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
