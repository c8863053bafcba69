// Chip values of one group of four chips (bit 1 stands for -1)

module desp_code (
    input  [9:0]   group,
    input  [511:0] preamble_code,
    input  [15:0]  data_code,
    output [3:0]   chips
);

    wire [3:0] preamble_chips = preamble_code[group[6:0] * 4 +: 4];
    wire [3:0] data_chips = data_code[group[1:0] * 4 +: 4];

    // groups 0 to 127 are the 32 preamble symbols
    assign chips = (group[9:7] == 3'd0) ? preamble_chips : data_chips;

endmodule
