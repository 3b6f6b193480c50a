// Clock gate

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_mode,
    output logic gated_clk
);

    // Pass the edges on which the enable is high
    // Most register banks behind a gate have no hold arm and load on every edge
    // that it passes, so their gate's enable must be exactly their load condition.
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK (clk),
        .GATE(enable),
        .SCE (scan_mode),
        .GCLK(gated_clk)
    );

endmodule
