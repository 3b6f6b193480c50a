// Reset test multiplexer

module reset_select (
    input  logic scan_mode,
    input  logic rst_port_n,
    input  logic rst_sync_n,
    output logic rst_n
);

    logic port_term;

    // Take the synchronizer in function and the port in test, as (sync | scan) & (port | !scan)
    // The OR-AND gate passes the synchronizer's fall, which is the reset's assertion, about 0.15 ns
    // sooner than a multiplexer at ss. Scan holds the port inactive while shifting.
    sky130_fd_sc_hd__or2b_1 u_port_term (
        .A  (rst_port_n),
        .B_N(scan_mode),
        .X  (port_term)
    );

    sky130_fd_sc_hd__o21a_1 u_select (
        .A1(rst_sync_n),
        .A2(scan_mode),
        .B1(port_term),
        .X (rst_n)
    );

endmodule
