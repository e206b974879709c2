// VT1.5 destuffer step of the sampled channel

module destuffer (
    input  logic        enable,
    input  logic        vt_ok,
    input  logic [8:0]  wr_ptr,
    input  logic [6:0]  wr_phase,
    input  logic        realign_hit,
    input  logic [8:0]  realign_addr,
    input  logic        busy,
    input  logic        free,
    input  logic        arrived,
    input  logic [7:0]  arrived_byte,
    input  logic [6:0]  arrived_pos,
    input  logic [2:0]  mode,
    input  logic [8:0]  rd_addr,
    input  logic [6:0]  position,
    input  logic        realign_pending,
    input  logic [8:0]  realign_target,
    input  logic        realign_passed,
    input  logic        realign_wrapped,
    input  logic [15:0] bit_queue,
    input  logic [4:0]  queue_count,
    input  logic [1:0]  c1_zeros,
    input  logic [1:0]  c2_zeros,
    input  logic        pop_pending,
    output logic [2:0]  next_mode,
    output logic [8:0]  next_rd_addr,
    output logic [6:0]  next_position,
    output logic        next_realign_pending,
    output logic [8:0]  next_realign_target,
    output logic        next_realign_passed,
    output logic        next_realign_wrapped,
    output logic [15:0] next_bit_queue,
    output logic [4:0]  next_queue_count,
    output logic [1:0]  next_c1_zeros,
    output logic [1:0]  next_c2_zeros,
    output logic        request,
    output logic [6:0]  request_pos,
    output logic [8:0]  fill,
    output logic        head_bit,
    output logic        have_bit,
    output logic [3:0]  counted_bits
);

    localparam logic [2:0] MODE_OFF = 3'd0;
    localparam logic [2:0] MODE_WAIT = 3'd1;
    localparam logic [2:0] MODE_COUNT = 3'd2;
    localparam logic [2:0] MODE_LOAD = 3'd3;
    localparam logic [2:0] MODE_TRACK = 3'd4;
    localparam logic [2:0] MODE_HOLD = 3'd5;
    localparam logic [2:0] MODE_HOLDOVER = 3'd6;
    localparam logic [2:0] MODE_FILL = 3'd7;

    localparam logic [8:0] REGION_BYTES = 9'd288;
    localparam logic [8:0] CENTRE_FILL = 9'd144;
    localparam logic [8:0] FILL_LOW = 9'd32;
    localparam logic [8:0] FILL_HIGH = 9'd256;
    localparam logic [6:0] SUPERFRAME_LAST = 7'd103;

    logic [9:0]  fill_difference;
    logic        fill_low;
    logic        out_of_window;
    logic        recentre;
    logic        fresh;
    logic        wanted;
    logic        realign_reached;
    logic [6:0]  byte_pos;
    logic [3:0]  push_count;
    logic [7:0]  push_bits;
    logic        c1_majority_zero;
    logic        c2_majority_zero;
    logic [4:0]  popped_count;
    logic [5:0]  pushed_count;
    logic [15:0] pushed_queue;
    logic [4:0]  kept_count;
    logic [8:0]  centre_addr;
    logic [6:0]  centre_position;
    logic [8:0]  centre_ahead;
    logic        known_pending;
    logic [8:0]  known_target;
    logic [9:0]  target_difference;
    logic [8:0]  target_ahead;
    logic        keep_target;
    logic        consume_target;
    logic [10:0] own_sum;
    logic [10:0] centre_sum;
    logic [7:0]  passed_back;
    logic [9:0]  passed_difference;
    logic [8:0]  passed_addr;
    logic        restart_passed;
    logic [8:0]  start_addr;
    logic [6:0]  start_position;
    logic [1:0]  voted_c1_zeros;
    logic [1:0]  voted_c2_zeros;

    // Measure the fill
    always_comb begin
        fill_difference = {1'b0, wr_ptr} - {1'b0, rd_addr};
        if (fill_difference[9]) begin
            fill = fill_difference[8:0] + REGION_BYTES;
        end else begin
            fill = fill_difference[8:0];
        end
        fill_low = (fill < FILL_LOW);
        out_of_window = fill_low || (fill > FILL_HIGH);
    end

    // Release the bit sent at the last step
    assign popped_count = queue_count - {4'd0, pop_pending && (queue_count != '0)};

    // Extract the DS1 bits of the byte that arrived
    always_comb begin
        c1_majority_zero = ({1'b0, c1_zeros} + {2'd0, !arrived_byte[7]}) >= 3'd2;
        c2_majority_zero = ({1'b0, c2_zeros} + {2'd0, !arrived_byte[6]}) >= 3'd2;
        voted_c1_zeros = c1_zeros;
        voted_c2_zeros = c2_zeros;
        push_bits = arrived_byte;
        push_count = 4'd8;
        case (arrived_pos)
            7'd0, 7'd26, 7'd52, 7'd78: begin
                push_count = 4'd0;
            end
            7'd1: begin
                push_count = 4'd1;
                push_bits = {7'd0, arrived_byte[1]};
            end
            7'd27, 7'd53: begin
                push_count = 4'd1;
                push_bits = {7'd0, arrived_byte[1]};
                if (arrived_pos == 7'd27) begin
                    voted_c1_zeros = {1'b0, !arrived_byte[7]};
                    voted_c2_zeros = {1'b0, !arrived_byte[6]};
                end else begin
                    voted_c1_zeros = c1_zeros + {1'b0, !arrived_byte[7]};
                    voted_c2_zeros = c2_zeros + {1'b0, !arrived_byte[6]};
                end
            end
            7'd79: begin
                case ({c1_majority_zero, c2_majority_zero})
                    2'b11: begin
                        push_count = 4'd2;
                        push_bits = {6'd0, arrived_byte[2:1]};
                    end
                    2'b10: begin
                        push_count = 4'd1;
                        push_bits = {7'd0, arrived_byte[2]};
                    end
                    2'b01: begin
                        push_count = 4'd1;
                        push_bits = {7'd0, arrived_byte[1]};
                    end
                    default: begin
                        push_count = 4'd0;
                    end
                endcase
            end
            default: ;
        endcase
        if (!arrived) begin
            push_count = 4'd0;
            voted_c1_zeros = c1_zeros;
            voted_c2_zeros = c2_zeros;
        end
    end

    // Shift the new bits into the queue
    // The oldest bit sits at count - 1. While presetting, bits are not taken out,
    // so the queue keeps only the newest 16 and a bit is ready at the first carry.
    always_comb begin
        case (push_count)
            4'd1: pushed_queue = {bit_queue[14:0], push_bits[0]};
            4'd2: pushed_queue = {bit_queue[13:0], push_bits[1:0]};
            4'd8: pushed_queue = {bit_queue[7:0], push_bits};
            default: pushed_queue = bit_queue;
        endcase
        pushed_count = {1'b0, popped_count} + {2'd0, push_count};
        kept_count = (pushed_count > 6'd16) ? 5'd16 : pushed_count[4:0];
        have_bit = (kept_count != '0);
        head_bit = pushed_queue[4'(kept_count - 5'd1)];
    end

    assign counted_bits = (mode == MODE_COUNT) ? push_count : 4'd0;

    // Choose the next mode
    // A fresh start waits in FILL for the centre fill before it presets, and the
    // re-centre out of the fill window goes straight to WAIT.
    always_comb begin
        next_mode = mode;
        recentre = 1'b0;
        fresh = 1'b0;
        if (!enable) begin
            next_mode = MODE_OFF;
        end else begin
            case (mode)
                MODE_OFF: begin
                    if (!vt_ok) begin
                        next_mode = MODE_HOLD;
                    end else if (!busy) begin
                        next_mode = MODE_FILL;
                        recentre = 1'b1;
                        fresh = 1'b1;
                    end
                end
                MODE_FILL: begin
                    if (!vt_ok) begin
                        next_mode = MODE_HOLD;
                    end else if (fill >= CENTRE_FILL) begin
                        next_mode = MODE_WAIT;
                    end
                end
                MODE_WAIT, MODE_COUNT: begin
                    if (!vt_ok) begin
                        next_mode = MODE_HOLD;
                    end
                end
                MODE_LOAD: begin
                    next_mode = vt_ok ? MODE_TRACK : MODE_HOLDOVER;
                end
                MODE_TRACK: begin
                    if (!vt_ok) begin
                        next_mode = MODE_HOLDOVER;
                    end else if (out_of_window && !busy) begin
                        next_mode = MODE_WAIT;
                        recentre = 1'b1;
                    end
                end
                default: begin
                    if (vt_ok && !busy) begin
                        next_mode = MODE_FILL;
                        recentre = 1'b1;
                        fresh = 1'b1;
                    end
                end
            endcase
        end
    end

    // Ask for a byte
    // The preset holds the centre fill, tracking reads on bit demand.
    always_comb begin
        case (next_mode)
            MODE_WAIT, MODE_COUNT, MODE_LOAD: wanted = (fill > CENTRE_FILL);
            MODE_TRACK: wanted = (kept_count <= 5'd8) && (fill != '0);
            default: wanted = 1'b0;
        endcase
        request = wanted && free && !recentre;
    end

    // Place the requested byte in the superframe
    always_comb begin
        realign_reached = (realign_pending && realign_target == rd_addr) ||
                          (realign_hit && realign_addr == rd_addr);
        byte_pos = realign_reached ? '0 : position;
        request_pos = byte_pos;
    end

    // Compute the re-centred read point
    // A fresh start skips the stale bytes: it reads on from the write address
    // with the write side's V5 count.
    always_comb begin
        if (wr_ptr >= CENTRE_FILL) begin
            centre_addr = wr_ptr - CENTRE_FILL;
        end else begin
            centre_addr = wr_ptr + CENTRE_FILL;
        end

        // Measure the centre and the target from the read address in read order
        // Both distances stay modulo the region until the superframe count is
        // taken, since 288 is not a whole number of superframes.
        centre_ahead = fill_low ? fill + CENTRE_FILL : fill - CENTRE_FILL;
        known_pending = realign_pending || realign_hit;
        known_target = realign_pending ? realign_target : realign_addr;
        target_difference = {1'b0, known_target} - {1'b0, rd_addr};
        target_ahead = target_difference[9] ? target_difference[8:0] + REGION_BYTES : target_difference[8:0];

        // Keep a target after the centre, consume one at or before it
        // A low fill moves the read point back, so every pending target lies after it.
        keep_target = known_pending && (fill_low || (target_ahead > centre_ahead));
        consume_target = known_pending && !keep_target;

        // Take the count at the centre
        // A kept target leaves the old count, carried from the read address by
        // fill - 144 bytes, forward or back. A consumed one gives the new count
        // from its V5, and with none the write side's count is carried back.
        own_sum = {4'd0, position} + {2'd0, fill} - 11'd144;
        if (keep_target) begin
            centre_sum = own_sum;
        end else if (consume_target) begin
            centre_sum = {2'd0, centre_ahead - target_ahead};
        end else begin
            centre_sum = {4'd0, wr_phase} - 11'd40;
        end

        // Bring the sum into the superframe
        // The sum is signed, from -144 to 246, and 11'h798 is -104.
        if (!centre_sum[10] && centre_sum >= 11'd208) begin
            centre_position = 7'(centre_sum - 11'd208);
        end else if (!centre_sum[10] && centre_sum >= 11'd104) begin
            centre_position = 7'(centre_sum - 11'd104);
        end else if (!centre_sum[10]) begin
            centre_position = 7'(centre_sum);
        end else if (centre_sum >= 11'h798) begin
            centre_position = 7'(centre_sum + 11'd104);
        end else begin
            centre_position = 7'(centre_sum + 11'd208);
        end

        // Restart on a V5 already read after the centre
        // Its old count is gone, so a low fill goes back no further than the V5,
        // on position 0. The reader is position + 104 x wrapped bytes past it, so
        // with wrapped set the V5 lies after the centre only when own_sum < -104.
        passed_back = {1'b0, position} + (realign_wrapped ? 8'd104 : 8'd0);
        passed_difference = {1'b0, rd_addr} - {2'd0, passed_back};
        passed_addr = passed_difference[9] ? passed_difference[8:0] + REGION_BYTES : passed_difference[8:0];
        restart_passed = fill_low && realign_passed && (!realign_wrapped || own_sum < 11'h798);

        if (fresh) begin
            start_addr = wr_ptr;
            start_position = wr_phase;
        end else if (restart_passed) begin
            start_addr = passed_addr;
            start_position = '0;
        end else begin
            start_addr = centre_addr;
            start_position = centre_position;
        end
    end

    // Move the read point
    // A realignment seen in this cycle replaces a pending one unless this very
    // read reaches it. A re-centre can land after the first C votes of a
    // superframe, so the vote count restarts at one zero and the S bits follow
    // the majority of the votes still to come, a tie read as data. The write
    // phase already counts from every V5 written, so a fresh start keeps no
    // realignment: its V5 lies behind the new read address.
    always_comb begin
        next_c1_zeros = voted_c1_zeros;
        next_c2_zeros = voted_c2_zeros;
        next_rd_addr = rd_addr;
        next_position = position;
        next_bit_queue = pushed_queue;
        next_queue_count = kept_count;
        next_realign_pending = realign_pending;
        next_realign_target = realign_target;
        next_realign_passed = realign_passed;
        next_realign_wrapped = realign_wrapped;
        if (realign_hit) begin
            next_realign_pending = 1'b1;
            next_realign_target = realign_addr;
        end
        if (recentre) begin
            next_rd_addr = start_addr;
            next_position = start_position;
            next_queue_count = '0;
            next_realign_pending = !fresh && (realign_hit || (realign_pending && (keep_target || restart_passed)));
            next_realign_passed = !fresh && restart_passed;
            next_realign_wrapped = 1'b0;
            next_c1_zeros = 2'd1;
            next_c2_zeros = 2'd1;
        end else if (request) begin
            next_rd_addr = (rd_addr == REGION_BYTES - 9'd1) ? '0 : rd_addr + 9'd1;
            next_position = (byte_pos == SUPERFRAME_LAST) ? '0 : byte_pos + 7'd1;
            if (realign_reached && !(realign_hit && realign_addr != rd_addr)) begin
                next_realign_pending = 1'b0;
            end

            // Count superframes after the V5 last read, up to two
            if (realign_reached) begin
                next_realign_passed = 1'b1;
                next_realign_wrapped = 1'b0;
            end else if (byte_pos == SUPERFRAME_LAST) begin
                next_realign_passed = realign_passed && !realign_wrapped;
                next_realign_wrapped = realign_passed && !realign_wrapped;
            end
        end
    end

endmodule
