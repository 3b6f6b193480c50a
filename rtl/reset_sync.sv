// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n,
    output logic port_rst_out_n
);

    logic stage1;
    logic stage2;

    // Assert asynchronously, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Split the reset between the domain's tree and the port registers
    // Each branch has its own test multiplexer, so that the port registers' clears do not wait for
    // the domain's buffer tree. Synthesis works one module at a time, which keeps the two apart.
    reset_select u_domain_select (
        .scan_mode (scan_mode),
        .rst_port_n(rst_in_n),
        .rst_sync_n(stage2),
        .rst_n     (rst_out_n)
    );

    reset_select u_port_select (
        .scan_mode (scan_mode),
        .rst_port_n(rst_in_n),
        .rst_sync_n(stage2),
        .rst_n     (port_rst_out_n)
    );

endmodule
