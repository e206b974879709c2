// Memory BIST sequencer and status

module mbist_ctrl #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   bist_en,
    output logic                   bist_stall,
    output logic                   bist_mode,
    output logic                   bist_start,
    input  logic [2+2*LANES-1:0]   bist_done,
    input  logic [2+2*LANES-1:0]   bist_fail,
    output logic [9:0]             bist_status
);

    localparam int MACROS = 2 + 2 * LANES;
    localparam int INDEX_BITS = 4;

    // The units stop their macro ports one cycle after bist_stall. Two idle cycles on
    // each side of a BIST enable change then give one cycle of margin over the macro's
    // own rule.
    localparam logic [1:0] LEAD_CYCLES = 2'd3;
    localparam logic [1:0] IDLE_CYCLES = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        SETTLE,
        ARM,
        RUN,
        HOLD,
        LEAVE,
        EXIT
    } state_t;

    state_t                state;
    logic [1:0]            wait_count;
    logic                  request;
    logic                  collect;
    logic                  fail_seen;
    logic [INDEX_BITS-1:0] fail_index;
    logic [INDEX_BITS-1:0] lowest_fail;
    logic                  status_busy;
    logic                  status_done;

    // Synchronize the request pin
    sync_2ff u_sync_bist_en (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_en),
        .q     (request)
    );

    // Step through the sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            bist_stall <= 1'b0;
            bist_mode <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            bist_start <= 1'b0;
            wait_count <= wait_count + 1'b1;
            case (state)
                IDLE: begin
                    if (request) begin
                        bist_stall <= 1'b1;
                        wait_count <= 2'd1;
                        state <= ENTER;
                    end
                end
                ENTER: begin
                    if (wait_count == LEAD_CYCLES) begin
                        bist_mode <= 1'b1;
                        wait_count <= 2'd1;
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    if (wait_count == IDLE_CYCLES) begin
                        bist_start <= 1'b1;
                        state <= ARM;
                    end
                end
                ARM: begin
                    state <= RUN;
                end
                RUN: begin
                    if (&bist_done) begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (!request) begin
                        wait_count <= 2'd1;
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    if (wait_count == IDLE_CYCLES) begin
                        bist_mode <= 1'b0;
                        wait_count <= 2'd1;
                        state <= EXIT;
                    end
                end
                default: begin
                    if (wait_count == IDLE_CYCLES) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Find the lowest failing macro
    always_comb begin
        lowest_fail = '0;
        for (int i = MACROS - 1; i >= 0; i--) begin
            if (bist_fail[i]) begin
                lowest_fail = INDEX_BITS'(i);
            end
        end
    end

    // Keep the first failure of this run
    // The engines clear done and fail one cycle after the start pulse, so their
    // outputs count only from RUN on.
    assign collect = (state == RUN) || (state == HOLD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= 1'b0;
            fail_index <= '0;
        end else if (bist_start) begin
            fail_seen <= 1'b0;
            fail_index <= '0;
        end else if (collect && !fail_seen && |bist_fail) begin
            fail_seen <= 1'b1;
            fail_index <= lowest_fail;
        end
    end

    // Register the status for the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_busy <= 1'b0;
            status_done <= 1'b0;
        end else begin
            status_busy <= (state == ENTER) || (state == SETTLE) || (state == ARM) || (state == RUN);
            status_done <= (state == HOLD) || (state == LEAVE);
        end
    end

    assign bist_status = {status_busy, 3'b000, fail_index, fail_seen, status_done};

endmodule
