// VT pointer interpreter

module vt_pointer_interp (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic            rx_live,
    input  logic            vt_valid,
    input  logic [4:0]      vt_index,
    // The row is not needed here: V1 to V4 and the stuff byte are found from vt_first
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]      vt_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]      vt_frame,
    input  logic            vt_first,
    input  logic [7:0]      vt_byte,
    output logic            wr_valid,
    output logic [4:0]      wr_vt,
    output logic [8:0]      wr_addr,
    output logic [7:0]      wr_byte,
    output logic [27:0]     vt_ok,
    input  logic [2:0]      report_index,
    output logic [7:0]      report_byte,
    output logic [28*9-1:0] wr_ptr,
    output logic [28*7-1:0] wr_phase,
    output logic            realign_valid,
    output logic [4:0]      realign_vt,
    output logic [8:0]      realign_addr
);

    localparam int VTS = 28;
    localparam logic [8:0] LAST_ADDR = 9'd287;
    localparam logic [6:0] LAST_PHASE = 7'd103;
    localparam logic [6:0] SUPERFRAME = 7'd104;

    typedef enum logic [1:0] {
        NORM = 2'd0,
        LOP = 2'd1,
        AIS = 2'd2
    } vt_state_t;

    // Justification of the running superframe
    // STUFF_NEXT marks that V3 has passed on an increment, so the next byte is stuff.
    typedef enum logic [1:0] {
        JUST_NONE = 2'd0,
        JUST_INC = 2'd1,
        JUST_DEC = 2'd2,
        JUST_STUFF_NEXT = 2'd3
    } just_t;

    // Per-VT state
    // Each row loads on its own gated clock. Lint judges clocking by whole arrays,
    // so it is waived for these.
    /* verilator lint_off MULTIDRIVEN */
    vt_state_t  state [VTS];
    logic [6:0] pointer [VTS];
    logic [7:0] v1_byte [VTS];
    logic [6:0] candidate [VTS];
    logic [1:0] candidate_count [VTS];
    logic [2:0] invalid_count [VTS];
    logic [1:0] ais_count [VTS];
    logic [8:0] write_addr [VTS];
    logic [6:0] write_phase [VTS];
    logic       armed [VTS];
    just_t      just [VTS];
    /* verilator lint_on MULTIDRIVEN */

    // Selected VT, one stage after the framer
    logic       sel_valid;
    logic [4:0] sel_vt;
    logic [1:0] sel_frame;
    logic       sel_first;
    logic [7:0] sel_byte;
    vt_state_t  sel_state;
    logic [6:0] sel_pointer;
    logic [7:0] sel_v1;
    logic [6:0] sel_candidate;
    logic [1:0] sel_candidate_count;
    logic [2:0] sel_invalid_count;
    logic [1:0] sel_ais_count;
    logic [8:0] sel_write_addr;
    logic [6:0] sel_write_phase;
    logic       sel_armed;
    just_t      sel_just;

    // Next values of the selected VT
    vt_state_t  next_state;
    logic [6:0] next_pointer;
    logic [6:0] next_candidate;
    logic [1:0] next_candidate_count;
    logic [2:0] next_invalid_count;
    logic [1:0] next_ais_count;
    logic [8:0] next_write_addr;
    logic [6:0] next_write_phase;
    logic       next_armed;
    just_t      next_just;
    logic       write_byte;
    logic       realign_now;
    logic       new_v5;

    // Row clocks
    logic [VTS-1:0] row_select;
    logic [VTS-1:0] row_enable;
    logic [VTS-1:0] row_clk;

    // Pointer word fields
    logic [15:0] word;
    logic [3:0]  ndf;
    logic [9:0]  offset;
    logic [9:0]  flipped;
    logic [2:0]  ndf_flips;
    logic [2:0]  i_flips;
    logic [2:0]  d_flips;
    logic        ndf_normal;
    logic        ndf_enabled;
    logic        size_ok;
    logic        offset_ok;
    logic        all_ones;
    logic        is_v1;
    logic        is_v2;
    logic        is_v3;
    logic [6:0]  steady_phase;

    // Select the VT of the incoming byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
            sel_vt <= '0;
            sel_frame <= '0;
            sel_first <= 1'b0;
            sel_byte <= '0;
            sel_state <= LOP;
            sel_pointer <= '0;
            sel_v1 <= '0;
            sel_candidate <= '0;
            sel_candidate_count <= '0;
            sel_invalid_count <= '0;
            sel_ais_count <= '0;
            sel_write_addr <= '0;
            sel_write_phase <= '0;
            sel_armed <= 1'b0;
            sel_just <= JUST_NONE;
        end else begin
            sel_valid <= vt_valid && rx_live;
            if (vt_valid) begin
                sel_vt <= vt_index;
                sel_frame <= vt_frame;
                sel_first <= vt_first;
                sel_byte <= vt_byte;
                for (int v = 0; v < VTS; v++) begin
                    if (vt_index == 5'(v)) begin
                        sel_state <= state[v];
                        sel_pointer <= pointer[v];
                        sel_v1 <= v1_byte[v];
                        sel_candidate <= candidate[v];
                        sel_candidate_count <= candidate_count[v];
                        sel_invalid_count <= invalid_count[v];
                        sel_ais_count <= ais_count[v];
                        sel_write_addr <= write_addr[v];
                        sel_write_phase <= write_phase[v];
                        sel_armed <= armed[v];
                        sel_just <= just[v];
                    end
                end
            end
        end
    end

    // Decode the pointer word
    always_comb begin
        word = {sel_v1, sel_byte};
        ndf = word[15:12];
        offset = word[9:0];
        flipped = offset ^ {3'd0, sel_pointer};
        ndf_flips = 3'($countones(ndf ^ 4'b0110));
        i_flips = 3'($countones({flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]}));
        d_flips = 3'($countones({flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]}));
        ndf_normal = (ndf_flips <= 3'd1);
        ndf_enabled = (ndf_flips >= 3'd3);
        size_ok = (word[11:10] == 2'b11);
        offset_ok = (offset < 10'(SUPERFRAME));
        all_ones = (word == 16'hFFFF);
        is_v1 = sel_first && (sel_frame == 2'd0);
        is_v2 = sel_first && (sel_frame == 2'd1);
        is_v3 = sel_first && (sel_frame == 2'd2);

        // Write phase of the byte after V2 under the pointer in use
        steady_phase = (sel_pointer == '0) ? '0 : SUPERFRAME - sel_pointer;

        // The byte written next is the V5 of a new pointer
        new_v5 = sel_armed && (sel_candidate == '0);
    end

    // Interpret the pointer and place the byte
    always_comb begin
        next_state = sel_state;
        next_pointer = sel_pointer;
        next_candidate = sel_candidate;
        next_candidate_count = sel_candidate_count;
        next_invalid_count = sel_invalid_count;
        next_ais_count = sel_ais_count;
        next_armed = sel_armed;
        next_just = sel_just;
        write_byte = 1'b0;
        realign_now = 1'b0;

        if (is_v2) begin
            next_just = JUST_NONE;
            if (all_ones) begin
                // Count AIS words, which leave the invalid count alone
                next_candidate_count = '0;
                if (sel_ais_count == 2'd2) begin
                    next_state = AIS;
                end else begin
                    next_ais_count = sel_ais_count + 1'b1;
                end
            end else begin
                next_ais_count = '0;
                if (ndf_enabled && size_ok && offset_ok) begin
                    realign_now = 1'b1;
                end else if (ndf_normal && size_ok && (sel_state == NORM) && (flipped == '0)) begin
                    next_candidate_count = '0;
                    next_invalid_count = '0;
                    // The pointer in use puts the next V5 at the offset, so the byte
                    // after V2 is at phase 104 - offset. A write phase that disagrees,
                    // after bytes lost to the receive FIFO, is re-based there.
                    realign_now = !sel_armed && (sel_write_phase != steady_phase);
                end else if (ndf_normal && size_ok && (sel_state == NORM)
                             && (i_flips >= 3'd3) && (d_flips <= 3'd2)) begin
                    next_candidate_count = '0;
                    next_invalid_count = '0;
                    next_pointer = (sel_pointer == LAST_PHASE) ? '0 : sel_pointer + 1'b1;
                    next_just = JUST_INC;
                end else if (ndf_normal && size_ok && (sel_state == NORM)
                             && (d_flips >= 3'd3) && (i_flips <= 3'd2)) begin
                    next_candidate_count = '0;
                    next_invalid_count = '0;
                    next_pointer = (sel_pointer == '0) ? LAST_PHASE : sel_pointer - 1'b1;
                    next_just = JUST_DEC;
                end else if (ndf_normal && size_ok && offset_ok
                             && (sel_candidate_count == 2'd2) && (sel_candidate == offset[6:0])) begin
                    realign_now = 1'b1;
                end else begin
                    // Count every other word as invalid, an unconfirmed new pointer too
                    if (ndf_normal && size_ok && offset_ok) begin
                        next_candidate = offset[6:0];
                        if ((sel_candidate_count != '0) && (sel_candidate == offset[6:0])) begin
                            next_candidate_count = sel_candidate_count + 1'b1;
                        end else begin
                            next_candidate_count = 2'd1;
                        end
                    end else begin
                        next_candidate_count = '0;
                    end
                    if (sel_invalid_count == 3'd7) begin
                        if (sel_state == NORM) begin
                            next_state = LOP;
                        end
                    end else begin
                        next_invalid_count = sel_invalid_count + 1'b1;
                    end
                end
            end

            // Take a new pointer and count down to its V5
            // The candidate is free until the next V2, since its count is zero, so it
            // holds the bytes still to write before the new V5.
            if (realign_now) begin
                next_state = NORM;
                next_pointer = offset[6:0];
                next_candidate = offset[6:0];
                next_candidate_count = '0;
                next_invalid_count = '0;
                next_armed = 1'b1;
            end
        end else if (is_v3) begin
            write_byte = (sel_state == NORM) && (sel_just == JUST_DEC);
            next_just = (sel_just == JUST_INC) ? JUST_STUFF_NEXT : JUST_NONE;
        end else if (!sel_first) begin
            write_byte = (sel_state == NORM) && (sel_just != JUST_STUFF_NEXT);
            if (sel_just == JUST_STUFF_NEXT) begin
                next_just = JUST_NONE;
            end
        end

        if (!sel_valid) begin
            write_byte = 1'b0;
        end

        // Advance the write address and phase
        // The write phase keeps the old V5 count until the new V5 is written, since
        // a realignment reaches the readers with its V5 byte and not with its
        // pointer word: a reader that re-centres in between takes the old count.
        next_write_addr = sel_write_addr;
        next_write_phase = sel_write_phase;
        if (write_byte) begin
            next_write_addr = (sel_write_addr == LAST_ADDR) ? '0 : sel_write_addr + 1'b1;
            if (new_v5) begin
                next_write_phase = 7'd1;
                next_armed = 1'b0;
            end else begin
                next_write_phase = (sel_write_phase == LAST_PHASE) ? '0 : sel_write_phase + 1'b1;
                if (sel_armed) begin
                    next_candidate = sel_candidate - 1'b1;
                end
            end
        end
    end

    // Write back the selected VT
    // Bytes of one VT are at least 28 bytes apart, so a write-back never meets a
    // selection of the same VT. A stopped receive frame drives every VT to LOP.
    for (genvar v = 0; v < VTS; v++) begin : gen_row
        // Open the row on its selection and on the clear of a stopped frame
        assign row_select[v] = sel_valid && (sel_vt == 5'(v));
        assign row_enable[v] = !rx_live || row_select[v];

        // Gate the row clock
        clock_gate u_row_gate (
            .clk         (clk),
            .enable      (row_enable[v]),
            .test_enable (test_enable),
            .gated_clk   (row_clk[v])
        );

        // Load the row
        always_ff @(posedge row_clk[v] or negedge rst_n) begin
            if (!rst_n) begin
                state[v] <= LOP;
                pointer[v] <= '0;
                v1_byte[v] <= '0;
                candidate[v] <= '0;
                candidate_count[v] <= '0;
                invalid_count[v] <= '0;
                ais_count[v] <= '0;
                write_addr[v] <= '0;
                write_phase[v] <= '0;
                armed[v] <= 1'b0;
                just[v] <= JUST_NONE;
            end else if (!rx_live) begin
                state[v] <= LOP;
                candidate_count[v] <= '0;
                invalid_count[v] <= '0;
                ais_count[v] <= '0;
            end else if (row_select[v]) begin
                state[v] <= next_state;
                pointer[v] <= next_pointer;
                candidate[v] <= next_candidate;
                candidate_count[v] <= next_candidate_count;
                invalid_count[v] <= next_invalid_count;
                ais_count[v] <= next_ais_count;
                write_addr[v] <= next_write_addr;
                write_phase[v] <= next_write_phase;
                armed[v] <= next_armed;
                just[v] <= next_just;
                if (is_v1) begin
                    v1_byte[v] <= sel_byte;
                end
            end
        end
    end

    // Register the store write and the realignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_vt <= '0;
            wr_addr <= '0;
            wr_byte <= '0;
            realign_valid <= 1'b0;
            realign_vt <= '0;
            realign_addr <= '0;
        end else begin
            wr_valid <= write_byte;
            realign_valid <= write_byte && new_v5;
            if (write_byte) begin
                wr_vt <= sel_vt;
                wr_addr <= sel_write_addr;
                wr_byte <= sel_byte;
                realign_vt <= sel_vt;
                realign_addr <= sel_write_addr;
            end
        end
    end

    // Drive the per-VT outputs
    always_comb begin
        for (int v = 0; v < VTS; v++) begin
            vt_ok[v] = (state[v] == NORM);
            wr_ptr[v*9 +: 9] = write_addr[v];
            wr_phase[v*7 +: 7] = write_phase[v];
        end
    end

    // Select the state report byte of VTs 4i to 4i + 3
    // Each field is the state plus one, so that no field reads 00.
    always_comb begin
        report_byte = '0;
        for (int i = 0; i < 7; i++) begin
            if (report_index == 3'(i)) begin
                for (int f = 0; f < 4; f++) begin
                    report_byte[7 - 2*f -: 2] = state[4*i + f] + 2'd1;
                end
            end
        end
    end

endmodule
