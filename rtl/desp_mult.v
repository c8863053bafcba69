// Signed 13 x 10 multiply with round-half-up shift, two pipeline stages.
// The multiplier is split into a signed high digit and an unsigned low
// digit, so each stage adds only a few partial products.

module desp_mult #(
    parameter SHIFT = 9
) (
    input                    clk,
    input     signed  [12:0] multiplicand,
    input     signed   [9:0] multiplier,
    output reg signed [13:0] product
);

    wire signed [4:0] high_digit = multiplier[9:5];
    wire signed [5:0] low_digit = {1'b0, multiplier[4:0]};

    reg signed [17:0] high_part;
    reg signed [18:0] low_part;

    always @(posedge clk) begin
        high_part <= multiplicand * high_digit;
        low_part <= multiplicand * low_digit;
    end

    wire signed [23:0] rounding = 24'sd1 <<< (SHIFT - 1);
    wire signed [23:0] low_wide = {{5{low_part[18]}}, low_part};
    wire signed [23:0] full = high_part * 24'sd32 + low_wide + rounding;

    always @(posedge clk)
        product <= 14'(full >>> SHIFT);

endmodule
