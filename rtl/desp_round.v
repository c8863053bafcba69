// Round-half-up right shift by a configured amount, in two steps

module desp_round #(
    parameter WIDTH = 14
) (
    input                         clk,
    input      signed [WIDTH-1:0] value,
    input                   [3:0] shift,
    output reg signed [WIDTH-1:0] result
);

    // two extra bits, since half of a shift by 15 exceeds the value range
    wire signed [WIDTH+1:0] half = (shift == 4'd0) ? {(WIDTH + 2){1'b0}} : {{(WIDTH + 1){1'b0}}, 1'b1} << (shift - 4'd1);

    reg signed [WIDTH+1:0] biased;

    wire signed [WIDTH+1:0] value_wide = {{2{value[WIDTH-1]}}, value};

    always @(posedge clk)
        biased <= value_wide + half;

    always @(posedge clk)
        result <= WIDTH'(biased >>> shift);

endmodule
