// DS1 output registers of one lane

module ds1_out #(
    parameter int CHANNELS_PER_LANE = 7,
    localparam int SLOT_BITS = $clog2(CHANNELS_PER_LANE)
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         step_valid,
    input  logic [SLOT_BITS-1:0]         step_slot,
    input  logic                         step_carry,
    input  logic                         step_bit,
    output logic [CHANNELS_PER_LANE-1:0] ds1_clk,
    output logic [CHANNELS_PER_LANE-1:0] ds1_data
);

    // Pulse the clock and load the bit on a carry
    // A step that is not valid belongs to a disabled channel, which drops its data
    // to 0 without a clock pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ds1_clk <= '0;
            ds1_data <= '0;
        end else begin
            for (int k = 0; k < CHANNELS_PER_LANE; k++) begin
                ds1_clk[k] <= step_valid && (step_slot == SLOT_BITS'(k)) && step_carry;
                if (step_slot == SLOT_BITS'(k)) begin
                    if (!step_valid) begin
                        ds1_data[k] <= 1'b0;
                    end else if (step_carry) begin
                        ds1_data[k] <= step_bit;
                    end
                end
            end
        end
    end

endmodule
