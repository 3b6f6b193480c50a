// Posterior RAM access

module ldpc_posterior_access (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // line read
    input  logic        read_valid,
    input  logic [10:0] read_word,
    input  logic [1:0]  read_offset,
    output logic [55:0] line,

    // line write
    input  logic        write_valid,
    input  logic [10:0] write_word,
    input  logic [1:0]  write_offset,
    input  logic [55:0] write_line
);

    localparam int RAMS = 4;

    logic [3:0]   read_enable;
    logic [1:0]   read_distance [RAMS];
    logic [3:0]   read_needed;
    logic [8:0]   read_address [RAMS];
    logic [31:0]  read_data [RAMS];
    logic [31:0]  captured [RAMS];
    logic [3:0]   read_start [3];

    logic [3:0]   write_enable;
    logic [3:0]   write_mask [RAMS];
    logic [8:0]   write_address [RAMS];
    logic [31:0]  write_data [RAMS];

    logic [3:0]   write_start;
    logic [255:0] write_doubled;
    logic [127:0] write_bytes;
    logic [31:0]  write_mask_doubled;
    logic [15:0]  write_bytes_mask;
    logic [127:0] read_bytes;
    logic [55:0]  read_line;

    // Read only the two or three words of the line
    always_comb begin
        for (int ram = 0; ram < RAMS; ram++) begin
            read_distance[ram] = 2'(ram) - read_word[1:0];
            read_needed[ram] = (read_distance[ram] != 2'd3) && (read_distance[ram] != 2'd2 || read_offset[1]);
        end
    end

    // Register the read pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
        end else begin
            for (int ram = 0; ram < RAMS; ram++) begin
                read_enable[ram] <= read_valid && read_needed[ram];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ram = 0; ram < RAMS; ram++) begin
            read_address[ram] <= read_word[10:2] + ((2'(ram) < read_word[1:0]) ? 9'd1 : 9'd0);
        end
    end

    // Carry the byte position to the data
    always_ff @(posedge clk) begin
        read_start[0] <= {read_word[1:0], read_offset};
        read_start[1] <= read_start[0];
        read_start[2] <= read_start[1];
    end

    // RAMs
    for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
        sram_512x32 u_ram (
            .clk         (clk),
            .scan_mode   (scan_mode),
            .write_enable(write_enable[ram]),
            .write_mask  (write_mask[ram]),
            .write_addr  (write_address[ram]),
            .write_data  (write_data[ram]),
            .read_enable (read_enable[ram]),
            .read_addr   (read_address[ram]),
            .read_data   (read_data[ram])
        );
    end

    // Capture the read data
    always_ff @(posedge clk) begin
        for (int ram = 0; ram < RAMS; ram++) begin
            captured[ram] <= read_data[ram];
        end
    end

    // Extract the line's seven bytes
    assign read_bytes = {captured[3], captured[2], captured[1], captured[0]};
    assign read_line = 56'({read_bytes, read_bytes} >> {read_start[2], 3'd0});

    always_ff @(posedge clk) begin
        line <= read_line;
    end

    // Place the line's bytes and masks
    assign write_start = {write_word[1:0], write_offset};
    assign write_doubled = {128'd0, 72'd0, write_line} << {write_start, 3'd0};
    assign write_bytes = write_doubled[127:0] | write_doubled[255:128];
    assign write_mask_doubled = {16'd0, 16'h007f} << write_start;
    assign write_bytes_mask = write_mask_doubled[15:0] | write_mask_doubled[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            for (int ram = 0; ram < RAMS; ram++) begin
                write_enable[ram] <= write_valid && (write_bytes_mask[4*ram +: 4] != 4'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ram = 0; ram < RAMS; ram++) begin
            write_mask[ram] <= write_bytes_mask[4*ram +: 4];
            write_data[ram] <= write_bytes[32*ram +: 32];
            write_address[ram] <= write_word[10:2] + ((2'(ram) < write_word[1:0]) ? 9'd1 : 9'd0);
        end
    end

endmodule
