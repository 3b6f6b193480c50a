// Two-stage synchronizer

module sync_2ff #(
    parameter bit RESET_VALUE = 1'b0,
    parameter bit RESETTABLE  = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1;
    logic stage2;

    generate
        if (RESETTABLE) begin : g_reset
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= RESET_VALUE;
                    stage2 <= RESET_VALUE;
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : g_free
            always_ff @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    endgenerate

    assign q = stage2;

endmodule
