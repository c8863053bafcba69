// Despread of one component: four chips a step, summed over a symbol

module desp_despread (
    input                    clk,
    input             [31:0] values,
    input              [3:0] chips,
    input                    restart,
    output reg signed [12:0] sum
);

    // four chips of -1 on samples of -128 give +512, so the group sum takes 11 bits
    reg signed [10:0] partial;

    wire signed [10:0] value0 = {{3{values[7]}}, values[7:0]};
    wire signed [10:0] value1 = {{3{values[15]}}, values[15:8]};
    wire signed [10:0] value2 = {{3{values[23]}}, values[23:16]};
    wire signed [10:0] value3 = {{3{values[31]}}, values[31:24]};

    wire signed [10:0] term0 = chips[0] ? -value0 : value0;
    wire signed [10:0] term1 = chips[1] ? -value1 : value1;
    wire signed [10:0] term2 = chips[2] ? -value2 : value2;
    wire signed [10:0] term3 = chips[3] ? -value3 : value3;

    // group sum
    always @(posedge clk)
        partial <= term0 + term1 + term2 + term3;

    // symbol sum, restarted on the first group of a symbol
    wire signed [12:0] group_sum = {{2{partial[10]}}, partial};

    always @(posedge clk)
        if (restart)
            sum <= group_sum;
        else
            sum <= sum + group_sum;

endmodule
