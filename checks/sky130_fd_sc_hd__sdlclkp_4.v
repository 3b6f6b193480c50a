// Scan clock gate for two-state simulation

module sky130_fd_sc_hd__sdlclkp_4 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    // Open while the clock is low, as the kit's latch does
    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
