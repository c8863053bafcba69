// Soft quantizer, scaled, rounded and limited to 6 bits, eight values to a word

module desp_soft (
    input               clk,
    input               core_clock,
    input               rst,
    input               scan_en,
    input               run,
    input               take_q,
    input               shift_in,
    input signed [12:0] rotated_i,
    input signed [12:0] rotated_q,
    input         [7:0] soft_scale,
    output reg   [63:0] word
);

    wire word_clock;

    clock_gate u_word_gate (
        .clk(clk),
        .enable(run && shift_in || rst),
        .test_enable(scan_en),
        .gated_clk(word_clock)
    );

    wire signed [12:0] operand = take_q ? rotated_q : rotated_i;
    wire signed  [9:0] scale = {2'b00, soft_scale};
    wire signed [13:0] product;

    desp_mult #(
        .SHIFT(8)
    ) u_mult (
        .clk(core_clock),
        .multiplicand(operand),
        .multiplier(scale),
        .product(product)
    );

    reg [7:0] soft_value;

    always @*
        if (product > 14'sd31)
            soft_value = 8'h1f;
        else if (product < -14'sd32)
            soft_value = 8'he0;
        else
            soft_value = {{2{product[5]}}, product[5:0]};

    // byte 2u takes I and byte 2u + 1 takes Q of data symbol 4j + u
    always @(posedge word_clock)
        word <= {soft_value, word[63:8]};

endmodule
