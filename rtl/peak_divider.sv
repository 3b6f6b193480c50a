// Interpolation divider

module peak_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        start,
    input  logic [20:0] numerator,
    input  logic [20:0] denominator,
    output logic        busy,
    output logic [9:0]  quotient
);

    localparam logic [3:0] LAST_STEP = 4'd9;

    logic [3:0]  step;
    logic [21:0] remainder;
    logic [20:0] divisor;
    logic [22:0] trial;

    assign trial = {1'b0, remainder} - {2'b00, divisor};

    // Count the quotient bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else begin
            if (clear) begin
                busy <= 1'b0;
            end else if (start) begin
                busy <= 1'b1;
                step <= 4'd0;
            end else if (busy) begin
                step <= step + 4'd1;
                if (step == LAST_STEP) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // Restore and shift, one quotient bit a cycle
    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, numerator};
            divisor <= denominator;
        end else if (busy) begin
            if (!trial[22]) begin
                remainder <= trial[21:0] << 1;
                quotient <= {quotient[8:0], 1'b1};
            end else begin
                remainder <= {remainder[20:0], 1'b0};
                quotient <= {quotient[8:0], 1'b0};
            end
        end
    end

endmodule
