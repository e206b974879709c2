// March C- engine for one two-port macro

module mbist_engine #(
    parameter int ADDR_BITS = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    output logic                 done,
    output logic                 fail,
    output logic                 a_bist_men,
    output logic                 a_bist_wen,
    output logic                 a_bist_ren,
    output logic [ADDR_BITS-1:0] a_bist_addr,
    output logic [31:0]          a_bist_din,
    output logic [31:0]          a_bist_bm,
    output logic                 b_bist_men,
    output logic                 b_bist_wen,
    output logic                 b_bist_ren,
    output logic [ADDR_BITS-1:0] b_bist_addr,
    output logic [31:0]          b_bist_din,
    output logic [31:0]          b_bist_bm,
    input  logic [31:0]          b_bist_dout
);

    localparam logic [ADDR_BITS-1:0] LAST_ADDR = {ADDR_BITS{1'b1}};
    localparam logic [2:0]           LAST_ELEMENT = 3'd5;

    logic                 running;
    logic [2:0]           element;
    logic                 second_op;
    logic [ADDR_BITS-1:0] addr;
    logic                 descending;
    logic                 has_read;
    logic                 has_write;
    logic                 read_value;
    logic                 write_value;
    logic                 start_read;
    logic                 start_write;
    logic                 last_op_of_cell;
    logic                 last_cell;
    logic [1:0]           read_pending;
    logic [1:0]           expect_pending;
    logic                 check_valid;
    logic                 check_value;
    logic [31:0]          read_data;
    logic [2:0]           drain;
    logic                 write_bit;
    logic [ADDR_BITS-1:0] bist_addr;

    // Decode the March C- element
    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
    always_comb begin
        descending = (element == 3'd3) || (element == 3'd4);
        has_read = (element != 3'd0);
        has_write = (element != LAST_ELEMENT);
        read_value = (element == 3'd2) || (element == 3'd4);
        write_value = (element == 3'd1) || (element == 3'd3);
        start_read = running && has_read && !second_op;
        start_write = running && has_write && (second_op || !has_read);
        last_op_of_cell = second_op || !has_read || !has_write;
        last_cell = descending ? (addr == '0) : (addr == LAST_ADDR);
    end

    // Step through elements, cells and operations
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= '0;
            second_op <= 1'b0;
            addr <= '0;
        end else if (start) begin
            running <= 1'b1;
            element <= '0;
            second_op <= 1'b0;
            addr <= '0;
        end else if (running) begin
            if (!last_op_of_cell) begin
                second_op <= 1'b1;
            end else if (!last_cell) begin
                second_op <= 1'b0;
                addr <= descending ? addr - 1'b1 : addr + 1'b1;
            end else if (element == LAST_ELEMENT) begin
                running <= 1'b0;
                second_op <= 1'b0;
            end else begin
                second_op <= 1'b0;
                element <= element + 1'b1;
                addr <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
            end
        end
    end

    // Register the macro BIST pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_bist_men <= 1'b0;
            b_bist_men <= 1'b0;
            write_bit <= 1'b0;
            bist_addr <= '0;
        end else begin
            a_bist_men <= start_write;
            b_bist_men <= start_read;
            write_bit <= write_value;
            bist_addr <= addr;
        end
    end

    assign a_bist_wen = a_bist_men;
    assign a_bist_addr = bist_addr;
    assign a_bist_din = {32{write_bit}};
    assign b_bist_ren = b_bist_men;
    assign b_bist_addr = bist_addr;
    assign a_bist_ren = 1'b0;
    assign a_bist_bm = '1;
    assign b_bist_wen = 1'b0;
    assign b_bist_din = '0;
    assign b_bist_bm = '0;

    // Follow each read to its compare
    // The macro output is registered here with no logic in front, so the compare
    // runs three cycles after the read address leaves the engine.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= '0;
            expect_pending <= '0;
            check_valid <= 1'b0;
            check_value <= 1'b0;
            read_data <= '0;
        end else begin
            read_pending <= {read_pending[0], start_read};
            expect_pending <= {expect_pending[0], read_value};
            check_valid <= read_pending[1];
            check_value <= expect_pending[1];
            read_data <= b_bist_dout;
        end
    end

    // Collect the verdict
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
            done <= 1'b0;
            drain <= '0;
        end else if (start) begin
            fail <= 1'b0;
            done <= 1'b0;
            drain <= '0;
        end else begin
            if (check_valid && (read_data != {32{check_value}})) begin
                fail <= 1'b1;
            end
            if (running || drain != '0) begin
                drain <= {drain[1:0], running};
            end
            if (!running && drain == 3'b100) begin
                done <= 1'b1;
            end
        end
    end

endmodule
