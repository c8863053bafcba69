// Complex gain of every segment of the eight bursts of an iteration

module canc_gains (
    input         clk,
    input         rst,
    input         scan_en,
    input         write,
    input   [2:0] write_index,
    input   [2:0] write_segment,
    input  [15:0] write_value,
    input   [2:0] read_index,
    output [79:0] gains
);

    wire [639:0] all_gains;

    genvar index;
    genvar segment;
    generate
        for (index = 0; index < 8; index = index + 1) begin : burst
            for (segment = 0; segment < 5; segment = segment + 1) begin : part
                wire       gain_clock;
                reg [15:0] gain;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(write && write_index == index && write_segment == segment || rst),
                    .test_enable(scan_en),
                    .gated_clk(gain_clock)
                );

                always @(posedge gain_clock)
                    gain <= write_value;

                assign all_gains[80 * index + 16 * segment +: 16] = gain;
            end
        end
    endgenerate

    assign gains = all_gains[80 * read_index +: 80];

endmodule
