// Kit cells of the reset multiplexer

module sky130_fd_sc_hd__or2b_1 (
    input  logic A,
    input  logic B_N,
    output logic X
);

    assign X = A | !B_N;

endmodule

module sky130_fd_sc_hd__o21a_1 (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    output logic X
);

    assign X = (A1 | A2) & B1;

endmodule
