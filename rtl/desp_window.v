// Sample window of one group of four chips. Queue words are realigned so
// that word c starts at sample L - 2 + 8c, and the whole-sample part of the
// timing offset picks the ten samples that the early, on-time and late taps
// of the group need.

module desp_window #(
    parameter FIRST = 0,
    parameter LAST = 9
) (
    input                        clk,
    input                [127:0] head,
    input                  [2:0] lane_shift,
    input                        offset_late,
    output [16*LAST+15:16*FIRST] taps
);

    // Samples FIRST to LAST of the ten go out. The despreader takes them all,
    // and the re-estimation only samples 1 to 8, which its on-time taps need.
    reg [127:0]         previous_word;
    reg [127:0]         aligned_next;
    reg [127:16*FIRST]  aligned;

    wire [239:0] pair = {head[111:0], previous_word};
    wire [127:0] shifted = pair[16 * lane_shift +: 128];

    always @(posedge clk) begin
        previous_word <= head;
        aligned_next <= shifted;
        aligned <= aligned_next[127:16*FIRST];
    end

    // samples L - 2 + 8c to L + 8 + 8c, then one more for a non-negative offset
    wire [16*LAST+31:16*FIRST] span = {aligned_next[16*LAST-97:0], aligned};

    assign taps = offset_late ? span[16*LAST+31:16*FIRST+16] : span[16*LAST+15:16*FIRST];

endmodule
