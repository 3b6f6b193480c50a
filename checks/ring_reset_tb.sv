// Ring reset of the fast crossing half, on a timed netlist

`timescale 1ps / 1ps

module ring_reset_tb;

    // Set the timing in ps
    integer period        = 12500;
    integer setup_window  = 80;
    integer hold_window   = 40;
    integer delay_minimum = 100;
    integer delay_maximum = 600;
    integer bank_delay    = 300;
    integer sweep_span    = 2000;
    integer sweep_step    = 20;
    integer reset_cycles  = 8;
    integer after_release = 8;

    // Share the trial with the flop models
    event   trial;
    integer trial_seed;
    integer trial_offset;
    integer trial_case;
    integer random_settles;

    // Name the two requests
    localparam logic [23:0] FIRST_WORD  = {1'b1, 7'h01, 16'h0001};
    localparam logic [23:0] SECOND_WORD = {1'b1, 7'h7e, 16'hfffe};

    logic        clock;
    logic        domain_reset_n;
    logic        ring_reset_n;
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [15:0] request_data;
    logic        acknowledge_toggle;
    logic [15:0] response_data;
    logic        response_error;
    logic        response_reset;
    logic        reg_req;
    logic        reg_write;
    logic [6:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        reg_error;

    ring_bridge_fast unit (
        .clk               (clock),
        .rst_n             (domain_reset_n),
        .rst_ring_n        (ring_reset_n),
        .scan_mode         (1'b0),
        .request_toggle    (request_toggle),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data     (response_data),
        .response_error    (response_error),
        .response_reset    (response_reset),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error)
    );

    // Run the clock, rising at 6.25 ns
    integer edge_count = 0;

    initial begin
        clock = 1'b0;
        forever begin
            #(period / 2);
            clock = !clock;
        end
    end

    always @(posedge clock) begin
        edge_count = edge_count + 1;
    end

    // Answer every strobe at the next edge
    always @(posedge clock) begin : bank
        logic strobe;
        strobe = reg_req;
        #(bank_delay);
        reg_ack   = (strobe === 1'b1);
        reg_rdata = 16'ha5c3;
        reg_error = 1'b0;
    end

    // Record the strobes that the registers take
    // A strobe that moves inside an edge's window, or a word that moves inside a strobe's window, is a
    // fault of its own, because the register flops would then settle to random values.
    time         request_change = 0;
    time         word_change    = 0;
    logic        watching       = 1'b0;
    integer      strobes;
    integer      first_strobe_edge;
    logic [23:0] strobe_words [0:3];
    string       window_fault;

    always @(reg_req) begin
        request_change = $time;
    end

    always @(reg_write or reg_addr or reg_wdata) begin
        word_change = $time;
    end

    always @(posedge clock) begin : observe
        time         edge_time;
        logic        request;
        logic [23:0] word;
        edge_time = $time;
        request   = reg_req;
        word      = {reg_write, reg_addr, reg_wdata};
        #(hold_window);
        if (watching) begin
            if (request_change + setup_window >= edge_time && request_change > 0) begin
                if (window_fault == "") begin
                    window_fault = $sformatf("reg_req moves %0d ps from an edge", request_change - edge_time);
                end
            end else if (request === 1'b1) begin
                if (word_change + setup_window >= edge_time && window_fault == "") begin
                    window_fault = $sformatf("the word moves %0d ps from a strobe's edge", word_change - edge_time);
                end
                if (strobes == 0) begin
                    first_strobe_edge = edge_count;
                end
                if (strobes < 4) begin
                    strobe_words[strobes] = word;
                end
                strobes = strobes + 1;
            end else if (request !== 1'b0 && window_fault == "") begin
                window_fault = "reg_req is unknown at an edge";
            end
        end
    end

    function automatic string describe(input logic [23:0] word);
        return $sformatf("%s, address 0x%02h, data 0x%04h", word[23] ? "write" : "read", word[22:16], word[15:0]);
    endfunction

    task automatic start_record();
        strobes      = 0;
        window_fault = "";
        watching     = 1'b1;
    endtask

    // Count the results
    integer run_case;
    integer seeds;
    integer first_seed;
    integer trials        = 0;
    integer faults        = 0;
    integer setups        = 0;
    integer whole_strobes = 0;
    integer quiet_trials  = 0;
    integer printed       = 0;
    string  first_fault   = "";
    integer port_state;
    integer port_delay;

    task automatic report_fault(input integer seed, input integer offset, input string text);
        string line;
        line   = $sformatf("seed %0d offset %0d ps: %s", seed, offset, text);
        faults = faults + 1;
        if (first_fault == "") begin
            first_fault = line;
        end
        if (printed < 5) begin
            $display("ring_reset: case %0d fault, %s", run_case, line);
            printed = printed + 1;
        end
    endtask

    // Pulse the ring reset, and clear the toggle as the ring port does
    // The port's toggle flop clears after its own delay, drawn per seed.
    task automatic ring_reset_at(input integer delay);
        #(delay);
        ring_reset_n = 1'b0;
        fork
            begin
                #(port_delay);
                request_toggle = 1'b0;
            end
        join_none
        #(reset_cycles * period);
        ring_reset_n = 1'b1;
    endtask

    // Run one write and one ring reset
    task automatic run_trial(input integer seed, input integer offset);
        integer take_distance;
        integer toggle_edge;
        integer waited;
        string  fault;

        // Seed the flops, away from every edge
        @(posedge clock);
        #(period / 2);
        trial_seed   = seed;
        trial_offset = offset;
        trial_case   = run_case;
        -> trial;
        trials = trials + 1;

        // Send the first write and time its take edge
        start_record();
        toggle_edge     = edge_count;
        request_write   = FIRST_WORD[23];
        request_address = FIRST_WORD[22:16];
        request_data    = FIRST_WORD[15:0];
        request_toggle  = 1'b1;
        waited = 0;
        while (acknowledge_toggle !== 1'b1 && waited < 12) begin
            @(posedge clock);
            waited = waited + 1;
        end
        repeat (4) @(posedge clock);
        #(period / 2);
        watching = 1'b0;
        if (acknowledge_toggle !== 1'b1 || response_reset !== 1'b0 || strobes != 1 || window_fault != ""
                || strobe_words[0] !== FIRST_WORD) begin
            report_fault(seed, offset, $sformatf("the first write was not done once (%0d strobes, acknowledge %b)",
                strobes, acknowledge_toggle));
            return;
        end
        setups        = setups + 1;
        take_distance = first_strobe_edge - 1 - toggle_edge;

        // Reset with no access in flight
        if (run_case == 1) begin
            start_record();
            ring_reset_at(period * 2 - period / 2 + offset);
            repeat (after_release) @(posedge clock);
            #(period / 2);
            watching = 1'b0;
            fault = window_fault;
            if (fault == "" && strobes != 0) begin
                fault = $sformatf("strobe of %s after the reset, %0d in all", describe(strobe_words[0]), strobes);
            end
        end

        // Reset at a new request's take edge
        if (run_case == 2) begin
            start_record();
            request_write   = SECOND_WORD[23];
            request_address = SECOND_WORD[22:16];
            request_data    = SECOND_WORD[15:0];
            request_toggle  = 1'b0;
            ring_reset_at(take_distance * period - period / 2 + offset);
            repeat (after_release) @(posedge clock);
            #(period / 2);
            watching = 1'b0;
            fault = window_fault;
            if (fault == "" && strobes > 1) begin
                fault = $sformatf("%0d strobes, the second %s", strobes, describe(strobe_words[1]));
            end else if (fault == "" && strobes == 1 && strobe_words[0] !== SECOND_WORD) begin
                fault = $sformatf("a strobe of %s, which neither request named", describe(strobe_words[0]));
            end
            if (fault == "" && strobes == 1) begin
                whole_strobes = whole_strobes + 1;
            end
        end

        if (fault != "") begin
            report_fault(seed, offset, fault);
        end else if (strobes == 0) begin
            quiet_trials = quiet_trials + 1;
        end
    endtask

    initial begin : main
        integer seed;
        integer offset;
        integer seed_faults;
        integer seed_settles;
        integer seed_whole;
        integer steps;

        if (!$value$plusargs("case=%d", run_case)) run_case = 1;
        if (!$value$plusargs("seeds=%d", seeds)) seeds = 30;
        if (!$value$plusargs("first_seed=%d", first_seed)) first_seed = 1;
        if (!$value$plusargs("step=%d", sweep_step)) sweep_step = 20;
        steps = sweep_span / sweep_step + 1;
        $display("ring_reset: case %0d, %0d seeds from %0d, reset from %0d to %0d ps about the edge in %0d ps steps",
            run_case, seeds, first_seed, -sweep_span / 2, sweep_span / 2, sweep_step);

        // Power up with both resets low
        random_settles  = 0;
        domain_reset_n  = 1'b0;
        ring_reset_n    = 1'b0;
        request_toggle  = 1'b0;
        request_write   = 1'b0;
        request_address = 7'h00;
        request_data    = 16'h0000;
        reg_ack         = 1'b0;
        reg_rdata       = 16'h0000;
        reg_error       = 1'b0;
        trial_seed      = first_seed;
        trial_offset    = 0;
        trial_case      = run_case;
        #1;
        -> trial;
        repeat (4) @(posedge clock);
        #(period / 2);
        domain_reset_n = 1'b1;
        ring_reset_n   = 1'b1;
        repeat (4) @(posedge clock);

        // Sweep the reset across the edge
        for (seed = first_seed; seed < first_seed + seeds; seed = seed + 1) begin
            seed_faults  = faults;
            seed_settles = random_settles;
            seed_whole   = whole_strobes;
            port_state   = seed;
            port_delay   = delay_minimum + {$random(port_state)} % (delay_maximum - delay_minimum + 1);
            for (offset = -sweep_span / 2; offset <= sweep_span / 2; offset = offset + sweep_step) begin
                run_trial(seed, offset);
            end
            $display("ring_reset: case %0d seed %0d: %0d offsets, %0d faults, %0d whole strobes, %0d flops settled at random",
                run_case, seed, steps, faults - seed_faults, whole_strobes - seed_whole, random_settles - seed_settles);
            $fflush();
        end

        // Give the verdict
        $display("ring_reset: case %0d done: %0d trials, %0d first writes done, %0d without a strobe, %0d whole strobes, %0d faults, %0d random settles",
            run_case, trials, setups, quiet_trials, whole_strobes, faults, random_settles);
        if (faults > 0) begin
            $display("RING RESET CASE %0d FAIL %s", run_case, first_fault);
        end else if (trials == 0 || trials != seeds * steps || setups != trials) begin
            $display("RING RESET CASE %0d FAIL the sweep ran %0d of %0d trials", run_case, setups, seeds * steps);
        end else if (random_settles == 0) begin
            $display("RING RESET CASE %0d FAIL no flop settled at random, so the sweep never reached a window", run_case);
        end else begin
            $display("RING RESET CASE %0d PASS", run_case);
        end
        $finish;
    end

endmodule
