// 512x32 two-port SRAM

module sram_512x32 (
    input  logic        clk,
    input  logic        scan_mode,
    // port 0, write
    input  logic        write_enable,
    input  logic [3:0]  write_mask,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    // port 1, read
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic csb0;
    logic csb1;

    // Keep both ports deselected while the chains shift
    assign csb0 = ~(write_enable & ~scan_mode);
    assign csb1 = ~(read_enable & ~scan_mode);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (clk),
        .csb0  (csb0),
        .web0  (1'b0),
        .wmask0(write_mask),
        .addr0 (write_addr),
        .din0  (write_data),
        .dout0 (),
        .clk1  (clk),
        .csb1  (csb1),
        .addr1 (read_addr),
        .dout1 (read_data)
    );

    // The macro gives no defined read data when both ports select one word in a cycle
    always_ff @(posedge clk) begin
        if (!scan_mode && write_enable && read_enable) begin
            assert (write_addr != read_addr)
                else $error("sram_512x32 %m: read and write of word %0d in one cycle", write_addr);
        end
    end

endmodule
