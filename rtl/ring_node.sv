// Register ring node

module ring_node (
    input  logic             clk,
    input  logic             rst_port_n,
    input  logic             scan_mode,
    input  logic [7:0]       in_data,
    input  logic             in_frame,
    output logic [7:0]       out_data,
    output logic             out_frame,
    input  logic [1:0]       closing,
    input  logic [1:0]       acknowledge_toggle,
    input  logic [1:0][15:0] response_data,
    input  logic [1:0]       response_error,
    input  logic [1:0]       response_reset,
    output logic [1:0]       closed,
    output logic [1:0]       request_toggle,
    output logic [1:0]       request_write,
    output logic [1:0][6:0]  request_address,
    output logic [1:0][15:0] request_data
);

    localparam int DEPTH = 8;
    localparam logic [2:0] POSITION_NONE = 3'd7;
    localparam logic [2:0] CODE_OK = 3'd1;
    localparam logic [2:0] CODE_STOPPED = 3'd2;
    localparam logic [2:0] CODE_RESET = 3'd3;
    localparam logic [2:0] CODE_BUSY = 3'd4;
    localparam logic [2:0] CODE_NO_REGISTER = 3'd5;

    logic             rst_n;
    logic [7:0]       stage_data [DEPTH];
    logic             stage_frame [DEPTH];
    logic [2:0]       stage_position [DEPTH];
    logic             stage_bound [DEPTH];
    logic             stage_slot [DEPTH];
    logic [2:0]       position_in;
    logic             command_write;
    logic             domain;
    logic             decide;
    logic [1:0]       launch;
    logic [2:0]       decision_code;
    logic             slot_next;
    logic             slot_waiting [2];
    logic             slot_write [2];
    logic             slot_domain [2];
    logic [2:0]       slot_code [2];
    logic [15:0]      slot_data [2];
    logic [1:0]       stopped;
    logic [1:0]       busy;
    logic [1:0]       complete;
    logic             out_slot;
    logic [2:0]       out_position;
    logic [7:0]       out_byte;
    logic [2:0]       answer_code;
    logic [7:0]       answer_high;
    logic [7:0]       answer_low;
    logic             done_before;
    logic             answer_due;
    logic [7:0]       served_byte;
    logic [7:0]       hop_byte;
    logic             served_here;

    reset_sync u_reset_sync (
        .clk           (clk),
        .rst_in_n      (rst_port_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (rst_n),
        .port_rst_out_n()
    );

    // Ports to the sample (0) and decoder (1) domains
    for (genvar d = 0; d < 2; d++) begin : g_port
        ring_domain_port u_port (
            .clk               (clk),
            .rst_n             (rst_n),
            .closing           (closing[d]),
            .acknowledge_toggle(acknowledge_toggle[d]),
            .closed            (closed[d]),
            .request_toggle    (request_toggle[d]),
            .request_write     (request_write[d]),
            .request_address   (request_address[d]),
            .request_data      (request_data[d]),
            .launch            (launch[d]),
            .write             (command_write),
            .address           (stage_data[2][6:0]),
            .data              ({stage_data[1], stage_data[0]}),
            .stopped           (stopped[d]),
            .busy              (busy[d]),
            .complete          (complete[d])
        );
    end

    // Count byte positions from the frame marker
    always_comb begin
        if (in_frame) begin
            position_in = 3'd0;
        end else if (stage_position[0] < 3'd4) begin
            position_in = stage_position[0] + 3'd1;
        end else begin
            position_in = POSITION_NONE;
        end
    end

    // Decide with bytes 3 to 0 of one frame in stage_data[0] to stage_data[3]
    assign command_write = stage_data[3][7];
    assign domain        = stage_data[2][7];
    assign decide        = (stage_position[0] == 3'd3) && !stage_data[3][6] && (stage_data[3][3:0] == 4'd0);

    always_comb begin
        launch = 2'b00;
        if (stopped[domain]) begin
            decision_code = CODE_STOPPED;
        end else if (busy[domain]) begin
            decision_code = CODE_BUSY;
        end else begin
            decision_code = CODE_OK;
            launch[domain] = decide;
        end
    end

    // Shift every byte, binding bytes 2 to 4 of a decided frame to its answer slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < DEPTH; k++) begin
                stage_data[k]     <= 8'd0;
                stage_frame[k]    <= 1'b0;
                stage_position[k] <= POSITION_NONE;
                stage_bound[k]    <= 1'b0;
                stage_slot[k]     <= 1'b0;
            end
        end else begin
            stage_data[0]     <= in_data;
            stage_frame[0]    <= in_frame;
            stage_position[0] <= position_in;
            stage_bound[0]    <= decide && !in_frame;
            stage_slot[0]     <= slot_next;
            for (int k = 1; k < DEPTH; k++) begin
                stage_data[k]     <= stage_data[k-1];
                stage_frame[k]    <= stage_frame[k-1];
                stage_position[k] <= stage_position[k-1];
                stage_bound[k]    <= stage_bound[k-1];
                stage_slot[k]     <= stage_slot[k-1];
            end
            if (decide) begin
                stage_bound[1] <= 1'b1;
                stage_slot[1]  <= slot_next;
                stage_bound[2] <= 1'b1;
                stage_slot[2]  <= slot_next;
            end
        end
    end

    // Answer slots, written at the decision and completed by the domain port. Two are
    // enough, since a frame's last answered byte leaves before the decision after next.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_next <= 1'b0;
            for (int s = 0; s < 2; s++) begin
                slot_waiting[s] <= 1'b0;
                slot_write[s]   <= 1'b0;
                slot_domain[s]  <= 1'b0;
                slot_code[s]    <= 3'd0;
                slot_data[s]    <= 16'd0;
            end
        end else begin
            if (decide) begin
                slot_next <= !slot_next;
            end
            for (int s = 0; s < 2; s++) begin
                if (decide && (slot_next == s[0])) begin
                    slot_waiting[s] <= (launch != 2'b00);
                    slot_write[s]   <= command_write;
                    slot_domain[s]  <= domain;
                    slot_code[s]    <= decision_code;
                end else if (slot_waiting[s]) begin
                    if (answer_due && (out_slot == s[0])) begin
                        // The clock of the domain stopped outside the handshake, so report it as a reset.
                        // This wins over a completion in the same cycle, whose first answer byte has
                        // already left as RESET.
                        slot_waiting[s] <= 1'b0;
                        slot_code[s]    <= CODE_RESET;
                    end else if (complete[slot_domain[s]]) begin
                        slot_waiting[s] <= 1'b0;
                        if (response_reset[slot_domain[s]]) begin
                            slot_code[s] <= CODE_RESET;
                        end else if (response_error[slot_domain[s]]) begin
                            slot_code[s] <= CODE_NO_REGISTER;
                        end else begin
                            slot_code[s] <= CODE_OK;
                            slot_data[s] <= response_data[slot_domain[s]];
                        end
                    end
                end
            end
        end
    end

    // Rewrite the leaving byte after the last stage, which gives a read one more ring cycle
    assign out_slot     = stage_slot[DEPTH-1];
    assign out_position = stage_position[DEPTH-1];
    assign out_byte     = stage_data[DEPTH-1];
    assign answer_due   = stage_bound[DEPTH-1] && ((out_position == 3'd4) || !slot_write[out_slot]);
    assign answer_code  = slot_waiting[out_slot] ? CODE_RESET : slot_code[out_slot];
    assign answer_high  = slot_data[out_slot][15:8];
    assign answer_low   = slot_data[out_slot][7:0];
    assign served_byte  = out_byte | 8'h40;
    assign hop_byte     = {out_byte[7:4], out_byte[3:0] - 4'd1};
    assign done_before  = out_byte[6];
    assign served_here  = !done_before && (out_byte[3:0] == 4'd0);

    always_comb begin
        out_data = out_byte;
        if (out_position == 3'd0) begin
            if (served_here) begin
                out_data = served_byte;
            end else if (!done_before) begin
                out_data = hop_byte;
            end
        end else if (stage_bound[DEPTH-1]) begin
            if (out_position == 3'd4) begin
                out_data = {5'd0, answer_code};
            end else if (!slot_write[out_slot]) begin
                if (answer_code != CODE_OK) begin
                    out_data = 8'd0;
                end else if (out_position == 3'd2) begin
                    out_data = answer_high;
                end else begin
                    out_data = answer_low;
                end
            end
        end
    end

    assign out_frame = stage_frame[DEPTH-1];

endmodule
