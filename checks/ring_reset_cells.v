// Timed models of the Yosys cells

`timescale 1ps / 1ps

// Flop with its own clock-to-Q and clear-to-Q delays, drawn from the bench's seed and the instance name
// The clears of one reset therefore reach the outputs at different times, as in silicon. A data
// change or a clear release inside the window of an edge settles to a random value.
module ring_reset_flop (
    input      clock,
    input      data,
    input      clear_n,
    input      preset_n,
    output reg q
);

    integer clock_to_q;
    integer clear_to_q;
    integer state;
    integer stamp;
    integer index;
    integer span;
    time    data_change;
    time    release_change;
    reg     release_value;
    string  name;

    initial begin
        q              = 1'bx;
        stamp          = 0;
        data_change    = 0;
        release_change = 0;
        release_value  = 1'b0;
    end

    // Drive the output unless a later event took over
    task automatic settle(input integer mark, input integer delay, input reg value);
        #(delay);
        if (mark == stamp) begin
            q = value;
        end
    endtask

    // Draw the delays, then seed the window draws
    always @(ring_reset_tb.trial) begin
        name  = $sformatf("%m");
        state = ring_reset_tb.trial_seed;
        for (index = 0; index < name.len(); index = index + 1) begin
            state = state * 31 + name[index];
        end
        span       = ring_reset_tb.delay_maximum - ring_reset_tb.delay_minimum + 1;
        clock_to_q = ring_reset_tb.delay_minimum + {$random(state)} % span;
        clear_to_q = ring_reset_tb.delay_minimum + {$random(state)} % span;
        state      = state ^ (ring_reset_tb.trial_offset * 7919) ^ (ring_reset_tb.trial_case * 104729);
    end

    // Note the last changes
    always @(data) begin
        data_change = $time;
    end

    always @(posedge clear_n) begin
        release_change = $time;
        release_value  = 1'b0;
        if (preset_n === 1'b0) begin
            stamp = stamp + 1;
            fork settle(stamp, clear_to_q, 1'b1); join_none
        end
    end

    always @(posedge preset_n) begin
        release_change = $time;
        release_value  = 1'b1;
    end

    // Clear or preset at once, over the clock
    always @(negedge clear_n) begin
        stamp = stamp + 1;
        fork settle(stamp, clear_to_q, 1'b0); join_none
    end

    always @(negedge preset_n) begin
        if (clear_n !== 1'b0) begin
            stamp = stamp + 1;
            fork settle(stamp, clear_to_q, 1'b1); join_none
        end
    end

    // Capture, and decide after the hold time
    always @(posedge clock) begin : capture
        time edge_time;
        reg  sample;
        reg  value;
        edge_time = $time;
        sample    = data;
        if (clear_n === 1'b0 || preset_n === 1'b0) begin
            disable capture;
        end
        #(ring_reset_tb.hold_window);
        if (clear_n === 1'b0 || preset_n === 1'b0) begin
            disable capture;
        end
        value = sample;
        if (data_change + ring_reset_tb.setup_window >= edge_time) begin
            value = $random(state);
            ring_reset_tb.random_settles = ring_reset_tb.random_settles + 1;
        end else if (release_change + ring_reset_tb.setup_window >= edge_time && release_change > 0) begin
            value = ($random(state) & 1) ? sample : release_value;
            ring_reset_tb.random_settles = ring_reset_tb.random_settles + 1;
        end
        stamp = stamp + 1;
        fork settle(stamp, clock_to_q - ring_reset_tb.hold_window, value); join_none
    end

endmodule

// Map the flop cells

module \$_DFF_P_ (input C, input D, output Q);
    ring_reset_flop flop (.clock(C), .data(D), .clear_n(1'b1), .preset_n(1'b1), .q(Q));
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output Q);
    ring_reset_flop flop (.clock(C), .data(D), .clear_n(R), .preset_n(1'b1), .q(Q));
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output Q);
    ring_reset_flop flop (.clock(C), .data(D), .clear_n(1'b1), .preset_n(R), .q(Q));
endmodule

module \$_DFFSR_PNN_ (input C, input S, input R, input D, output Q);
    ring_reset_flop flop (.clock(C), .data(D), .clear_n(R), .preset_n(S), .q(Q));
endmodule

// Map the gates, without delay

module \$_BUF_ (input A, output Y);
    assign Y = A;
endmodule

module \$_NOT_ (input A, output Y);
    assign Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
    assign Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
    assign Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
    assign Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
    assign Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
    assign Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
    assign Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
    assign Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
    assign Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
    assign Y = S ? B : A;
endmodule

module \$_NMUX_ (input A, input B, input S, output Y);
    assign Y = ~(S ? B : A);
endmodule

module \$_AOI3_ (input A, input B, input C, output Y);
    assign Y = ~((A & B) | C);
endmodule

module \$_OAI3_ (input A, input B, input C, output Y);
    assign Y = ~((A | B) & C);
endmodule

module \$_AOI4_ (input A, input B, input C, input D, output Y);
    assign Y = ~((A & B) | (C & D));
endmodule

module \$_OAI4_ (input A, input B, input C, input D, output Y);
    assign Y = ~((A | B) & (C | D));
endmodule
