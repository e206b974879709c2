// Destuffer re-centre bench

`timescale 1ns / 1ps

module destuffer_tb;

    localparam int REGION = 288;
    localparam int SUPERFRAME = 104;
    localparam int CENTRE = 144;
    localparam logic [2:0] MODE_WAIT = 3'd1;
    localparam logic [2:0] MODE_TRACK = 3'd4;

    logic        enable = 1'b1;
    logic        vt_ok = 1'b1;
    logic [8:0]  wr_ptr = '0;
    logic [6:0]  wr_phase = '0;
    logic        realign_hit = 1'b0;
    logic [8:0]  realign_addr = '0;
    logic [2:0]  mode = MODE_TRACK;
    logic [8:0]  rd_addr = '0;
    logic [6:0]  position = '0;
    logic        realign_pending = 1'b0;
    logic [8:0]  realign_target = '0;
    logic        realign_passed = 1'b0;
    logic        realign_wrapped = 1'b0;
    logic [2:0]  next_mode;
    logic [8:0]  next_rd_addr;
    logic [6:0]  next_position;
    logic        next_realign_pending;
    logic [8:0]  next_realign_target;
    logic        next_realign_passed;
    logic        next_realign_wrapped;
    logic [15:0] next_bit_queue;
    logic [4:0]  next_queue_count;
    logic [1:0]  next_c1_zeros;
    logic [1:0]  next_c2_zeros;
    logic        request;
    logic [6:0]  request_pos;
    logic [8:0]  fill;
    logic        head_bit;
    logic        have_bit;
    logic [3:0]  counted_bits;

    int checks = 0;
    int errors = 0;
    int distances[7] = '{1, 40, 41, 103, 104, 143, 144};

    destuffer dut (
        .enable               (enable),
        .vt_ok                (vt_ok),
        .wr_ptr               (wr_ptr),
        .wr_phase             (wr_phase),
        .realign_hit          (realign_hit),
        .realign_addr         (realign_addr),
        .busy                 (1'b0),
        .free                 (1'b1),
        .arrived              (1'b0),
        .arrived_byte         (8'd0),
        .arrived_pos          (7'd0),
        .mode                 (mode),
        .rd_addr              (rd_addr),
        .position             (position),
        .realign_pending      (realign_pending),
        .realign_target       (realign_target),
`ifndef NO_PASSED_STATE
        .realign_passed       (realign_passed),
        .realign_wrapped      (realign_wrapped),
        .next_realign_passed  (next_realign_passed),
        .next_realign_wrapped (next_realign_wrapped),
`endif
        .bit_queue            (16'd0),
        .queue_count          (5'd0),
        .c1_zeros             (2'd0),
        .c2_zeros             (2'd0),
        .pop_pending          (1'b0),
        .next_mode            (next_mode),
        .next_rd_addr         (next_rd_addr),
        .next_position        (next_position),
        .next_realign_pending (next_realign_pending),
        .next_realign_target  (next_realign_target),
        .next_bit_queue       (next_bit_queue),
        .next_queue_count     (next_queue_count),
        .next_c1_zeros        (next_c1_zeros),
        .next_c2_zeros        (next_c2_zeros),
        .request              (request),
        .request_pos          (request_pos),
        .fill                 (fill),
        .head_bit             (head_bit),
        .have_bit             (have_bit),
        .counted_bits         (counted_bits)
    );

    // Release 1.2.1's destuffer holds no passed V5, so it reports none
`ifdef NO_PASSED_STATE
    assign next_realign_passed = 1'b0;
    assign next_realign_wrapped = 1'b0;
