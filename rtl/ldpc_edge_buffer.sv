// Edge buffer

module ldpc_edge_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // allocate at issue
    input  logic        allocate,
    input  logic [3:0]  allocate_slot,
    input  logic [10:0] allocate_line,
    input  logic [2:0]  allocate_rotation,

    // store the variable-to-check values
    input  logic        store,
    input  logic [3:0]  store_slot,
    input  logic [63:0] store_q,
    input  logic [7:0]  store_sign_old,

    // read for the write-back
    input  logic [3:0]  read_slot,
    output logic [10:0] read_line,
    output logic [2:0]  read_rotation,
    output logic [63:0] read_q,
    output logic [7:0]  read_sign_old,

    // retire when the write is at the RAM pins
    input  logic        retire,
    input  logic [3:0]  retire_slot,

    // read-after-write check
    input  logic [10:0] check_line,
    output logic        check_match
);

    localparam int SLOTS = 16;

    logic [SLOTS-1:0] pending;
    logic [10:0]      lines [SLOTS];
    logic [2:0]       rotations [SLOTS];
    logic [63:0]      values [SLOTS];
    logic [7:0]       signs [SLOTS];
    logic [SLOTS-1:0] hits;
    logic [SLOTS-1:0] store_here;

    // Track edges in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            if (retire) begin
                pending[retire_slot] <= 1'b0;
            end
            if (allocate) begin
                pending[allocate_slot] <= 1'b1;
            end
        end
    end

    // Keep the line and rotation of each edge on the domain clock
    // Allocate settles late, after the read-after-write compare, and a gate
    // needs its enable earlier than a register does, so these stay ungated.
    always_ff @(posedge clk) begin
        if (allocate) begin
            lines[allocate_slot] <= allocate_line;
            rotations[allocate_slot] <= allocate_rotation;
        end
    end

    // Gate each slot's values to its own store
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic        store_clk;
        logic [63:0] value;
        logic [7:0]  sign;

        assign store_here[slot] = store && store_slot == 4'(slot);

        clock_gate u_store_gate (
            .clk      (clk),
            .enable   (store_here[slot]),
            .scan_mode(scan_mode),
            .gated_clk(store_clk)
        );

        always_ff @(posedge store_clk) begin
            value <= store_q;
            sign <= store_sign_old;
        end

        assign values[slot] = value;
        assign signs[slot] = sign;
    end

    assign read_line = lines[read_slot];
    assign read_rotation = rotations[read_slot];
    assign read_q = values[read_slot];
    assign read_sign_old = signs[read_slot];

    // Compare with every line whose write is still to come
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            hits[slot] = pending[slot] && (lines[slot] == check_line);
        end
    end

    assign check_match = |hits;

    // The buffer never fills: at most 15 edges are in flight
    always_ff @(posedge clk) begin
        if (rst_n && allocate) begin
            assert (!pending[allocate_slot] || (retire && retire_slot == allocate_slot))
                else $error("ldpc_edge_buffer: slot %0d allocated while in flight", allocate_slot);
        end
    end

endmodule
