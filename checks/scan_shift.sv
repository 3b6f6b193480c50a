// Scan shift through the chains of a cmmb_sync netlist
`timescale 1ns/1ps

module scan_shift;

    localparam int      CHAINS = 8;
    localparam realtime PERIOD = 40.0;
    localparam int      EXTRA  = 64;

    // One tester clock on all three roots, resets inactive, shift enabled
    logic       tester_clock = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    // Connect the ports as the netlist declares them, as buses or bit by bit
    cmmb_sync dut (
`include "scan_shift_ports.svh"
    );

    always #(PERIOD / 2) tester_clock = !tester_clock;

    // Sample the outputs, then set the inputs for the next rising edge
    task automatic shift(input logic [7:0] bits, output logic [7:0] seen);
        @(negedge tester_clock);
        seen = scan_out;
        scan_in = bits;
    endtask

    int          bound;
    int          length [CHAINS];
    int          ones [CHAINS];
    int          errors [CHAINS];
    int          compared [CHAINS];
    logic [7:0]  seen;
    logic [31:0] lfsr [CHAINS];
    logic [7:0]  sent [$];
    int          longest;
    int          failed;

    function automatic logic [31:0] step(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    initial begin
        if (!$value$plusargs("max_length=%d", bound) || bound < 1) begin
            $display("scan_shift: no +max_length given");
            $display("SCAN FAIL");
            $finish;
        end

        // Flush every chain with zeros
        $display("scan_shift: flushing %0d cycles of zeros, at most one per flip-flop", bound);
        for (int t = 0; t < bound; t++) begin
            shift('0, seen);
        end

        // Measure each length with a single 1
        $display("scan_shift: shifting a single 1 through every chain");
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = -1;
        end
        for (int t = 0; t <= bound + 1; t++) begin
            shift(t == 0 ? 8'hff : 8'h00, seen);
            for (int c = 0; c < CHAINS; c++) begin
                if (seen[c]) begin
                    ones[c]++;
                    if (length[c] < 0) begin
                        length[c] = t;
                    end
                end
            end
        end
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] < 1) begin
                $display("scan_shift: chain %0d gave no single 1 back (first 1 at %0d, %0d ones)", c, length[c], ones[c]);
            end else if (ones[c] != 1) begin
                $display("scan_shift: chain %0d gave %0d ones for one", c, ones[c]);
            end else begin
                $display("scan_shift: chain %0d is %0d flip-flops long", c, length[c]);
            end
            if (length[c] > longest) begin
                longest = length[c];
            end
        end

        // Shift a different pseudo-random pattern into each chain and compare it after that chain's length
        $display("scan_shift: shifting %0d pattern bits through every chain", longest + EXTRA);
        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
        end
        for (int t = 0; t < 2 * longest + EXTRA; t++) begin
            logic [7:0] bits;
            for (int c = 0; c < CHAINS; c++) begin
                bits[c] = t < longest + EXTRA ? lfsr[c][0] : 1'b0;
                lfsr[c] = step(lfsr[c]);
            end
            shift(bits, seen);
            sent.push_back(bits);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] >= 1 && t - length[c] >= 0 && t - length[c] < longest + EXTRA) begin
                    compared[c]++;
                    if (seen[c] != sent[t - length[c]][c]) begin
                        errors[c]++;
                    end
                end
            end
        end

        // Report
        $display("scan_shift: %-6s %8s %10s %10s  %s", "chain", "length", "compared", "mismatches", "result");
        for (int c = 0; c < CHAINS; c++) begin
            logic good;
            good = length[c] >= 1 && ones[c] == 1 && compared[c] == longest + EXTRA && errors[c] == 0;
            $display("scan_shift: %-6d %8d %10d %10d  %s", c, length[c], compared[c], errors[c], good ? "pass" : "FAIL");
            if (!good) begin
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
