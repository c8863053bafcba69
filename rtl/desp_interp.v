// Linear interpolation at a quarter-sample position, registered

module desp_interp (
    input            clk,
    input      [7:0] sample,
    input      [7:0] sample_next,
    input      [1:0] fraction,
    output reg [7:0] value
);

    wire signed [11:0] first = {{4{sample[7]}}, sample};
    wire signed [11:0] second = {{4{sample_next[7]}}, sample_next};

    // (4 - f) * s[n] + f * s[n+1] written as 4 * s[n] + f * difference
    wire signed [11:0] difference = second - first;
    wire signed [11:0] twice = fraction[1] ? difference * 12'sd2 : 12'sd0;
    wire signed [11:0] once = fraction[0] ? difference : 12'sd0;
    wire signed [11:0] total = first * 12'sd4 + twice + once + 12'sd2;

    // a convex combination always fits eight bits
    always @(posedge clk)
        value <= 8'(total >>> 2);

endmodule
