// Lane rotator

module ldpc_rotator (
    input  logic [55:0] lanes_in,
    input  logic [2:0]  amount,
    output logic [55:0] lanes_out
);

    logic [55:0] by_one;
    logic [55:0] by_two;

    // Output lane k takes input lane (k + amount) mod 8
    assign by_one = amount[0] ? {lanes_in[6:0], lanes_in[55:7]} : lanes_in;
    assign by_two = amount[1] ? {by_one[13:0], by_one[55:14]} : by_one;
    assign lanes_out = amount[2] ? {by_two[27:0], by_two[55:28]} : by_two;

endmodule
