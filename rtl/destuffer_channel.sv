// Destuffer state of one channel

module destuffer_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample,
    input  logic        window_edge,
    input  logic        pop,
    input  logic        realign_hit,
    input  logic [8:0]  realign_addr,
    input  logic [2:0]  next_mode,
    input  logic [8:0]  next_rd_addr,
    input  logic [6:0]  next_position,
    input  logic        next_realign_pending,
    input  logic [8:0]  next_realign_target,
    input  logic        next_realign_passed,
    input  logic        next_realign_wrapped,
    input  logic [15:0] next_bit_queue,
    input  logic [4:0]  next_queue_count,
    input  logic [1:0]  next_c1_zeros,
    input  logic [1:0]  next_c2_zeros,
    output logic [2:0]  mode,
    output logic [8:0]  rd_addr,
    output logic [6:0]  position,
    output logic        realign_pending,
    output logic [8:0]  realign_target,
    output logic        realign_passed,
    output logic        realign_wrapped,
    output logic [15:0] bit_queue,
    output logic [4:0]  queue_count,
    output logic [1:0]  c1_zeros,
    output logic [1:0]  c2_zeros,
    output logic        pop_pending
);

    localparam logic [2:0] MODE_WAIT = 3'd1;
    localparam logic [2:0] MODE_COUNT = 3'd2;
    localparam logic [2:0] MODE_LOAD = 3'd3;

    logic [2:0] stepped_mode;

    // Move the preset on at each window boundary
    always_comb begin
        stepped_mode = sample ? next_mode : mode;
        if (window_edge && stepped_mode == MODE_WAIT) begin
            stepped_mode = MODE_COUNT;
        end else if (window_edge && stepped_mode == MODE_COUNT) begin
            stepped_mode = MODE_LOAD;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= '0;
        end else begin
            mode <= stepped_mode;
        end
    end

    // Take the step's results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr <= '0;
            position <= '0;
            bit_queue <= '0;
            queue_count <= '0;
            c1_zeros <= '0;
            c2_zeros <= '0;
            realign_passed <= 1'b0;
            realign_wrapped <= 1'b0;
        end else if (sample) begin
            rd_addr <= next_rd_addr;
            position <= next_position;
            bit_queue <= next_bit_queue;
            queue_count <= next_queue_count;
            c1_zeros <= next_c1_zeros;
            c2_zeros <= next_c2_zeros;
            realign_passed <= next_realign_passed;
            realign_wrapped <= next_realign_wrapped;
        end
    end

    // Hold the latest realignment between steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            realign_pending <= 1'b0;
            realign_target <= '0;
        end else if (sample) begin
            realign_pending <= next_realign_pending;
            realign_target <= next_realign_target;
        end else if (realign_hit) begin
            realign_pending <= 1'b1;
            realign_target <= realign_addr;
        end
    end

    // Remember the bit sent until the next step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_pending <= 1'b0;
        end else if (sample) begin
            pop_pending <= 1'b0;
        end else if (pop) begin
            pop_pending <= 1'b1;
        end
    end

endmodule
