// Check-node unit

module ldpc_cnu (
    input  logic        clk,

    // variable-to-check value
    input  logic [6:0]  posterior,
    input  logic [16:0] record_row,
    input  logic [2:0]  read_edge,
    input  logic        read_zero,
    output logic [7:0]  q,
    output logic        q_sign_old,

    // minimum search
    input  logic        search_valid,
    input  logic [2:0]  search_edge,
    output logic [16:0] result_row,

    // new posterior
    input  logic        write_valid,
    input  logic [2:0]  write_edge,
    input  logic [7:0]  write_q,
    input  logic        write_sign_old,
    output logic [6:0]  new_posterior,
    output logic        odd,
    output logic        changed
);

    localparam logic [3:0] MAGNITUDE_MAX = 4'd15;

    logic [3:0] old_first;
    logic [3:0] old_second;
    logic [2:0] old_index;
    logic [5:0] old_signs;
    logic [3:0] old_magnitude;
    logic [7:0] old_message;
    logic [7:0] q_next;

    logic [7:0] absolute;
    logic [3:0] magnitude;
    logic [3:0] base_first;
    logic [3:0] base_second;
    logic [3:0] next_first;
    logic [3:0] next_second;
    logic [2:0] next_index;
    logic [5:0] next_signs;

    logic [3:0] minimum_first;
    logic [3:0] minimum_second;
    logic [2:0] minimum_index;
    logic [4:0] minimum_signs;

    logic [3:0] result_first;
    logic [3:0] result_second;
    logic [2:0] result_index;
    logic [5:0] result_signs;
    logic       result_product;
    logic [3:0] offset_first;
    logic [3:0] offset_second;

    logic [3:0] new_magnitude;
    logic       new_negative;
    logic [7:0] new_message;
    logic [7:0] sum;
    logic [6:0] saturated;

    // Rebuild the old message from the record
    assign old_first = record_row[3:0];
    assign old_second = record_row[7:4];
    assign old_index = record_row[10:8];
    assign old_signs = record_row[16:11];
    assign old_magnitude = (read_edge == old_index) ? old_second : old_first;

    always_comb begin
        if (read_zero) begin
            old_message = 8'd0;
        end else if (old_signs[read_edge]) begin
            old_message = 8'd0 - {4'd0, old_magnitude};
        end else begin
            old_message = {4'd0, old_magnitude};
        end
    end

    assign q_next = {posterior[6], posterior} - old_message;

    always_ff @(posedge clk) begin
        q <= q_next;
        q_sign_old <= posterior[6];
    end

    // Saturate the magnitude to four bits
    assign absolute = q[7] ? (8'd0 - q) : q;
    assign magnitude = (absolute[7:4] != 4'd0) ? MAGNITUDE_MAX : absolute[3:0];

    // Keep the two smallest magnitudes
    assign base_first = (search_edge == 3'd0) ? MAGNITUDE_MAX : minimum_first;
    assign base_second = (search_edge == 3'd0) ? MAGNITUDE_MAX : minimum_second;
    assign next_signs = {q[7], minimum_signs};

    always_comb begin
        next_first = base_first;
        next_second = base_second;
        next_index = (search_edge == 3'd0) ? 3'd0 : minimum_index;
        if (magnitude < base_first) begin
            next_first = magnitude;
            next_second = base_first;
            next_index = search_edge;
        end else if (magnitude < base_second) begin
            next_second = magnitude;
        end
    end

    always_ff @(posedge clk) begin
        if (search_valid) begin
            minimum_first <= next_first;
            minimum_second <= next_second;
            minimum_index <= next_index;
            minimum_signs <= next_signs[5:1];
        end
    end

    // Hold the finished group for its writes
    always_ff @(posedge clk) begin
        if (search_valid && search_edge == 3'd5) begin
            result_first <= next_first;
            result_second <= next_second;
            result_index <= next_index;
            result_signs <= next_signs;
            result_product <= ^next_signs;
        end
    end

    assign offset_first = (result_first == 4'd0) ? 4'd0 : result_first - 4'd1;
    assign offset_second = (result_second == 4'd0) ? 4'd0 : result_second - 4'd1;
    assign result_row = {result_signs ^ {6{result_product}}, result_index, offset_second, offset_first};

    // Add the new message and saturate
    assign new_magnitude = (write_edge == result_index) ? offset_second : offset_first;
    assign new_negative = result_product ^ write_q[7];
    assign new_message = new_negative ? (8'd0 - {4'd0, new_magnitude}) : {4'd0, new_magnitude};
    assign sum = write_q + new_message;

    always_comb begin
        if (!sum[7] && sum[6]) begin
            saturated = 7'd63;
        end else if (sum[7] && (!sum[6] || sum[5:0] == 6'd0)) begin
            saturated = 7'h41;
        end else begin
            saturated = sum[6:0];
        end
    end

    always_ff @(posedge clk) begin
        new_posterior <= saturated;
        if (write_valid) begin
            odd <= ((write_edge == 3'd0) ? 1'b0 : odd) ^ saturated[6];
            changed <= ((write_edge == 3'd0) ? 1'b0 : changed) | (saturated[6] ^ write_sign_old);
        end
    end

endmodule
