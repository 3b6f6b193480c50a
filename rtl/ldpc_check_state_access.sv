// Check-state RAM access

module ldpc_check_state_access (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    // record read
    input  logic         read_valid,
    input  logic [8:0]   read_quotient,
    input  logic [2:0]   read_remainder,
    input  logic [1:0]   read_offset,
    output logic [135:0] record,

    // record write
    input  logic         write_valid,
    input  logic [8:0]   write_quotient,
    input  logic [2:0]   write_remainder,
    input  logic [1:0]   write_offset,
    input  logic [135:0] write_record
);

    localparam int RAMS = 5;

    logic         request_valid;
    logic [8:0]   request_quotient;
    logic [2:0]   request_remainder;
    logic [1:0]   request_offset;

    logic [4:0]   read_enable;
    logic [8:0]   read_address [RAMS];
    logic [31:0]  read_data [RAMS];
    logic [31:0]  captured [RAMS];
    logic [2:0]   read_pending;
    logic [2:0]   read_remainder_delayed [3];
    logic [1:0]   read_offset_delayed [3];
    logic [31:0]  ordered [RAMS];
    logic [159:0] ordered_bytes;
    logic [135:0] extracted;

    logic         store_valid;
    logic [8:0]   store_quotient;
    logic [2:0]   store_remainder;
    logic [1:0]   store_offset;
    logic [135:0] store_record;
    logic [159:0] placed;
    logic [19:0]  placed_mask;
    logic [31:0]  spread_data [RAMS];
    logic [3:0]   spread_mask [RAMS];

    logic [4:0]   write_enable;
    logic [3:0]   write_mask [RAMS];
    logic [8:0]   write_address [RAMS];
    logic [31:0]  write_data [RAMS];

    // Register the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_quotient <= read_quotient;
        request_remainder <= read_remainder;
        request_offset <= read_offset;
    end

    // Register the read pins: word w of the record is in RAM w mod 5
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
            read_pending <= '0;
        end else begin
            read_enable <= {RAMS{request_valid}};
            read_pending <= {read_pending[1:0], request_valid};
        end
    end

    always_ff @(posedge clk) begin
        for (int ram = 0; ram < RAMS; ram++) begin
            read_address[ram] <= request_quotient + ((3'(ram) < request_remainder) ? 9'd1 : 9'd0);
        end
        read_remainder_delayed[0] <= request_remainder;
        read_offset_delayed[0] <= request_offset;
        for (int stage = 1; stage < 3; stage++) begin
            read_remainder_delayed[stage] <= read_remainder_delayed[stage-1];
            read_offset_delayed[stage] <= read_offset_delayed[stage-1];
        end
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

    // Put the five words in record order and drop the leading bytes
    always_comb begin
        for (int word = 0; word < RAMS; word++) begin
            ordered[word] = captured[word];
            for (int first = 1; first < RAMS; first++) begin
                if (read_remainder_delayed[2] == 3'(first)) begin
                    ordered[word] = captured[(word + first) % RAMS];
                end
            end
        end
    end

    assign ordered_bytes = {ordered[4], ordered[3], ordered[2], ordered[1], ordered[0]};
    assign extracted = 136'(ordered_bytes >> {read_offset_delayed[2], 3'd0});

    always_ff @(posedge clk) begin
        if (read_pending[2]) begin
            record <= extracted;
        end
    end

    // Register the write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            store_quotient <= write_quotient;
            store_remainder <= write_remainder;
            store_offset <= write_offset;
            store_record <= write_record;
        end
    end

    // Place the record's bytes and masks
    assign placed = {24'd0, store_record} << {store_offset, 3'd0};
    assign placed_mask = {3'd0, 17'h1ffff} << store_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            write_enable <= {RAMS{store_valid}};
        end
    end

    always_comb begin
        for (int ram = 0; ram < RAMS; ram++) begin
            spread_data[ram] = placed[32*ram +: 32];
            spread_mask[ram] = placed_mask[4*ram +: 4];
            for (int first = 1; first < RAMS; first++) begin
                if (store_remainder == 3'(first)) begin
                    spread_data[ram] = placed[32*((ram + RAMS - first) % RAMS) +: 32];
                    spread_mask[ram] = placed_mask[4*((ram + RAMS - first) % RAMS) +: 4];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ram = 0; ram < RAMS; ram++) begin
            write_address[ram] <= store_quotient + ((3'(ram) < store_remainder) ? 9'd1 : 9'd0);
            write_data[ram] <= spread_data[ram];
            write_mask[ram] <= spread_mask[ram];
        end
    end

endmodule
