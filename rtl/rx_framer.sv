// Receive framer

module rx_framer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic       rx_valid,
    input  logic [7:0] rx_byte,
    input  logic       rx_byte_spe,
    input  logic       rx_byte_mark,
    output logic       frame_start,
    output logic       f1_valid,
    output logic [7:0] f1_byte,
    output logic       vt_valid,
    output logic [4:0] vt_index,
    output logic [3:0] vt_row,
    output logic [1:0] vt_frame,
    output logic       vt_first,
    output logic [7:0] vt_byte,
    output logic       rx_live
);

    localparam int LIVE_CYCLES = 50000;
    localparam logic [9:0] F1_INDEX = 10'd90;
    localparam logic [6:0] SPE_LAST_COLUMN = 7'd86;
    localparam logic [3:0] SPE_LAST_ROW = 4'd8;
    localparam logic [4:0] LAST_VT = 5'd27;

    logic [9:0]  frame_index;
    logic        frame_found;
    logic        j1_armed;
    logic        spe_active;
    logic [6:0]  spe_column;
    logic [3:0]  spe_row;
    logic [4:0]  next_vt;
    logic [1:0]  frame_number;
    logic        superframe_found;
    logic [15:0] live_timer;

    logic        is_c1;
    logic        is_j1;
    logic        is_spe_byte;
    logic        is_v1_marker;
    logic        is_vt_column;
    logic [1:0]  current_frame;
    logic        byte_clk;

    // Classify the byte
    always_comb begin
        is_c1 = rx_valid && rx_byte_mark && !rx_byte_spe;
        is_j1 = rx_valid && rx_byte_mark && rx_byte_spe && j1_armed;
        is_spe_byte = rx_valid && rx_byte_spe && spe_active && !is_j1;
        is_v1_marker = is_spe_byte && rx_byte_mark && (spe_row == '0) && (spe_column == 7'd1);
        is_vt_column = (spe_column != 7'd0) && (spe_column != 7'd29) && (spe_column != 7'd58);
        current_frame = is_v1_marker ? 2'd0 : frame_number;
    end

    // Gate the registers that follow the byte stream
    // Losing the receive frame clears the found and armed flags without a byte, so
    // !rx_live opens the gate as well. Reset opens it too, since a reset that is
    // already low when a simulation starts brings no falling edge.
    clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (!rst_n || rx_valid || !rx_live),
        .test_enable (test_enable),
        .gated_clk   (byte_clk)
    );

    // Count transport overhead bytes from C1
    always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_index <= '0;
            frame_found <= 1'b0;
            j1_armed <= 1'b0;
        end else if (!rx_live && !is_c1) begin
            frame_found <= 1'b0;
            j1_armed <= 1'b0;
        end else if (is_c1) begin
            frame_index <= 10'd1;
            frame_found <= 1'b1;
            j1_armed <= 1'b1;
        end else if (rx_valid) begin
            if (frame_index != '1) begin
                frame_index <= frame_index + 1'b1;
            end
            if (is_j1) begin
                j1_armed <= 1'b0;
            end
        end
    end

    // Walk the SPE from J1
    // The column and row hold the position of the next SPE byte. After 783 bytes
    // without a new J1 the walk stops, so a lost J1 writes nothing.
    always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            spe_active <= 1'b0;
            spe_column <= '0;
            spe_row <= '0;
            next_vt <= '0;
        end else if (!rx_live) begin
            spe_active <= 1'b0;
        end else if (is_j1) begin
            spe_active <= 1'b1;
            spe_column <= 7'd1;
            spe_row <= '0;
            next_vt <= '0;
        end else if (is_spe_byte) begin
            if (spe_column == SPE_LAST_COLUMN) begin
                spe_column <= '0;
                if (spe_row == SPE_LAST_ROW) begin
                    spe_active <= 1'b0;
                end else begin
                    spe_row <= spe_row + 1'b1;
                end
            end else begin
                spe_column <= spe_column + 1'b1;
            end
            if (is_vt_column) begin
                next_vt <= (next_vt == LAST_VT) ? '0 : next_vt + 1'b1;
            end
        end
    end

    // Number the frames of the VT superframe
    // The V1 marker restarts the count, so a superframe that moves is followed at once.
    always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number <= '0;
            superframe_found <= 1'b0;
        end else if (!rx_live) begin
            superframe_found <= 1'b0;
        end else if (is_v1_marker) begin
            frame_number <= '0;
            superframe_found <= 1'b1;
        end else if (is_j1) begin
            frame_number <= frame_number + 1'b1;
        end
    end

    // Time out the receive frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_timer <= '0;
            rx_live <= 1'b0;
        end else if (is_c1) begin
            live_timer <= 16'(LIVE_CYCLES - 1);
            rx_live <= 1'b1;
        end else if (live_timer != '0) begin
            live_timer <= live_timer - 1'b1;
        end else begin
            rx_live <= 1'b0;
        end
    end

    // Register the strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            f1_valid <= 1'b0;
            vt_valid <= 1'b0;
        end else begin
            frame_start <= is_c1;
            f1_valid <= rx_valid && !is_c1 && frame_found && (frame_index == F1_INDEX);
            vt_valid <= is_spe_byte && is_vt_column && (superframe_found || is_v1_marker);
        end
    end

    // Register the byte and its position
    always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
            f1_byte <= '0;
            vt_index <= '0;
            vt_row <= '0;
            vt_frame <= '0;
            vt_first <= 1'b0;
            vt_byte <= '0;
        end else begin
            if (rx_valid) begin
                f1_byte <= rx_byte;
                vt_byte <= rx_byte;
            end
            if (is_spe_byte) begin
                vt_index <= next_vt;
                vt_row <= spe_row;
                vt_frame <= current_frame;
                vt_first <= (spe_row == '0) && (spe_column < 7'd29);
            end
        end
    end

endmodule