`endif

    function automatic int wrap(int value, int size);
        return ((value % size) + size) % size;
    endfunction

    // Expected re-centre
    // Distances run in read order from the read address, modulo the region.
    typedef struct {
        int addr;
        int position;
        bit pending;
        int target;
    } outcome_t;

    function automatic outcome_t rule(int written, int phase, int read, int own, bit pending, int target,
                                      bit passed, bit wrapped, bit hit, int hit_addr);
        outcome_t result;
        int fill = wrap(written - read, REGION);
        int centre = wrap(written - CENTRE, REGION);
        bit low = fill < 32;
        int ahead = wrap(centre - read, REGION);
        int back = wrap(read - centre, REGION);
        int since = own + SUPERFRAME * wrapped;
        bit known = pending || hit;
        int known_target = pending ? target : hit_addr;
        bit keep = 1'b0;

        result.target = hit ? hit_addr : target;

        // Restart on a V5 read after the centre
        if (low && passed && since < back) begin
            result.addr = wrap(read - since, REGION);
            result.position = 0;
            result.pending = hit || pending;
            return result;
        end

        result.addr = centre;
        if (known && low) begin
            keep = 1'b1;
            result.position = wrap(own - back, SUPERFRAME);
        end else if (known && wrap(known_target - read, REGION) > ahead) begin
            keep = 1'b1;
            result.position = wrap(own + ahead, SUPERFRAME);
        end else if (known) begin
            result.position = wrap(centre - known_target, REGION) % SUPERFRAME;
        end else begin
            result.position = wrap(phase - 40, SUPERFRAME);
        end
        result.pending = hit || (pending && keep);
        return result;
    endfunction

    // Drive one re-centre and compare with the rule and with a stated position
    // A stated value of -1 takes the rule's alone.
    task automatic recentre(string name, int written, int phase, int read, int own, bit pending, int target,
                            bit passed, bit wrapped, bit hit, int hit_addr, int stated_addr, int stated_position,
                            int stated_pending, bit quiet = 1'b0);
        outcome_t want;
        wr_ptr = 9'(written);
        wr_phase = 7'(phase);
        rd_addr = 9'(read);
        position = 7'(own);
        realign_pending = pending;
        realign_target = 9'(target);
        realign_passed = passed;
        realign_wrapped = wrapped;
        realign_hit = hit;
        realign_addr = 9'(hit_addr);
        mode = MODE_TRACK;
        #1;
        want = rule(written, phase, read, own, pending, target, passed, wrapped, hit, hit_addr);
        checks++;
        if ((stated_addr >= 0 && want.addr != stated_addr) || (stated_position >= 0 && want.position != stated_position)
            || (stated_pending >= 0 && want.pending != stated_pending)) begin
            $display("ERROR %s: the bench's rule gives address %0d, position %0d, pending %0d", name,
                     want.addr, want.position, want.pending);
            errors++;
        end
        if (next_mode != MODE_WAIT || next_rd_addr != 9'(want.addr) || next_position != 7'(want.position)
            || next_realign_pending != want.pending || (want.pending && next_realign_target != 9'(want.target))) begin
            $display("ERROR %s: fill %0d, read %0d, own %0d, target %0d%s: got mode %0d, address %0d, position %0d, pending %0b, target %0d; want address %0d, position %0d, pending %0b, target %0d",
                     name, fill, read, own, hit ? hit_addr : target, pending || hit ? "" : " (none)",
                     next_mode, next_rd_addr, next_position, next_realign_pending, next_realign_target,
                     want.addr, want.position, want.pending, want.target);
            errors++;
        end else if (!quiet) begin
            $display("ok %s: address %0d, position %0d, pending %0b", name, next_rd_addr, next_position,
                     next_realign_pending);
        end
        realign_hit = 1'b0;
    endtask

    // Fill 270 with a new V5 k bytes before the write address
    task automatic high_fill(int k, int own, int stated_position);
        int read = 20;
        int written = wrap(read + 270, REGION);
        int target = wrap(written - k, REGION);
        recentre($sformatf("fill 270, k = %0d", k), written, k % SUPERFRAME, read, own, 1'b1, target, 1'b0, 1'b0,
                 1'b0, 0, wrap(written - CENTRE, REGION), stated_position, k < CENTRE);
    endtask

    // Read through a V5 and count the superframes after it
    task automatic read_through_v5();
        int steps;
        int first_errors = errors;
        rd_addr = 9'd280;
        position = 7'd50;
        wr_ptr = 9'd100;
        realign_pending = 1'b1;
        realign_target = 9'd3;
        realign_passed = 1'b0;
        realign_wrapped = 1'b0;
        for (steps = 0; steps < 10 + 2 * SUPERFRAME + 2; steps++) begin
            #1;
            if (!request || next_mode != MODE_TRACK) begin
                $display("ERROR passed count: no read at step %0d", steps);
                errors++;
                return;
            end
            if (rd_addr == 9'd3 && !(next_realign_passed && !next_realign_wrapped && next_position == 7'd1)) begin
                $display("ERROR passed count: the V5 read at address 3 gives passed %0b, wrapped %0b, position %0d",
                         next_realign_passed, next_realign_wrapped, next_position);
                errors++;
            end
            rd_addr = next_rd_addr;
            position = next_position;
            realign_pending = next_realign_pending;
            realign_target = next_realign_target;
            realign_passed = next_realign_passed;
            realign_wrapped = next_realign_wrapped;
            wr_ptr = 9'(wrap(rd_addr + 100, REGION));
            checks++;
            case (steps - 10)
                SUPERFRAME - 1: if (!(realign_passed && !realign_wrapped && position == 7'd103)) begin
                    $display("ERROR passed count: 103 bytes after the V5, passed %0b, wrapped %0b, position %0d",
                             realign_passed, realign_wrapped, position);
                    errors++;
                end
                SUPERFRAME: if (!(realign_passed && realign_wrapped && position == 7'd0)) begin
                    $display("ERROR passed count: 104 bytes after the V5, passed %0b, wrapped %0b, position %0d",
                             realign_passed, realign_wrapped, position);
                    errors++;
                end
                2 * SUPERFRAME - 1: if (!(realign_passed && realign_wrapped)) begin
                    $display("ERROR passed count: 207 bytes after the V5, passed %0b, wrapped %0b",
                             realign_passed, realign_wrapped);
                    errors++;
                end
                2 * SUPERFRAME: if (realign_passed || realign_wrapped) begin
                    $display("ERROR passed count: 208 bytes after the V5, passed %0b, wrapped %0b",
                             realign_passed, realign_wrapped);
                    errors++;
                end
                default: ;
            endcase
        end
        if (errors == first_errors) begin
            $display("ok passed count: set on the V5, wrapped after 104 bytes, cleared after 208");
        end
    endtask

    // Random states out of the fill window
    task automatic sweep(int count);
        int read, fill, written, own, kind, since, target;
        bit pending, passed, wrapped, hit;
        int first_errors = errors;
        for (int number = 0; number < count; number++) begin
            read = $urandom_range(REGION - 1);
            fill = $urandom_range(1) ? $urandom_range(31) : $urandom_range(287, 257);
            written = wrap(read + fill, REGION);
            own = $urandom_range(SUPERFRAME - 1);
            kind = $urandom_range(4);
            pending = 1'b0;
            passed = 1'b0;
            wrapped = 1'b0;
            hit = 1'b0;
            target = $urandom_range(REGION - 1);
            if (kind == 1 || kind == 3) begin
                pending = fill != 0;
                target = wrap(read + $urandom_range(fill > 0 ? fill - 1 : 0), REGION);
            end
            if (kind == 2 || kind == 3) begin
                since = $urandom_range(2 * SUPERFRAME - 1);
                passed = 1'b1;
                wrapped = since >= SUPERFRAME;
                own = since % SUPERFRAME;
            end
            if (kind == 4) begin
                hit = 1'b1;
                pending = $urandom_range(1) && fill > 1;
                target = wrap(read + $urandom_range(fill > 1 ? fill - 2 : 0), REGION);
            end
            recentre($sformatf("random %0d", number), written, $urandom_range(SUPERFRAME - 1), read, own, pending,
                     target, passed, wrapped, hit, wrap(written - 1, REGION), -1, -1, -1, 1'b1);
            if (errors > first_errors + 20) begin
                $display("ERROR random: stopped after %0d re-centres", number + 1);
                return;
            end
        end
        if (errors == first_errors) begin
            $display("ok %0d random re-centres", count);
        end
    endtask

    initial begin
        $display("destuffer_tb: re-centre out of the fill window");

        // Row Q1: fill 270, k = 100, own count 37 at the read address
        high_fill(100, 37, (37 + 126) % SUPERFRAME);
        foreach (distances[index]) begin
            high_fill(distances[index], 37, distances[index] < CENTRE ? (37 + 126) % SUPERFRAME : 0);
        end

        // The V5 written in the very step of the re-centre
        recentre("fill 270, k = 1 arriving with the step", 2, 1, 20, 37, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1,
                 146, 59, 1);
        recentre("k = 1 arriving over a target at the read address", 2, 1, 20, 37, 1'b1, 20, 1'b0, 1'b0, 1'b1, 1,
                 146, 126 % SUPERFRAME, 1);

        // Row Q2: a target 50 bytes ahead is passed over, and across the region's end
        recentre("row Q2, target 50 ahead", 2, 12, 20, 37, 1'b1, 70, 1'b0, 1'b0, 1'b0, 0, 146, 76, 0);
        recentre("row Q2, P = 250, W = 232, A = 270", 232, 42, 250, 5, 1'b1, 270, 1'b0, 1'b0, 1'b0, 0, 88, 2, 0);

        // Fill below 32 with a pending target
        recentre("fill 20, target 10 ahead", 220, 10, 200, 90, 1'b1, 210, 1'b0, 1'b0, 1'b0, 0, 76, 70, 1);
        recentre("fill 1, target at the read address", 201, 1, 200, 90, 1'b1, 200, 1'b0, 1'b0, 1'b0, 0, 57,
                 wrap(90 - 143, SUPERFRAME), 1);

        // Fill below 32 with a V5 passed after the centre, and at or before it
        recentre("fill 20, V5 read 30 bytes ago", 220, 50, 200, 30, 1'b0, 0, 1'b1, 1'b0, 1'b0, 0, 170, 0, 0);
        recentre("fill 20, V5 read 110 bytes ago", 220, 26, 200, 6, 1'b0, 0, 1'b1, 1'b1, 1'b0, 0, 90, 0, 0);
        recentre("fill 0, V5 read 143 bytes ago", 200, 39, 200, 39, 1'b0, 0, 1'b1, 1'b1, 1'b0, 0, 57, 0, 0);
        recentre("fill 20, V5 read 124 bytes ago, at the centre", 220, 40, 200, 20, 1'b0, 0, 1'b1, 1'b1, 1'b0, 0,
                 76, 0, 0);
        recentre("fill 20, V5 read 130 bytes ago", 220, 46, 200, 26, 1'b0, 0, 1'b1, 1'b1, 1'b0, 0, 76, 6, 0);
        recentre("fill 20, V5 read 30 bytes ago, target 15 ahead", 220, 5, 200, 30, 1'b1, 215, 1'b1, 1'b0, 1'b0, 0,
                 170, 0, 1);

        // None pending
        recentre("fill 270, none pending", 82, 50, 100, 61, 1'b0, 0, 1'b0, 1'b0, 1'b0, 0, 226, 10, 0);
        recentre("fill 10, none pending", 110, 20, 100, 61, 1'b0, 0, 1'b0, 1'b0, 1'b0, 0, 254, 84, 0);

        read_through_v5();
        sweep(20000);

        $display("destuffer_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS destuffer_tb");
        end else begin
            $display("FAIL destuffer_tb");
            $error("%0d errors", errors);
        end
        $finish;
    end

endmodule
