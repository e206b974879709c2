// Configuration packet decoder

module packet_decoder (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic       f1_valid,
    input  logic [7:0] f1_byte,
    output logic       cfg_write,
    output logic [7:0] cfg_addr,
    output logic [7:0] cfg_data,
    output logic [7:0] packets_good,
    output logic [7:0] packets_bad
);

    localparam logic [7:0] START_BYTE = 8'h7E;

    // A packet needs its bytes in consecutive frames. A frame is 12,500 cycles, so a
    // gap of 2^14 cycles without an F1 byte means a frame was lost.
    localparam int GAP_BITS = 14;

    typedef enum logic [1:0] {
        HUNT,
        ADDR,
        DATA,
        CHECK
    } state_t;

    state_t            state;
    logic [7:0]        packet_addr;
    logic [7:0]        packet_data;
    logic [GAP_BITS:0] gap;
    logic              gap_expired;
    logic [7:0]        expected_crc;
    logic              packet_clk;

    // CRC-8, x^8 + x^2 + x + 1, MSB first, from 0
    function automatic logic [7:0] crc8(input logic [7:0] crc_in, input logic [7:0] value);
        logic [7:0] crc;
        crc = crc_in ^ value;
        for (int i = 0; i < 8; i++) begin
            crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
        end
        return crc;
    endfunction

    assign expected_crc = crc8(crc8(8'h00, packet_addr), packet_data);
    assign gap_expired = gap[GAP_BITS];

    // Time the gap since the last F1 byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= '0;
        end else if (f1_valid) begin
            gap <= '0;
        end else if (!gap_expired) begin
            gap <= gap + 1'b1;
        end
    end

    // Gate the packet registers
    // They load only on an F1 byte, apart from the fall back to HUNT once the gap has
    // run out, so both open the gate. Reset opens it too, since a reset that is
    // already low when a simulation starts brings no falling edge.
    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (!rst_n || f1_valid || gap_expired),
        .test_enable (test_enable),
        .gated_clk   (packet_clk)
    );

    // Walk through the packet bytes
    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            packet_addr <= '0;
            packet_data <= '0;
        end else if (f1_valid) begin
            case (state)
                HUNT: begin
                    if (f1_byte == START_BYTE) begin
                        state <= ADDR;
                    end
                end
                ADDR: begin
                    packet_addr <= f1_byte;
                    state <= DATA;
                end
                DATA: begin
                    packet_data <= f1_byte;
                    state <= CHECK;
                end
                default: begin
                    state <= HUNT;
                end
            endcase
        end else if (gap_expired) begin
            state <= HUNT;
        end
    end

    // Raise the write for one cycle on a good CRC byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write <= 1'b0;
        end else begin
            cfg_write <= 1'b0;
            if (f1_valid && state == CHECK) begin
                if (f1_byte == expected_crc) begin
                    cfg_write <= 1'b1;
                end
            end
        end
    end

    // Judge the CRC byte
    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr <= '0;
            cfg_data <= '0;
            packets_good <= '0;
            packets_bad <= '0;
        end else if (f1_valid && state == CHECK) begin
            if (f1_byte == expected_crc) begin
                cfg_addr <= packet_addr;
                cfg_data <= packet_data;
                packets_good <= packets_good + 1'b1;
            end else begin
                packets_bad <= packets_bad + 1'b1;
            end
        end
    end

endmodule
