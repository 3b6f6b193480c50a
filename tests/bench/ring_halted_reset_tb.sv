// Ring reset with a fast clock halted
`timescale 1ns/1ps

module ring_halted_reset_tb;
    import cmmb_sync_tb_pkg::*;

    // Bound from pm_X_stop_req to pm_X_stop_ack for an idle domain
    // The stop synchronizer, closing, the node's closing synchronizer, closed and
    // the domain's closed synchronizer add up to about seven root and four ring
    // cycles, under 0.6 us. A crossing left busy by the ring reset never closes.
    localparam real STOP_BOUND_NS = 5000.0;

    // Clocks and resets
    real  sample_period = 12.5;
    real  decoder_period = 13.333;
    real  ring_period = 100.0;

    logic clk_sample = 0;
    logic clk_decoder = 0;
    logic clk_ring = 0;
    logic sample_strobe = 0;
    logic decoder_strobe = 0;
    logic ring_strobe = 0;
    logic rst_sample_n = 1;
    logic rst_decoder_n = 1;
    logic rst_ring_n = 1;
    bit   sample_halt = 0;
    bit   decoder_halt = 0;
    bit   halt_high = 0;

    // Ports
    logic        smp_valid;
    logic [9:0]  smp_i;
    logic [9:0]  smp_q;
    logic        fft_valid = 0;
    logic        fft_first = 0;
    logic [11:0] fft_i = 0;
    logic [11:0] fft_q = 0;
    logic        est_sync_valid;
    logic [19:0] est_timing;
    logic [15:0] est_frac;
    logic        est_sync_edge;
    logic        est_sync_interrupted;
    logic        est_int_valid;
    logic [6:0]  est_int_offset;
    logic        est_int_interrupted;
    logic        sb_slot_valid;
    logic        sb_slot_ready;
    logic        sb_req_valid;
    logic        sb_req_ready;
    logic [14:0] sb_req_addr;
    logic        sb_rsp_valid;
    logic        sb_rsp_ready;
    logic [31:0] sb_rsp_data;
    logic        byte_valid;
    logic        byte_ready;
    logic [7:0]  byte_data;
    logic        byte_last;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        pm_sample_stop_req;
    logic        pm_decoder_stop_req;
    logic        pm_sample_stop_ack;
    logic        pm_decoder_stop_ack;
    logic [7:0]  scan_out;

    // Run settings
    string domain_name = "sample";
    string level = "low";
    int    accesses = 2;
    int unsigned seed = 1;
    random_stream rng;

    // Design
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
        .scan_mode           (1'b0),
        .scan_en             (1'b0),
        .scan_in             (8'h00),
        .scan_out            (scan_out)
    );

    // Models around the design
    ring_master ring (
        .clk         (clk_ring),
        .strobe      (ring_strobe),
        .rst_n       (rst_ring_n),
        .in_data     (ring_in_data),
        .in_frame    (ring_in_frame),
        .out_data    (ring_out_data),
        .out_frame   (ring_out_frame),
        .stop_req    ({pm_decoder_stop_req, pm_sample_stop_req}),
        .stop_ack    ({pm_decoder_stop_ack, pm_sample_stop_ack}),
        .domain_rst_n({rst_decoder_n, rst_sample_n}),
        .clock_halt  ({decoder_halt, sample_halt})
    );

    slot_buffer_model slot_buffer (
        .clk       (clk_decoder),
        .strobe    (decoder_strobe),
        .rst_n     (rst_decoder_n),
        .stop_ack  (pm_decoder_stop_ack),
        .slot_valid(sb_slot_valid),
        .slot_ready(sb_slot_ready),
        .req_valid (sb_req_valid),
        .req_ready (sb_req_ready),
        .req_addr  (sb_req_addr),
        .rsp_valid (sb_rsp_valid),
        .rsp_ready (sb_rsp_ready),
        .rsp_data  (sb_rsp_data),
        .slots_sent(sink.slot_index)
    );

    byte_sink sink (
        .clk       (clk_decoder),
        .strobe    (decoder_strobe),
        .rst_n     (rst_decoder_n),
        .stop_ack  (pm_decoder_stop_ack),
        .byte_valid(byte_valid),
        .byte_ready(byte_ready),
        .byte_data (byte_data),
        .byte_last (byte_last)
    );

    sample_source samples (
        .clk      (clk_sample),
        .smp_valid(smp_valid),
        .smp_i    (smp_i),
        .smp_q    (smp_q)
    );

    power_manager #(.NAME("sample")) sample_power (
        .clk     (clk_sample),
        .rst_n   (rst_sample_n),
        .stop_req(pm_sample_stop_req),
        .stop_ack(pm_sample_stop_ack)
    );

    power_manager #(.NAME("decoder")) decoder_power (
        .clk     (clk_decoder),
        .rst_n   (rst_decoder_n),
        .stop_req(pm_decoder_stop_req),
        .stop_ack(pm_decoder_stop_ack)
    );

    // Generate clocks, each with a strobe 50 ps before its rising edge
    function automatic real high_time(real period);
        return $floor(period * 500.0) / 1000.0;
    endfunction

    // A halt holds the clock at the level that halt_high names, from the next phase at that level
    task automatic run_clock(int stream, int spread_ps, real offset_ns, ref logic clock, ref logic strobe,
                             ref bit halt, input real period);
        random_stream phase_stream;
        int unsigned phase_seed;
        phase_seed = 1;
        void'($value$plusargs("seed=%d", phase_seed));
        phase_stream = new(phase_seed, stream);
        #(phase_stream.range(0, spread_ps) / 1000.0 + offset_ns);
        forever begin
            clock = 1;
            strobe = 0;
            #(high_time(period));

            // Hold high
            if (halt && halt_high)
                wait (!halt);
            clock = 0;
            #(period - high_time(period) - 0.05);

            // Hold low
            if (halt && !halt_high)
                wait (!halt);
            strobe = 1;
            #0.05;
        end
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", sample_period));
        run_clock(31, 12000, 6, clk_sample, sample_strobe, sample_halt, sample_period);
    end

    initial
        run_clock(32, 13000, 7, clk_decoder, decoder_strobe, decoder_halt, decoder_period);

    bit ring_never_halts = 0;

    initial
        run_clock(33, 99000, 4, clk_ring, ring_strobe, ring_never_halts, ring_period);

    // Start with every reset low before the first clock edge
    initial begin
        #0.1;
        rst_sample_n = 0;
        rst_decoder_n = 0;
        rst_ring_n = 0;
        #300;
        checks_on = 1;
    end

    // Release the ring reset, then the fast resets
    task automatic bring_up();
        #0.2;
        #(500.0 + rng.range(0, 400));
        rst_ring_n = 1;
        #(rng.range(0, 150));
        rst_sample_n = 1;
        #(rng.range(0, 150));
        rst_decoder_n = 1;
        repeat (10) @(posedge clk_ring);
    endtask

    // Domain under test
    bit decoder_run;
    byte unsigned scratch_address;
    int domain_index;
    real domain_period;

    function automatic logic domain_clock();
        return decoder_run ? clk_decoder : clk_sample;
    endfunction

    function automatic logic stop_acknowledge();
        return decoder_run ? pm_decoder_stop_ack : pm_sample_stop_ack;
    endfunction

    function automatic void set_halt(bit value);
        if (decoder_run)
            decoder_halt = value;
        else
            sample_halt = value;
    endfunction

    // Report a hang of the crossing apart from other failures
    bit    hung;
    string hang_reason;

    function automatic void hang(string message);
        fail({"hang: ", message});
        if (!hung)
            hang_reason = message;
        hung = 1;
    endfunction

    // Count the accesses sent into the crossing
    int crossing_accesses;

    task automatic scratch_write(shortint unsigned value, string when);
        ring.write_ok(scratch_address, value);
        crossing_accesses++;
        note($sformatf("%s write of 0x%04x %s answered OK", scratch_name(), value, when));
    endtask

    task automatic scratch_read(shortint unsigned expected, string when);
        shortint unsigned value;
        ring.read_ok(scratch_address, value);
        crossing_accesses++;
        note($sformatf("%s reads 0x%04x %s", scratch_name(), value, when));
        if (value != expected)
            fail($sformatf("%s reads 0x%04x %s, expected 0x%04x", scratch_name(), value, when, expected));
    endtask

    function automatic string scratch_name();
        return decoder_run ? "DEC_SCRATCH" : "SMP_SCRATCH";
    endfunction

    function automatic string clock_name();
        return decoder_run ? "clk_decoder" : "clk_sample";
    endfunction

    // Draw a scratch value that differs from 0 and from the ones before
    function automatic shortint unsigned new_value(shortint unsigned first = 0, shortint unsigned second = 0);
        shortint unsigned value;
        do
            value = 16'(rng.next());
        while (value == 16'h0000 || value == first || value == second);
        return value;
    endfunction

    // Raise the stop request and wait for the acknowledge within the bound
    task automatic stop_domain();
        realtime raised;
        realtime limit;
        note($sformatf("raising pm_%s_stop_req", domain_name));
        raised = $realtime;
        fork
            if (decoder_run)
                decoder_power.stop();
            else
                sample_power.stop();
        join_none
        limit = raised + STOP_BOUND_NS;
        while (stop_acknowledge() !== 1'b1 && $realtime < limit)
            #10;
        if (stop_acknowledge() !== 1'b1) begin
            hang($sformatf("pm_%s_stop_ack still low %0.0f ns after the request", domain_name, STOP_BOUND_NS));
            return;
        end
        note($sformatf("pm_%s_stop_ack rose %0.1f ns after the request", domain_name, $realtime - raised));

        // Restart once the acknowledge is high
        #(rng.range(100, 400));
        note($sformatf("lowering pm_%s_stop_req", domain_name));
        if (decoder_run)
            decoder_power.restart();
        else
            sample_power.restart();
        note($sformatf("pm_%s_stop_ack fell", domain_name));
    endtask

    task automatic run_case();
        shortint unsigned first_value;
        shortint unsigned halted_value;
        shortint unsigned last_value;
        shortint unsigned value;
        byte unsigned status;
        realtime resumed;
        real edge_delay;

        bring_up();
        first_value = new_value();
        halted_value = new_value(first_value);
        last_value = new_value(first_value, halted_value);

        // Access the running domain, with the run's parity of accesses
        note($sformatf("%s domain running, %0d accesses to it before the ring reset", domain_name, accesses));
        scratch_write(first_value, "with the domain running");
        scratch_read(first_value, "with the domain running");
        while (crossing_accesses < accesses)
            scratch_read(first_value, "again");
        ring.drain();
        if (crossing_accesses % 2 == 0)
            note($sformatf("%0d accesses sent, request toggle back at 0", crossing_accesses));
        else
            note($sformatf("%0d accesses sent, request toggle left at 1", crossing_accesses));

        // Halt the fast clock outside any stop handshake
        #(rng.range(0, 300));
        set_halt(1);
        #(2.0 * domain_period);
        if (domain_clock() !== halt_high)
            fail($sformatf("bench: %s is not held %s", clock_name(), level));
        note($sformatf("%s held %s, pm_%s_stop_req low", clock_name(), level, domain_name));

        // Pulse the ring reset, asserted from a ring edge
        @(posedge clk_ring);
        edge_delay = rng.range(1, 5);
        #(edge_delay);
        rst_ring_n = 0;
        note($sformatf("rst_ring_n low, %0.0f ns after a clk_ring edge", edge_delay));
        #500;
        rst_ring_n = 1;
        note("rst_ring_n high after 500 ns");

        // Write once the node has seen closing low and waited its guard
        repeat (10) @(posedge clk_ring);
        ring.write_register(scratch_address, halted_value, status);
        crossing_accesses++;
        note($sformatf("%s write of 0x%04x with %s held answered %s", scratch_name(), halted_value, clock_name(),
                       status_name(status)));
        if (status != STATUS_RESET)
            fail($sformatf("%s write with %s held answered %s, expected RESET", scratch_name(), clock_name(),
                           status_name(status)));

        // A write answered RESET may land later, so the ring model must allow its value
        ring.widen_scratch(domain_index, scratch_address, halted_value);

        // Let the clock run again
        #(rng.range(0, 500));
        set_halt(0);
        resumed = $realtime;
        note($sformatf("%s runs again", clock_name()));

        // Read 2 us later, then write and read once more
        #(2000.0 - ($realtime - resumed));
        ring.access(0, scratch_address, 0, status, value);
        if (status == STATUS_BUSY)
            hang($sformatf("%s read 2 us after %s returned answered BUSY", scratch_name(), clock_name()));
        else if (status != STATUS_OK)
            fail($sformatf("%s read 2 us after %s returned answered %s, expected OK", scratch_name(), clock_name(),
                           status_name(status)));
        else if (value == halted_value)
            note($sformatf("%s reads 0x%04x 2 us after %s returned, the halted write has landed", scratch_name(),
                           value, clock_name()));
        else if (value == first_value)
            note($sformatf("%s reads 0x%04x 2 us after %s returned, the halted write has not landed",
                           scratch_name(), value, clock_name()));
        else
            fail($sformatf("%s reads 0x%04x 2 us after %s returned, expected 0x%04x or 0x%04x", scratch_name(), value,
                           clock_name(), first_value, halted_value));

        ring.write_register(scratch_address, last_value, status);
        if (status == STATUS_BUSY)
            hang($sformatf("%s write after the read answered BUSY", scratch_name()));
        else if (status != STATUS_OK)
            fail($sformatf("%s write after the read answered %s, expected OK", scratch_name(), status_name(status)));
        else
            note($sformatf("%s write of 0x%04x answered OK", scratch_name(), last_value));
        ring.access(0, scratch_address, 0, status, value);
        if (status == STATUS_BUSY)
            hang($sformatf("%s read after the write answered BUSY", scratch_name()));
        else if (status != STATUS_OK)
            fail($sformatf("%s read after the write answered %s, expected OK", scratch_name(), status_name(status)));
        else if (value != last_value)
            fail($sformatf("%s reads 0x%04x after the write, expected 0x%04x", scratch_name(), value, last_value));
        else
            note($sformatf("%s reads 0x%04x", scratch_name(), value));

        // Stop the domain
        stop_domain();
    endtask

    // Run selection
    real watchdog_us = 100.0;

    initial begin
        void'($value$plusargs("domain=%s", domain_name));
        void'($value$plusargs("level=%s", level));
        void'($value$plusargs("accesses=%d", accesses));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", sample_period));
        rng = new(seed, 0);
        ring.start(seed);
        slot_buffer.start(seed);
        sink.start(seed);
        samples.start(seed);

        decoder_run = domain_name == "decoder";
        scratch_address = decoder_run ? DEC_SCRATCH : SMP_SCRATCH;
        domain_index = decoder_run ? DECODER_DOMAIN : SAMPLE_DOMAIN;
        domain_period = decoder_run ? decoder_period : sample_period;
        halt_high = level == "high";

        note($sformatf("run domain %s, clock held %s, %0d accesses before the ring reset, seed %0d, %s %0.3f ns",
                       domain_name, level, accesses, seed, "sample clock", sample_period));

        // Refuse settings that the run cannot follow, before checks_on would let them pass unseen
        if (domain_name != "sample" && domain_name != "decoder") begin
            $display("BENCH FAIL no domain named %s", domain_name);
            $fatal(1);
        end else if (level != "low" && level != "high") begin
            $display("BENCH FAIL no clock level named %s", level);
            $fatal(1);
        end else if (accesses < 2) begin
            $display("BENCH FAIL %0d accesses, a write and a read need 2", accesses);
            $fatal(1);
        end
        run_case();

        #1000;
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            if (hung)
                $display("BENCH FAIL hang: %s", hang_reason);
            else
                $display("BENCH FAIL %0d failures", errors);
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #1;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $fatal(1);
    end

endmodule
