// Complex gain of every segment of the eight bursts of an iteration.
// A re-estimation writes its five segments in order, so each burst keeps them
// in a five-entry shift register with one clock gate, and after the fifth
// write segment g sits in entry g. Every shift inverts the entries that move
// down, so that no stage needs an inverter behind the kit's flops, which have
// only an inverted output. Segments 1 and 3 are therefore held inverted and
// turned back at the read.

module canc_gains (
    input         clk,
    input         rst,
    input         scan_en,
    input         write,
    input   [2:0] write_index,
    input  [15:0] write_value,
    input   [2:0] read_index,
    output [79:0] gains
);

    wire [639:0] all_gains;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : burst
            wire       gain_clock;
            reg [79:0] segments;

            clock_gate u_gate (
                .clk(clk),
                .enable(write && write_index == index || rst),
                .test_enable(scan_en),
                .gated_clk(gain_clock)
            );

            always @(posedge gain_clock)
                segments <= {write_value, ~segments[79:16]};

            assign all_gains[80 * index +: 80] = segments;
        end
    endgenerate

    localparam [79:0] ODD_SEGMENTS = {16'h0000, 16'hffff, 16'h0000, 16'hffff, 16'h0000};

    assign gains = all_gains[80 * read_index +: 80] ^ ODD_SEGMENTS;

endmodule
