// Always-on control of a gated domain

module domain_control (
    input  logic        clk,
    input  logic        rst_port_n,
    input  logic        scan_mode,
    input  logic        stop_request_async,
    input  logic        closed,
    input  logic        idle,
    input  logic        bin_valid,
    input  logic        bin_first,
    output logic        rst_n,
    output logic        port_rst_n,
    output logic        stop_request,
    output logic        closing,
    output logic        stop_ack,
    output logic        gated_clk,
    output logic [12:0] missed_bins,
    output logic        missed_first
);

    logic closed_seen;
    logic closing_next;
    logic ack_next;
    logic gate_enable;

    // Reset, stop request and closed flag into the root clock
    // The port registers take their reset from a branch of their own (port_rst_n).
    reset_sync u_reset_sync (
        .clk           (clk),
        .rst_in_n      (rst_port_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (rst_n),
        .port_rst_out_n(port_rst_n)
    );

    sync_2ff u_stop_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (stop_request_async),
        .q    (stop_request)
    );

    // A reset domain must wait for a closed flag raised after its own closing, so this starts at 0
    sync_2ff u_closed_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (closed),
        .q    (closed_seen)
    );

    // Closing once idle, acknowledge once closed, both held until the request falls
    assign closing_next = stop_request && (closing || idle);
    assign ack_next     = stop_request && closing && (stop_ack || closed_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing     <= 1'b0;
            stop_ack    <= 1'b0;
            gate_enable <= 1'b1;
        end else begin
            closing     <= closing_next;
            stop_ack    <= ack_next;
            gate_enable <= !ack_next;
        end
    end

    // Root gate, closed from the cycle after the acknowledge rises
    clock_gate u_gate (
        .clk      (clk),
        .enable   (gate_enable),
        .scan_mode(scan_mode),
        .gated_clk(gated_clk)
    );

    // Count the bins that arrive while the gate is closed
    // The gated logic misses exactly the root edges at which gate_enable is low.
    // It takes the count at its first edge back, the edge at which it is cleared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missed_bins  <= '0;
            missed_first <= 1'b0;
        end else if (gate_enable) begin
            missed_bins  <= '0;
            missed_first <= 1'b0;
        end else if (bin_valid) begin
            missed_bins  <= missed_bins + {12'd0, !missed_bins[12]};
            missed_first <= missed_first || bin_first;
        end
    end

endmodule
