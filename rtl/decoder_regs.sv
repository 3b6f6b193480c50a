// Decoder-domain registers

module decoder_regs (
    input  logic        clk,
    input  logic        rst_n,
    // ring bridge
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [6:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        reg_error,
    // configuration
    output logic        enable,
    output logic [3:0]  iterations,
    // events
    input  logic        busy,
    input  logic        codeword_sent,
    input  logic        slot_sent,
    input  logic        codeword_decoded,
    input  logic        parity_fail,
    input  logic        stall
);

    localparam logic [6:0]  ADDR_ID = 7'h00;
    localparam logic [6:0]  ADDR_CTRL = 7'h01;
    localparam logic [6:0]  ADDR_ITER = 7'h02;
    localparam logic [6:0]  ADDR_STATUS = 7'h03;
    localparam logic [6:0]  ADDR_CODEWORDS = 7'h04;
    localparam logic [6:0]  ADDR_STALLS = 7'h05;
    localparam logic [6:0]  ADDR_SCRATCH = 7'h06;
    localparam logic [15:0] IDENTIFIER = 16'hD301;

    logic        slot_done;
    logic        parity_failed;
    logic [15:0] codewords;
    logic [15:0] stalls;
    logic [15:0] scratch;
    logic        write_strobe;
    logic        clear_strobe;
    logic        known;
    logic [15:0] read_value;

    assign write_strobe = reg_req && reg_write;
    assign clear_strobe = write_strobe && reg_addr == ADDR_STATUS;

    // Configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b1;
            iterations <= 4'd12;
            scratch <= 16'd0;
        end else if (write_strobe) begin
            if (reg_addr == ADDR_CTRL) begin
                enable <= reg_wdata[0];
            end
            if (reg_addr == ADDR_ITER) begin
                iterations <= reg_wdata[3:0];
            end
            if (reg_addr == ADDR_SCRATCH) begin
                scratch <= reg_wdata;
            end
        end
    end

    // Status flags, a set in the cycle of a clear wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_done <= 1'b0;
            parity_failed <= 1'b0;
        end else begin
            if (slot_sent) begin
                slot_done <= 1'b1;
            end else if (clear_strobe && reg_wdata[1]) begin
                slot_done <= 1'b0;
            end
            if (codeword_decoded && parity_fail) begin
                parity_failed <= 1'b1;
            end else if (clear_strobe && reg_wdata[2]) begin
                parity_failed <= 1'b0;
            end
        end
    end

    // Codeword count, a ring write wins over the increment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codewords <= 16'd0;
        end else if (write_strobe && reg_addr == ADDR_CODEWORDS) begin
            codewords <= reg_wdata;
        end else if (codeword_sent) begin
            codewords <= codewords + 16'd1;
        end
    end

    // Stall count, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stalls <= 16'd0;
        end else if (stall && stalls != 16'hFFFF) begin
            stalls <= stalls + 16'd1;
        end
    end

    // Read
    always_comb begin
        known = 1'b1;
        read_value = 16'd0;
        case (reg_addr)
            ADDR_ID:        read_value = IDENTIFIER;
            ADDR_CTRL:      read_value = {15'd0, enable};
            ADDR_ITER:      read_value = {12'd0, iterations};
            ADDR_STATUS:    read_value = {13'd0, parity_failed, slot_done, busy};
            ADDR_CODEWORDS: read_value = codewords;
            ADDR_STALLS:    read_value = stalls;
            ADDR_SCRATCH:   read_value = scratch;
            default:        known = 1'b0;
        endcase
    end

    // Answer one cycle after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= 16'd0;
        end else begin
            reg_ack <= reg_req;
            reg_error <= reg_req && !known;
            reg_rdata <= reg_req && !reg_write && known ? read_value : 16'd0;
        end
    end

endmodule
