// Delay cell model for simulation

`timescale 1ns/1ps

`ifndef DELAY_CELL_NS
`define DELAY_CELL_NS 0.62
`endif

module sg13g2_dlygate4sd3_1 (
    output X,
    input  A
);

    assign #(`DELAY_CELL_NS) X = A;

endmodule
