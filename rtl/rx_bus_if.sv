// Receive bus registers and FIFO

module rx_bus_if (
    input  logic       rx_clk,
    input  logic       rx_rst_n,
    input  logic [7:0] rx_data,
    input  logic       rx_spe,
    input  logic       rx_c1j1v1,
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    output logic       rx_valid,
    output logic [7:0] rx_byte,
    output logic       rx_byte_spe,
    output logic       rx_byte_mark
);

    localparam int DEPTH = 4;
    localparam int ADDR_BITS = $clog2(DEPTH);

    logic [9:0]         in_word;
    logic               in_loaded;
    logic [9:0]         fifo_word [DEPTH];
    logic [ADDR_BITS:0] wr_bin;
    logic [ADDR_BITS:0] wr_gray;
    logic [ADDR_BITS:0] rd_bin;
    logic [ADDR_BITS:0] rd_gray;
    logic [ADDR_BITS:0] wr_gray_core;
    logic [ADDR_BITS:0] rd_gray_rx;
    logic [ADDR_BITS:0] wr_bin_next;
    logic [ADDR_BITS:0] rd_bin_next;
    logic               core_ready_rx;
    logic               rx_ready_core;
    logic               full;
    logic               empty;
    logic               push;
    logic               pop;
    logic               byte_clk;

    // Follow the other side's reset
    // Each flag drops at once when the other side enters reset and rises two own
    // edges after it leaves, and a side whose flag is low holds its pointer at 0.
    sync_2ff u_sync_core_ready (
        .clk   (rx_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_ready_rx)
    );

    sync_2ff u_sync_rx_ready (
        .clk   (clk),
        .rst_n (rx_rst_n),
        .d     (1'b1),
        .q     (rx_ready_core)
    );

    // Pass the Gray pointers across
    for (genvar i = 0; i <= ADDR_BITS; i++) begin : gen_sync
        sync_2ff u_sync_wr_gray (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_core[i])
        );

        sync_2ff u_sync_rd_gray (
            .clk   (rx_clk),
            .rst_n (rx_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_rx[i])
        );
    end

    // Register the bus pins
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            in_word <= '0;
            in_loaded <= 1'b0;
        end else begin
            in_word <= {rx_c1j1v1, rx_spe, rx_data};
            in_loaded <= 1'b1;
        end
    end

    // Write every byte that finds room
    // The writer never waits, a byte that finds the FIFO full is dropped.
    assign full = (wr_gray == {~rd_gray_rx[ADDR_BITS:ADDR_BITS-1], rd_gray_rx[ADDR_BITS-2:0]});
    assign push = in_loaded && core_ready_rx && !full;
    assign wr_bin_next = wr_bin + 1'b1;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (!core_ready_rx) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (push) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always_ff @(posedge rx_clk) begin
        if (push) begin
            fifo_word[wr_bin[ADDR_BITS-1:0]] <= in_word;
        end
    end

    // Read one word a cycle on the core side
    assign empty = (rd_gray == wr_gray_core);
    assign pop = rx_ready_core && !empty;
    assign rd_bin_next = rd_bin + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_bin <= '0;
            rd_gray <= '0;
        end else if (!rx_ready_core) begin
            rd_bin <= '0;
            rd_gray <= '0;
        end else if (pop) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= pop;
        end
    end

    // Gate the byte register on each read and in reset
    // A reset that is already low when a simulation starts brings no falling edge, so
    // the register takes its reset on the gated clock.
    clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (!rst_n || pop),
        .test_enable (test_enable),
        .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_byte <= '0;
            rx_byte_spe <= 1'b0;
            rx_byte_mark <= 1'b0;
        end else if (pop) begin
            {rx_byte_mark, rx_byte_spe, rx_byte} <= fifo_word[rd_bin[ADDR_BITS-1:0]];
        end
    end

endmodule
