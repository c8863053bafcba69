// We de-rotate each on-time symbol once, after its despread. One multiplier
// takes the four products of a symbol in its four steps (S.I cos, S.Q sin,
// S.Q cos, S.I sin), and the sine table is read a step ahead of each.
// Phase 1 is the step in which the symbol's sums leave the despread.

module desp_rotate (
    input                    clk,
    input                    core_clock,
    input                    rst,
    input                    scan_en,
    input                    run,
    input              [1:0] phase,
    input              [9:0] angle,
    input     signed  [12:0] sum_i,
    input     signed  [12:0] sum_q,
    output reg signed [12:0] rotated_i,
    output reg signed [12:0] rotated_q
);

    wire sum_clock;

    clock_gate u_sum_gate (
        .clk(clk),
        .enable(run && phase == 2'd1 || rst),
        .test_enable(scan_en),
        .gated_clk(sum_clock)
    );

    // cosine in even phases, sine in odd ones
    wire       [9:0] table_angle = phase[0] ? angle : angle + 10'd256;
    wire signed [9:0] table_value;
    reg  signed [9:0] trig;

    desp_sine u_sine (
        .angle(table_angle),
        .value(table_value)
    );

    always @(posedge core_clock)
        trig <= table_value;

    // symbol sums, kept for the last three products
    reg signed [12:0] held_i;
    reg signed [12:0] held_q;

    always @(posedge sum_clock) begin
        held_i <= sum_i;
        held_q <= sum_q;
    end

    wire signed [12:0] operand = (phase == 2'd1) ? sum_i : (phase == 2'd0) ? held_i : held_q;
    wire signed [13:0] product;

    desp_mult #(
        .SHIFT(9)
    ) u_mult (
        .clk(core_clock),
        .multiplicand(operand),
        .multiplier(trig),
        .product(product)
    );

    // first product of each pair
    reg signed [13:0] first_product;

    always @(posedge core_clock)
        if (run && phase[0])
            first_product <= product;

    // sums of the pairs, limited to 13 bits
    wire signed [14:0] rotated_i_sum = first_product + product;
    wire signed [14:0] rotated_q_sum = first_product - product;

    wire signed [12:0] limited_i = (rotated_i_sum > 15'sd4095) ? 13'sd4095
                                 : (rotated_i_sum < -15'sd4096) ? -13'sd4096
                                 : rotated_i_sum[12:0];
    wire signed [12:0] limited_q = (rotated_q_sum > 15'sd4095) ? 13'sd4095
                                 : (rotated_q_sum < -15'sd4096) ? -13'sd4096
                                 : rotated_q_sum[12:0];

    always @(posedge core_clock)
        if (run && phase == 2'd0)
            rotated_i <= limited_i;

    always @(posedge core_clock)
        if (run && phase == 2'd2)
            rotated_q <= limited_q;

endmodule
