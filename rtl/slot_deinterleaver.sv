// Slot reader and deinterleaver

module slot_deinterleaver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        enable,
    input  logic        stop_request,
    input  logic        unload_started,
    input  logic        slot_sent,
    output logic        quiet,
    output logic        reading,
    // slot buffer
    input  logic        sb_slot_valid,
    output logic        sb_slot_ready,
    output logic        sb_req_valid,
    input  logic        sb_req_ready,
    output logic [14:0] sb_req_addr,
    input  logic        sb_rsp_valid,
    output logic        sb_rsp_ready,
    input  logic [31:0] sb_rsp_data,
    // codeword load
    output logic        load_valid,
    input  logic        load_ready,
    output logic [31:0] load_data
);

    localparam logic [5:0]  DRAIN_CYCLES = 6'd40;
    localparam logic [4:0]  LAST_OFFSET = 5'd31;
    localparam logic [5:0]  LAST_COLUMN = 6'd35;
    localparam logic [3:0]  LAST_CODEWORD = 4'd14;
    localparam logic [14:0] OFFSET_STEP = 15'd36;
    localparam logic [14:0] CODEWORD_STEP = 15'd1117;

    logic [5:0]  drain_count;
    logic        draining;
    logic        slot_active;
    logic        fresh;
    logic [4:0]  offset;
    logic [5:0]  column;
    logic [3:0]  codeword;
    logic [14:0] column_start;
    logic        all_raised;
    logic        boundary;
    logic        awaiting_unload;
    logic [2:0]  outstanding;
    logic [2:0]  committed;
    logic        start;
    logic        raise;
    logic        accept;
    logic        response;
    logic        pop;
    logic        release_due;

    // Take and drop responses for 40 ready cycles after reset, because the slot buffer
    // can still answer requests from before the reset. No request is raised meanwhile.
    assign draining = drain_count != 6'd0;

    // The port registers here and below take the reset branch of their own (port_rst_n)
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sb_rsp_ready <= 1'b0;
        end else begin
            sb_rsp_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= DRAIN_CYCLES;
        end else if (sb_rsp_ready && draining) begin
            drain_count <= drain_count - 6'd1;
        end
    end

    // Take a slot
    assign start = !slot_active && !sb_slot_ready && !draining && enable && sb_slot_valid && !stop_request;
    assign all_raised = !fresh && offset == LAST_OFFSET && column == LAST_COLUMN && codeword == LAST_CODEWORD;
    // Release the slot only once its last byte has left, so that a reset before then
    // can read it again
    assign release_due = slot_active && all_raised && !sb_req_valid && outstanding == 3'd0 && slot_sent;

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sb_slot_ready <= 1'b0;
        end else begin
            sb_slot_ready <= release_due;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
        end else if (start) begin
            slot_active <= 1'b1;
        end else if (release_due) begin
            slot_active <= 1'b0;
        end
    end

    // Hold a codeword's first request until the decoder starts to unload the one before
    assign boundary = fresh || (offset == LAST_OFFSET && column == LAST_COLUMN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaiting_unload <= 1'b0;
        end else if (raise && !fresh && offset == LAST_OFFSET - 5'd1 && column == LAST_COLUMN) begin
            awaiting_unload <= 1'b1;
        end else if (unload_started) begin
            awaiting_unload <= 1'b0;
        end
    end

    // Raise requests in line order
    assign pop = load_valid && load_ready;
    assign raise = slot_active && !all_raised && !stop_request
                   && !(boundary && awaiting_unload)
                   && (!sb_req_valid || sb_req_ready)
                   && (committed != 3'd4 || pop);

    // Walk line l = 32c + a of codeword w, beat 36a + c at address 1152w + 36a + c
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b1;
            offset <= 5'd0;
            column <= 6'd0;
            codeword <= 4'd0;
            column_start <= 15'd0;
        end else if (start) begin
            fresh <= 1'b1;
        end else if (raise) begin
            fresh <= 1'b0;
            if (fresh) begin
                offset <= 5'd0;
                column <= 6'd0;
                codeword <= 4'd0;
                column_start <= 15'd0;
            end else if (offset != LAST_OFFSET) begin
                offset <= offset + 5'd1;
            end else if (column != LAST_COLUMN) begin
                offset <= 5'd0;
                column <= column + 6'd1;
                column_start <= column_start + 15'd1;
            end else begin
                offset <= 5'd0;
                column <= 6'd0;
                codeword <= codeword + 4'd1;
                column_start <= column_start + CODEWORD_STEP;
            end
        end
    end

    // Address of the next request, on the walk's steps above
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sb_req_addr <= 15'd0;
        end else if (raise && !start) begin
            if (fresh) begin
                sb_req_addr <= 15'd0;
            end else if (offset != LAST_OFFSET) begin
                sb_req_addr <= sb_req_addr + OFFSET_STEP;
            end else if (column != LAST_COLUMN) begin
                sb_req_addr <= column_start + 15'd1;
            end else begin
                sb_req_addr <= column_start + CODEWORD_STEP;
            end
        end
    end

    // Offer each request until it is taken
    assign accept = sb_req_valid && sb_req_ready;

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sb_req_valid <= 1'b0;
        end else if (raise) begin
            sb_req_valid <= 1'b1;
        end else if (accept) begin
            sb_req_valid <= 1'b0;
        end
    end

    // Count requests taken and not answered, and credits not yet returned by the load
    assign response = sb_rsp_valid && sb_rsp_ready && outstanding != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
            committed <= 3'd0;
        end else begin
            if (accept && !response) begin
                outstanding <= outstanding + 3'd1;
            end else if (response && !accept) begin
                outstanding <= outstanding - 3'd1;
            end
            if (raise && !pop) begin
                committed <= committed + 3'd1;
            end else if (pop && !raise) begin
                committed <= committed - 3'd1;
            end
        end
    end

    // Hold responses while the decoder is busy
    slot_response_fifo u_fifo (
        .clk      (clk),
        .rst_n    (rst_n),
        .push     (response),
        .push_data(sb_rsp_data),
        .pop      (pop),
        .not_empty(load_valid),
        .head_data(load_data)
    );

    assign quiet = !sb_req_valid && outstanding == 3'd0 && !sb_slot_ready && !draining && !slot_sent;
    assign reading = slot_active || load_valid;

endmodule
