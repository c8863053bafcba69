// One component of the subtraction, s - c v limited to 8 bits

module canc_saturate (
    input  [7:0] sample,
    input  [9:0] value,
    input        negate,
    input        in_burst,
    output [7:0] result
);

    wire signed [10:0] original = {{3{sample[7]}}, sample};
    wire signed [10:0] replica = {value[9], value};

    // chip value -1 adds the replica value instead
    wire signed [10:0] difference = negate ? original + replica : original - replica;

    wire [7:0] limited = difference > 11'sd127 ? 8'h7f : difference < -11'sd128 ? 8'h80 : difference[7:0];

    assign result = in_burst ? limited : sample;

endmodule
