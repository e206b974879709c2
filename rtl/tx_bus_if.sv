// Transmit FIFO, bus registers and pin multiplexers

module tx_bus_if (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic       tx_push,
    input  logic [9:0] tx_word,
    output logic       tx_full,
    output logic       tx_side_reset,
    input  logic       tx_clk,
    input  logic       tx_rst_n,
    input  logic       test_mode,
    input  logic       bist_mode,
    input  logic [9:0] bist_status,
    input  logic [7:0] scan_out,
    output logic [7:0] tx_data,
    output logic       tx_spe,
    output logic       tx_c1j1v1
);

    localparam int DEPTH = 8;
    localparam int ADDR_BITS = $clog2(DEPTH);

    logic [9:0]         fifo_word [DEPTH];
    logic [ADDR_BITS:0] wr_bin;
    logic [ADDR_BITS:0] wr_gray;
    logic [ADDR_BITS:0] rd_bin;
    logic [ADDR_BITS:0] rd_gray;
    logic [ADDR_BITS:0] wr_gray_tx;
    logic [ADDR_BITS:0] rd_gray_core;
    logic [ADDR_BITS:0] wr_bin_next;
    logic [ADDR_BITS:0] rd_bin_next;
    logic               tx_ready_core;
    logic               core_ready_tx;
    logic               full;
    logic               empty;
    logic               push;
    logic               pop;
    logic               fifo_clk;
    logic [9:0]         bus_word;
    logic [9:0]         pin_word;

    // Follow the other side's reset
    // Each flag drops at once when the other side enters reset and rises two own
    // edges after it leaves, and a side whose flag is low holds its pointer at 0.
    sync_2ff u_sync_tx_ready (
        .clk   (clk),
        .rst_n (tx_rst_n),
        .d     (1'b1),
        .q     (tx_ready_core)
    );

    sync_2ff u_sync_core_ready (
        .clk   (tx_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_ready_tx)
    );

    assign tx_side_reset = !tx_ready_core;

    // Pass the Gray pointers across
    for (genvar i = 0; i <= ADDR_BITS; i++) begin : gen_sync
        sync_2ff u_sync_wr_gray (
            .clk   (tx_clk),
            .rst_n (tx_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_tx[i])
        );

        sync_2ff u_sync_rd_gray (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_core[i])
        );
    end

    // Accept words only while the transmit side runs
    // A transmit side in reset reads as full, so the generator holds its words.
    assign full = (wr_gray == {~rd_gray_core[ADDR_BITS:ADDR_BITS-1], rd_gray_core[ADDR_BITS-2:0]});
    assign tx_full = full || !tx_ready_core;
    assign push = tx_push && !tx_full;
    assign wr_bin_next = wr_bin + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (!tx_ready_core) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (push) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Gate the FIFO words on each push
    clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_enable),
        .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        if (push) begin
            fifo_word[wr_bin[ADDR_BITS-1:0]] <= tx_word;
        end
    end

    // Send one word a tx_clk cycle, 0 while empty
    assign empty = (rd_gray == wr_gray_tx);
    assign pop = !empty;
    assign rd_bin_next = rd_bin + 1'b1;

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            rd_bin <= '0;
            rd_gray <= '0;
            bus_word <= '0;
        end else if (!core_ready_tx) begin
            rd_bin <= '0;
            rd_gray <= '0;
            bus_word <= '0;
        end else if (pop) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            bus_word <= fifo_word[rd_bin[ADDR_BITS-1:0]];
        end else begin
            bus_word <= '0;
        end
    end

    // Show the BIST status in BIST mode
    // The status comes as {spe, mark, data} and the bus words as {mark, spe, data}.
    assign pin_word = bist_mode ? {bist_status[8], bist_status[9], bist_status[7:0]} : bus_word;
    assign tx_spe = pin_word[8];
    assign tx_c1j1v1 = pin_word[9];

    // Hand the data pins to the scan chains in test mode
    // These multiplexers are kit cells so that they survive synthesis with scan_out
    // still at 0. The layout joins the chain ends to their A1 pins.
    sg13g2_mux2_1 u_scan_mux_0 (.A0(pin_word[0]), .A1(scan_out[0]), .S(test_mode), .X(tx_data[0]));
    sg13g2_mux2_1 u_scan_mux_1 (.A0(pin_word[1]), .A1(scan_out[1]), .S(test_mode), .X(tx_data[1]));
    sg13g2_mux2_1 u_scan_mux_2 (.A0(pin_word[2]), .A1(scan_out[2]), .S(test_mode), .X(tx_data[2]));
    sg13g2_mux2_1 u_scan_mux_3 (.A0(pin_word[3]), .A1(scan_out[3]), .S(test_mode), .X(tx_data[3]));
    sg13g2_mux2_1 u_scan_mux_4 (.A0(pin_word[4]), .A1(scan_out[4]), .S(test_mode), .X(tx_data[4]));
    sg13g2_mux2_1 u_scan_mux_5 (.A0(pin_word[5]), .A1(scan_out[5]), .S(test_mode), .X(tx_data[5]));
    sg13g2_mux2_1 u_scan_mux_6 (.A0(pin_word[6]), .A1(scan_out[6]), .S(test_mode), .X(tx_data[6]));
    sg13g2_mux2_1 u_scan_mux_7 (.A0(pin_word[7]), .A1(scan_out[7]), .S(test_mode), .X(tx_data[7]));

endmodule
