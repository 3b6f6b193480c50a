// Beacon correlator

module correlator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_mode,
    input  logic               search_start,
    input  logic [9:0]         search_blocks,
    input  logic               smp_valid,
    // The quantizer step is 32, so the five low bits go unused
    // verilator lint_off UNUSEDSIGNAL
    input  logic [9:0]         smp_i,
    input  logic [9:0]         smp_q,
    // verilator lint_on UNUSEDSIGNAL
    output logic               final_sample,
    output logic               window_valid,
    output logic signed [20:0] window_re,
    output logic signed [20:0] window_im,
    output logic [9:0]         window_position,
    output logic               window_last
);

    localparam int WINDOW_BLOCKS = 32;

    // Search progress
    logic        accepting;
    logic [10:0] write_position;
    logic        filled;
    logic [10:0] block_index;
    logic [10:0] final_block;
    logic        final_next;

    // Sample capture
    logic        sample_valid;
    logic [9:5]  sample_i;
    logic [9:5]  sample_q;

    // Sync RAM ports
    logic        write_enable;
    logic [3:0]  write_mask;
    logic [8:0]  write_addr;
    logic [31:0] write_data;
    logic        read_enable;
    logic [8:0]  read_addr;
    logic [31:0] read_data;
    logic [31:0] read_capture;
    logic        read_wait;
    logic        read_ready;
    logic [31:0] old_word;

    // Quantizer and old sample
    logic [3:0]  new_code_i;
    logic [3:0]  new_code_q;
    logic [7:0]  old_code;

    // Stage 1: codes
    logic        code_valid;
    logic        code_first;
    logic        code_last;
    logic        code_window;
    logic        code_final;
    logic        code_subtract;
    logic signed [4:0] level_a;
    logic signed [4:0] level_b;
    logic signed [4:0] level_c;
    logic signed [4:0] level_d;

    // Stage 2: products
    logic signed [8:0] full_ac;
    logic signed [8:0] full_bd;
    logic signed [8:0] full_bc;
    logic signed [8:0] full_ad;
    logic        product_valid;
    logic        product_first;
    logic        product_last;
    logic        product_window;
    logic        product_final;
    logic        product_subtract;
    logic signed [9:0] product_re;
    logic signed [9:0] product_im;

    // Stage 3: block sums and their history
    logic        block_done;
    logic        block_window;
    logic        block_final;
    logic        block_subtract;
    logic signed [15:0] block_re;
    logic signed [15:0] block_im;
    logic signed [15:0] history_re [WINDOW_BLOCKS];
    logic signed [15:0] history_im [WINDOW_BLOCKS];

    // Flag the sample that ends the last window position
    assign final_next = filled && (write_position[5:0] == 6'd63) && (block_index == final_block);

    // Latch the search length
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_block <= 11'd0;
        end else if (search_start) begin
            final_block <= {1'b0, (search_blocks == 10'd0) ? 10'd1 : search_blocks} + 11'd30;
        end
    end

    // Take samples while the search needs them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepting <= 1'b0;
            sample_valid <= 1'b0;
            final_sample <= 1'b0;
        end else begin
            sample_valid <= smp_valid && (accepting || search_start);
            final_sample <= smp_valid && accepting && final_next && !search_start;
            if (search_start) begin
                accepting <= 1'b1;
            end else if (smp_valid && final_next) begin
                accepting <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (smp_valid) begin
            sample_i <= smp_i[9:5];
            sample_q <= smp_q[9:5];
        end
    end

    // Quantize to 4 bits with saturation
    function automatic logic [3:0] quantize(input logic [4:0] upper);
        if (upper[4] && !upper[3]) begin
            quantize = 4'b1000;
        end else if (!upper[4] && upper[3]) begin
            quantize = 4'b0111;
        end else begin
            quantize = upper[3:0];
        end
    endfunction

    // Drop the five low bits, which the quantizer never uses
    assign new_code_i = quantize(sample_i[9:5]);
    assign new_code_q = quantize(sample_q[9:5]);
    assign old_code = old_word[8 * write_position[1:0] +: 8];

    // Count positions, blocks and the first 2,048 samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_position <= 11'd0;
            filled <= 1'b0;
            block_index <= 11'd0;
        end else if (search_start) begin
            write_position <= 11'd0;
            filled <= 1'b0;
            block_index <= 11'd0;
        end else if (sample_valid) begin
            write_position <= write_position + 11'd1;
            if (write_position == 11'd2047) begin
                filled <= 1'b1;
            end
            if (filled && (write_position[5:0] == 6'd63)) begin
                block_index <= block_index + 11'd1;
            end
        end
    end

    // Write each sample into its byte, read the next word ahead
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            read_enable <= 1'b0;
            read_wait <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_enable <= sample_valid && !search_start;
            read_enable <= sample_valid && !search_start && (write_position[1:0] == 2'd3);
            read_wait <= read_enable;
            read_ready <= read_wait;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            write_addr <= write_position[10:2];
            write_mask <= 4'b0001 << write_position[1:0];
            write_data <= {4{new_code_i, new_code_q}};
            read_addr <= write_position[10:2] + 9'd1;
        end
    end

    sram_512x32 u_sync_ram (
        .clk         (clk),
        .scan_mode   (scan_mode),
        .write_enable(write_enable),
        .write_mask  (write_mask),
        .write_addr  (write_addr),
        .write_data  (write_data),
        .read_enable (read_enable),
        .read_addr   (read_addr),
        .read_data   (read_data)
    );

    // Capture read data straight from the macro, then hold the word
    always_ff @(posedge clk) begin
        read_capture <= read_data;
    end

    always_ff @(posedge clk) begin
        if (read_ready) begin
            old_word <= read_capture;
        end
    end

    // Stage 1: codes of the new and the 2,048 samples older sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
            code_first <= 1'b0;
            code_last <= 1'b0;
            code_window <= 1'b0;
            code_final <= 1'b0;
            code_subtract <= 1'b0;
        end else begin
            code_valid <= sample_valid && filled && !search_start;
            code_first <= write_position[5:0] == 6'd0;
            code_last <= write_position[5:0] == 6'd63;
            code_window <= block_index >= 11'd31;
            code_final <= block_index == final_block;
            code_subtract <= block_index >= 11'd32;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            level_a <= {new_code_i, 1'b1};
            level_b <= {new_code_q, 1'b1};
            level_c <= {old_code[7:4], 1'b1};
            level_d <= {old_code[3:0], 1'b1};
        end
    end

    // Stage 2: product with the conjugate of the old sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_window <= 1'b0;
            product_final <= 1'b0;
            product_subtract <= 1'b0;
        end else begin
            product_valid <= code_valid && !search_start;
            product_first <= code_first;
            product_last <= code_last;
            product_window <= code_window;
            product_final <= code_final;
            product_subtract <= code_subtract;
        end
    end

    // Multiply in 9 bits, enough for the largest product of 225
    assign full_ac = 9'(level_a) * 9'(level_c);
    assign full_bd = 9'(level_b) * 9'(level_d);
    assign full_bc = 9'(level_b) * 9'(level_c);
    assign full_ad = 9'(level_a) * 9'(level_d);

    always_ff @(posedge clk) begin
        if (code_valid) begin
            product_re <= 10'(full_ac) + 10'(full_bd);
            product_im <= 10'(full_bc) - 10'(full_ad);
        end
    end

    // Stage 3: sum 64 products into a block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_done <= 1'b0;
            block_window <= 1'b0;
            block_final <= 1'b0;
            block_subtract <= 1'b0;
        end else begin
            block_done <= product_valid && product_last && !search_start;
            block_window <= product_window;
            block_final <= product_final;
            block_subtract <= product_subtract;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            if (product_first) begin
                block_re <= 16'(product_re);
                block_im <= 16'(product_im);
            end else begin
                block_re <= block_re + 16'(product_re);
                block_im <= block_im + 16'(product_im);
            end
        end
    end

    // Shift the block history; blocks of an earlier search are never subtracted
    logic history_clk;

    clock_gate u_history_gate (
        .clk      (clk),
        .enable   (block_done),
        .scan_mode(scan_mode),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_re[0] <= block_re;
        history_im[0] <= block_im;
        for (int k = 1; k < WINDOW_BLOCKS; k++) begin
            history_re[k] <= history_re[k - 1];
            history_im[k] <= history_im[k - 1];
        end
    end

    // Stage 4: window sum over the last 32 blocks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_last <= 1'b0;
            window_position <= 10'd0;
            window_re <= 21'sd0;
            window_im <= 21'sd0;
        end else if (search_start) begin
            window_valid <= 1'b0;
            window_last <= 1'b0;
            window_position <= 10'd0;
            window_re <= 21'sd0;
            window_im <= 21'sd0;
        end else begin
            window_valid <= block_done && block_window;
            window_last <= block_done && block_final;
            if (block_done && block_subtract) begin
                window_re <= window_re + 21'(block_re) - 21'(history_re[WINDOW_BLOCKS - 1]);
                window_im <= window_im + 21'(block_im) - 21'(history_im[WINDOW_BLOCKS - 1]);
            end else if (block_done) begin
                window_re <= window_re + 21'(block_re);
                window_im <= window_im + 21'(block_im);
            end
            if (window_valid) begin
                window_position <= window_position + 10'd1;
            end
        end
    end

endmodule
