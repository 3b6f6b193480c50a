// Decoded byte output

module byte_output (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       port_rst_n,
    input  logic       scan_mode,
    input  logic       stop_request,
    output logic       holding,
    output logic       codeword_sent,
    output logic       slot_sent,
    // hard decisions
    input  logic       unload_valid,
    output logic       unload_ready,
    input  logic [7:0] unload_bits,
    input  logic [9:0] unload_line,
    // bytes
    output logic       byte_valid,
    input  logic       byte_ready,
    output logic [7:0] byte_data,
    output logic       byte_last
);

    localparam logic [4:0] LAST_LINE = 5'd31;
    localparam logic [4:0] LAST_BYTE = 5'd31;
    localparam logic [4:0] LAST_INFORMATION_COLUMN = 5'd17;
    localparam logic [3:0] LAST_CODEWORD = 4'd14;

    logic [511:0]          column_bits;
    logic                  column_clk;
    logic [1:0]            buffer_full;
    logic [1:0]            buffer_last;
    logic                  fill_select;
    logic                  drain_select;
    logic [4:0]            byte_index;
    logic [3:0]            codeword_count;
    logic                  fill;
    logic                  fill_done;
    logic                  advance;
    logic                  drain_done;
    logic [1:0][7:0]       buffer_byte;
    logic [7:0]            next_byte;
    logic                  sent_last;

    // Fill one buffer with a block column
    assign unload_ready = !buffer_full[fill_select];
    assign fill = unload_valid && unload_ready;
    assign fill_done = fill && unload_line[4:0] == LAST_LINE;

    // Gate the buffers to the fills
    clock_gate u_column_gate (
        .clk      (clk),
        .enable   (fill),
        .scan_mode(scan_mode),
        .gated_clk(column_clk)
    );

    // Keep line l of buffer b in bits 8 (32b + l) to 8 (32b + l) + 7
    always_ff @(posedge column_clk) begin
        for (int line = 0; line < 64; line++) begin
            if (fill && {fill_select, unload_line[4:0]} == 6'(line)) begin
                column_bits[8 * line +: 8] <= unload_bits;
            end
        end
    end

    // Byte q takes bit q div 4 of lines 8 (q mod 4) to 8 (q mod 4) + 7
    for (genvar b = 0; b < 2; b++) begin : g_buffer
        for (genvar i = 0; i < 8; i++) begin : g_bit
            assign buffer_byte[b][i] = column_bits[{1'(b), byte_index[1:0], 3'(i), byte_index[4:2]}];
        end
    end

    // Choose the buffer last, which keeps the select's load small
    assign next_byte = buffer_byte[drain_select];

    // Drain the other buffer one byte at a time
    assign advance = buffer_full[drain_select] && !stop_request && (!byte_valid || byte_ready);
    assign drain_done = advance && byte_index == LAST_BYTE;

    // Port registers, on the reset branch of their own
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            byte_valid <= 1'b0;
            byte_data <= 8'd0;
            byte_last <= 1'b0;
        end else if (advance) begin
            byte_valid <= 1'b1;
            byte_data <= next_byte;
            byte_last <= buffer_last[drain_select] && byte_index == LAST_BYTE;
        end else if (byte_ready) begin
            byte_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_index <= 5'd0;
        end else if (advance) begin
            byte_index <= byte_index + 5'd1;
        end
    end

    // Hand buffers between fill and drain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= 2'b00;
            buffer_last <= 2'b00;
            fill_select <= 1'b0;
            drain_select <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (fill_done && fill_select == 1'(i)) begin
                    buffer_full[i] <= 1'b1;
                end else if (drain_done && drain_select == 1'(i)) begin
                    buffer_full[i] <= 1'b0;
                end
            end
            if (fill_done) begin
                buffer_last[fill_select] <= unload_line[9:5] == LAST_INFORMATION_COLUMN;
                fill_select <= !fill_select;
            end
            if (drain_done) begin
                drain_select <= !drain_select;
            end
        end
    end

    // Count codewords sent in the slot
    assign sent_last = byte_valid && byte_ready && byte_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword_sent <= 1'b0;
            slot_sent <= 1'b0;
            codeword_count <= 4'd0;
        end else begin
            codeword_sent <= sent_last;
            slot_sent <= sent_last && codeword_count == LAST_CODEWORD;
            if (sent_last) begin
                codeword_count <= codeword_count == LAST_CODEWORD ? 4'd0 : codeword_count + 4'd1;
            end
        end
    end

    assign holding = buffer_full != 2'b00 || byte_valid;

endmodule
