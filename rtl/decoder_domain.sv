// Decoder domain on the gated clock

module decoder_domain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_mode,
    input  logic        stop_request,
    output logic        idle,
    // ring bridge
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [6:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        reg_error,
    // slot buffer
    input  logic        sb_slot_valid,
    output logic        sb_slot_ready,
    output logic        sb_req_valid,
    input  logic        sb_req_ready,
    output logic [14:0] sb_req_addr,
    input  logic        sb_rsp_valid,
    output logic        sb_rsp_ready,
    input  logic [31:0] sb_rsp_data,
    // bytes
    output logic        byte_valid,
    input  logic        byte_ready,
    output logic [7:0]  byte_data,
    output logic        byte_last
);

    logic        enable;
    logic [3:0]  iterations;
    logic        reader_quiet;
    logic        reading;
    logic        load_valid;
    logic        load_ready;
    logic [31:0] load_data;
    logic        unload_valid;
    logic        unload_ready;
    logic [7:0]  unload_bits;
    logic [9:0]  unload_line;
    logic        codeword_decoded;
    logic        parity_fail;
    logic        stall;
    logic        decoder_busy;
    logic        holding;
    logic        codeword_sent;
    logic        slot_sent;
    logic        unload_started;

    // Slot buffer to codeword load
    slot_deinterleaver u_reader (
        .clk            (clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .enable         (enable),
        .stop_request   (stop_request),
        .unload_started (unload_started),
        .slot_sent      (slot_sent),
        .quiet          (reader_quiet),
        .reading        (reading),
        .sb_slot_valid  (sb_slot_valid),
        .sb_slot_ready  (sb_slot_ready),
        .sb_req_valid   (sb_req_valid),
        .sb_req_ready   (sb_req_ready),
        .sb_req_addr    (sb_req_addr),
        .sb_rsp_valid   (sb_rsp_valid),
        .sb_rsp_ready   (sb_rsp_ready),
        .sb_rsp_data    (sb_rsp_data),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_data      (load_data)
    );

    // LDPC decoder
    ldpc_decoder u_decoder (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .iterations      (iterations),
        .load_valid      (load_valid),
        .load_ready      (load_ready),
        .load_data       (load_data),
        .unload_valid    (unload_valid),
        .unload_ready    (unload_ready),
        .unload_bits     (unload_bits),
        .unload_line     (unload_line),
        .codeword_decoded(codeword_decoded),
        .parity_fail     (parity_fail),
        .stall           (stall),
        .busy            (decoder_busy)
    );

    // Hard decisions to bytes
    assign unload_started = unload_valid && unload_ready && unload_line == 10'd0;

    byte_output u_bytes (
        .clk          (clk),
        .rst_n        (rst_n),
        .port_rst_n   (port_rst_n),
        .scan_mode    (scan_mode),
        .stop_request (stop_request),
        .holding      (holding),
        .codeword_sent(codeword_sent),
        .slot_sent    (slot_sent),
        .unload_valid (unload_valid),
        .unload_ready (unload_ready),
        .unload_bits  (unload_bits),
        .unload_line  (unload_line),
        .byte_valid   (byte_valid),
        .byte_ready   (byte_ready),
        .byte_data    (byte_data),
        .byte_last    (byte_last)
    );

    // Registers
    decoder_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .enable          (enable),
        .iterations      (iterations),
        .busy            (reading || decoder_busy || holding),
        .codeword_sent   (codeword_sent),
        .slot_sent       (slot_sent),
        .codeword_decoded(codeword_decoded),
        .parity_fail     (parity_fail),
        .stall           (stall)
    );

    // Idle only while the stop request holds every port still
    assign idle = stop_request && reader_quiet && !byte_valid;

endmodule
