// Register-bank clock gate testbench

`timescale 1ns/1ps

module clock_gates_tb;

    localparam real PERIOD_NS = 12.5;
    localparam int REPORTED_ERRORS = 20;
    localparam int OFFSETS = 65;
    localparam int HISTORY = 32;
    localparam int SLOTS = 16;
    localparam int GATES = 12;

    // Run settings and counts
    int seed = 1;
    int first_seed;
    int errors = 0;
    int cycles = 0;
    int stops = 0;
    int stopped_resets = 0;
    int units_done = 0;
    bit comparing = 1'b0;

    function automatic int random_below(int limit);
        int value;
        value = $random(seed);
        if (value < 0) begin
            value = -(value + 1);
        end
        return value % limit;
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    task automatic fail(string message);
        errors++;
        $display("GATES FAIL %0d ns: %s", $time, message);
        if (errors == REPORTED_ERRORS) begin
            $display("GATES FAIL stopped after %0d mismatches", errors);
            $finish;
        end
    endtask

    // Run both copies of each unit behind a root gate of the bench's own
    logic clk = 1'b0;
    logic running = 1'b1;
    logic unit_clk;
    int   holds = 0;

    always #(PERIOD_NS / 2) clk = ~clk;

    clock_gate u_root_gate (
        .clk      (clk),
        .enable   (running),
        .scan_mode(1'b0),
        .gated_clk(unit_clk)
    );

    // Close the root gate for a reset, and open it again
    // A unit holds the clock while it resets, so the stops below never
    // restart it in the middle of the reset.
    task automatic stop_clock();
        holds++;
        @(posedge clk);
        running <= 1'b0;
        repeat (2) @(posedge clk);
        stopped_resets++;
    endtask

    task automatic start_clock();
        repeat (1 + random_below(3)) @(posedge clk);
        holds--;
        if (holds == 0) begin
            running <= 1'b1;
        end
    endtask

    // Stop now and then, more often while a score shift or the CORDIC runs, with a window sum or a block due
    // The stops start and end in the middle of a cycle, where the root gate's latch is open, so
    // the edge after a stop is the first edge that the frozen state and inputs meet.
    logic [GATES-1:0] bank_enables;
    int               restarts_open [GATES];

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        first_seed = seed;
        for (int gate = 0; gate < GATES; gate++) begin
            restarts_open[gate] = 0;
        end
        forever begin
            @(negedge clk);
            if (holds == 0 && (chance(1) && chance(20) || (pilot_gated.shifting || peak_gated.u_cordic.busy) && chance(2)
                || (peak_gated.window_valid || peak_gated.absolute_valid || peak_gated.magnitude_valid) && chance(30)
                || correlator_gated.block_done && chance(50))) begin
                running = 1'b0;
                stops++;
                repeat (1 + random_below(40)) @(negedge clk);
                wait (holds == 0);
                running = 1'b1;

                // Note which gates must pass the first edge after the restart
                for (int gate = 0; gate < GATES; gate++) begin
                    restarts_open[gate] += int'(bank_enables[gate] === 1'b1);
                end
            end
        end
    end

    always @(posedge unit_clk) begin
        cycles++;
    end

    // Pair the pilot searches
    logic        pilot_rst_n = 1'b1;
    logic        pilot_arm = 1'b0;
    logic        pilot_stop = 1'b0;
    logic        fft_valid = 1'b0;
    logic        fft_first = 1'b0;
    logic [11:0] fft_i = '0;
    logic [11:0] fft_q = '0;
    logic        pilot_valid [2];
    logic [6:0]  pilot_offset [2];
    logic        pilot_interrupted [2];
    logic        pilot_armed [2];
    logic        pilot_idle [2];

    pilot_search pilot_gated (
        .clk               (unit_clk),
        .rst_n             (pilot_rst_n),
        .scan_mode         (1'b0),
        .arm               (pilot_arm),
        .stop_seen         (pilot_stop),
        .fft_valid         (fft_valid),
        .fft_first         (fft_first),
        .missed_bins       (13'd0),
        .missed_first      (1'b0),
        .fft_i             (fft_i),
        .fft_q             (fft_q),
        .result_valid      (pilot_valid[0]),
        .result_offset     (pilot_offset[0]),
        .result_interrupted(pilot_interrupted[0]),
        .armed             (pilot_armed[0]),
        .idle              (pilot_idle[0])
    );

    pilot_search_reference pilot_reference (
        .clk               (unit_clk),
        .rst_n             (pilot_rst_n),
        .scan_mode         (1'b0),
        .arm               (pilot_arm),
        .stop_seen         (pilot_stop),
        .fft_valid         (fft_valid),
        .fft_first         (fft_first),
        .fft_i             (fft_i),
        .fft_q             (fft_q),
        .result_valid      (pilot_valid[1]),
        .result_offset     (pilot_offset[1]),
        .result_interrupted(pilot_interrupted[1]),
        .armed             (pilot_armed[1]),
        .idle              (pilot_idle[1])
    );

    // Send one symbol of bins, cut short after count bins
    task automatic pilot_symbol(int count, int gap_percent);
        for (int bin = 0; bin < count; bin++) begin
            while (chance(gap_percent)) begin
                fft_valid = 1'b0;
                fft_first = chance(50);
                pilot_stop = chance(1) && chance(5);
                @(posedge unit_clk);
                #1;
            end

            // Raise stops only between bins, where both copies keep every bin
            // The unit drops and counts a bin that meets a stop, which release 1.2's did not.
            fft_valid = 1'b1;
            fft_first = bin == 0;
            fft_i = 12'($random(seed));
            fft_q = 12'($random(seed));
            pilot_stop = 1'b0;
            @(posedge unit_clk);
            #1;
        end
        fft_valid = 1'b0;
        fft_first = 1'b0;
        pilot_stop = 1'b0;
    endtask

    task automatic pilot_pulse_arm();
        pilot_arm = 1'b1;
        @(posedge unit_clk);
        #1;
        pilot_arm = 1'b0;
    endtask

    task automatic pilot_wait(int count);
        repeat (count) @(posedge unit_clk);
        #1;
    endtask

    initial begin
        pilot_wait(4);
        pilot_rst_n = 1'b1;
        pilot_wait(4);

        // Send a whole symbol, then one cut short by the next fft_first
        // The cut comes just after the first pilot, so that its add meets the next symbol's clearing shift.
        pilot_pulse_arm();
        pilot_symbol(4096, 0);
        pilot_wait(200);
        pilot_pulse_arm();
        pilot_symbol(543, 0);
        pilot_symbol(4096, 20);
        pilot_wait(200);

        // Reset in a symbol with the clock stopped, then arm in the next one
        pilot_pulse_arm();
        fork
            pilot_symbol(4096, 0);
            begin
                pilot_wait(2500);
                stop_clock();
                pilot_rst_n = 1'b0;
                #(3 * PERIOD_NS);
                pilot_rst_n = 1'b1;
                start_clock();
            end
        join
        fork
            pilot_symbol(4096, 10);
            begin
                pilot_wait(700);
                pilot_pulse_arm();
            end
        join
        pilot_wait(200);
        $display("clock_gates_tb: pilot search done at cycle %0d, offset %0d", cycles, pilot_offset[0]);
        units_done++;
    end

    // Pair the correlators
    logic        correlator_rst_n = 1'b1;
    logic        search_start = 1'b0;
    logic [9:0]  search_blocks = 10'd1;
    logic        smp_valid = 1'b0;
    logic [9:0]  smp_i = '0;
    logic [9:0]  smp_q = '0;
    logic        final_sample [2];
    logic        window_valid [2];
    logic [20:0] window_re [2];
    logic [20:0] window_im [2];
    logic [9:0]  window_position [2];
    logic        window_last [2];

    correlator correlator_gated (
        .clk            (unit_clk),
        .rst_n          (correlator_rst_n),
        .scan_mode      (1'b0),
        .search_start   (search_start),
        .search_blocks  (search_blocks),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .final_sample   (final_sample[0]),
        .window_valid   (window_valid[0]),
        .window_re      (window_re[0]),
        .window_im      (window_im[0]),
        .window_position(window_position[0]),
        .window_last    (window_last[0])
    );

    correlator_reference correlator_reference (
        .clk            (unit_clk),
        .rst_n          (correlator_rst_n),
        .scan_mode      (1'b0),
        .search_start   (search_start),
        .search_blocks  (search_blocks),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .final_sample   (final_sample[1]),
        .window_valid   (window_valid[1]),
        .window_re      (window_re[1]),
        .window_im      (window_im[1]),
        .window_position(window_position[1]),
        .window_last    (window_last[1])
    );

    // Send samples eight or nine cycles apart
    task automatic correlator_samples(int count);
        for (int sample = 0; sample < count; sample++) begin
            smp_valid = 1'b1;
            smp_i = 10'($random(seed));
            smp_q = 10'($random(seed));
            @(posedge unit_clk);
            #1;
            smp_valid = 1'b0;
            repeat (7 + random_below(2)) @(posedge unit_clk);
            #1;
        end
    endtask

    task automatic correlator_start(int blocks);
        search_blocks = 10'(blocks);
        search_start = 1'b1;
        @(posedge unit_clk);
        #1;
        search_start = 1'b0;
    endtask

    initial begin
        repeat (4) @(posedge unit_clk);
        #1;
        correlator_rst_n = 1'b1;

        // Run a search cut by a reset with the clock stopped, one started again, then a whole one of two positions
        correlator_start(1);
        correlator_samples(300);
        stop_clock();
        correlator_rst_n = 1'b0;
        #20;
        correlator_rst_n = 1'b1;
        start_clock();
        @(posedge unit_clk);
        #1;
        correlator_start(2);
        correlator_samples(200);
        correlator_start(2);
        correlator_samples(2 * 2048 + 64 + 8);
        $display("clock_gates_tb: correlator done at cycle %0d, last window sum %0d", cycles, $signed(window_re[0]));
        units_done++;
    end

    // Pair the peak units
    logic        peak_rst_n = 1'b1;
    logic        peak_start = 1'b0;
    logic        peak_stop = 1'b0;
    logic        peak_final = 1'b0;
    logic        peak_window = 1'b0;
    logic [20:0] peak_re = '0;
    logic [20:0] peak_im = '0;
    logic [9:0]  peak_position = '0;
    logic        peak_last = 1'b0;
    logic        peak_busy [2];
    logic        est_sync_valid [2];
    logic [19:0] est_timing [2];
    logic [15:0] est_frac [2];
    logic        est_sync_edge [2];
    logic        est_sync_interrupted [2];

    peak_unit peak_gated (
        .clk                 (unit_clk),
        .rst_n               (peak_rst_n),
        .port_rst_n          (peak_rst_n),
        .scan_mode           (1'b0),
        .search_start        (peak_start),
        .stop_request        (peak_stop),
        .final_sample        (peak_final),
        .window_valid        (peak_window),
        .window_re           (peak_re),
        .window_im           (peak_im),
        .window_position     (peak_position),
        .window_last         (peak_last),
        .busy                (peak_busy[0]),
        .est_sync_valid      (est_sync_valid[0]),
        .est_timing          (est_timing[0]),
        .est_frac            (est_frac[0]),
        .est_sync_edge       (est_sync_edge[0]),
        .est_sync_interrupted(est_sync_interrupted[0])
    );

    peak_unit_reference peak_reference (
        .clk                 (unit_clk),
        .rst_n               (peak_rst_n),
        .port_rst_n          (peak_rst_n),
        .search_start        (peak_start),
        .stop_request        (peak_stop),
        .final_sample        (peak_final),
        .window_valid        (peak_window),
        .window_re           (peak_re),
        .window_im           (peak_im),
        .window_position     (peak_position),
        .window_last         (peak_last),
        .busy                (peak_busy[1]),
        .est_sync_valid      (est_sync_valid[1]),
        .est_timing          (est_timing[1]),
        .est_frac            (est_frac[1]),
        .est_sync_edge       (est_sync_edge[1]),
        .est_sync_interrupted(est_sync_interrupted[1])
    );

    // Send one search of window sums, 26 to 85 cycles apart, the last after final_sample
    task automatic peak_search(int windows);
        peak_start = 1'b1;
        @(posedge unit_clk);
        #1;
        peak_start = 1'b0;
        for (int position = 0; position < windows; position++) begin
            repeat (26 + random_below(60)) @(posedge unit_clk);
            #1;
            if (position == windows - 1) begin
                peak_final = 1'b1;
                @(posedge unit_clk);
                #1;
                peak_final = 1'b0;
                repeat (3) @(posedge unit_clk);
                #1;
            end
            peak_window = 1'b1;
            peak_re = 21'($signed(18'($random(seed))));
            peak_im = 21'($signed(18'($random(seed))));
            peak_position = 10'(position);
            peak_last = position == windows - 1;
            peak_stop = chance(2);
            @(posedge unit_clk);
            #1;
            peak_window = 1'b0;
            peak_last = 1'b0;
            peak_stop = 1'b0;
        end
        repeat (60) @(posedge unit_clk);
        #1;
    endtask

    initial begin
        repeat (4) @(posedge unit_clk);
        #1;
        peak_rst_n = 1'b1;

        // Run searches of 1 to 12 positions, two cut by a reset, one of them with the clock stopped, and one by a new start
        for (int search = 0; search < 60; search++) begin
            if (search == 20 || search == 30) begin
                fork
                    peak_search(8);
                    begin
                        repeat (150) @(posedge unit_clk);
                        #1;
                        if (search == 30) begin
                            stop_clock();
                        end
                        peak_rst_n = 1'b0;
                        #20;
                        peak_rst_n = 1'b1;
                        if (search == 30) begin
                            start_clock();
                        end
                    end
                join
            end else if (search == 40) begin
                fork
                    peak_search(8);
                    begin
                        repeat (130) @(posedge unit_clk);
                        #1;
                        peak_start = 1'b1;
                        @(posedge unit_clk);
                        #1;
                        peak_start = 1'b0;
                    end
                join
            end else begin
                peak_search(1 + random_below(12));
            end
        end
        $display("clock_gates_tb: peak unit done at cycle %0d, timing 0x%05x", cycles, est_timing[0]);
        units_done++;
    end

    // Pair the byte outputs
    logic        bytes_rst_n = 1'b1;
    logic        bytes_stop = 1'b0;
    logic        unload_valid = 1'b0;
    logic [7:0]  unload_bits = '0;
    logic [9:0]  unload_line = '0;
    logic        byte_ready = 1'b0;
    logic        unload_ready [2];
    logic        holding [2];
    logic        codeword_sent [2];
    logic        slot_sent [2];
    logic        byte_valid [2];
    logic [7:0]  byte_data [2];
    logic        byte_last [2];

    byte_output bytes_gated (
        .clk          (unit_clk),
        .rst_n        (bytes_rst_n),
        .port_rst_n   (bytes_rst_n),
        .scan_mode    (1'b0),
        .stop_request (bytes_stop),
        .holding      (holding[0]),
        .codeword_sent(codeword_sent[0]),
        .slot_sent    (slot_sent[0]),
        .unload_valid (unload_valid),
        .unload_ready (unload_ready[0]),
        .unload_bits  (unload_bits),
        .unload_line  (unload_line),
        .byte_valid   (byte_valid[0]),
        .byte_ready   (byte_ready),
        .byte_data    (byte_data[0]),
        .byte_last    (byte_last[0])
    );

    byte_output_reference bytes_reference (
        .clk          (unit_clk),
        .rst_n        (bytes_rst_n),
        .port_rst_n   (bytes_rst_n),
        .stop_request (bytes_stop),
        .holding      (holding[1]),
        .codeword_sent(codeword_sent[1]),
        .slot_sent    (slot_sent[1]),
        .unload_valid (unload_valid),
        .unload_ready (unload_ready[1]),
        .unload_bits  (unload_bits),
        .unload_line  (unload_line),
        .byte_valid   (byte_valid[1]),
        .byte_ready   (byte_ready),
        .byte_data    (byte_data[1]),
        .byte_last    (byte_last[1])
    );

    // Offer lines in order with random gaps, take bytes with random ready
    int bytes_sent = 0;
    bit bytes_held;

    initial begin
        repeat (4) @(posedge unit_clk);
        #1;
        bytes_rst_n = 1'b1;
        while (units_done < 3) begin
            if (unload_valid && unload_ready[0]) begin
                unload_line = unload_line == 10'd575 ? 10'd0 : unload_line + 10'd1;
            end
            if (byte_valid[0] && byte_ready) begin
                bytes_sent++;
            end
            unload_valid = chance(60);
            unload_bits = 8'($random(seed));
            byte_ready = chance(70);
            if (chance(1) && chance(20)) begin
                bytes_stop = !bytes_stop;
            end
            if (chance(1) && chance(2)) begin
                bytes_held = chance(50);
                if (bytes_held) begin
                    stop_clock();
                end
                bytes_rst_n = 1'b0;
                unload_line = '0;
                #20;
                bytes_rst_n = 1'b1;
                if (bytes_held) begin
                    start_clock();
                end
            end
            @(posedge unit_clk);
            #1;
        end
        $display("clock_gates_tb: byte output done at cycle %0d, %0d bytes", cycles, bytes_sent);
        units_done++;
    end

    // Pair the edge buffers
    logic        buffer_rst_n = 1'b1;
    logic        allocate = 1'b0;
    logic [3:0]  allocate_slot = '0;
    logic [10:0] allocate_line = '0;
    logic [2:0]  allocate_rotation = '0;
    logic        store = 1'b0;
    logic [3:0]  store_slot = '0;
    logic [63:0] store_q = '0;
    logic [7:0]  store_sign_old = '0;
    logic [3:0]  read_slot = '0;
    logic        retire = 1'b0;
    logic [3:0]  retire_slot = '0;
    logic [10:0] check_line = '0;
    logic [10:0] read_line [2];
    logic [2:0]  read_rotation [2];
    logic [63:0] read_q [2];
    logic [7:0]  read_sign_old [2];
    logic        check_match [2];

    ldpc_edge_buffer buffer_gated (
        .clk              (unit_clk),
        .rst_n            (buffer_rst_n),
        .scan_mode        (1'b0),
        .allocate         (allocate),
        .allocate_slot    (allocate_slot),
        .allocate_line    (allocate_line),
        .allocate_rotation(allocate_rotation),
        .store            (store),
        .store_slot       (store_slot),
        .store_q          (store_q),
        .store_sign_old   (store_sign_old),
        .read_slot        (read_slot),
        .read_line        (read_line[0]),
        .read_rotation    (read_rotation[0]),
        .read_q           (read_q[0]),
        .read_sign_old    (read_sign_old[0]),
        .retire           (retire),
        .retire_slot      (retire_slot),
        .check_line       (check_line),
        .check_match      (check_match[0])
    );

    ldpc_edge_buffer_reference buffer_reference (
        .clk              (unit_clk),
        .rst_n            (buffer_rst_n),
        .allocate         (allocate),
        .allocate_slot    (allocate_slot),
        .allocate_line    (allocate_line),
        .allocate_rotation(allocate_rotation),
        .store            (store),
        .store_slot       (store_slot),
        .store_q          (store_q),
        .store_sign_old   (store_sign_old),
        .read_slot        (read_slot),
        .read_line        (read_line[1]),
        .read_rotation    (read_rotation[1]),
        .read_q           (read_q[1]),
        .read_sign_old    (read_sign_old[1]),
        .retire           (retire),
        .retire_slot      (retire_slot),
        .check_line       (check_line),
        .check_match      (check_match[1])
    );

    // Allocate slots in turn, store each 6 cycles later and retire it 4 after that
    logic [9:0]  pipeline_valid = '0;
    logic [3:0]  pipeline_slot [10];
    logic [3:0]  next_slot = '0;
    bit          buffer_held;

    initial begin
        repeat (4) @(posedge unit_clk);
        #1;
        buffer_rst_n = 1'b1;
        while (units_done < 3) begin
            allocate = chance(85);
            allocate_slot = next_slot;
            allocate_line = 11'($random(seed));
            allocate_rotation = 3'($random(seed));
            store = pipeline_valid[5];
            store_slot = pipeline_slot[5];
            store_q = {$random(seed), $random(seed)};
            store_sign_old = 8'($random(seed));
            retire = pipeline_valid[9];
            retire_slot = pipeline_slot[9];
            read_slot = 4'($random(seed));
            check_line = chance(50) ? allocate_line : buffer_gated.lines[4'($random(seed))];
            if (chance(1) && chance(2)) begin
                buffer_held = chance(50);
                if (buffer_held) begin
                    stop_clock();
                end
                buffer_rst_n = 1'b0;
                pipeline_valid = '0;
                next_slot = '0;
                allocate = 1'b0;
                store = 1'b0;
                retire = 1'b0;
                #20;
                buffer_rst_n = 1'b1;
                if (buffer_held) begin
                    start_clock();
                end
            end
            @(posedge unit_clk);
            #1;
            pipeline_valid = {pipeline_valid[8:0], allocate};
            for (int stage = 9; stage > 0; stage--) begin
                pipeline_slot[stage] = pipeline_slot[stage-1];
            end
            pipeline_slot[0] = allocate_slot;
            if (allocate) begin
                next_slot = next_slot + 4'd1;
            end
        end
        allocate = 1'b0;
        store = 1'b0;
        retire = 1'b0;
        $display("clock_gates_tb: edge buffer done at cycle %0d", cycles);
        units_done++;
    end

    // Assert every reset before the first edge
    // A register whose enable is still unknown at an edge loads in the gated copy
    // and holds in the reference copy, which would differ before any reset acted.
    initial begin
        #1;
        pilot_rst_n = 1'b0;
        correlator_rst_n = 1'b0;
        peak_rst_n = 1'b0;
        bytes_rst_n = 1'b0;
        buffer_rst_n = 1'b0;
    end

    // Collect the bank gates' enables and count the edges that each passes
    assign bank_enables = {bytes_gated.u_column_gate.enable,
                           peak_gated.u_cordic.u_vector_gate.enable, peak_gated.u_cordic.u_shift_gate.enable,
                           peak_gated.u_peak_gate.enable, peak_gated.u_previous_gate.enable,
                           peak_gated.u_magnitude_gate.enable, peak_gated.u_absolute_gate.enable,
                           correlator_gated.u_history_gate.enable,
                           pilot_gated.u_high_gate.enable, pilot_gated.u_carry_gate.enable,
                           pilot_gated.u_low_gate.enable, pilot_gated.u_window_gate.enable};

    string gate_names [GATES];
    int    gate_edges [GATES];
    int    store_edges [SLOTS];

    initial begin
        gate_names = '{"pilot window", "pilot score_low", "pilot score_carry", "pilot score_high",
                       "correlator history", "peak absolute", "peak magnitude", "peak previous",
                       "peak neighbours", "cordic shifted", "cordic vector", "byte column_bits"};
        for (int gate = 0; gate < GATES; gate++) begin
            gate_edges[gate] = 0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            store_edges[slot] = 0;
        end
    end

    always @(posedge pilot_gated.window_clk) gate_edges[0]++;
    always @(posedge pilot_gated.low_clk) gate_edges[1]++;
    always @(posedge pilot_gated.carry_clk) gate_edges[2]++;
    always @(posedge pilot_gated.high_clk) gate_edges[3]++;
    always @(posedge correlator_gated.history_clk) gate_edges[4]++;
    always @(posedge peak_gated.absolute_clk) gate_edges[5]++;
    always @(posedge peak_gated.magnitude_clk) gate_edges[6]++;
    always @(posedge peak_gated.previous_clk) gate_edges[7]++;
    always @(posedge peak_gated.peak_clk) gate_edges[8]++;
    always @(posedge peak_gated.u_cordic.shift_clk) gate_edges[9]++;
    always @(posedge peak_gated.u_cordic.vector_clk) gate_edges[10]++;
    always @(posedge bytes_gated.column_clk) gate_edges[11]++;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count_slot
        always @(posedge buffer_gated.g_slot[slot].store_clk) store_edges[slot]++;
    end

    // Compare one value of the gated copy with the reference copy
    task automatic compare(string name, int index, logic [127:0] gated, logic [127:0] reference);
        if (gated !== reference) begin
            fail($sformatf("%s[%0d]: gated copy 0x%0h, reference copy 0x%0h", name, index, gated, reference));
        end
    endtask

    // Compare every register and every output in the middle of each cycle
    always @(negedge clk) begin
        if (comparing) begin
            for (int k = 0; k < OFFSETS; k++) begin
                compare("pilot window", k, pilot_gated.window[k], pilot_reference.window[k]);
                compare("pilot score_low", k, pilot_gated.score_low[k], pilot_reference.score_low[k]);
                compare("pilot score_carry", k, pilot_gated.score_carry[k], pilot_reference.score_carry[k]);
                compare("pilot score_high", k, pilot_gated.score_high[k], pilot_reference.score_high[k]);
            end
            compare("pilot bins", 0, {pilot_gated.bin_valid, pilot_gated.bin_first, pilot_gated.bin_i, pilot_gated.bin_q,
                                      pilot_gated.bin_count, pilot_gated.pilot_index, pilot_gated.u_power.power},
                    {pilot_reference.bin_valid, pilot_reference.bin_first, pilot_reference.bin_i, pilot_reference.bin_q,
                     pilot_reference.bin_count, pilot_reference.pilot_index, pilot_reference.u_power.power});
            compare("pilot events", 0, {pilot_gated.product_valid, pilot_gated.product_start, pilot_gated.product_pilot,
                                        pilot_gated.product_last, pilot_gated.square_valid, pilot_gated.square_pilot,
                                        pilot_gated.square_last, pilot_gated.add_pilot, pilot_gated.add_last,
                                        pilot_gated.scan_start, pilot_gated.carry_pending},
                    {pilot_reference.product_valid, pilot_reference.product_start, pilot_reference.product_pilot,
                     pilot_reference.product_last, pilot_reference.square_valid, pilot_reference.square_pilot,
                     pilot_reference.square_last, pilot_reference.add_pilot, pilot_reference.add_last,
                     pilot_reference.scan_start, pilot_reference.carry_pending});
            compare("pilot scan", 0, {pilot_gated.shifting, pilot_gated.scanning, pilot_gated.shift_count,
                                      pilot_gated.best_key, pilot_gated.best_count, pilot_gated.state, pilot_gated.interrupted},
                    {pilot_reference.shifting, pilot_reference.scanning, pilot_reference.shift_count,
                     pilot_reference.best_key, pilot_reference.best_count, pilot_reference.state, pilot_reference.interrupted});
            compare("pilot outputs", 0, {pilot_valid[0], pilot_offset[0], pilot_interrupted[0], pilot_armed[0], pilot_idle[0]},
                    {pilot_valid[1], pilot_offset[1], pilot_interrupted[1], pilot_armed[1], pilot_idle[1]});

            for (int k = 0; k < HISTORY; k++) begin
                compare("correlator history_re", k, {correlator_gated.history_re[k]}, {correlator_reference.history_re[k]});
                compare("correlator history_im", k, {correlator_gated.history_im[k]}, {correlator_reference.history_im[k]});
            end
            compare("correlator samples", 0, {correlator_gated.final_block, correlator_gated.accepting,
                                              correlator_gated.sample_valid, correlator_gated.sample_i,
                                              correlator_gated.sample_q, correlator_gated.write_position,
                                              correlator_gated.filled, correlator_gated.block_index},
                    {correlator_reference.final_block, correlator_reference.accepting,
                     correlator_reference.sample_valid, correlator_reference.sample_i,
                     correlator_reference.sample_q, correlator_reference.write_position,
                     correlator_reference.filled, correlator_reference.block_index});
            compare("correlator RAM ports", 0, {correlator_gated.write_enable, correlator_gated.read_enable,
                                                correlator_gated.read_wait, correlator_gated.read_ready,
                                                correlator_gated.write_addr, correlator_gated.write_mask,
                                                correlator_gated.write_data, correlator_gated.read_addr},
                    {correlator_reference.write_enable, correlator_reference.read_enable,
                     correlator_reference.read_wait, correlator_reference.read_ready,
                     correlator_reference.write_addr, correlator_reference.write_mask,
                     correlator_reference.write_data, correlator_reference.read_addr});
            compare("correlator read words", 0, {correlator_gated.read_capture, correlator_gated.old_word},
                    {correlator_reference.read_capture, correlator_reference.old_word});
            compare("correlator codes", 0, {correlator_gated.code_valid, correlator_gated.code_first,
                                            correlator_gated.code_last, correlator_gated.code_window,
                                            correlator_gated.code_final, correlator_gated.code_subtract,
                                            correlator_gated.level_a, correlator_gated.level_b,
                                            correlator_gated.level_c, correlator_gated.level_d},
                    {correlator_reference.code_valid, correlator_reference.code_first,
                     correlator_reference.code_last, correlator_reference.code_window,
                     correlator_reference.code_final, correlator_reference.code_subtract,
                     correlator_reference.level_a, correlator_reference.level_b,
                     correlator_reference.level_c, correlator_reference.level_d});
            compare("correlator products", 0, {correlator_gated.product_valid, correlator_gated.product_first,
                                               correlator_gated.product_last, correlator_gated.product_window,
                                               correlator_gated.product_final, correlator_gated.product_subtract,
                                               correlator_gated.product_re, correlator_gated.product_im},
                    {correlator_reference.product_valid, correlator_reference.product_first,
                     correlator_reference.product_last, correlator_reference.product_window,
                     correlator_reference.product_final, correlator_reference.product_subtract,
                     correlator_reference.product_re, correlator_reference.product_im});
            compare("correlator blocks", 0, {correlator_gated.block_done, correlator_gated.block_window,
                                             correlator_gated.block_final, correlator_gated.block_subtract,
                                             correlator_gated.block_re, correlator_gated.block_im},
                    {correlator_reference.block_done, correlator_reference.block_window,
                     correlator_reference.block_final, correlator_reference.block_subtract,
                     correlator_reference.block_re, correlator_reference.block_im});
            compare("correlator outputs", 0, {final_sample[0], window_valid[0], window_position[0], window_last[0],
                                              window_re[0], window_im[0]},
                    {final_sample[1], window_valid[1], window_position[1], window_last[1], window_re[1], window_im[1]});

            compare("peak absolute", 0, {peak_gated.absolute_valid, peak_gated.absolute_re, peak_gated.absolute_im,
                                         peak_gated.absolute_first, peak_gated.absolute_last, peak_gated.absolute_position},
                    {peak_reference.absolute_valid, peak_reference.absolute_re, peak_reference.absolute_im,
                     peak_reference.absolute_first, peak_reference.absolute_last, peak_reference.absolute_position});
            compare("peak magnitude", 0, {peak_gated.magnitude_valid, peak_gated.magnitude, peak_gated.magnitude_first,
                                          peak_gated.magnitude_last, peak_gated.magnitude_position},
                    {peak_reference.magnitude_valid, peak_reference.magnitude, peak_reference.magnitude_first,
                     peak_reference.magnitude_last, peak_reference.magnitude_position});
            compare("peak previous", 0, {peak_gated.previous, peak_gated.peak_magnitude},
                    {peak_reference.previous, peak_reference.peak_magnitude});
            compare("peak neighbours", 0, {peak_gated.peak_left, peak_gated.peak_gap}, {peak_reference.peak_left, peak_reference.peak_gap});
            compare("peak state", 0, {peak_gated.waiting_right, peak_gated.peak_angle_due, peak_gated.peak_edge,
                                      peak_gated.peak_position, peak_gated.negative, peak_gated.result_pending,
                                      peak_gated.peak_angle, peak_gated.stop_seen, peak_gated.computing,
                                      peak_gated.divider_busy, peak_gated.quotient},
                    {peak_reference.waiting_right, peak_reference.peak_angle_due, peak_reference.peak_edge,
                     peak_reference.peak_position, peak_reference.negative, peak_reference.result_pending,
                     peak_reference.peak_angle, peak_reference.stop_seen, peak_reference.computing,
                     peak_reference.divider_busy, peak_reference.quotient});
            compare("cordic control", 0, {peak_gated.u_cordic.busy, peak_gated.u_cordic.adding, peak_gated.u_cordic.done,
                                          peak_gated.u_cordic.step},
                    {peak_reference.u_cordic.busy, peak_reference.u_cordic.adding, peak_reference.u_cordic.done,
                     peak_reference.u_cordic.step});
            compare("cordic x and y", 0, {peak_gated.u_cordic.x, peak_gated.u_cordic.y}, {peak_reference.u_cordic.x, peak_reference.u_cordic.y});
            compare("cordic shifted", 0, {peak_gated.u_cordic.x_shifted, peak_gated.u_cordic.y_shifted},
                    {peak_reference.u_cordic.x_shifted, peak_reference.u_cordic.y_shifted});
            compare("cordic angle", 0, {peak_gated.u_cordic.angle, peak_gated.u_cordic.arctangent_step},
                    {peak_reference.u_cordic.angle, peak_reference.u_cordic.arctangent_step});
            compare("peak outputs", 0, {peak_busy[0], est_sync_valid[0], est_timing[0], est_frac[0], est_sync_edge[0],
                                        est_sync_interrupted[0]},
                    {peak_busy[1], est_sync_valid[1], est_timing[1], est_frac[1], est_sync_edge[1], est_sync_interrupted[1]});

            for (int k = 0; k < 64; k++) begin
                compare("byte column_bits line", k, bytes_gated.column_bits[8 * k +: 8], bytes_reference.column_bits[8 * k +: 8]);
            end
            compare("byte buffers", 0, {bytes_gated.buffer_full, bytes_gated.buffer_last, bytes_gated.fill_select,
                                        bytes_gated.drain_select, bytes_gated.byte_index, bytes_gated.codeword_count},
                    {bytes_reference.buffer_full, bytes_reference.buffer_last, bytes_reference.fill_select,
                     bytes_reference.drain_select, bytes_reference.byte_index, bytes_reference.codeword_count});
            compare("byte outputs", 0, {unload_ready[0], holding[0], codeword_sent[0], slot_sent[0], byte_valid[0],
                                        byte_data[0], byte_last[0]},
                    {unload_ready[1], holding[1], codeword_sent[1], slot_sent[1], byte_valid[1], byte_data[1], byte_last[1]});

            for (int k = 0; k < SLOTS; k++) begin
                compare("edge buffer values", k, buffer_gated.values[k], buffer_reference.values[k]);
                compare("edge buffer signs", k, buffer_gated.signs[k], buffer_reference.signs[k]);
                compare("edge buffer lines", k, {buffer_gated.lines[k], buffer_gated.rotations[k]},
                        {buffer_reference.lines[k], buffer_reference.rotations[k]});
            end
            compare("edge buffer pending", 0, buffer_gated.pending, buffer_reference.pending);
            compare("edge buffer outputs", 0, {read_line[0], read_rotation[0], read_sign_old[0], check_match[0]},
                    {read_line[1], read_rotation[1], read_sign_old[1], check_match[1]});
            compare("edge buffer read_q", 0, read_q[0], read_q[1]);
        end
    end

    // Report each gate's edges, and fail a gate that never opened
    task automatic report_gate(string name, int edges, int restarts = -1);
        if (restarts < 0) begin
            $display("clock_gates_tb: %-28s %6d of %0d edges", name, edges, cycles);
        end else begin
            $display("clock_gates_tb: %-28s %6d of %0d edges, open at %0d restarts", name, edges, cycles, restarts);
        end
        if (edges == 0) begin
            fail($sformatf("gate %s never opened, so the run does not test it", name));
        end
    endtask

    initial begin
        repeat (8) @(posedge unit_clk);
        comparing = 1'b1;
        $display("clock_gates_tb: seed %0d, comparing each gated unit with its release 1.2 copy", first_seed);
        wait (units_done == 5);
        repeat (4) @(posedge unit_clk);
        for (int gate = 0; gate < GATES; gate++) begin
            report_gate(gate_names[gate], gate_edges[gate], restarts_open[gate]);
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            report_gate($sformatf("edge buffer slot %0d", slot), store_edges[slot]);
        end
        $display("clock_gates_tb: %0d cycles, %0d stops, %0d resets with the clock stopped, %0d mismatches",
                 cycles, stops, stopped_resets, errors);
        if (errors == 0) begin
            $display("GATES PASS");
        end else begin
            $display("GATES FAIL %0d mismatches", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(PERIOD_NS * 200000);
        fail("watchdog: the units did not finish within 200,000 cycles");
        $display("GATES FAIL watchdog");
        $finish;
    end

endmodule
