// LDPC decoder

module ldpc_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic [3:0]  iterations,

    input  logic        load_valid,
    output logic        load_ready,
    input  logic [31:0] load_data,

    output logic        unload_valid,
    input  logic        unload_ready,
    output logic [7:0]  unload_bits,
    output logic [9:0]  unload_line,

    output logic        codeword_decoded,
    output logic        parity_fail,
    output logic        stall,
    output logic        busy
);

    localparam int UNITS = 8;
    localparam int STAGES = 6;
    localparam logic [10:0] LINES = 11'd1152;
    localparam logic [10:0] INFORMATION_LINES = 11'd576;
    localparam logic [9:0] LAST_INFORMATION_LINE = 10'd575;
    localparam logic [4:0] LAST_LAYER = 5'd17;
    localparam logic [4:0] LAST_POSITION = 5'd31;
    localparam logic [2:0] LAST_EDGE = 3'd5;
    localparam logic [3:0] DRAIN_CYCLES = 4'd14;
    localparam logic [3:0] QUEUE_DEPTH = 4'd8;

    // Lines (or records) that have a RAM word in common
    function automatic logic share_word(input logic [10:0] first, input logic [10:0] second);
        logic [2:0] difference;
        difference = {1'b0, first[1:0]} - {1'b0, second[1:0]};
        return (first[10:2] == second[10:2]) && (difference == 3'd0 || difference == 3'd1 || difference == 3'd7);
    endfunction

    // Codeword control
    logic        decoding;
    logic        start;
    logic        finish;
    logic [3:0]  iteration_last;
    logic [10:0] load_count;
    logic [12:0] load_position;
    logic        load_accept;
    logic        unload_pending;
    logic [9:0]  unload_next;
    logic [12:0] unload_position;
    logic        unload_issue;
    logic        drain_active;
    logic [3:0]  drain_count;
    logic        failed;

    // Edge generation
    logic        p0_valid;
    logic [3:0]  p0_iteration;
    logic [4:0]  p0_layer;
    logic [4:0]  p0_position;
    logic [2:0]  p0_edge;
    logic [8:0]  p0_quotient;
    logic [2:0]  p0_remainder;
    logic [5:0]  rom_column;
    logic [7:0]  rom_shift;
    logic [4:0]  rom_start;
    logic [4:0]  row;
    logic [7:0]  turn;

    logic        p1_valid;
    logic [5:0]  p1_column;
    logic [4:0]  p1_offset;
    logic [2:0]  p1_rotation;
    logic [2:0]  p1_edge;
    logic        p1_zero;
    logic        p1_final;
    logic [9:0]  p1_record;
    logic [8:0]  p1_quotient;
    logic [2:0]  p1_remainder;
    logic [10:0] p1_line;
    logic [12:0] p1_seven;

    logic        iss_valid;
    logic [10:0] iss_line;
    logic [10:0] iss_word;
    logic [1:0]  iss_offset;
    logic [2:0]  iss_rotation;
    logic [2:0]  iss_edge;
    logic        iss_zero;
    logic        iss_final;
    logic [9:0]  iss_record;
    logic [8:0]  iss_quotient;
    logic [2:0]  iss_remainder;

    // Hazards
    logic        read_after_write;
    logic        posterior_clash;
    logic        record_clash;
    logic        hazard;
    logic        issue;
    logic        advance;
    logic        last_issue;
    logic [3:0]  issue_slot;

    // Read pipeline
    logic        stage_valid [STAGES];
    logic [3:0]  stage_slot [STAGES];
    logic [2:0]  stage_rotation [STAGES];
    logic [2:0]  stage_edge [STAGES];
    logic        stage_zero [STAGES];
    logic        stage_final [STAGES];
    logic        group_done;
    logic [55:0] line;
    logic [55:0] rotated;
    logic [55:0] lanes;
    logic [135:0] record;

    // Units
    logic [63:0] unit_q;
    logic [7:0]  unit_sign_old;
    logic [135:0] unit_record;
    logic [55:0] unit_posterior;
    logic [7:0]  unit_odd;
    logic [7:0]  unit_changed;

    // Edge buffer
    logic [10:0] buffer_line;
    logic [2:0]  buffer_rotation;
    logic [63:0] buffer_q;
    logic [7:0]  buffer_sign_old;
    logic        fetch;
    logic [3:0]  fetch_slot;
    logic [10:0] fetched_line;
    logic [2:0]  fetched_rotation;
    logic [63:0] fetched_q;
    logic [7:0]  fetched_sign_old;

    // Write pipeline
    logic        write_active;
    logic [2:0]  write_edge;
    logic [3:0]  write_slot;
    logic        write_final;
    logic        result_loaded;
    logic        record_store;
    logic        lw_valid;
    logic        lw_last;
    logic        lw_final;
    logic [10:0] lw_line;
    logic [2:0]  lw_rotation;
    logic [3:0]  lw_slot;
    logic [12:0] lw_seven;
    logic [55:0] unrotated;
    logic        rw_valid;
    logic [10:0] rw_line;
    logic [10:0] rw_word;
    logic [1:0]  rw_offset;
    logic [3:0]  rw_slot;
    logic [55:0] rw_lanes;
    logic [4:0]  store_layer;
    logic [4:0]  store_position;
    logic [8:0]  store_quotient;
    logic [2:0]  store_remainder;

    // Load and unload
    logic        ld_valid;
    logic [10:0] ld_word;
    logic [1:0]  ld_offset;
    logic [55:0] ld_lanes;
    logic [55:0] load_lanes;
    logic [3:0]  unload_stage;
    logic [7:0]  queue [8];
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic [3:0]  queue_count;
    logic [3:0]  occupancy;
    logic        unload_pop;
    logic [7:0]  line_signs;

    // Start a codeword once it is loaded and the last one's unload has been read
    assign start = !decoding && load_count == LINES && !unload_pending;
    assign finish = drain_active && drain_count == DRAIN_CYCLES;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoding <= 1'b0;
            drain_active <= 1'b0;
            drain_count <= 4'd0;
            codeword_decoded <= 1'b0;
            parity_fail <= 1'b0;
            failed <= 1'b0;
            iteration_last <= 4'd0;
        end else begin
            codeword_decoded <= finish;
            parity_fail <= finish && failed;
            if (start) begin
                decoding <= 1'b1;
                failed <= 1'b0;
                iteration_last <= (iterations == 4'd0) ? 4'd0 : iterations - 4'd1;
            end else if (finish) begin
                decoding <= 1'b0;
            end
            if (lw_valid && lw_last && lw_final && (unit_odd != 8'd0 || unit_changed != 8'd0)) begin
                failed <= 1'b1;
            end
            if (last_issue) begin
                drain_active <= 1'b1;
                drain_count <= 4'd0;
            end else if (finish) begin
                drain_active <= 1'b0;
            end else if (drain_active) begin
                drain_count <= drain_count + 4'd1;
            end
        end
    end

    // Hold a line of an information column until its column has been read for the unload
    assign load_ready = !decoding && load_count != LINES
                        && (load_count >= INFORMATION_LINES || !unload_pending || load_count[9:5] < unload_next[9:5]);
    assign load_accept = load_valid && load_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count <= 11'd0;
            load_position <= 13'd0;
            ld_valid <= 1'b0;
        end else begin
            ld_valid <= load_accept;
            if (start) begin
                load_count <= 11'd0;
                load_position <= 13'd0;
            end else if (load_accept) begin
                load_count <= load_count + 11'd1;
                load_position <= load_position + 13'd7;
            end
        end
    end

    // Map soft bit s to the LLR 2s + 1
    always_comb begin
        for (int k = 0; k < UNITS; k++) begin
            load_lanes[7*k +: 7] = {{2{load_data[4*k+3]}}, load_data[4*k +: 4], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        if (load_accept) begin
            ld_word <= load_position[12:2];
            ld_offset <= load_position[1:0];
            ld_lanes <= load_lanes;
        end
    end

    // Issue unload reads while the queue has room
    assign unload_issue = unload_pending && occupancy != QUEUE_DEPTH;
    assign unload_pop = unload_valid && unload_ready;
    assign unload_valid = queue_count != 4'd0;
    assign unload_bits = queue[queue_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unload_pending <= 1'b0;
            unload_next <= 10'd0;
            unload_position <= 13'd0;
            unload_stage <= 4'd0;
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
            occupancy <= 4'd0;
            unload_line <= 10'd0;
        end else begin
            unload_stage <= {unload_stage[2:0], unload_issue};
            if (finish) begin
                unload_pending <= 1'b1;
                unload_next <= 10'd0;
                unload_position <= 13'd0;
            end else if (unload_issue) begin
                unload_next <= unload_next + 10'd1;
                unload_position <= unload_position + 13'd7;
                if (unload_next == LAST_INFORMATION_LINE) begin
                    unload_pending <= 1'b0;
                end
            end
            if (unload_stage[3]) begin
                queue_write <= queue_write + 3'd1;
            end
            if (unload_pop) begin
                queue_read <= queue_read + 3'd1;
                unload_line <= (unload_line == LAST_INFORMATION_LINE) ? 10'd0 : unload_line + 10'd1;
            end
            queue_count <= queue_count + {3'd0, unload_stage[3]} - {3'd0, unload_pop};
            occupancy <= occupancy + {3'd0, unload_issue} - {3'd0, unload_pop};
        end
    end

    always_comb begin
        for (int k = 0; k < UNITS; k++) begin
            line_signs[k] = line[7*k+6];
        end
    end

    always_ff @(posedge clk) begin
        if (unload_stage[3]) begin
            queue[queue_write] <= line_signs;
        end
    end

    assign busy = load_count != 11'd0 || decoding || unload_pending || occupancy != 4'd0;

    // Step through iterations, layers, groups and edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_valid <= 1'b0;
        end else if (start) begin
            p0_valid <= 1'b1;
        end else if (advance && p0_valid && p0_edge == LAST_EDGE && p0_position == LAST_POSITION
                     && p0_layer == LAST_LAYER && p0_iteration == iteration_last) begin
            p0_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            p0_iteration <= 4'd0;
            p0_layer <= 5'd0;
            p0_position <= 5'd0;
            p0_edge <= 3'd0;
            p0_quotient <= 9'd0;
            p0_remainder <= 3'd0;
        end else if (advance && p0_valid) begin
            if (p0_edge != LAST_EDGE) begin
                p0_edge <= p0_edge + 3'd1;
            end else begin
                p0_edge <= 3'd0;
                p0_position <= p0_position + 5'd1;

                // Record n starts 4 or 5 words after record n - 1
                if (p0_position == LAST_POSITION && p0_layer == LAST_LAYER) begin
                    p0_quotient <= 9'd0;
                    p0_remainder <= 3'd0;
                end else if (p0_position[1:0] == 2'd3) begin
                    p0_quotient <= p0_quotient + 9'd1;
                end else if (p0_remainder == 3'd0) begin
                    p0_remainder <= 3'd4;
                end else begin
                    p0_quotient <= p0_quotient + 9'd1;
                    p0_remainder <= p0_remainder - 3'd1;
                end

                if (p0_position == LAST_POSITION) begin
                    if (p0_layer == LAST_LAYER) begin
                        p0_layer <= 5'd0;
                        p0_iteration <= p0_iteration + 4'd1;
                    end else begin
                        p0_layer <= p0_layer + 5'd1;
                    end
                end
            end
        end
    end

    // Look up the edge's circulant
    ldpc_code_rom u_rom (
        .layer     (p0_layer),
        .edge_index(p0_edge),
        .column    (rom_column),
        .shift     (rom_shift),
        .start     (rom_start)
    );

    assign row = rom_start + p0_position;
    assign turn = {3'd0, row} + rom_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            iss_valid <= 1'b0;
        end else if (advance) begin
            p1_valid <= p0_valid;
            iss_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            p1_column <= rom_column;
            p1_offset <= turn[4:0];
            p1_rotation <= turn[7:5];
            p1_edge <= p0_edge;
            p1_zero <= p0_iteration == 4'd0;
            p1_final <= p0_iteration == iteration_last;
            p1_record <= {p0_layer, p0_position};
            p1_quotient <= p0_quotient;
            p1_remainder <= p0_remainder;
        end
    end

    // Line l starts at byte 7l
    assign p1_line = {p1_column, p1_offset};
    assign p1_seven = {p1_line[9:0], 3'd0} - {2'd0, p1_line};

    always_ff @(posedge clk) begin
        if (advance) begin
            iss_line <= p1_line;
            iss_word <= p1_seven[12:2];
            iss_offset <= p1_seven[1:0];
            iss_rotation <= p1_rotation;
            iss_edge <= p1_edge;
            iss_zero <= p1_zero;
            iss_final <= p1_final;
            iss_record <= p1_record;
            iss_quotient <= p1_quotient;
            iss_remainder <= p1_remainder;
        end
    end

    // Hold the edge while its line, a word of its line or its record word is still to be written
    assign posterior_clash = rw_valid && share_word(rw_line, iss_line);
    assign record_clash = iss_edge == 3'd0 && !iss_zero && record_store
                          && share_word({1'b0, store_layer, store_position}, {1'b0, iss_record});
    assign hazard = read_after_write || posterior_clash || record_clash;
    assign issue = iss_valid && !hazard;
    assign advance = !iss_valid || !hazard;
    assign last_issue = issue && !p1_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
            issue_slot <= 4'd0;
        end else begin
            stall <= iss_valid && hazard;
            if (issue) begin
                issue_slot <= issue_slot + 4'd1;
            end
        end
    end

    // Carry each edge's controls along the read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < STAGES; stage++) begin
                stage_valid[stage] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= issue;
            for (int stage = 1; stage < STAGES; stage++) begin
                stage_valid[stage] <= stage_valid[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        stage_slot[0] <= issue_slot;
        stage_rotation[0] <= iss_rotation;
        stage_edge[0] <= iss_edge;
        stage_zero[0] <= iss_zero;
        stage_final[0] <= iss_final;
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_slot[stage] <= stage_slot[stage-1];
            stage_rotation[stage] <= stage_rotation[stage-1];
            stage_edge[stage] <= stage_edge[stage-1];
            stage_zero[stage] <= stage_zero[stage-1];
            stage_final[stage] <= stage_final[stage-1];
        end
    end

    // Posterior RAMs
    ldpc_posterior_access u_posterior (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .read_valid  (issue || unload_issue),
        .read_word   (decoding ? iss_word : unload_position[12:2]),
        .read_offset (decoding ? iss_offset : unload_position[1:0]),
        .line        (line),
        .write_valid (rw_valid || ld_valid),
        .write_word  (rw_valid ? rw_word : ld_word),
        .write_offset(rw_valid ? rw_offset : ld_offset),
        .write_line  (rw_valid ? rw_lanes : ld_lanes)
    );

    // Check-state RAMs
    ldpc_check_state_access u_check_state (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .read_valid     (issue && iss_edge == 3'd0 && !iss_zero),
        .read_quotient  (iss_quotient),
        .read_remainder (iss_remainder),
        .read_offset    (iss_record[1:0]),
        .record         (record),
        .write_valid    (record_store),
        .write_quotient (store_quotient),
        .write_remainder(store_remainder),
        .write_offset   (store_position[1:0]),
        .write_record   (unit_record)
    );

    // Turn the line to the units
    ldpc_rotator u_read_rotator (
        .lanes_in (line),
        .amount   (stage_rotation[3]),
        .lanes_out(rotated)
    );

    always_ff @(posedge clk) begin
        lanes <= rotated;
    end

    // Check-node units
    for (genvar k = 0; k < UNITS; k++) begin : g_unit
        ldpc_cnu u_cnu (
            .clk           (clk),
            .posterior     (lanes[7*k +: 7]),
            .record_row    (record[17*k +: 17]),
            .read_edge     (stage_edge[4]),
            .read_zero     (stage_zero[4]),
            .q             (unit_q[8*k +: 8]),
            .q_sign_old    (unit_sign_old[k]),
            .search_valid  (stage_valid[5]),
            .search_edge   (stage_edge[5]),
            .result_row    (unit_record[17*k +: 17]),
            .write_valid   (write_active),
            .write_edge    (write_edge),
            .write_q       (fetched_q[8*k +: 8]),
            .write_sign_old(fetched_sign_old[k]),
            .new_posterior (unit_posterior[7*k +: 7]),
            .odd           (unit_odd[k]),
            .changed       (unit_changed[k])
        );
    end

    // Edges in flight
    ldpc_edge_buffer u_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .allocate         (issue),
        .allocate_slot    (issue_slot),
        .allocate_line    (iss_line),
        .allocate_rotation(iss_rotation),
        .store            (stage_valid[5]),
        .store_slot       (stage_slot[5]),
        .store_q          (unit_q),
        .store_sign_old   (unit_sign_old),
        .read_slot        (fetch_slot),
        .read_line        (buffer_line),
        .read_rotation    (buffer_rotation),
        .read_q           (buffer_q),
        .read_sign_old    (buffer_sign_old),
        .retire           (rw_valid),
        .retire_slot      (rw_slot),
        .check_line       (iss_line),
        .check_match      (read_after_write)
    );

    // Write a group's six lines once its minimum search is done
    assign group_done = stage_valid[5] && stage_edge[5] == LAST_EDGE;

    // Fetch each edge's values a cycle ahead of its write
    assign fetch = group_done || (write_active && write_edge != LAST_EDGE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_slot <= 4'd0;
        end else if (fetch) begin
            fetch_slot <= fetch_slot + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        fetched_line <= buffer_line;
        fetched_rotation <= buffer_rotation;
        fetched_q <= buffer_q;
        fetched_sign_old <= buffer_sign_old;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            write_edge <= 3'd0;
            write_slot <= 4'd0;
            result_loaded <= 1'b0;
            record_store <= 1'b0;
            lw_valid <= 1'b0;
            rw_valid <= 1'b0;
        end else begin
            result_loaded <= group_done;
            record_store <= result_loaded;
            lw_valid <= write_active;
            rw_valid <= lw_valid;
            if (group_done) begin
                write_active <= 1'b1;
                write_edge <= 3'd0;
            end else if (write_active) begin
                write_edge <= write_edge + 3'd1;
                if (write_edge == LAST_EDGE) begin
                    write_active <= 1'b0;
                end
            end
            if (write_active) begin
                write_slot <= write_slot + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (group_done) begin
            write_final <= stage_final[5];
        end
        lw_line <= fetched_line;
        lw_rotation <= fetched_rotation;
        lw_slot <= write_slot;
        lw_last <= write_edge == LAST_EDGE;
        lw_final <= write_final;
    end

    // Turn the lanes back and find the line's bytes
    ldpc_rotator u_write_rotator (
        .lanes_in (unit_posterior),
        .amount   (3'd0 - lw_rotation),
        .lanes_out(unrotated)
    );

    assign lw_seven = {lw_line[9:0], 3'd0} - {2'd0, lw_line};

    always_ff @(posedge clk) begin
        rw_lanes <= unrotated;
        rw_line <= lw_line;
        rw_word <= lw_seven[12:2];
        rw_offset <= lw_seven[1:0];
        rw_slot <= lw_slot;
    end

    // Count the records written, in issue order
    always_ff @(posedge clk) begin
        if (start) begin
            store_layer <= 5'd0;
            store_position <= 5'd0;
            store_quotient <= 9'd0;
            store_remainder <= 3'd0;
        end else if (record_store) begin
            store_position <= store_position + 5'd1;
            if (store_position == LAST_POSITION && store_layer == LAST_LAYER) begin
                store_quotient <= 9'd0;
                store_remainder <= 3'd0;
            end else if (store_position[1:0] == 2'd3) begin
                store_quotient <= store_quotient + 9'd1;
            end else if (store_remainder == 3'd0) begin
                store_remainder <= 3'd4;
            end else begin
                store_quotient <= store_quotient + 9'd1;
                store_remainder <= store_remainder - 3'd1;
            end
            if (store_position == LAST_POSITION) begin
                store_layer <= (store_layer == LAST_LAYER) ? 5'd0 : store_layer + 5'd1;
            end
        end
    end

endmodule
