// Bin power for the pilot search

module pilot_power (
    input  logic        clk,
    input  logic [11:0] bin_i,
    input  logic [11:0] bin_q,
    output logic [15:0] power
);

    // Split each component as high * 64 + low, with a signed high half, so
    // that its square is {high * high, low * low} plus 128 * high * low. A full
    // 12-bit square in one cycle does not close at the slow corner.
    logic signed [5:0] i_high;
    logic signed [5:0] q_high;
    logic signed [6:0] i_low;
    logic signed [6:0] q_low;

    assign i_high = bin_i[11:6];
    assign q_high = bin_q[11:6];
    assign i_low = {1'b0, bin_i[5:0]};
    assign q_low = {1'b0, bin_q[5:0]};

    // Form partial products
    logic [10:0]        i_high_square;
    logic [10:0]        q_high_square;
    logic signed [11:0] i_cross;
    logic signed [11:0] q_cross;
    logic [11:0]        i_low_square;
    logic [11:0]        q_low_square;

    always_ff @(posedge clk) begin
        i_high_square <= 11'(i_high * i_high);
        q_high_square <= 11'(q_high * q_high);
        i_cross <= 12'(i_high * i_low);
        q_cross <= 12'(q_high * q_low);
        i_low_square <= 12'(bin_i[5:0] * bin_i[5:0]);
        q_low_square <= 12'(bin_q[5:0] * bin_q[5:0]);
    end

    // Complete each square
    logic [22:0] i_square;
    logic [22:0] q_square;

    always_ff @(posedge clk) begin
        i_square <= {i_high_square, i_low_square} + {{4{i_cross[11]}}, i_cross, 7'd0};
        q_square <= {q_high_square, q_low_square} + {{4{q_cross[11]}}, q_cross, 7'd0};
    end

    // Add the squares and drop the low 8 bits
    logic [23:0] total;

    assign total = {1'b0, i_square} + {1'b0, q_square};
    assign power = total[23:8];

endmodule
