// CMMB beacon synchronizer and control-channel decoder

module cmmb_sync (
    input  logic        clk_sample,
    input  logic        rst_sample_n,
    input  logic        smp_valid,
    input  logic [9:0]  smp_i,
    input  logic [9:0]  smp_q,
    input  logic        fft_valid,
    input  logic        fft_first,
    input  logic [11:0] fft_i,
    input  logic [11:0] fft_q,
    output logic        est_sync_valid,
    output logic [19:0] est_timing,
    output logic [15:0] est_frac,
    output logic        est_sync_edge,
    output logic        est_sync_interrupted,
    output logic        est_int_valid,
    output logic [6:0]  est_int_offset,
    output logic        est_int_interrupted,
    input  logic        clk_decoder,
    input  logic        rst_decoder_n,
    input  logic        sb_slot_valid,
    output logic        sb_slot_ready,
    output logic        sb_req_valid,
    input  logic        sb_req_ready,
    output logic [14:0] sb_req_addr,
    input  logic        sb_rsp_valid,
    output logic        sb_rsp_ready,
    input  logic [31:0] sb_rsp_data,
    output logic        byte_valid,
    input  logic        byte_ready,
    output logic [7:0]  byte_data,
    output logic        byte_last,
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    input  logic        pm_sample_stop_req,
    input  logic        pm_decoder_stop_req,
    output logic        pm_sample_stop_ack,
    output logic        pm_decoder_stop_ack,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic             sample_clk;
    logic             sample_rst_n;
    logic             sample_port_rst_n;
    logic             sample_stop_request;
    logic             sample_idle;
    logic [12:0]      sample_missed_bins;
    logic             sample_missed_first;
    logic             sample_reg_req;
    logic             sample_reg_write;
    logic [6:0]       sample_reg_addr;
    logic [15:0]      sample_reg_wdata;
    logic             sample_reg_ack;
    logic [15:0]      sample_reg_rdata;
    logic             sample_reg_error;
    logic             decoder_clk;
    logic             decoder_rst_n;
    logic             decoder_port_rst_n;
    logic             decoder_stop_request;
    logic             decoder_idle;
    logic             decoder_reg_req;
    logic             decoder_reg_write;
    logic [6:0]       decoder_reg_addr;
    logic [15:0]      decoder_reg_wdata;
    logic             decoder_reg_ack;
    logic [15:0]      decoder_reg_rdata;
    logic             decoder_reg_error;
    logic [1:0]       closing;
    logic [1:0]       closed;
    logic [1:0]       request_toggle;
    logic [1:0]       request_write;
    logic [1:0][6:0]  request_address;
    logic [1:0][15:0] request_data;
    logic [1:0]       acknowledge_toggle;
    logic [1:0][15:0] response_data;
    logic [1:0]       response_error;
    logic [1:0]       response_reset;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Always-on parts on the root clocks
    domain_control u_sample_control (
        .clk               (clk_sample),
        .rst_port_n        (rst_sample_n),
        .scan_mode         (scan_mode),
        .stop_request_async(pm_sample_stop_req),
        .closed            (closed[0]),
        .idle              (sample_idle),
        .bin_valid         (fft_valid),
        .bin_first         (fft_first),
        .rst_n             (sample_rst_n),
        .port_rst_n        (sample_port_rst_n),
        .stop_request      (sample_stop_request),
        .closing           (closing[0]),
        .stop_ack          (pm_sample_stop_ack),
        .gated_clk         (sample_clk),
        .missed_bins       (sample_missed_bins),
        .missed_first      (sample_missed_first)
    );

    domain_control u_decoder_control (
        .clk               (clk_decoder),
        .rst_port_n        (rst_decoder_n),
        .scan_mode         (scan_mode),
        .stop_request_async(pm_decoder_stop_req),
        .closed            (closed[1]),
        .idle              (decoder_idle),
        .bin_valid         (1'b0),
        .bin_first         (1'b0),
        .rst_n             (decoder_rst_n),
        .port_rst_n        (decoder_port_rst_n),
        .stop_request      (decoder_stop_request),
        .closing           (closing[1]),
        .stop_ack          (pm_decoder_stop_ack),
        .gated_clk         (decoder_clk),
        .missed_bins       (),
        .missed_first      ()
    );

    // Sample domain
    sample_domain u_sample (
        .clk                 (sample_clk),
        .rst_n               (sample_rst_n),
        .port_rst_n          (sample_port_rst_n),
        .scan_mode           (scan_mode),
        .stop_request        (sample_stop_request),
        .idle                (sample_idle),
        .reg_req             (sample_reg_req),
        .reg_write           (sample_reg_write),
        .reg_addr            (sample_reg_addr),
        .reg_wdata           (sample_reg_wdata),
        .reg_ack             (sample_reg_ack),
        .reg_rdata           (sample_reg_rdata),
        .reg_error           (sample_reg_error),
        .smp_valid           (smp_valid),
        .smp_i               (smp_i),
        .smp_q               (smp_q),
        .fft_valid           (fft_valid),
        .fft_first           (fft_first),
        .missed_bins         (sample_missed_bins),
        .missed_first        (sample_missed_first),
        .fft_i               (fft_i),
        .fft_q               (fft_q),
        .est_sync_valid      (est_sync_valid),
        .est_timing          (est_timing),
        .est_frac            (est_frac),
        .est_sync_edge       (est_sync_edge),
        .est_sync_interrupted(est_sync_interrupted),
        .est_int_valid       (est_int_valid),
        .est_int_offset      (est_int_offset),
        .est_int_interrupted (est_int_interrupted)
    );

    ring_bridge_fast u_sample_bridge (
        .clk               (sample_clk),
        .rst_n             (sample_rst_n),
        .rst_ring_n        (rst_ring_n),
        .scan_mode         (scan_mode),
        .request_toggle    (request_toggle[0]),
        .request_write     (request_write[0]),
        .request_address   (request_address[0]),
        .request_data      (request_data[0]),
        .acknowledge_toggle(acknowledge_toggle[0]),
        .response_data     (response_data[0]),
        .response_error    (response_error[0]),
        .response_reset    (response_reset[0]),
        .reg_req           (sample_reg_req),
        .reg_write         (sample_reg_write),
        .reg_addr          (sample_reg_addr),
        .reg_wdata         (sample_reg_wdata),
        .reg_ack           (sample_reg_ack),
        .reg_rdata         (sample_reg_rdata),
        .reg_error         (sample_reg_error)
    );

    // Decoder domain
    decoder_domain u_decoder (
        .clk          (decoder_clk),
        .rst_n        (decoder_rst_n),
        .port_rst_n   (decoder_port_rst_n),
        .scan_mode    (scan_mode),
        .stop_request (decoder_stop_request),
        .idle         (decoder_idle),
        .reg_req      (decoder_reg_req),
        .reg_write    (decoder_reg_write),
        .reg_addr     (decoder_reg_addr),
        .reg_wdata    (decoder_reg_wdata),
        .reg_ack      (decoder_reg_ack),
        .reg_rdata    (decoder_reg_rdata),
        .reg_error    (decoder_reg_error),
        .sb_slot_valid(sb_slot_valid),
        .sb_slot_ready(sb_slot_ready),
        .sb_req_valid (sb_req_valid),
        .sb_req_ready (sb_req_ready),
        .sb_req_addr  (sb_req_addr),
        .sb_rsp_valid (sb_rsp_valid),
        .sb_rsp_ready (sb_rsp_ready),
        .sb_rsp_data  (sb_rsp_data),
        .byte_valid   (byte_valid),
        .byte_ready   (byte_ready),
        .byte_data    (byte_data),
        .byte_last    (byte_last)
    );

    ring_bridge_fast u_decoder_bridge (
        .clk               (decoder_clk),
        .rst_n             (decoder_rst_n),
        .rst_ring_n        (rst_ring_n),
        .scan_mode         (scan_mode),
        .request_toggle    (request_toggle[1]),
        .request_write     (request_write[1]),
        .request_address   (request_address[1]),
        .request_data      (request_data[1]),
        .acknowledge_toggle(acknowledge_toggle[1]),
        .response_data     (response_data[1]),
        .response_error    (response_error[1]),
        .response_reset    (response_reset[1]),
        .reg_req           (decoder_reg_req),
        .reg_write         (decoder_reg_write),
        .reg_addr          (decoder_reg_addr),
        .reg_wdata         (decoder_reg_wdata),
        .reg_ack           (decoder_reg_ack),
        .reg_rdata         (decoder_reg_rdata),
        .reg_error         (decoder_reg_error)
    );

    // Register ring
    ring_node u_ring (
        .clk               (clk_ring),
        .rst_port_n        (rst_ring_n),
        .scan_mode         (scan_mode),
        .in_data           (ring_in_data),
        .in_frame          (ring_in_frame),
        .out_data          (ring_out_data),
        .out_frame         (ring_out_frame),
        .closing           (closing),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data     (response_data),
        .response_error    (response_error),
        .response_reset    (response_reset),
        .closed            (closed),
        .request_toggle    (request_toggle),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data)
    );

endmodule
