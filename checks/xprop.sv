// Four-state reset check of cmmb_sync
`timescale 1ns/1ps

module xprop;

    // Every input starts unknown
    logic        clk_sample;
    logic        rst_sample_n;
    logic        smp_valid;
    logic [9:0]  smp_i;
    logic [9:0]  smp_q;
    logic        fft_valid;
    logic        fft_first;
    logic [11:0] fft_i;
    logic [11:0] fft_q;
    logic        clk_decoder;
    logic        rst_decoder_n;
    logic        sb_slot_valid;
    logic        sb_req_ready;
    logic        sb_rsp_valid;
    logic [31:0] sb_rsp_data;
    logic        byte_ready;
    logic        clk_ring;
    logic        rst_ring_n;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic        pm_sample_stop_req;
    logic        pm_decoder_stop_req;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;

    wire        est_sync_valid;
    wire [19:0] est_timing;
    wire [15:0] est_frac;
    wire        est_sync_edge;
    wire        est_sync_interrupted;
    wire        est_int_valid;
    wire [6:0]  est_int_offset;
    wire        est_int_interrupted;
    wire        sb_slot_ready;
    wire        sb_req_valid;
    wire [14:0] sb_req_addr;
    wire        sb_rsp_ready;
    wire        byte_valid;
    wire [7:0]  byte_data;
    wire        byte_last;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire        pm_sample_stop_ack;
    wire        pm_decoder_stop_ack;
    wire [7:0]  scan_out;

    cmmb_sync dut (
        .clk_sample          (clk_sample),
        .rst_sample_n        (rst_sample_n),
        .smp_valid           (smp_valid),
        .smp_i               (smp_i),
        .smp_q               (smp_q),
        .fft_valid           (fft_valid),
        .fft_first           (fft_first),
        .fft_i               (fft_i),
        .fft_q               (fft_q),
        .est_sync_valid      (est_sync_valid),
        .est_timing          (est_timing),
        .est_frac            (est_frac),
        .est_sync_edge       (est_sync_edge),
        .est_sync_interrupted(est_sync_interrupted),
        .est_int_valid       (est_int_valid),
        .est_int_offset      (est_int_offset),
        .est_int_interrupted (est_int_interrupted),
        .clk_decoder         (clk_decoder),
        .rst_decoder_n       (rst_decoder_n),
        .sb_slot_valid       (sb_slot_valid),
        .sb_slot_ready       (sb_slot_ready),
        .sb_req_valid        (sb_req_valid),
        .sb_req_ready        (sb_req_ready),
        .sb_req_addr         (sb_req_addr),
        .sb_rsp_valid        (sb_rsp_valid),
        .sb_rsp_ready        (sb_rsp_ready),
        .sb_rsp_data         (sb_rsp_data),
        .byte_valid          (byte_valid),
        .byte_ready          (byte_ready),
        .byte_data           (byte_data),
        .byte_last           (byte_last),
        .clk_ring            (clk_ring),
        .rst_ring_n          (rst_ring_n),
        .ring_in_data        (ring_in_data),
        .ring_in_frame       (ring_in_frame),
        .ring_out_data       (ring_out_data),
        .ring_out_frame      (ring_out_frame),
        .pm_sample_stop_req  (pm_sample_stop_req),
        .pm_decoder_stop_req (pm_decoder_stop_req),
        .pm_sample_stop_ack  (pm_sample_stop_ack),
        .pm_decoder_stop_ack (pm_decoder_stop_ack),
        .scan_mode           (scan_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
    );

    // Schedule, in ns
    localparam realtime RESET_ASSERT    = 20.0;
    localparam realtime MODE_KNOWN      = 300.0;
    localparam realtime SAMPLE_RELEASE  = 620.0;
    localparam realtime DECODER_RELEASE = 633.0;
    localparam realtime RING_RELEASE    = 655.0;
    localparam realtime TRAFFIC_START   = 1500.0;
    localparam realtime STOP_START      = 4500.0;
    localparam realtime RUN_END         = 8000.0;
    localparam int      REPORT_LIMIT    = 20;

    // Clocks at 80, 75 and 10 MHz, unknown for their first few ns
    initial begin
        #5.0;
        forever begin
            clk_sample = 1'b0;
            #6.25;
            clk_sample = 1'b1;
            #6.25;
        end
    end

    initial begin
        #7.0;
        forever begin
            clk_decoder = 1'b0;
            #6.6665;
            clk_decoder = 1'b1;
            #6.6665;
        end
    end

    initial begin
        #11.0;
        forever begin
            clk_ring = 1'b0;
            #50.0;
            clk_ring = 1'b1;
            #50.0;
        end
    end

    // Resets, test pins and idle values
    bit sample_checked;
    bit decoder_checked;
    bit ring_checked;
    bit traffic;

    task automatic idle_inputs();
        smp_valid           = 1'b0;
        smp_i               = '0;
        smp_q               = '0;
        fft_valid           = 1'b0;
        fft_first           = 1'b0;
        fft_i               = '0;
        fft_q               = '0;
        sb_slot_valid       = 1'b0;
        sb_req_ready        = 1'b0;
        sb_rsp_valid        = 1'b0;
        sb_rsp_data         = '0;
        byte_ready          = 1'b1;
        ring_in_data        = '0;
        ring_in_frame       = 1'b0;
        pm_sample_stop_req  = 1'b0;
        pm_decoder_stop_req = 1'b0;
        scan_in             = '0;
    endtask

    initial begin
        $display("xprop: every input unknown, clocks start at 5, 7 and 11 ns");
        #(RESET_ASSERT);
        rst_sample_n  = 1'b0;
        rst_decoder_n = 1'b0;
        rst_ring_n    = 1'b0;
        $display("xprop: %7.1f ns resets asserted, other inputs unknown", $realtime);

        // A chip sets its test pins long before it releases reset
        #(MODE_KNOWN - RESET_ASSERT);
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        $display("xprop: %7.1f ns scan_mode and scan_en low", $realtime);

        #(SAMPLE_RELEASE - MODE_KNOWN);
        rst_sample_n   = 1'b1;
        sample_checked = 1'b1;
        $display("xprop: %7.1f ns rst_sample_n released", $realtime);
        #(DECODER_RELEASE - SAMPLE_RELEASE);
        rst_decoder_n   = 1'b1;
        decoder_checked = 1'b1;
        $display("xprop: %7.1f ns rst_decoder_n released", $realtime);
        #(RING_RELEASE - DECODER_RELEASE);
        rst_ring_n   = 1'b1;
        ring_checked = 1'b1;
        $display("xprop: %7.1f ns rst_ring_n released", $realtime);

        // Drive idle values once every reset is released
        #1.0;
        idle_inputs();
        $display("xprop: %7.1f ns inputs idle", $realtime);

        #(TRAFFIC_START - RING_RELEASE - 1.0);
        traffic = 1'b1;
        $display("xprop: %7.1f ns traffic on samples, FFT bins, slot buffer and ring", $realtime);
    end

    // Samples, one in eight sample cycles
    int sample_phase;

    always @(posedge clk_sample) begin
        if (traffic) begin
            sample_phase <= (sample_phase + 1) % 8;
            smp_valid    <= #1 sample_phase == 0;
            smp_i        <= #1 10'($urandom);
            smp_q        <= #1 10'($urandom);
        end
    end

    // FFT bins in carrier order, from carrier -2048
    int bin_count;

    always @(posedge clk_sample) begin
        if (traffic) begin
            bin_count <= bin_count + 1;
            fft_valid <= #1 1'b1;
            fft_first <= #1 bin_count == 0;
            fft_i     <= #1 12'($urandom);
            fft_q     <= #1 12'($urandom);
        end
    end

    // Slot buffer: a slot on offer, each request answered two cycles after acceptance
    logic [1:0] response_due;
    int         requests_taken;

    always @(posedge clk_decoder) begin
        if (traffic) begin
            sb_slot_valid <= #1 1'b1;
            sb_req_ready  <= #1 1'b1;
            response_due  <= {response_due[0], sb_req_valid === 1'b1 && sb_req_ready === 1'b1};
            sb_rsp_valid  <= #1 response_due[1];
            sb_rsp_data   <= #1 $urandom;
            if (sb_req_valid === 1'b1 && sb_req_ready === 1'b1) begin
                requests_taken <= requests_taken + 1;
            end
        end else begin
            response_due <= '0;
        end
    end

    // Ring master: five-byte frames with an idle byte after each
    localparam int FRAMES = 7;
    localparam logic [FRAMES*40-1:0] FRAME_BYTES = {
        40'h80_08_12_34_00,   // write SMP_SCRATCH
        40'h00_00_00_00_00,   // read SMP_ID
        40'h80_01_00_03_00,   // write SMP_CTRL: search and pilot
        40'h80_86_be_ef_00,   // write DEC_SCRATCH
        40'h00_80_00_00_00,   // read DEC_ID
        40'h01_83_00_00_00,   // read for the next node
        40'h00_83_00_00_00    // read DEC_STATUS
    };
    int ring_slot;
    int frame_index;
    int byte_index;

    assign frame_index = ring_slot / 6;
    assign byte_index  = ring_slot % 6;

    always @(posedge clk_ring) begin
        if (traffic && frame_index < FRAMES) begin
            ring_slot     <= ring_slot + 1;
            ring_in_frame <= #1 byte_index == 0;
            ring_in_data  <= #1 byte_index == 5 ? 8'h00 : FRAME_BYTES[(FRAMES - 1 - frame_index) * 40 + (4 - byte_index) * 8 +: 8];
            if (byte_index == 0) begin
                $display("xprop: %7.1f ns ring frame %0d sent", $realtime, frame_index);
            end
        end else if (traffic) begin
            ring_in_frame <= #1 1'b0;
            ring_in_data  <= #1 8'h00;
        end
    end

    // Stop and restart each fast domain once
    initial begin
        #(STOP_START);
        pm_sample_stop_req = 1'b1;
        $display("xprop: %7.1f ns sample stop requested", $realtime);
        for (int i = 0; i < 150 && pm_sample_stop_ack !== 1'b1; i++) begin
            #10.0;
        end
        $display("xprop: %7.1f ns sample stop %0s", $realtime,
                 pm_sample_stop_ack === 1'b1 ? "acknowledged" : "not acknowledged within 1500 ns");
        #200.0;
        pm_sample_stop_req = 1'b0;
        $display("xprop: %7.1f ns sample stop request lowered", $realtime);

        #300.0;
        pm_decoder_stop_req = 1'b1;
        $display("xprop: %7.1f ns decoder stop requested", $realtime);
        for (int i = 0; i < 150 && pm_decoder_stop_ack !== 1'b1; i++) begin
            #10.0;
        end
        $display("xprop: %7.1f ns decoder stop %0s", $realtime,
                 pm_decoder_stop_ack === 1'b1 ? "acknowledged" : "not acknowledged within 1500 ns");
        #200.0;
        pm_decoder_stop_req = 1'b0;
        $display("xprop: %7.1f ns decoder stop request lowered", $realtime);
    end

    // Count checks and unknowns for each output
    localparam int OUTPUTS = 20;
    int checked [OUTPUTS];
    int unknown [OUTPUTS];
    int reported;

    function automatic string output_name(int index);
        case (index)
            0:       return "est_sync_valid";
            1:       return "est_int_valid";
            2:       return "pm_sample_stop_ack";
            3:       return "est_timing";
            4:       return "est_frac";
            5:       return "est_sync_edge";
            6:       return "est_sync_interrupted";
            7:       return "est_int_offset";
            8:       return "est_int_interrupted";
            9:       return "sb_slot_ready";
            10:      return "sb_req_valid";
            11:      return "sb_rsp_ready";
            12:      return "byte_valid";
            13:      return "byte_last";
            14:      return "pm_decoder_stop_ack";
            15:      return "sb_req_addr";
            16:      return "byte_data";
            17:      return "ring_out_frame";
            18:      return "ring_out_data";
            default: return "scan_out";
        endcase
    endfunction

    task automatic check(int index, logic known);
        checked[index] = checked[index] + 1;
        if (!known) begin
            unknown[index] = unknown[index] + 1;
            if (reported < REPORT_LIMIT) begin
                $display("xprop: %7.1f ns %0s is unknown", $realtime, output_name(index));
            end
            reported = reported + 1;
        end
    endtask

    // Sample outputs, data only with its valid
    always @(negedge clk_sample) begin
        if (sample_checked) begin
            check(0, !$isunknown(est_sync_valid));
            check(1, !$isunknown(est_int_valid));
            check(2, !$isunknown(pm_sample_stop_ack));
            if (est_sync_valid === 1'b1) begin
                check(3, !$isunknown(est_timing));
                check(4, !$isunknown(est_frac));
                check(5, !$isunknown(est_sync_edge));
                check(6, !$isunknown(est_sync_interrupted));
            end
            if (est_int_valid === 1'b1) begin
                check(7, !$isunknown(est_int_offset));
                check(8, !$isunknown(est_int_interrupted));
            end
        end
    end

    // Decoder outputs, data only with its valid
    always @(negedge clk_decoder) begin
        if (decoder_checked) begin
            check(9, !$isunknown(sb_slot_ready));
            check(10, !$isunknown(sb_req_valid));
            check(11, !$isunknown(sb_rsp_ready));
            check(12, !$isunknown(byte_valid));
            check(13, !$isunknown(byte_last));
            check(14, !$isunknown(pm_decoder_stop_ack));
            if (sb_req_valid === 1'b1) begin
                check(15, !$isunknown(sb_req_addr));
            end
            if (byte_valid === 1'b1) begin
                check(16, !$isunknown(byte_data));
            end
        end
    end

    // Ring and scan outputs
    always @(negedge clk_ring) begin
        if (ring_checked) begin
            check(17, !$isunknown(ring_out_frame));
            check(18, !$isunknown(ring_out_data));
            check(19, !$isunknown(scan_out));
        end
    end

    // Count what the run produced
    int sync_estimates;
    int int_estimates;
    int ring_frames_out;

    always @(posedge clk_sample) begin
        if (est_sync_valid === 1'b1) begin
            sync_estimates <= sync_estimates + 1;
        end
        if (est_int_valid === 1'b1) begin
            int_estimates <= int_estimates + 1;
        end
    end

    int out_position = 5;

    always @(posedge clk_ring) begin
        if (ring_out_frame === 1'b1) begin
            ring_frames_out <= ring_frames_out + 1;
            out_position    <= 1;
        end else if (out_position < 5) begin
            out_position <= out_position + 1;
        end
        if (out_position == 4) begin
            $display("xprop: %7.1f ns ring frame %0d left with status 0x%h", $realtime, ring_frames_out - 1, ring_out_data);
        end
    end

    // Report
    initial begin
        int failures;
        #(RUN_END);
        $display("xprop: %7.1f ns end of run", $realtime);
        $display("xprop: %0d slot-buffer requests taken, %0d ring frames out, %0d sync and %0d integer estimates",
                 requests_taken, ring_frames_out, sync_estimates, int_estimates);
        $display("xprop: %-22s %8s %8s", "output", "checked", "unknown");
        failures = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("xprop: %-22s %8d %8d", output_name(i), checked[i], unknown[i]);
            failures += unknown[i];
        end
        if (checked[0] == 0 || checked[9] == 0 || checked[17] == 0) begin
            $display("xprop: a domain was never checked");
            failures++;
        end
        if (reported > REPORT_LIMIT) begin
            $display("xprop: %0d more unknowns not listed", reported - REPORT_LIMIT);
        end
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

endmodule
