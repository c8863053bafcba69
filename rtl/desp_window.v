// Sample window of one group of four chips. Queue words are realigned so
// that word c starts at sample L - 2 + 8c, and the whole-sample part of the
// timing offset picks the ten samples that the early, on-time and late taps
// of the group need.

module desp_window (
    input              clk,
    input      [127:0] head,
    input        [2:0] lane_shift,
    input              offset_late,
    output     [159:0] taps
);

    reg [127:0] previous_word;
    reg [127:0] aligned_next;
    reg [127:0] aligned;

    wire [255:0] pair = {head, previous_word};
    wire [255:0] shifted = pair >> {lane_shift, 4'd0};

    always @(posedge clk) begin
        previous_word <= head;
        aligned_next <= shifted[127:0];
        aligned <= aligned_next;
    end

    // samples L - 2 + 8c to L + 8 + 8c, then one more for a non-negative offset
    wire [175:0] span = {aligned_next[47:0], aligned};

    assign taps = offset_late ? span[175:16] : span[159:0];

endmodule
