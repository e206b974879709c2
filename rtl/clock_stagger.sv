// Scan shift clock stagger

module clock_stagger (
    input  logic       clk,
    input  logic       shift_mode,
    output logic [3:0] clk_group
);

    // Thirteen delay cells make a step of 3.3 ns at the fast corner and 7.6 to 8.0 ns
    // at the slow one. Three steps must end well before scan_en moves, 30 ns into the
    // tester period, so the step is not made longer.
    localparam int CELLS_PER_STEP = 13;

    logic [3:0] shift_tap;

    // Gate the shift clock into the delay lines
    // The gate closes while clk is low, so no pulse is in flight when a group
    // multiplexer turns to its line.
    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_mode),
        .test_enable (1'b0),
        .gated_clk   (shift_tap[0])
    );

    // Delay by one step per group
    for (genvar g = 1; g < 4; g++) begin : gen_step
        delay_line #(
            .STEPS (CELLS_PER_STEP)
        ) u_delay (
            .in  (shift_tap[g-1]),
            .out (shift_tap[g])
        );
    end

    // Select the group clocks
    // Group 0 takes the undelayed tap through the same multiplexer as the others, so
    // all four groups start from equal insertion delay in functional mode.
    for (genvar g = 0; g < 4; g++) begin : gen_group
        clock_mux u_mux (
            .clk_a   (clk),
            .clk_b   (shift_tap[g]),
            .select  (shift_mode),
            .clk_out (clk_group[g])
        );
    end

endmodule
