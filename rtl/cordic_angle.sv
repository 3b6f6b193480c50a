// Vectoring CORDIC

module cordic_angle (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_mode,
    input  logic               clear,
    input  logic               start,
    input  logic signed [20:0] re,
    input  logic signed [20:0] im,
    output logic               done,
    output logic [15:0]        angle
);

    localparam logic [3:0] LAST_STEP = 4'd12;

    logic               busy;
    logic               adding;
    logic               shift_clk;
    logic               vector_clk;
    logic [3:0]         step;
    logic signed [22:0] x;
    logic signed [22:0] y;
    logic signed [22:0] x_shifted;
    logic signed [22:0] y_shifted;
    logic [15:0]        arctangent;
    logic [15:0]        arctangent_step;

    // Look up atan(2^-step), a full turn being 65,536
    always_comb begin
        case (step)
            4'd0:    arctangent = 16'd8192;
            4'd1:    arctangent = 16'd4836;
            4'd2:    arctangent = 16'd2555;
            4'd3:    arctangent = 16'd1297;
            4'd4:    arctangent = 16'd651;
            4'd5:    arctangent = 16'd326;
            4'd6:    arctangent = 16'd163;
            4'd7:    arctangent = 16'd81;
            4'd8:    arctangent = 16'd41;
            4'd9:    arctangent = 16'd20;
            4'd10:   arctangent = 16'd10;
            4'd11:   arctangent = 16'd5;
            default: arctangent = 16'd3;
        endcase
    end

    // Count the iterations, each a shift cycle and an add cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            adding <= 1'b0;
            done <= 1'b0;
            step <= 4'd0;
        end else begin
            done <= busy && adding && !clear && (step == LAST_STEP);
            if (clear) begin
                busy <= 1'b0;
                adding <= 1'b0;
            end else if (start) begin
                busy <= 1'b1;
                adding <= 1'b0;
                step <= 4'd0;
            end else if (busy) begin
                adding <= !adding;
                if (adding) begin
                    step <= step + 4'd1;
                    if (step == LAST_STEP) begin
                        busy <= 1'b0;
                    end
                end
            end
        end
    end

    // Gate the shifted copies to the shift cycles
    clock_gate u_shift_gate (
        .clk      (clk),
        .enable   (busy && !adding),
        .scan_mode(scan_mode),
        .gated_clk(shift_clk)
    );

    // Shift in a cycle of its own, since shifter and adder together miss the period
    always_ff @(posedge shift_clk) begin
        x_shifted <= x >>> step;
        y_shifted <= y >>> step;
        arctangent_step <= arctangent;
    end

    // Gate the vector and angle to a start and the add cycles
    clock_gate u_vector_gate (
        .clk      (clk),
        .enable   (start || (busy && adding)),
        .scan_mode(scan_mode),
        .gated_clk(vector_clk)
    );

    // Turn the left half-plane by half a turn; the one's complement costs one LSB
    always_ff @(posedge vector_clk) begin
        if (start) begin
            if (re[20]) begin
                x <= 23'(~re);
                y <= 23'(~im);
                angle <= 16'h8000;
            end else begin
                x <= 23'(re);
                y <= 23'(im);
                angle <= 16'h0000;
            end
        end else if (!y[22]) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            angle <= angle + arctangent_step;
        end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            angle <= angle - arctangent_step;
        end
    end

endmodule
