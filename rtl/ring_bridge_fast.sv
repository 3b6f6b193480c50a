// Register crossing, fast-domain half

module ring_bridge_fast (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_ring_n,
    input  logic        scan_mode,
    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [6:0]  request_address,
    input  logic [15:0] request_data,
    output logic        acknowledge_toggle,
    output logic [15:0] response_data,
    output logic        response_error,
    output logic        response_reset,
    output logic        reg_req,
    output logic        reg_write,
    output logic [6:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [15:0] reg_rdata,
    input  logic        reg_error
);

    logic       bridge_rst_n;
    logic       request_seen;
    logic       request_taken;
    logic       start;
    logic [1:0] ring_ready;
    logic       take;
    logic       issued;
    logic       answer_due;

    // The ring reset clears this half even with the clock stopped
    reset_sync u_reset_sync (
        .clk           (clk),
        .rst_in_n      (rst_ring_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (bridge_rst_n),
        .port_rst_out_n()
    );

    // Follow the toggle with flops that no reset clears
    // A ring reset that cleared two of them at slightly different times could
    // show a start for one edge, and the strobe and the held word would take it.
    sync_2ff #(
        .RESETTABLE(1'b0)
    ) u_request_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (request_toggle),
        .q    (request_seen)
    );

    // Load the copy with 0 until ring_ready is up, on the clock and not by a reset
    // The node's toggle is 0 after the ring reset, so the first toggle that
    // the node sends after it is seen as a start, even one sent while this
    // clock was stopped. A toggle still 0 shows no start.
    always_ff @(posedge clk) begin
        request_taken <= request_seen && ring_ready[1];
    end

    // Take the held request on a new toggle
    assign start = request_seen != request_taken;

    // Hold off requests for two edges after the ring reset
    // The ring node clears its toggle at the reset, and the change needs up to
    // four edges to leave the synchronizer. The clear of ring_ready is the only
    // path from the reset's assertion to the strobe, and it can only lower it.
    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            ring_ready <= 2'b00;
        end else begin
            ring_ready <= {ring_ready[0], 1'b1};
        end
    end

    assign take = start && ring_ready[1];

    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            issued     <= 1'b0;
            answer_due <= 1'b0;
        end else begin
            issued     <= take;
            answer_due <= issued;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            reg_write <= request_write;
            reg_addr  <= request_address;
            reg_wdata <= request_data;
        end
    end

    // A domain in reset holds the strobe low, and the missing acknowledge then reports the reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_req <= 1'b0;
        end else begin
            reg_req <= take;
        end
    end

    // Answer every request exactly two cycles after taking it
    always_ff @(posedge clk) begin
        if (answer_due) begin
            response_data  <= reg_rdata;
            response_error <= reg_error;
            response_reset <= !reg_ack;
        end
    end

    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (answer_due) begin
            acknowledge_toggle <= request_taken;
        end
    end

endmodule
