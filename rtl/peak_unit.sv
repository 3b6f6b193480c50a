// Correlation peak unit

module peak_unit (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               port_rst_n,
    input  logic               scan_mode,
    input  logic               search_start,
    input  logic               stop_request,
    input  logic               final_sample,
    input  logic               window_valid,
    input  logic signed [20:0] window_re,
    input  logic signed [20:0] window_im,
    input  logic [9:0]         window_position,
    input  logic               window_last,
    output logic               busy,
    output logic               est_sync_valid,
    output logic [19:0]        est_timing,
    output logic [15:0]        est_frac,
    output logic               est_sync_edge,
    output logic               est_sync_interrupted
);

    // Magnitude pipeline
    logic        absolute_clk;
    logic        magnitude_clk;
    logic        absolute_valid;
    logic        absolute_first;
    logic        absolute_last;
    logic [9:0]  absolute_position;
    logic [19:0] absolute_re;
    logic [19:0] absolute_im;
    logic        magnitude_valid;
    logic        magnitude_first;
    logic        magnitude_last;
    logic [9:0]  magnitude_position;
    logic [20:0] magnitude;

    // Peak and its neighbours
    logic [20:0] peak_magnitude;
    logic [20:0] peak_left;
    logic [20:0] peak_gap;
    logic [9:0]  peak_position;
    logic        peak_edge;
    logic [15:0] peak_angle;
    logic        peak_angle_due;
    logic        waiting_right;
    logic        negative;
    logic [20:0] previous;
    logic        previous_clk;
    logic        peak_clk;

    // Comparison with the peak
    logic        greater;
    logic        new_peak;
    logic [21:0] rise;
    logic [20:0] fall;
    logic [20:0] drop;
    logic [20:0] gap;

    // Divider and CORDIC
    logic        divider_start;
    logic [20:0] divider_numerator;
    logic [20:0] divider_denominator;
    logic        divider_busy;
    logic [9:0]  quotient;
    logic        cordic_done;
    logic [15:0] cordic_angle_value;

    // Result
    logic        result_pending;
    logic        emit;
    logic        computing;
    logic        stop_seen;
    logic [19:0] interpolated;

    // Take |re| and |im|
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_valid <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            absolute_valid <= window_valid && !search_start;
            magnitude_valid <= absolute_valid && !search_start;
        end
    end

    // Load each stage on its own strobe
    clock_gate u_absolute_gate (
        .clk      (clk),
        .enable   (window_valid),
        .scan_mode(scan_mode),
        .gated_clk(absolute_clk)
    );

    always_ff @(posedge absolute_clk) begin
        absolute_re <= window_re[20] ? 20'(-window_re) : 20'(window_re);
        absolute_im <= window_im[20] ? 20'(-window_im) : 20'(window_im);
        absolute_first <= window_position == 10'd0;
        absolute_last <= window_last;
        absolute_position <= window_position;
    end

    // Add them into the magnitude measure
    clock_gate u_magnitude_gate (
        .clk      (clk),
        .enable   (absolute_valid),
        .scan_mode(scan_mode),
        .gated_clk(magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        magnitude <= {1'b0, absolute_re} + {1'b0, absolute_im};
        magnitude_first <= absolute_first;
        magnitude_last <= absolute_last;
        magnitude_position <= absolute_position;
    end

    // Compare with the peak; the earliest of equal magnitudes stays the peak
    assign greater = magnitude > peak_magnitude;
    assign new_peak = magnitude_first || greater;
    assign rise = {1'b0, magnitude} - {1'b0, peak_left};
    assign fall = peak_left - magnitude;
    assign drop = peak_magnitude - magnitude;
    assign gap = magnitude - previous;

    // Start the interpolation with the right neighbour of an inner peak
    assign divider_start = magnitude_valid && !new_peak && waiting_right && !search_start;
    assign divider_numerator = rise[21] ? fall : rise[20:0];
    assign divider_denominator = rise[21] ? drop : peak_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_right <= 1'b0;
            peak_angle_due <= 1'b0;
            peak_edge <= 1'b0;
            peak_position <= 10'd0;
            negative <= 1'b0;
        end else if (search_start) begin
            waiting_right <= 1'b0;
            peak_angle_due <= 1'b0;
        end else if (magnitude_valid) begin
            peak_angle_due <= new_peak;
            if (new_peak) begin
                peak_position <= magnitude_position;
                peak_edge <= magnitude_first || magnitude_last;
                waiting_right <= !magnitude_first && !magnitude_last;
            end else if (waiting_right) begin
                waiting_right <= 1'b0;
                negative <= rise[21];
            end
        end
    end

    // Hold the last position until its angle is known
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
        end else if (search_start || emit) begin
            result_pending <= 1'b0;
        end else if (magnitude_valid && magnitude_last) begin
            result_pending <= 1'b1;
        end
    end

    // Keep the previous magnitude, and the peak with its left neighbour
    clock_gate u_previous_gate (
        .clk      (clk),
        .enable   (magnitude_valid),
        .scan_mode(scan_mode),
        .gated_clk(previous_clk)
    );

    clock_gate u_peak_gate (
        .clk      (clk),
        .enable   (magnitude_valid && new_peak),
        .scan_mode(scan_mode),
        .gated_clk(peak_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous <= magnitude;
    end

    always_ff @(posedge peak_clk) begin
        peak_magnitude <= magnitude;
        peak_left <= previous;
        peak_gap <= gap;
    end

    peak_divider u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (search_start),
        .start      (divider_start),
        .numerator  (divider_numerator),
        .denominator(divider_denominator),
        .busy       (divider_busy),
        .quotient   (quotient)
    );

    // Find the angle of every window sum, keep the peak's
    cordic_angle u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_mode(scan_mode),
        .clear    (search_start),
        .start    (window_valid && !search_start),
        .re       (window_re),
        .im       (window_im),
        .done     (cordic_done),
        .angle    (cordic_angle_value)
    );

    always_ff @(posedge clk) begin
        if (cordic_done && peak_angle_due) begin
            peak_angle <= cordic_angle_value;
        end
    end

    // Emit with the last position's angle; the divider always ends first
    assign emit = result_pending && cordic_done && !search_start;
    assign interpolated = negative ? {peak_position, 10'd0} - {10'd0, quotient} : {peak_position, quotient};

    // Port registers, on the reset branch of their own
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            est_sync_valid <= 1'b0;
            est_timing <= 20'd0;
            est_frac <= 16'd0;
            est_sync_edge <= 1'b0;
            est_sync_interrupted <= 1'b0;
        end else begin
            est_sync_valid <= emit;
            if (emit) begin
                est_timing <= peak_edge ? {peak_position, 10'd0} : interpolated;
                est_frac <= peak_angle_due ? cordic_angle_value : peak_angle;
                est_sync_edge <= peak_edge;
                est_sync_interrupted <= stop_seen || stop_request;
            end
        end
    end

    // Note stops and the computation after the last sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_seen <= 1'b0;
            computing <= 1'b0;
        end else begin
            stop_seen <= search_start ? stop_request : stop_seen || stop_request;
            if (search_start || emit) begin
                computing <= 1'b0;
            end else if (final_sample) begin
                computing <= 1'b1;
            end
        end
    end

    assign busy = final_sample || computing;

    always_ff @(posedge clk) begin
        if (rst_n && emit) begin
            assert (!divider_busy)
                else $error("peak_unit: result emitted while the interpolation runs");
        end
    end

endmodule
