// Chain of delay cells

module delay_line #(
    parameter int STEPS = 1
) (
    input  logic in,
    output logic out
);

    logic [STEPS:0] tap;

    assign tap[0] = in;

    for (genvar i = 0; i < STEPS; i++) begin : gen_cell
        sg13g2_dlygate4sd3_1 u_cell (
            .A (tap[i]),
            .X (tap[i+1])
        );
    end

    assign out = tap[STEPS];

endmodule
