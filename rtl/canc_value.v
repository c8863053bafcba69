// Replica value D x H of one symbol, both components 10 bits (I low)

module canc_value (
    input   [1:0] decision,
    input  [15:0] gain,
    output [19:0] value
);

    wire signed [9:0] gain_i = {{2{gain[7]}}, gain[7:0]};
    wire signed [9:0] gain_q = {{2{gain[15]}}, gain[15:8]};

    // a decision bit of 1 stands for -1
    wire signed [9:0] i_gain_i = decision[0] ? -gain_i : gain_i;
    wire signed [9:0] i_gain_q = decision[0] ? -gain_q : gain_q;
    wire signed [9:0] q_gain_i = decision[1] ? -gain_i : gain_i;
    wire signed [9:0] q_gain_q = decision[1] ? -gain_q : gain_q;

    wire signed [9:0] value_i = i_gain_i - q_gain_q;
    wire signed [9:0] value_q = i_gain_q + q_gain_i;

    assign value = {value_q, value_i};

endmodule
