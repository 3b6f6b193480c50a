// Ring node port to one fast domain

module ring_domain_port #(
    parameter int GUARD_CYCLES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        closing,
    input  logic        acknowledge_toggle,
    output logic        closed,
    output logic        request_toggle,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [15:0] request_data,
    input  logic        launch,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [15:0] data,
    output logic        stopped,
    output logic        busy,
    output logic        complete
);

    logic       closing_seen;
    logic       acknowledge_seen;
    logic       acknowledge_taken;
    logic [2:0] guard;

    // Closing and acknowledge into the ring clock. Closed and its view of closing
    // start at 1 so that a domain can stop while the ring is in reset.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_closing_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (closing),
        .q    (closing_seen)
    );

    sync_2ff u_acknowledge_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (acknowledge_toggle),
        .q    (acknowledge_seen)
    );

    // Status for the node's answer
    assign busy     = request_toggle != acknowledge_taken;
    assign stopped  = closed || closing_seen || (guard != 3'd0);
    assign complete = busy && (acknowledge_seen == request_toggle);

    // Closed only with nothing in flight. The guard after each fall covers a domain
    // that stops again on its stale view of closed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed <= 1'b1;
            guard  <= 3'd0;
        end else if (closed && !closing_seen) begin
            closed <= 1'b0;
            guard  <= 3'(GUARD_CYCLES);
        end else if (!closed && closing_seen && !busy) begin
            closed <= 1'b1;
            guard  <= 3'd0;
        end else if (guard != 3'd0) begin
            guard <= guard - 3'd1;
        end
    end

    // Request and acknowledge toggles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle    <= 1'b0;
            acknowledge_taken <= 1'b0;
        end else begin
            if (launch) begin
                request_toggle <= !request_toggle;
            end
            if (complete) begin
                acknowledge_taken <= acknowledge_seen;
            end
        end
    end

    // Held for the fast half while the toggle crosses
    always_ff @(posedge clk) begin
        if (launch) begin
            request_write   <= write;
            request_address <= address;
            request_data    <= data;
        end
    end

endmodule
