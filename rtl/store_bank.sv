// Store bank with its pin registers and BIST engine

module store_bank (
    input  logic        clk,
    input  logic        write_clk,
    input  logic        read_clk,
    input  logic        rst_n,
    input  logic        write_enable,
    input  logic [9:0]  write_word,
    input  logic [7:0]  write_byte,
    input  logic [3:0]  write_lanes,
    input  logic        read_enable,
    input  logic [9:0]  read_word,
    output logic [31:0] read_data,
    input  logic        bist_mode,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    logic        a_men;
    logic [9:0]  a_addr;
    logic [7:0]  a_byte;
    logic [3:0]  a_lanes;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic        b_men;
    logic [9:0]  b_addr;
    logic [31:0] b_dout;

    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [9:0]  a_bist_addr;
    logic [31:0] a_bist_din;
    logic [31:0] a_bist_bm;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic        b_bist_ren;
    logic [9:0]  b_bist_addr;
    logic [31:0] b_bist_din;
    logic [31:0] b_bist_bm;

    // Register the port enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men <= 1'b0;
            b_men <= 1'b0;
        end else begin
            a_men <= write_enable;
            b_men <= read_enable;
        end
    end

    // Register the write address and byte
    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_addr <= '0;
            a_byte <= '0;
            a_lanes <= '0;
        end else if (write_enable) begin
            a_addr <= write_word;
            a_byte <= write_byte;
            a_lanes <= write_lanes;
        end
    end

    // Register the read address
    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_addr <= '0;
        end else if (read_enable) begin
            b_addr <= read_word;
        end
    end

    // Spread the byte over the four lanes of the word
    always_comb begin
        a_din = {4{a_byte}};
        for (int lane = 0; lane < 4; lane++) begin
            a_bm[lane*8 +: 8] = {8{a_lanes[lane]}};
        end
    end

    // Register the read data at the macro pins
    // Nothing sits in front of this register: the slow-corner clock to output of
    // the macro leaves only about 2 ns of the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= b_dout;
        end
    end

    // Write on port A and read on port B
    // Port A read data is not used.
    /* verilator lint_off PINCONNECTEMPTY */
    sram_2p_1024x32 u_sram (
        .rst_n       (rst_n),
        .a_clk       (clk),
        .a_men       (a_men),
        .a_wen       (1'b1),
        .a_ren       (1'b0),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (a_bm),
        .a_dout      (),
        .b_clk       (clk),
        .b_men       (b_men),
        .b_wen       (1'b0),
        .b_ren       (1'b1),
        .b_addr      (b_addr),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout),
        .bist_en     (bist_mode),
        .a_bist_men  (a_bist_men),
        .a_bist_wen  (a_bist_wen),
        .a_bist_ren  (a_bist_ren),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (a_bist_din),
        .a_bist_bm   (a_bist_bm),
        .b_bist_men  (b_bist_men),
        .b_bist_wen  (b_bist_wen),
        .b_bist_ren  (b_bist_ren),
        .b_bist_addr (b_bist_addr),
        .b_bist_din  (b_bist_din),
        .b_bist_bm   (b_bist_bm)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Test the macro
    mbist_engine #(
        .ADDR_BITS (10)
    ) u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (bist_start),
        .done        (bist_done),
        .fail        (bist_fail),
        .a_bist_men  (a_bist_men),
        .a_bist_wen  (a_bist_wen),
        .a_bist_ren  (a_bist_ren),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (a_bist_din),
        .a_bist_bm   (a_bist_bm),
        .b_bist_men  (b_bist_men),
        .b_bist_wen  (b_bist_wen),
        .b_bist_ren  (b_bist_ren),
        .b_bist_addr (b_bist_addr),
        .b_bist_din  (b_bist_din),
        .b_bist_bm   (b_bist_bm),
        .b_bist_dout (b_dout)
    );

endmodule
