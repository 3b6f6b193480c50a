// Pilot search after bins lost to a stop
`timescale 1ns/1ps

module pilot_stop_tb;
    import cmmb_sync_tb_pkg::*;

    // Case files
    localparam string SYMBOL_BINS_FILE = "tests/cases/symbol_bins.hex";
    localparam string SYMBOL_RESULTS_FILE = "tests/cases/symbol_results.hex";

    localparam int CARRIERS = 4096;
    localparam int SYMBOL_CASES = 8;
    localparam int SYMBOL_GAP = 8;
    localparam int RESULT_LATENCY = 72;

    // Symbols of a run
    localparam int BEFORE = 0;
    localparam int FIRST = 1;
    localparam int SECOND = 2;
    localparam int THIRD = 3;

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

    string test = "stop_request";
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
        .clock_halt  (2'b00)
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

    // Case data
    logic [23:0] symbol_bins [SYMBOL_CASES * CARRIERS];
    logic [31:0] symbol_results [SYMBOL_CASES];
    int symbol_case [4];

    // Generate clocks, each with a strobe 50 ps before its rising edge
    function automatic real high_time(real period);
        return $floor(period * 500.0) / 1000.0;
    endfunction

    task automatic run_clock(int stream, int spread_ps, real offset_ns, ref logic clock, ref logic strobe,
                             input real period);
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
            clock = 0;
            #(period - high_time(period) - 0.05);
            strobe = 1;
            #0.05;
        end
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", sample_period));
        run_clock(31, 12000, 6, clk_sample, sample_strobe, sample_period);
    end

    initial
        run_clock(32, 13000, 7, clk_decoder, decoder_strobe, decoder_period);

    initial
        run_clock(33, 99000, 4, clk_ring, ring_strobe, ring_period);

    // Start with every reset low before the first clock edge
    initial begin
        #0.1;
        rst_sample_n = 0;
        rst_decoder_n = 0;
        rst_ring_n = 0;
        #300;
        checks_on = 1;
    end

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

    // Bin at the port, as the sample domain will take it
    int  port_symbol = -1;
    int  port_bin = -1;

    function automatic string symbol_name(int symbol);
        case (symbol)
            BEFORE: return "the symbol before the arm";
            FIRST:  return "S";
            SECOND: return "S+1";
            THIRD:  return "S+2";
            default: return "no symbol";
        endcase
    endfunction

    // Put bin n of a run symbol on the port for one cycle
    task automatic send_bin(int symbol, int n);
        @(posedge clk_sample);
        #1;
        fft_valid = 1;
        fft_first = n == 0;
        {fft_i, fft_q} = symbol_bins[symbol_case[symbol] * CARRIERS + n];
        port_symbol = symbol;
        port_bin = n;
    endtask

    // Leave the port idle from the next cycle
    task automatic send_idle(int cycles);
        repeat (cycles) begin
            @(posedge clk_sample);
            #1;
            fft_valid = 0;
            fft_first = 0;
            {fft_i, fft_q} = 24'h0;
            port_symbol = -1;
            port_bin = -1;
        end
    endtask

    task automatic send_bins(int symbol, int from, int to);
        for (int n = from; n <= to; n++)
            send_bin(symbol, n);
    endtask

    // Bins by cycle and integer results
    int  sample_cycle;
    int  cycle_symbol [int];
    int  cycle_bin [int];
    int  first_bin_cycle [4] = '{-1, -1, -1, -1};
    int  last_bin_cycle [4] = '{-1, -1, -1, -1};
    int  armed_cycle = -1;
    int  expected_cycle = -1;
    int  scored_symbol = THIRD;
    int  result_count;
    int  result_cycle [4] = '{-1, -1, -1, -1};
    bit  result_interrupted [4];
    int  result_offset [4];
    bit  valid_last;
    int  acknowledge_fall_cycle = -1;
    int  bins_requested;
    int  bins_stopped;
    int  bins_before_acknowledge;
    int  first_stopped_bin = -1;
    int  last_stopped_bin = -1;
    bit  acknowledge_last;

    // Name the bin that was at the port in a cycle
    function automatic string bin_at(int cycle);
        if (!cycle_symbol.exists(cycle))
            return "an idle cycle";
        return $sformatf("bin %0d of %s", cycle_bin[cycle], symbol_name(cycle_symbol[cycle]));
    endfunction

    always @(posedge sample_strobe) begin
        sample_cycle++;

        // Note the bin taken at the coming edge
        if (fft_valid === 1'b1) begin
            cycle_symbol[sample_cycle] = port_symbol;
            cycle_bin[sample_cycle] = port_bin;
            if (port_bin == 0)
                first_bin_cycle[port_symbol] = sample_cycle;
            if (port_bin == CARRIERS - 1)
                last_bin_cycle[port_symbol] = sample_cycle;
            if (pm_sample_stop_req === 1'b1)
                bins_requested++;
            if (pm_sample_stop_req === 1'b1 && pm_sample_stop_ack !== 1'b1)
                bins_before_acknowledge++;
            if (pm_sample_stop_ack === 1'b1) begin
                bins_stopped++;
                if (first_stopped_bin < 0)
                    first_stopped_bin = port_bin;
                last_stopped_bin = port_bin;
            end
        end

        // Judge each integer result by its cycle
        if (est_int_valid === 1'b1 && rst_sample_n === 1'b1 && checks_on) begin
            if (valid_last) begin
                fail("est_int_valid high for more than one cycle");
            end else begin
                result_count++;
                note($sformatf("est_int_valid, offset %0d, interrupted %b, %0d cycles after %s",
                               $signed(est_int_offset), est_int_interrupted, RESULT_LATENCY,
                               bin_at(sample_cycle - RESULT_LATENCY)));
                if (armed_cycle < 0)
                    fail("est_int_valid with no pilot search armed");
                else if (last_bin_cycle[scored_symbol] < 0
                         || sample_cycle != last_bin_cycle[scored_symbol] + RESULT_LATENCY)
                    fail($sformatf("est_int_valid %0d cycles after %s, expected only %0d cycles after bin 4095 of %s",
                                   RESULT_LATENCY, bin_at(sample_cycle - RESULT_LATENCY), RESULT_LATENCY,
                                   symbol_name(scored_symbol)));
                else begin
                    result_cycle[scored_symbol] = sample_cycle;
                    result_interrupted[scored_symbol] = est_int_interrupted;
                    result_offset[scored_symbol] = int'($signed(est_int_offset));
                end
            end
        end
        valid_last = est_int_valid === 1'b1;

        // Note the first cycle with the acknowledge low
        if (acknowledge_last && pm_sample_stop_ack === 1'b0)
            acknowledge_fall_cycle = sample_cycle;
        acknowledge_last = pm_sample_stop_ack === 1'b1;
    end

    // Read SMP_CTRL.PILOT and compare it
    task automatic expect_pilot(bit expected, string when);
        shortint unsigned value;
        ring.read_ok(SMP_CTRL, value);
        note($sformatf("SMP_CTRL reads 0x%04x %s", value, when));
        if (value[1] !== expected)
            fail($sformatf("SMP_CTRL.PILOT reads %b %s, expected %b", value[1], when, expected));
    endtask

    // Arm the pilot search between two symbols
    task automatic arm();
        note("arming the pilot search with SMP_CTRL = 0x0002");
        ring.write_ok(SMP_CTRL, 16'h0002);
        armed_cycle = sample_cycle;
        expect_pilot(1, "after the arm");
    endtask

    // Lower the request once the acknowledge is high
    task automatic lower_request();
        if (pm_sample_stop_ack !== 1'b1) begin
            note("acknowledge still low at bin 30 of S+1, request held until it rises");
            wait (pm_sample_stop_ack === 1'b1);
        end
        note("lowering pm_sample_stop_req");
        sample_power.restart();
        note($sformatf("pm_sample_stop_ack fell, %0d cycles of clk_sample after the request",
                       sample_power.last_restart_cycles));
    endtask

    // Send input A, with bins in every cycle of the stop
    task automatic symbols_stop_request();
        send_bins(FIRST, 0, 4055);
        send_bin(FIRST, 4056);
        note("bin 4056 of S at the port, raising pm_sample_stop_req");
        fork
            begin
                sample_power.stop();
                note("pm_sample_stop_ack rose");
            end
        join_none
        send_bins(FIRST, 4057, CARRIERS - 1);
        send_idle(SYMBOL_GAP);
        send_bins(SECOND, 0, 31);
        note("bin 30 of S+1 has passed");
        fork
            lower_request();
        join_none
        send_bins(SECOND, 32, CARRIERS - 1);
    endtask

    // Send input B, with the lost bins only while the gate is closed
    task automatic symbols_stop_closed();
        int pause;
        send_bins(FIRST, 0, 3802);

        // Pause the bins, then stop
        pause = rng.range(2, 5);
        send_idle(pause);
        note($sformatf("bins paused after bin 3802 of S for %0d cycles, raising pm_sample_stop_req", pause));
        sample_power.stop();
        do
            send_idle(1);
        while (pm_sample_stop_ack !== 1'b1);
        note("pm_sample_stop_ack high, bins 3803 to 4095 of S and 0 to 26 of S+1 follow");
        send_bins(FIRST, 3803, CARRIERS - 1);
        send_idle(SYMBOL_GAP);
        send_bins(SECOND, 0, 26);

        // Pause again, restart and resume
        pause = rng.range(2, 5);
        send_idle(pause);
        note($sformatf("bins paused after bin 26 of S+1 for %0d cycles, lowering pm_sample_stop_req", pause));
        sample_power.restart();

        // The restart task returns on the edge that lowers the acknowledge, so five more idle
        // cycles put bin 27 on the port six cycles after it.
        send_idle(5);
        send_bins(SECOND, 27, 27);
        note($sformatf("bins resume at bin 27 of S+1, %0d cycles after pm_sample_stop_ack fell",
                       sample_cycle + 1 - acknowledge_fall_cycle));
        if (sample_cycle + 1 - acknowledge_fall_cycle != 6)
            fail("bench: bin 27 of S+1 is not six cycles after the acknowledge fell");
        send_bins(SECOND, 28, CARRIERS - 1);
    endtask

    // Check PILOT once S+1 has passed, while S+2 arrives
    task automatic check_after_second();
        send_idle(SYMBOL_GAP);
        fork
            send_bins(THIRD, 0, CARRIERS - 1);
            expect_pilot(1, "after S+1 has passed");
        join
        send_idle(1);
        note("bin 4095 of S+2 has passed");
    endtask

    // Count the bins that the stop took, then judge S+2
    task automatic check_third();
        note($sformatf("%0d bins at the port with the request high, %0d with the acknowledge high", bins_requested,
                       bins_stopped));
        if (test == "stop_request" && bins_requested != 71)
            fail("bench: bins 4056 to 4095 of S and 0 to 30 of S+1 are not the bins sent with the request high");
        if (test == "stop_closed" && (bins_requested != 320 || bins_stopped != 320))
            fail("bench: bins 3803 to 4095 of S and 0 to 26 of S+1 are not the bins sent while stopped");
        check_after_second();

        // Wait past the result of S+2
        expected_cycle = last_bin_cycle[THIRD] + RESULT_LATENCY;
        while (sample_cycle < expected_cycle + 200)
            @(posedge clk_sample);
        if (result_cycle[THIRD] < 0)
            fail($sformatf("no est_int_valid %0d cycles after bin 4095 of S+2", RESULT_LATENCY));
        else if (result_interrupted[THIRD] !== 1'b1)
            fail("est_int_interrupted is 0 for S+2, expected 1 after a stop since the arm");
        else
            note($sformatf("S+2 scored %0d cycles after its last bin, interrupted", RESULT_LATENCY));
        if (result_count != 1)
            fail($sformatf("%0d pulses of est_int_valid since the arm, expected 1", result_count));
        expect_pilot(0, "after the result of S+2");
    endtask

    // Wait for the strobe of a sample cycle
    task automatic wait_cycle(int cycle);
        while (sample_cycle < cycle)
            @(posedge clk_sample);
    endtask

    // Stop for a while as the bins flow
    task automatic stop_under_bins(real stopped_ns);
        sample_power.stop();
        note($sformatf("pm_sample_stop_ack rose, bin %0d of S at the port", port_bin));
        #(stopped_ns);
        note($sformatf("lowering pm_sample_stop_req, bin %0d of S at the port", port_bin));
        sample_power.restart();
        note($sformatf("pm_sample_stop_ack fell %0d cycles of clk_sample after the request, bin %0d of S at the port",
                       sample_power.last_restart_cycles, port_bin));
    endtask

    // Send S with a stop in its middle and a bin in every cycle
    task automatic symbol_stop_middle();
        real stopped_ns;
        stopped_ns = rng.range(300, 2000);
        send_bins(FIRST, 0, 1499);
        send_bin(FIRST, 1500);
        note($sformatf("bin 1500 of S at the port, raising pm_sample_stop_req for %0.0f ns after the acknowledge",
                       stopped_ns));
        fork
            stop_under_bins(stopped_ns);
        join_none
        send_bins(FIRST, 1501, CARRIERS - 1);
        if (pm_sample_stop_req !== 1'b0 || pm_sample_stop_ack !== 1'b0)
            fail("bench: the stop had not ended by bin 4095 of S");
        send_idle(1);

        // Report the bins that the stop took
        // The first two bins with the request high are taken before the synchronizer passes it on.
        note($sformatf("%0d bins of S with the request high before the acknowledge, %0d of them dropped",
                       bins_before_acknowledge, bins_before_acknowledge - 2));
        note($sformatf("%0d bins of S missed while stopped, bins %0d to %0d", bins_stopped, first_stopped_bin,
                       last_stopped_bin));
        if (last_bin_cycle[FIRST] - first_bin_cycle[FIRST] != CARRIERS - 1)
            fail("bench: the bins of S were not sent in consecutive cycles");
        if (bins_before_acknowledge <= 2 || bins_stopped == 0)
            fail("bench: S lost no bins to the stop");
        if (last_stopped_bin - first_stopped_bin + 1 != bins_stopped)
            fail("bench: the bins missed while stopped are not consecutive");
    endtask

    // Send S+2 with a stop while its bins pause
    task automatic symbol_stop_paused();
        int pause_bin;
        int pause;
        real stopped_ns;
        pause_bin = rng.range(1000, 3000);
        pause = rng.range(2, 5);
        stopped_ns = rng.range(300, 2000);
        bins_requested = 0;
        bins_stopped = 0;
        bins_before_acknowledge = 0;
        send_bins(THIRD, 0, pause_bin);
        send_idle(pause);

        // Stop with the port idle
        note($sformatf("bins paused after bin %0d of S+2 for %0d cycles, raising pm_sample_stop_req for %0.0f ns %s",
                       pause_bin, pause, stopped_ns, "after the acknowledge"));
        sample_power.stop();
        note("pm_sample_stop_ack rose");
        #(stopped_ns);
        note("lowering pm_sample_stop_req");
        sample_power.restart();

        // Resume in the first cycle with the acknowledge low
        // That bin meets the first edge of the gated clock after the stop.
        send_bin(THIRD, pause_bin + 1);
        note($sformatf("bins resume at bin %0d of S+2, %0d cycle after pm_sample_stop_ack fell", pause_bin + 1,
                       sample_cycle + 1 - acknowledge_fall_cycle));
        if (sample_cycle + 1 - acknowledge_fall_cycle != 1)
            fail("bench: the bins of S+2 did not resume in the first cycle after the acknowledge fell");
        send_bins(THIRD, pause_bin + 2, CARRIERS - 1);
        send_idle(1);
        note($sformatf("%0d bins of S+2 with the request high, %0d missed while stopped", bins_requested,
                       bins_stopped));
        if (bins_requested != 0 || bins_stopped != 0)
            fail("bench: S+2 lost bins to the stop");
    endtask

    // Judge the result of a scored symbol
    task automatic check_result(int symbol);
        int expected_offset;
        expected_offset = int'($signed(symbol_results[symbol_case[symbol]][6:0]));
        if (result_cycle[symbol] < 0) begin
            fail($sformatf("no est_int_valid %0d cycles after bin 4095 of %s", RESULT_LATENCY, symbol_name(symbol)));
            return;
        end
        note($sformatf("%s scored %0d cycles after its last bin, offset %0d (%0d with all its bins), interrupted %b",
                       symbol_name(symbol), result_cycle[symbol] - last_bin_cycle[symbol], result_offset[symbol],
                       expected_offset, result_interrupted[symbol]));
        if (result_interrupted[symbol] !== 1'b1)
            fail($sformatf("est_int_interrupted is 0 for %s, expected 1 after a stop since the arm",
                           symbol_name(symbol)));
        if (symbol == THIRD && result_offset[symbol] != expected_offset)
            fail($sformatf("est_int_offset is %0d for S+2, expected %0d", result_offset[symbol], expected_offset));
    endtask

    // Send input C, a stop in the middle of S, then a second arm with a paused stop in S+2
    task automatic symbols_stop_middle();
        scored_symbol = FIRST;
        symbol_stop_middle();

        // Read PILOT once S has its result, while S+1 arrives
        send_idle(SYMBOL_GAP);
        note("S+1 starts");
        fork
            send_bins(SECOND, 0, CARRIERS - 1);
            begin
                wait_cycle(last_bin_cycle[FIRST] + RESULT_LATENCY + 2);
                check_result(FIRST);
                expect_pilot(0, "after the result of S");
            end
        join
        send_idle(1);

        // Wait past the time at which S+1 would be scored
        wait_cycle(last_bin_cycle[SECOND] + RESULT_LATENCY + 200);
        if (result_count == 1 && result_cycle[FIRST] >= 0)
            note($sformatf("no est_int_valid for S+1 by %0d cycles after its bin 4095", RESULT_LATENCY + 200));
        else
            fail($sformatf("est_int_valid pulse count since the first arm is %0d, expected a single one for S",
                           result_count));

        // Arm again and stop S+2 while its bins pause
        scored_symbol = THIRD;
        arm();
        send_idle(SYMBOL_GAP);
        note("S+2 starts");
        symbol_stop_paused();

        // Wait past the result of S+2
        wait_cycle(last_bin_cycle[THIRD] + RESULT_LATENCY + 200);
        check_result(THIRD);
        if (result_count != 2)
            fail($sformatf("est_int_valid pulse count since the first arm is %0d, expected 2", result_count));
        expect_pilot(0, "after the result of S+2");
    endtask

    task automatic run_test();
        bring_up();

        // Play one symbol unarmed, then arm
        note($sformatf("symbol cases: %0d before the arm, %0d for S, %0d for S+1, %0d for S+2",
                       symbol_case[BEFORE], symbol_case[FIRST], symbol_case[SECOND], symbol_case[THIRD]));
        send_bins(BEFORE, 0, CARRIERS - 1);
        send_idle(SYMBOL_GAP);
        arm();
        send_idle(SYMBOL_GAP);

        // Send the run's symbols and judge their results
        note("S starts");
        case (test)
            "stop_request": begin
                symbols_stop_request();
                check_third();
            end
            "stop_closed": begin
                symbols_stop_closed();
                check_third();
            end
            "stop_middle": symbols_stop_middle();
            default: fail($sformatf("no run named %s", test));
        endcase
    endtask

    // Run selection
    real watchdog_us = 600.0;

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        rng = new(seed, 0);
        ring.start(seed);
        slot_buffer.start(seed);
        sink.start(seed);
        samples.start(seed);
        $readmemh(SYMBOL_BINS_FILE, symbol_bins);
        $readmemh(SYMBOL_RESULTS_FILE, symbol_results);

        // Choose four different symbol cases
        for (int symbol = 0; symbol < 4; symbol++) begin
            bit taken;
            do begin
                symbol_case[symbol] = rng.range(0, SYMBOL_CASES - 1);
                taken = 0;
                for (int other = 0; other < symbol; other++)
                    if (symbol_case[other] == symbol_case[symbol])
                        taken = 1;
            end while (taken);
        end

        note($sformatf("run %s, seed %0d, sample clock %0.3f ns", test, seed, sample_period));
        run_test();

        #1000;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #1;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
