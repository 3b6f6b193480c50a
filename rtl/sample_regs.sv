// Sample-domain registers

module sample_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [6:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        reg_error,
    output logic        search_start,
    output logic [9:0]  search_blocks,
    output logic        pilot_arm,
    input  logic        pilot_armed,
    input  logic        pilot_valid,
    input  logic [6:0]  pilot_offset,
    input  logic        pilot_interrupted,
    input  logic        est_sync_valid,
    input  logic [19:0] est_timing,
    input  logic [15:0] est_frac,
    input  logic        est_sync_edge,
    input  logic        est_sync_interrupted,
    output logic        est_int_valid,
    output logic [6:0]  est_int_offset,
    output logic        est_int_interrupted
);

    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CTRL = 7'h01;
    localparam logic [6:0] ADDR_BLOCKS = 7'h02;
    localparam logic [6:0] ADDR_STATUS = 7'h03;
    localparam logic [6:0] ADDR_TIMING_HI = 7'h04;
    localparam logic [6:0] ADDR_TIMING_LO = 7'h05;
    localparam logic [6:0] ADDR_FRAC = 7'h06;
    localparam logic [6:0] ADDR_INT = 7'h07;
    localparam logic [6:0] ADDR_SCRATCH = 7'h08;

    logic        write_access;
    logic        searching;
    logic [4:0]  status;
    logic [4:0]  status_set;
    logic [4:0]  status_clear;
    logic [15:0] scratch;
    logic [15:0] read_value;
    logic        known;

    assign write_access = reg_req && reg_write;

    // Decode reads
    always_comb begin
        known = 1'b1;
        read_value = 16'h0000;
        case (reg_addr)
            ADDR_ID:        read_value = 16'h5301;
            ADDR_CTRL:      read_value = {14'd0, pilot_armed, searching};
            ADDR_BLOCKS:    read_value = {6'd0, search_blocks};
            ADDR_STATUS:    read_value = {11'd0, status};
            ADDR_TIMING_HI: read_value = {12'd0, est_timing[19:16]};
            ADDR_TIMING_LO: read_value = est_timing[15:0];
            ADDR_FRAC:      read_value = est_frac;
            ADDR_INT:       read_value = {{9{est_int_offset[6]}}, est_int_offset};
            ADDR_SCRATCH:   read_value = scratch;
            default:        known = 1'b0;
        endcase
    end

    // Answer every request in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= 16'h0000;
        end else begin
            reg_ack <= reg_req;
            reg_error <= reg_req && !known;
            reg_rdata <= (reg_req && !reg_write) ? read_value : 16'h0000;
        end
    end

    // Start searches and arm the pilot search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start <= 1'b0;
            pilot_arm <= 1'b0;
            searching <= 1'b0;
        end else begin
            search_start <= write_access && (reg_addr == ADDR_CTRL) && reg_wdata[0];
            pilot_arm <= write_access && (reg_addr == ADDR_CTRL) && reg_wdata[1];
            if (write_access && (reg_addr == ADDR_CTRL) && reg_wdata[0]) begin
                searching <= 1'b1;
            end else if (est_sync_valid && !search_start) begin
                searching <= 1'b0;
            end
        end
    end

    // Keep the configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_blocks <= 10'd32;
            scratch <= 16'h0000;
        end else if (write_access) begin
            if (reg_addr == ADDR_BLOCKS) begin
                search_blocks <= reg_wdata[9:0];
            end
            if (reg_addr == ADDR_SCRATCH) begin
                scratch <= reg_wdata;
            end
        end
    end

    // Set status with each result; a set beats a clear in the same cycle
    assign status_set = {est_sync_valid && est_sync_edge,
                         est_int_valid && est_int_interrupted,
                         est_sync_valid && est_sync_interrupted,
                         est_int_valid,
                         est_sync_valid};
    assign status_clear = (write_access && (reg_addr == ADDR_STATUS)) ? reg_wdata[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 5'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // Register the integer offset, on the port registers' reset branch
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            est_int_valid <= 1'b0;
            est_int_offset <= 7'd0;
            est_int_interrupted <= 1'b0;
        end else begin
            est_int_valid <= pilot_valid;
            if (pilot_valid) begin
                est_int_offset <= pilot_offset;
                est_int_interrupted <= pilot_interrupted;
            end
        end
    end

endmodule
