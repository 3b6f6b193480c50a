// Continual-pilot search

module pilot_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        arm,
    input  logic        stop_seen,
    input  logic        fft_valid,
    input  logic        fft_first,
    input  logic [12:0] missed_bins,
    input  logic        missed_first,
    input  logic [11:0] fft_i,
    input  logic [11:0] fft_q,
    output logic        result_valid,
    output logic [6:0]  result_offset,
    output logic        result_interrupted,
    output logic        armed,
    output logic        idle
);

    localparam int SEARCH_RANGE = 32;
    localparam int OFFSETS = 2 * SEARCH_RANGE + 1;
    localparam int POWER_WIDTH = 16;
    localparam int SCORE_WIDTH = 22;
    localparam logic [11:0] LAST_BIN = 12'd4095;

    typedef enum logic [1:0] {
        STATE_IDLE    = 2'b00,
        STATE_WAIT    = 2'b01,
        STATE_RUN     = 2'b11,
        STATE_RESULT  = 2'b10
    } state_t;

    state_t state;

    // Register the bin port
    // Bins that arrive while stop_seen is high are dropped but still counted,
    // together with the bins that arrived while the gate was closed.
    logic        bin_valid;
    logic        bin_first;
    logic        bin_dropped;
    logic        bin_lost_first;
    logic [12:0] bin_missed;
    logic [11:0] bin_i;
    logic [11:0] bin_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
            bin_dropped <= 1'b0;
            bin_lost_first <= 1'b0;
            bin_missed <= '0;
        end else begin
            bin_valid <= fft_valid && !stop_seen;
            bin_first <= fft_valid && fft_first && !stop_seen;
            bin_dropped <= fft_valid && stop_seen;
            bin_lost_first <= (fft_valid && fft_first && stop_seen) || missed_first;
            bin_missed <= missed_bins;
        end
    end

    always_ff @(posedge clk) begin
        bin_i <= fft_i;
        bin_q <= fft_q;
    end

    // Count bins and find pilot windows
    logic [11:0] bin_count;
    logic [12:0] position;
    logic [6:0]  pilot_index;
    logic [11:0] pilot_trigger;
    logic        take_first;
    logic        take_next;
    logic        pilot_hit;
    logic        last_hit;
    logic        symbol_lost;

    pilot_rom u_rom (
        .index  (pilot_index),
        .trigger(pilot_trigger)
    );

    // Place this cycle's bin after the bins missed before it
    // A symbol whose last bin or whose successor's first bin is lost ends here
    // without a result, and the search waits for the next fft_first.
    assign position = {1'b0, bin_count} + bin_missed;
    assign take_first = bin_first && (state == STATE_WAIT || state == STATE_RUN) && !arm;
    assign take_next = bin_valid && !bin_first && !bin_lost_first && !position[12] && state == STATE_RUN && !arm;
    assign pilot_hit = take_next && position[11:0] == pilot_trigger;
    assign last_hit = take_next && position[11:0] == LAST_BIN;
    assign symbol_lost = state == STATE_RUN && !arm && !take_first
                         && (bin_lost_first || position[12] || (bin_dropped && position[11:0] == LAST_BIN));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_count <= '0;
            pilot_index <= '0;
        end else if (take_first) begin
            bin_count <= 12'd1;
            pilot_index <= '0;
        end else if (state == STATE_RUN) begin
            bin_count <= position[11:0] + {11'd0, bin_valid || bin_dropped};
            if (pilot_hit)
                pilot_index <= pilot_index + 7'd1;
        end
    end

    // Carry the bin's events beside its power
    // An arm drops the end of a symbol in flight, so that no result follows.
    // Pilot events from before an arm or a restart need no such care, because
    // the next scored symbol starts by clearing the scores.
    logic product_valid;
    logic product_start;
    logic product_pilot;
    logic product_last;
    logic square_valid;
    logic square_pilot;
    logic square_last;
    logic add_pilot;
    logic add_last;
    logic scan_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_start <= 1'b0;
            product_pilot <= 1'b0;
            product_last <= 1'b0;
            square_valid <= 1'b0;
            square_pilot <= 1'b0;
            square_last <= 1'b0;
            add_pilot <= 1'b0;
            add_last <= 1'b0;
            scan_start <= 1'b0;
        end else begin
            product_valid <= bin_valid;
            product_start <= take_first;
            product_pilot <= pilot_hit;
            product_last <= last_hit;
            square_valid <= product_valid;
            square_pilot <= product_pilot;
            square_last <= product_last && !arm;
            add_pilot <= square_pilot;
            add_last <= square_last && !arm;
            scan_start <= add_last && !arm;
        end
    end

    // Square the bins
    logic [POWER_WIDTH-1:0] power;

    pilot_power u_power (
        .clk  (clk),
        .bin_i(bin_i),
        .bin_q(bin_q),
        .power(power)
    );

    // Shift powers into the window, newest at entry 0
    logic [POWER_WIDTH-1:0] window [OFFSETS];
    logic                   window_clk;

    clock_gate u_window_gate (
        .clk      (clk),
        .enable   (square_valid),
        .scan_mode(scan_mode),
        .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
        window[0] <= power;
        for (int k = 1; k < OFFSETS; k++)
            window[k] <= window[k-1];
    end

    // Sequence the score shifts
    // The scores are cleared and read out by shifting them down 65 times with
    // zeros entering at the top. A symbol's clearing shift ends before its
    // first pilot window completes, and its readout starts after the last add.
    // A shift takes precedence over the late adds of an abandoned symbol.
    logic       shifting;
    logic       scanning;
    logic [6:0] shift_count;
    logic       shift_final;

    assign shift_final = shift_count == 7'(OFFSETS - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifting <= 1'b0;
            scanning <= 1'b0;
            shift_count <= '0;
        end else if (product_start) begin
            shifting <= 1'b1;
            scanning <= 1'b0;
            shift_count <= '0;
        end else if (scan_start) begin
            shifting <= 1'b1;
            scanning <= !arm;
            shift_count <= '0;
        end else if (shifting) begin
            shifting <= !shift_final;
            scanning <= scanning && !shift_final && !arm;
            shift_count <= shift_count + 7'd1;
        end
    end

    // Accumulate one score per offset
    // Entry k holds carrier p + 32 - k when the window of pilot p is complete,
    // so score d (index d + 32) adds entry 32 - d. The carry out of the low 16
    // bits enters the high 6 bits one cycle later, which keeps the adder short
    // enough for the slow corner.
    logic                   carry_pending;
    logic [POWER_WIDTH-1:0] score_low [OFFSETS];
    logic [SCORE_WIDTH-POWER_WIDTH-1:0] score_high [OFFSETS];
    logic                   score_carry [OFFSETS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            carry_pending <= 1'b0;
        else
            carry_pending <= add_pilot;
    end

    // Gate each half of the scores to its shifts and adds
    // The gates open for the shifts as well as the adds, because the shifts
    // clear the scores at a symbol's start and read them out at its end.
    logic                   low_clk;
    logic                   carry_clk;
    logic                   high_clk;
    logic [POWER_WIDTH:0]   low_sum [OFFSETS];

    clock_gate u_low_gate (
        .clk      (clk),
        .enable   (shifting || add_pilot),
        .scan_mode(scan_mode),
        .gated_clk(low_clk)
    );

    clock_gate u_high_gate (
        .clk      (clk),
        .enable   (shifting || carry_pending),
        .scan_mode(scan_mode),
        .gated_clk(high_clk)
    );

    // Gate the carries to the adds alone
    // A shift moves the low halves but leaves the carries, so the carries
    // need a gate of their own to drop their hold arm.
    clock_gate u_carry_gate (
        .clk      (clk),
        .enable   (add_pilot && !shifting),
        .scan_mode(scan_mode),
        .gated_clk(carry_clk)
    );

    // Add each window entry to its score's low half
    always_comb begin
        for (int k = 0; k < OFFSETS; k++)
            low_sum[k] = score_low[k] + (POWER_WIDTH+1)'(window[OFFSETS-1-k]);
    end

    always_ff @(posedge low_clk) begin
        if (shifting) begin
            for (int k = 0; k < OFFSETS - 1; k++)
                score_low[k] <= score_low[k+1];
            score_low[OFFSETS-1] <= '0;
        end else begin
            for (int k = 0; k < OFFSETS; k++)
                score_low[k] <= low_sum[k][POWER_WIDTH-1:0];
        end
    end

    always_ff @(posedge carry_clk) begin
        for (int k = 0; k < OFFSETS; k++)
            score_carry[k] <= low_sum[k][POWER_WIDTH];
    end

    // Keep the hold arm on the high halves
    // Without it, a select stuck at the shift would go unseen, because no
    // top-level run has a result that depends on a carry into them.
    always_ff @(posedge high_clk) begin
        if (shifting) begin
            for (int k = 0; k < OFFSETS - 1; k++)
                score_high[k] <= score_high[k+1];
            score_high[OFFSETS-1] <= '0;
        end else if (carry_pending) begin
            for (int k = 0; k < OFFSETS; k++)
                score_high[k] <= score_high[k] + {{(SCORE_WIDTH-POWER_WIDTH-1){1'b0}}, score_carry[k]};
        end
    end

    // Check that a readout never meets an add
    assert property (@(posedge clk) disable iff (!rst_n) !(scanning && (add_pilot || carry_pending)));

    // Rank each score with its offset
    // The key appends 32 - |d| and the sign to the score, so the largest key
    // is the largest score, then the smallest |d|, then the negative offset.
    logic                   scan_negative;
    logic [5:0]             scan_closeness;
    logic [SCORE_WIDTH+6:0] candidate_key;
    logic [SCORE_WIDTH+6:0] best_key;
    logic [6:0]             best_count;
    logic                   candidate_wins;

    assign scan_negative = shift_count < 7'(SEARCH_RANGE);
    assign scan_closeness = scan_negative ? shift_count[5:0] : 6'(7'(2 * SEARCH_RANGE) - shift_count);
    assign candidate_key = {score_high[0], score_low[0], scan_closeness, scan_negative};
    assign candidate_wins = candidate_key > best_key;

    // Keep the largest key
    always_ff @(posedge clk) begin
        if (scan_start) begin
            best_key <= '0;
        end else if (scanning && candidate_wins) begin
            best_key <= candidate_key;
            best_count <= shift_count;
        end
    end

    // Follow the search from arm to result
    logic interrupted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            interrupted <= 1'b0;
        end else if (arm) begin
            state <= STATE_WAIT;
            interrupted <= stop_seen;
        end else begin
            interrupted <= interrupted || stop_seen;
            case (state)
                STATE_WAIT: begin
                    if (take_first)
                        state <= STATE_RUN;
                end
                STATE_RUN: begin
                    if (last_hit)
                        state <= STATE_RESULT;
                    else if (symbol_lost)
                        state <= STATE_WAIT;
                end
                STATE_RESULT: begin
                    if (scanning && shift_final)
                        state <= STATE_IDLE;
                end
                default: begin
                end
            endcase
        end
    end

    // Present the result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_offset <= '0;
            result_interrupted <= 1'b0;
        end else begin
            result_valid <= scanning && shift_final && !arm;
            if (scanning && shift_final && !arm) begin
                result_offset <= (candidate_wins ? shift_count : best_count) - 7'(SEARCH_RANGE);
                result_interrupted <= interrupted || stop_seen;
            end
        end
    end

    assign armed = state != STATE_IDLE;
    assign idle = state != STATE_RESULT;

endmodule
