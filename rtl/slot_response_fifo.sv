// Slot-buffer response FIFO

module slot_response_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        pop,
    output logic        not_empty,
    output logic [31:0] head_data
);

    logic [31:0] entries [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;

    // Store responses
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    // Move pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
        end
    end

    assign not_empty = count != 3'd0;
    assign head_data = entries[read_pointer];

endmodule
