// Sample domain

module sample_domain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_mode,
    input  logic        stop_request,
    output logic        idle,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [6:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        reg_error,
    input  logic        smp_valid,
    input  logic [9:0]  smp_i,
    input  logic [9:0]  smp_q,
    input  logic        fft_valid,
    input  logic        fft_first,
    input  logic [12:0] missed_bins,
    input  logic        missed_first,
    input  logic [11:0] fft_i,
    input  logic [11:0] fft_q,
    output logic        est_sync_valid,
    output logic [19:0] est_timing,
    output logic [15:0] est_frac,
    output logic        est_sync_edge,
    output logic        est_sync_interrupted,
    output logic        est_int_valid,
    output logic [6:0]  est_int_offset,
    output logic        est_int_interrupted
);

    logic               search_start;
    logic [9:0]         search_blocks;
    logic               pilot_arm;
    logic               pilot_armed;
    logic               pilot_valid;
    logic [6:0]         pilot_offset;
    logic               pilot_interrupted;
    logic               pilot_idle;
    logic               final_sample;
    logic               window_valid;
    logic signed [20:0] window_re;
    logic signed [20:0] window_im;
    logic [9:0]         window_position;
    logic               window_last;
    logic               peak_busy;
    logic               sample_valid;

    // Drop samples while a stop is requested
    // Nothing can then start a result that the closing gate would freeze on the port.
    // The pilot search drops its bins itself, because it counts them.
    assign sample_valid = smp_valid && !stop_request;

    sample_regs u_regs (
        .clk                 (clk),
        .rst_n               (rst_n),
        .port_rst_n          (port_rst_n),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .reg_error           (reg_error),
        .search_start        (search_start),
        .search_blocks       (search_blocks),
        .pilot_arm           (pilot_arm),
        .pilot_armed         (pilot_armed),
        .pilot_valid         (pilot_valid),
        .pilot_offset        (pilot_offset),
        .pilot_interrupted   (pilot_interrupted),
        .est_sync_valid      (est_sync_valid),
        .est_timing          (est_timing),
        .est_frac            (est_frac),
        .est_sync_edge       (est_sync_edge),
        .est_sync_interrupted(est_sync_interrupted),
        .est_int_valid       (est_int_valid),
        .est_int_offset      (est_int_offset),
        .est_int_interrupted (est_int_interrupted)
    );

    correlator u_correlator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .search_start   (search_start),
        .search_blocks  (search_blocks),
        .smp_valid      (sample_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .final_sample   (final_sample),
        .window_valid   (window_valid),
        .window_re      (window_re),
        .window_im      (window_im),
        .window_position(window_position),
        .window_last    (window_last)
    );

    peak_unit u_peak (
        .clk                 (clk),
        .rst_n               (rst_n),
        .port_rst_n          (port_rst_n),
        .scan_mode           (scan_mode),
        .search_start        (search_start),
        .stop_request        (stop_request),
        .final_sample        (final_sample),
        .window_valid        (window_valid),
        .window_re           (window_re),
        .window_im           (window_im),
        .window_position     (window_position),
        .window_last         (window_last),
        .busy                (peak_busy),
        .est_sync_valid      (est_sync_valid),
        .est_timing          (est_timing),
        .est_frac            (est_frac),
        .est_sync_edge       (est_sync_edge),
        .est_sync_interrupted(est_sync_interrupted)
    );

    pilot_search u_pilot (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .arm               (pilot_arm),
        .stop_seen         (stop_request),
        .fft_valid         (fft_valid),
        .fft_first         (fft_first),
        .missed_bins       (missed_bins),
        .missed_first      (missed_first),
        .fft_i             (fft_i),
        .fft_q             (fft_q),
        .result_valid      (pilot_valid),
        .result_offset     (pilot_offset),
        .result_interrupted(pilot_interrupted),
        .armed             (pilot_armed),
        .idle              (pilot_idle)
    );

    // Report idle one cycle late, with no result pending and no pulse on the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= pilot_idle && !peak_busy && !pilot_valid && !est_sync_valid && !est_int_valid;
        end
    end

endmodule
