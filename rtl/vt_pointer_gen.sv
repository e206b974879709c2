// VT pointer generator and transmit frame

module vt_pointer_gen (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic            rx_live,
    input  logic            tx_full,
    input  logic            tx_side_reset,
    input  logic [4:0]      gen_threshold,
    input  logic [7:0]      packets_good,
    input  logic [7:0]      packets_bad,
    input  logic [27:0]     vt_ok,
    output logic [2:0]      report_index,
    input  logic [7:0]      report_byte,
    input  logic [28*9-1:0] wr_ptr,
    input  logic [28*7-1:0] wr_phase,
    input  logic            realign_valid,
    input  logic [4:0]      realign_vt,
    input  logic [8:0]      realign_addr,
    output logic            rd_req,
    output logic [4:0]      rd_vt,
    output logic [8:0]      rd_addr,
    input  logic            rd_gnt,
    input  logic            rd_valid,
    input  logic [7:0]      rd_data,
    output logic            tx_push,
    output logic [9:0]      tx_word
);

    localparam int VTS = 28;
    localparam logic [8:0]  REGION = 9'd288;
    localparam logic [8:0]  CENTRE = 9'd144;
    localparam logic [8:0]  FILL_MIN = 9'd16;
    localparam logic [8:0]  FILL_MAX = 9'd272;
    localparam logic [8:0]  LAST_ADDR = 9'd287;
    localparam logic [6:0]  LAST_PHASE = 7'd103;
    localparam logic [6:0]  CENTRE_PHASE = 7'd64;
    localparam logic [6:0]  FIRST_OFFSET_AFTER_V1 = 7'd78;
    localparam logic [6:0]  LAST_COLUMN = 7'd89;
    localparam logic [3:0]  LAST_ROW = 4'd8;
    localparam logic [13:0] FULL_CYCLES = 14'd12500;
    localparam logic [4:0]  LAST_VT = 5'd27;
    localparam logic [9:0]  I_BITS = 10'h2AA;
    localparam logic [9:0]  D_BITS = 10'h155;
    localparam logic [1:0]  HOLDOFF = 2'd3;
    localparam logic [3:0]  REPORT_ROW = 4'd5;
    localparam logic [8:0]  NEAR_MAX = 9'd40;
    localparam logic [8:0]  NEAR_BACK = 9'd103;

    typedef enum logic [1:0] {
        JUST_NONE = 2'd0,
        JUST_POS = 2'd1,
        JUST_NEG = 2'd2
    } just_t;

    typedef enum logic [2:0] {
        S_LOAD = 3'd0,
        S_EVAL = 3'd1,
        S_WORD = 3'd2,
        S_GRANT = 3'd3,
        S_DATA = 3'd4,
        S_PUSH = 3'd5
    } step_t;

    // Per-VT state
    // Each row loads on its own gated clock. Lint judges clocking by whole arrays,
    // so it is waived for these.
    /* verilator lint_off MULTIDRIVEN */
    logic [8:0] read_addr [VTS];
    logic [6:0] read_phase [VTS];
    logic       waiting [VTS];
    logic       pending_valid [VTS];
    logic [8:0] pending_addr [VTS];
    logic       ndf_pending [VTS];
    logic [1:0] holdoff [VTS];
    just_t      sf_just [VTS];
    logic [7:0] v2_byte [VTS];
    /* verilator lint_on MULTIDRIVEN */

    // Frame position and path parity
    logic [3:0] row;
    logic [6:0] column;
    logic [1:0] frame;
    logic [7:0] bip_running;
    logic [7:0] bip_last;
    logic [7:0] bip_next;

    // Transmit side hold
    logic [13:0] full_count;
    logic        hold;
    logic        hold_seen;
    logic [4:0]  sweep_vt;
    logic [4:0]  load_index;

    step_t step;

    // Decoded position
    logic       at_spe;
    logic [6:0] spe_column;
    logic       at_vt;
    logic [4:0] at_vt_index;
    logic [1:0] at_group;
    logic       at_first;
    logic       at_after_v3;
    logic       at_mark;
    logic [7:0] at_fixed_byte;
    logic       at_report;

    // Slot in progress, loaded at S_LOAD
    logic       slot_sweep;
    logic       slot_vt;
    logic [4:0] slot_index;
    logic       slot_first;
    logic       slot_after_v3;
    logic       slot_mark;
    logic       slot_spe;
    logic [7:0] slot_fixed_byte;
    logic       slot_ok;
    logic [8:0] slot_wr_addr;
    logic [6:0] slot_wr_phase;
    logic [8:0] slot_rd_addr;
    logic [6:0] slot_rd_phase;
    logic       slot_waiting;
    logic       slot_dropped;
    logic       slot_pending_valid;
    logic [8:0] slot_pending_addr;
    logic       slot_ndf;
    logic [1:0] slot_holdoff;
    just_t      slot_just;
    logic [7:0] slot_v2_byte;
    logic       pending_fresh;

    // Results of S_EVAL
    logic [8:0] fill;
    logic [8:0] centre_addr;
    logic [6:0] centre_phase;
    logic [8:0] pending_distance;
    logic       pending_at_centre;
    logic       pending_near;
    logic [8:0] near_addr;
    logic       ais;
    logic       recentre;
    logic       reach;
    logic       clear_pending;
    logic [8:0] eval_fill;
    logic       eval_ais;
    logic       eval_recentre;
    logic       eval_clear_pending;
    logic       eval_moved;
    logic [8:0] eval_rd_addr;
    logic [6:0] eval_rd_phase;

    // Results of S_WORD
    logic       is_v1;
    logic       is_v2;
    logic       is_v3;
    logic       needs_read;
    logic       ndf_send;
    just_t      word_just;
    logic [1:0] word_holdoff;
    logic [6:0] pointer;
    logic [9:0] offset_bits;
    logic [15:0] pointer_word;
    logic [7:0] slot_byte;
    logic [8:0] next_rd_addr;
    logic [6:0] next_rd_phase;
    logic [8:0] commit_rd_addr;
    logic [6:0] commit_rd_phase;
    logic       commit_waiting;
    logic       commit_clear_pending;
    logic       commit_ndf;
    logic [1:0] commit_holdoff;
    just_t      commit_just;
    logic [7:0] commit_v2_byte;
    logic       commit;
    logic       abandon;

    // Row clocks
    logic [VTS-1:0] row_commit;
    logic [VTS-1:0] row_realign;
    logic [VTS-1:0] row_enable;
    logic [VTS-1:0] row_clk;

    // Hold generation while the transmit side is stopped
    assign hold = tx_side_reset || (full_count == FULL_CYCLES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_count <= '0;
        end else if (!tx_full) begin
            full_count <= '0;
        end else if (full_count != FULL_CYCLES) begin
            full_count <= full_count + 1'b1;
        end
    end

    // Decode the frame position
    always_comb begin
        at_spe = (column >= 7'd3);
        spe_column = column - 7'd3;
        at_vt = at_spe && (spe_column != 7'd0) && (spe_column != 7'd29) && (spe_column != 7'd58);
        if (spe_column < 7'd29) begin
            at_group = 2'd0;
            at_vt_index = 5'(spe_column - 7'd1);
        end else if (spe_column < 7'd58) begin
            at_group = 2'd1;
            at_vt_index = 5'(spe_column - 7'd30);
        end else begin
            at_group = 2'd2;
            at_vt_index = 5'(spe_column - 7'd59);
        end
        if (!at_vt) begin
            at_vt_index = '0;
        end
        at_first = (row == '0) && (at_group == 2'd0);
        at_after_v3 = (frame == 2'd2) && (row == '0) && (at_group == 2'd1);

        // Overhead bytes
        // D4 to D10 carry the state report: rows 5 and 6 (from 0) and the first byte of row 7
        at_report = (row >= REPORT_ROW) && (row <= REPORT_ROW + 4'd2)
                    && !((row == REPORT_ROW + 4'd2) && (column != 7'd0));
        report_index = 3'(row - REPORT_ROW) * 3'd3 + 3'(column);
        at_mark = 1'b0;
        at_fixed_byte = 8'h00;
        if (!at_spe) begin
            if (at_report) begin
                at_fixed_byte = report_byte;
            end else if ((row == 4'd0) && (column == 7'd2)) begin
                at_fixed_byte = 8'h01;
                at_mark = 1'b1;
            end else if ((row == 4'd1) && (column == 7'd1)) begin
                at_fixed_byte = packets_bad;
            end else if ((row == 4'd1) && (column == 7'd2)) begin
                at_fixed_byte = packets_good;
            end
        end else if (spe_column == 7'd0) begin
            case (row)
                4'd0: at_mark = 1'b1;
                4'd1: at_fixed_byte = bip_last;
                4'd2: at_fixed_byte = 8'h02;
                4'd5: at_fixed_byte = {6'b111111, frame};
                default: ;
            endcase
        end else if ((row == 4'd0) && (spe_column == 7'd1) && (frame == 2'd0)) begin
            at_mark = 1'b1;
        end
    end

    // Step through one byte
    assign abandon = !slot_sweep && (hold || hold_seen);
    assign commit = (step == S_PUSH) && (slot_sweep || (!abandon && !tx_full));
    assign tx_push = (step == S_PUSH) && !slot_sweep && !abandon && !tx_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= S_LOAD;
            hold_seen <= 1'b0;
            rd_req <= 1'b0;
            rd_vt <= '0;
            rd_addr <= '0;
            tx_word <= '0;
        end else begin
            if (step == S_LOAD) begin
                hold_seen <= 1'b0;
            end else if (hold) begin
                hold_seen <= 1'b1;
            end
            case (step)
                S_LOAD: step <= S_EVAL;
                S_EVAL: step <= S_WORD;
                S_WORD: begin
                    tx_word <= {slot_mark, slot_spe, slot_byte};
                    if (needs_read) begin
                        rd_req <= 1'b1;
                        rd_vt <= slot_index;
                        rd_addr <= eval_rd_addr;
                        step <= S_GRANT;
                    end else begin
                        step <= S_PUSH;
                    end
                end
                S_GRANT: begin
                    if (rd_gnt) begin
                        rd_req <= 1'b0;
                        step <= S_DATA;
                    end
                end
                S_DATA: begin
                    if (rd_valid) begin
                        tx_word[7:0] <= rd_data;
                        step <= S_PUSH;
                    end
                end
                S_PUSH: begin
                    if (commit || abandon) begin
                        step <= S_LOAD;
                    end
                end
                default: step <= S_LOAD;
            endcase
        end
    end

    // Load the slot and its VT
    // While held, the slot is a sweep that re-centres one VT after the other.
    assign load_index = hold ? sweep_vt : at_vt_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_sweep <= 1'b0;
            slot_vt <= 1'b0;
            slot_index <= '0;
            slot_first <= 1'b0;
            slot_after_v3 <= 1'b0;
            slot_mark <= 1'b0;
            slot_spe <= 1'b0;
            slot_fixed_byte <= '0;
            slot_ok <= 1'b0;
            slot_wr_addr <= '0;
            slot_wr_phase <= '0;
            slot_rd_addr <= '0;
            slot_rd_phase <= '0;
            slot_waiting <= 1'b0;
            slot_pending_valid <= 1'b0;
            slot_pending_addr <= '0;
            slot_ndf <= 1'b0;
            slot_holdoff <= '0;
            slot_just <= JUST_NONE;
            slot_v2_byte <= '0;
        end else if (step == S_LOAD) begin
            slot_sweep <= hold;
            slot_vt <= hold || at_vt;
            slot_index <= load_index;
            slot_first <= !hold && at_first;
            slot_after_v3 <= !hold && at_after_v3;
            slot_mark <= at_mark;
            slot_spe <= at_spe;
            slot_fixed_byte <= at_fixed_byte;
            for (int v = 0; v < VTS; v++) begin
                if (load_index == 5'(v)) begin
                    slot_ok <= vt_ok[v];
                    slot_wr_addr <= wr_ptr[v*9 +: 9];
                    slot_wr_phase <= wr_phase[v*7 +: 7];
                    slot_rd_addr <= read_addr[v];
                    slot_rd_phase <= read_phase[v];
                    slot_waiting <= waiting[v];
                    slot_pending_valid <= pending_valid[v];
                    slot_pending_addr <= pending_addr[v];
                    slot_ndf <= ndf_pending[v];
                    slot_holdoff <= holdoff[v];
                    slot_just <= sf_just[v];
                    slot_v2_byte <= v2_byte[v];
                end
            end
        end
    end

    // Track a realignment that arrives while its VT is in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_fresh <= 1'b0;
        end else if (step == S_LOAD) begin
            pending_fresh <= realign_valid && (realign_vt == load_index);
        end else if (realign_valid && (realign_vt == slot_index)) begin
            pending_fresh <= 1'b1;
        end
    end

    // Track a VT that leaves NORM while in flight
    // Its read address already follows the write address, so the slot must not
    // write back a read address from before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_dropped <= 1'b0;
        end else if (step == S_LOAD) begin
            slot_dropped <= 1'b0;
        end else begin
            for (int v = 0; v < VTS; v++) begin
                if ((slot_index == 5'(v)) && !vt_ok[v]) begin
                    slot_dropped <= 1'b1;
                end
            end
        end
    end

    // Find the fill and the centre
    // A realignment that lands on the byte already counted as V5 moves nothing, and
    // sends no new pointer. A loop of the transmit bus back into the receive bus
    // would otherwise answer each new pointer with another.
    always_comb begin
        fill = (slot_wr_addr >= slot_rd_addr) ? slot_wr_addr - slot_rd_addr
                                              : slot_wr_addr + REGION - slot_rd_addr;
        centre_addr = (slot_wr_addr >= CENTRE) ? slot_wr_addr - CENTRE : slot_wr_addr + CENTRE;
        centre_phase = (slot_wr_phase >= 7'd40) ? slot_wr_phase - 7'd40 : slot_wr_phase + CENTRE_PHASE;
        pending_distance = (slot_wr_addr >= slot_pending_addr) ? slot_wr_addr - slot_pending_addr
                                                               : slot_wr_addr + REGION - slot_pending_addr;

        // Send AIS until a VT new to NORM holds a centre fill of fresh bytes
        ais = !slot_ok || (slot_waiting && (fill < CENTRE));

        // Re-centre where the bytes behind the write address are valid
        recentre = !ais && (slot_sweep || slot_waiting || !rx_live || (fill < FILL_MIN) || (fill > FILL_MAX));
        reach = !ais && !recentre && slot_pending_valid && (slot_rd_addr == slot_pending_addr);

        // Keep a realignment that the re-centred reader has still to reach
        // A realignment on the first byte read counts as reached at once.
        pending_at_centre = slot_pending_valid && (pending_distance == CENTRE);
        clear_pending = reach || (recentre && ((pending_distance == '0) || (pending_distance >= CENTRE)));

        // Re-centre on the grid of a new V5 written less than 41 bytes ago
        // The bytes before that V5 were written on the old count, so 144 bytes
        // back the write phase would mark a V5 that the receive side did not. The
        // reader starts 103 bytes before the new V5 instead, with a fill of 104 to
        // 143 bytes, so that the first V5 it sends is the new one.
        pending_near = slot_pending_valid && (pending_distance != '0) && (pending_distance <= NEAR_MAX);
        near_addr = (slot_pending_addr >= NEAR_BACK) ? slot_pending_addr - NEAR_BACK
                                                     : slot_pending_addr + REGION - NEAR_BACK;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_fill <= '0;
            eval_ais <= 1'b0;
            eval_recentre <= 1'b0;
            eval_clear_pending <= 1'b0;
            eval_moved <= 1'b0;
            eval_rd_addr <= '0;
            eval_rd_phase <= '0;
        end else if (step == S_EVAL) begin
            eval_fill <= fill;
            eval_ais <= ais;
            eval_recentre <= recentre;
            eval_clear_pending <= clear_pending;
            eval_moved <= reach && (slot_rd_phase != '0);
            if (recentre && pending_near) begin
                eval_rd_addr <= near_addr;
                eval_rd_phase <= 7'd1;
            end else if (recentre) begin
                eval_rd_addr <= centre_addr;
                eval_rd_phase <= pending_at_centre ? '0 : centre_phase;
            end else begin
                eval_rd_addr <= slot_rd_addr;
                eval_rd_phase <= reach ? '0 : slot_rd_phase;
            end
        end
    end

    // Build the byte of the slot
    always_comb begin
        is_v1 = slot_vt && slot_first && (frame == 2'd0);
        is_v2 = slot_vt && slot_first && (frame == 2'd1);
        is_v3 = slot_vt && slot_first && (frame == 2'd2);

        // Decide the justification once a superframe
        ndf_send = slot_ndf || eval_ais || eval_recentre || eval_moved;
        word_just = JUST_NONE;
        word_holdoff = '0;
        if (ndf_send) begin
            word_holdoff = HOLDOFF;
        end else if (slot_holdoff != '0) begin
            word_holdoff = slot_holdoff - 1'b1;
        end else if (eval_fill > CENTRE + 9'(gen_threshold)) begin
            word_just = JUST_NEG;
            word_holdoff = HOLDOFF;
        end else if (eval_fill < CENTRE - 9'(gen_threshold)) begin
            word_just = JUST_POS;
            word_holdoff = HOLDOFF;
        end

        // Point at the V5 that the next byte read will carry
        // The byte after V1 sits at offset 78, so P is 78 minus its V5 count, modulo 104.
        pointer = (eval_rd_phase <= FIRST_OFFSET_AFTER_V1)
                  ? FIRST_OFFSET_AFTER_V1 - eval_rd_phase
                  : FIRST_OFFSET_AFTER_V1 + 7'd104 - eval_rd_phase;
        offset_bits = {3'd0, pointer};
        if (word_just == JUST_POS) begin
            offset_bits = offset_bits ^ I_BITS;
        end else if (word_just == JUST_NEG) begin
            offset_bits = offset_bits ^ D_BITS;
        end
        pointer_word = {ndf_send ? 4'b1001 : 4'b0110, 2'b11, offset_bits};

        // Read payload bytes only
        needs_read = 1'b0;
        if (slot_vt && !eval_ais && !slot_sweep) begin
            if (is_v3) begin
                needs_read = (slot_just == JUST_NEG);
            end else if (!slot_first) begin
                needs_read = !(slot_after_v3 && (slot_just == JUST_POS));
            end
        end

        if (!slot_vt) begin
            slot_byte = slot_fixed_byte;
        end else if (eval_ais) begin
            slot_byte = 8'hFF;
        end else if (is_v1) begin
            slot_byte = pointer_word[15:8];
        end else if (is_v2) begin
            slot_byte = slot_v2_byte;
        end else begin
            slot_byte = 8'h00;
        end
    end

    // Work out the VT state after the slot
    always_comb begin
        next_rd_addr = (eval_rd_addr == LAST_ADDR) ? '0 : eval_rd_addr + 1'b1;
        next_rd_phase = (eval_rd_phase == LAST_PHASE) ? '0 : eval_rd_phase + 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_rd_addr <= '0;
            commit_rd_phase <= '0;
            commit_waiting <= 1'b0;
            commit_clear_pending <= 1'b0;
            commit_ndf <= 1'b0;
            commit_holdoff <= '0;
            commit_just <= JUST_NONE;
            commit_v2_byte <= '0;
        end else if (step == S_WORD) begin
            commit_rd_addr <= needs_read ? next_rd_addr : eval_rd_addr;
            commit_rd_phase <= needs_read ? next_rd_phase : eval_rd_phase;
            commit_waiting <= eval_ais;
            commit_clear_pending <= eval_clear_pending;
            if (is_v1 && !eval_ais) begin
                commit_ndf <= 1'b0;
            end else begin
                commit_ndf <= ndf_send;
            end
            if (is_v1) begin
                commit_holdoff <= word_holdoff;
                commit_just <= word_just;
                commit_v2_byte <= eval_ais ? 8'hFF : pointer_word[7:0];
            end else begin
                commit_holdoff <= slot_holdoff;
                commit_just <= slot_just;
                commit_v2_byte <= slot_v2_byte;
            end
        end
    end

    // Write back the VT and take realignments
    // Outside NORM the read address follows the write address, so the reader starts
    // on the first byte written in NORM and never on a stale one. A realignment that
    // arrived after S_LOAD stands over the commit of the slot.
    for (genvar v = 0; v < VTS; v++) begin : gen_row
        // Open the row on its slot, its realignment and outside NORM
        // A row outside NORM stays open every cycle, since its read address follows
        // the write address. The sweep while held commits through the slot term.
        assign row_commit[v] = commit && slot_vt && (slot_index == 5'(v));
        assign row_realign[v] = realign_valid && (realign_vt == 5'(v));
        assign row_enable[v] = !vt_ok[v] || row_commit[v] || row_realign[v];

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
                read_addr[v] <= '0;
                read_phase[v] <= '0;
                waiting[v] <= 1'b1;
                pending_valid[v] <= 1'b0;
                pending_addr[v] <= '0;
                ndf_pending[v] <= 1'b0;
                holdoff[v] <= '0;
                sf_just[v] <= JUST_NONE;
                v2_byte[v] <= '0;
            end else begin
                if (!vt_ok[v]) begin
                    read_addr[v] <= wr_ptr[v*9 +: 9];
                    waiting[v] <= 1'b1;
                    pending_valid[v] <= 1'b0;
                end else if (row_commit[v] && !slot_dropped) begin
                    read_addr[v] <= commit_rd_addr;
                    read_phase[v] <= commit_rd_phase;
                    waiting[v] <= commit_waiting;
                    if (commit_clear_pending && !pending_fresh) begin
                        pending_valid[v] <= 1'b0;
                    end
                end

                if (row_commit[v]) begin
                    ndf_pending[v] <= commit_ndf;
                    holdoff[v] <= commit_holdoff;
                    sf_just[v] <= commit_just;
                    v2_byte[v] <= commit_v2_byte;
                end

                if (row_realign[v]) begin
                    pending_valid[v] <= 1'b1;
                    pending_addr[v] <= realign_addr;
                end
            end
        end
    end

    // Advance the sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_vt <= '0;
        end else if (commit && slot_sweep) begin
            sweep_vt <= (sweep_vt == LAST_VT) ? '0 : sweep_vt + 1'b1;
        end
    end

    // Advance the frame and the path parity
    // A transmit side reset restarts the frame, since the FIFO lost what it held.
    assign bip_next = tx_word[8] ? bip_running ^ tx_word[7:0] : bip_running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= '0;
            column <= '0;
            frame <= '0;
            bip_running <= '0;
            bip_last <= '0;
        end else if (tx_side_reset) begin
            row <= '0;
            column <= '0;
            frame <= '0;
            bip_running <= '0;
            bip_last <= '0;
        end else if (tx_push) begin
            if (column == LAST_COLUMN) begin
                column <= '0;
                if (row == LAST_ROW) begin
                    row <= '0;
                    frame <= frame + 1'b1;
                    bip_last <= bip_next;
                    bip_running <= '0;
                end else begin
                    row <= row + 1'b1;
                    bip_running <= bip_next;
                end
            end else begin
                column <= column + 1'b1;
                bip_running <= bip_next;
            end
        end
    end

endmodule
