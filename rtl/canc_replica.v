// This builds the replica of one window word for the subtraction, two steps
// ahead of the data. The eight samples of word s fall on chips 4s - 5 to
// 4s + 3, so the chip values of groups s - 2 to s + 1, the decisions of two
// symbols and the gains of two segments cover all of them. For each sample we
// keep its chip value, which of three replica values it takes, and whether
// its chip lies inside the burst.

module canc_replica (
    input              clk,
    input              stage_clock,
    input              rst,
    input              start,
    input              advance,
    input        [7:0] lane_borrow,
    input              second_borrow,
    input       [55:0] lane_quarters,
    input       [14:0] tau_segments,
    input       [79:0] gains,
    output       [9:0] code_group,
    input        [3:0] code_chips,
    input       [31:0] bits_current,
    input       [31:0] bits_next,
    input        [3:0] bits_index,
    input        [7:0] bits_covered,
    output             bits_advance,
    output             bits_missing,
    output reg  [59:0] values,
    output reg   [7:0] lane_chip,
    output reg  [15:0] lane_select,
    output reg   [7:0] lane_in_burst
);

    // word entering the pipeline, from -1 so that it meets its data
    reg signed [11:0] word;

    always @(posedge stage_clock)
        if (rst || start)
            word <= -12'sd1;
        else
            word <= word + 12'sd1;

    wire signed [11:0] first_group = word - 12'sd2;
    wire signed [11:0] first_symbol = first_group >>> 2;
    wire signed [11:0] second_symbol = first_symbol + 12'sd1;

    // decisions of the two symbols
    wire       first_data = first_symbol >= 12'sd32 && first_symbol <= 12'sd159;
    wire       second_data = second_symbol >= 12'sd32 && second_symbol <= 12'sd159;
    wire [3:0] first_word = first_symbol[7:4] - 4'd2;
    wire [3:0] second_word = second_symbol[7:4] - 4'd2;
    wire       first_current = first_word == bits_index;
    wire       second_current = second_word == bits_index;
    wire       first_next = first_word == bits_index + 4'd1;

    wire [31:0] first_bits = first_current ? bits_current : bits_next;
    wire [31:0] second_bits = second_current ? bits_current : bits_next;
    wire  [1:0] first_decision = first_data ? first_bits[2 * first_symbol[3:0] +: 2] : 2'b00;
    wire  [1:0] second_decision = second_data ? second_bits[2 * second_symbol[3:0] +: 2] : 2'b00;

    // The decisions must reach the second symbol before a word enters. The
    // check is registered for the word of the next cycle against a coverage
    // that is a cycle or two late, which can only hold a word too long.
    wire signed [11:0] ahead_symbol = (word + 12'sd2) >>> 2;
    wire signed [11:0] following_symbol = (word + 12'sd3) >>> 2;
    wire missing_now = ahead_symbol >= 12'sd32 && ahead_symbol <= 12'sd159 && ahead_symbol[7:0] > bits_covered;
    wire missing_next = following_symbol >= 12'sd32 && following_symbol <= 12'sd159 && following_symbol[7:0] > bits_covered;

    reg missing;

    always @(posedge clk)
        if (rst || start)
            missing <= 1'b0;
        else
            missing <= advance ? missing_next : missing_now;

    assign bits_missing = missing;
    assign bits_advance = advance && first_data && first_next;

    // gains of the chip segments of the word
    wire signed [11:0] chip_segment = first_group >>> 7;
    wire [2:0] first_segment = chip_segment < 12'sd0 ? 3'd0 : chip_segment > 12'sd4 ? 3'd4 : chip_segment[2:0];
    // before chip 0 the next segment is segment 0
    wire [2:0] second_segment = chip_segment < 12'sd0 ? 3'd0 : first_segment == 3'd4 ? 3'd4 : first_segment + 3'd1;
    wire [127:0] gain_table = {48'd0, gains};
    wire  [15:0] first_gain = gain_table[16 * first_segment +: 16];
    wire  [15:0] second_gain = gain_table[16 * second_segment +: 16];

    // timing offsets of the sample segments of the word
    wire [2:0] sample_segment = word < 12'sd0 ? 3'd0 : word[9:7] > 3'd4 ? 3'd4 : word[9:7];
    wire [2:0] previous_segment = sample_segment == 3'd0 ? 3'd0 : word[9:7] > 3'd5 ? 3'd4 : word[9:7] - 3'd1;
    wire [23:0] tau_table = {9'd0, tau_segments};
    wire  [2:0] tau_high = tau_table[3 * sample_segment +: 3];
    wire  [2:0] tau_low = tau_table[3 * previous_segment +: 3];
    wire       segment_start = word[6:0] == 7'd0;

    // With lag mod 8 = 1, lane 0 of a segment's second word holds sample
    // L + 1024g - 1, which still takes the timing of segment g - 1.
    wire       segment_second = word[6:0] == 7'd1 && second_borrow;

    // chip of each sample, counted from chip 4s - 8
    wire [31:0] lane_location;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : sample
            wire              previous = segment_start && lane_borrow[lane] || lane == 0 && segment_second;
            wire        [2:0] tau = previous ? tau_low : tau_high;
            wire        [6:0] quarters = lane_quarters[7 * lane +: 7];
            wire signed [7:0] position = {quarters[6], quarters} - {{5{tau[2]}}, tau};

            assign lane_location[4 * lane +: 4] = 4'((position >>> 3) + 8'sd8);
        end
    endgenerate

    // middle stage
    assign code_group = word[9:0] + 10'd1;

    reg [15:0] chip_window;
    reg  [1:0] decision_first;
    reg  [1:0] decision_second;
    reg [15:0] gain_first;
    reg [15:0] gain_second;
    reg [31:0] location;
    reg  [1:0] symbol_position;
    reg        segment_last;
    reg  [3:0] edge_word;

    always @(posedge stage_clock) begin
        chip_window <= {code_chips, chip_window[15:4]};
        decision_first <= first_decision;
        decision_second <= second_decision;
        gain_first <= first_gain;
        gain_second <= second_gain;
        location <= lane_location;
        symbol_position <= first_group[1:0];
        segment_last <= first_group[6:2] == 5'd31;
        edge_word <= {word == 12'sd641, word == 12'sd640, word == 12'sd1, word == 12'sd0};
    end

    // replica values D x H of (first symbol, first segment),
    // (second symbol, first segment) and (second symbol, second segment)
    wire [19:0] value_a;
    wire [19:0] value_b;
    wire [19:0] value_c;

    canc_value u_value_a (.decision(decision_first), .gain(gain_first), .value(value_a));
    canc_value u_value_b (.decision(decision_second), .gain(gain_first), .value(value_b));
    canc_value u_value_c (.decision(decision_second), .gain(gain_second), .value(value_c));

    wire [7:0]  chip_value;
    wire [15:0] select;
    wire [7:0]  in_burst;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_stage
            wire [3:0] chip = location[4 * lane +: 4];
            wire       from_eight = chip[3];
            wire       from_four = chip[3] || chip[2];

            // a word reaches the next symbol only from positions 8 and 12
            wire next_symbol = symbol_position == 2'd2 && from_eight || symbol_position == 2'd3 && from_four;
            wire next_segment = next_symbol && segment_last;

            assign chip_value[lane] = chip_window[chip];
            assign select[2 * lane +: 2] = next_segment ? 2'd2 : next_symbol ? 2'd1 : 2'd0;
            assign in_burst[lane] = !(edge_word[0] && !from_eight) && !(edge_word[1] && !from_four)
                && !(edge_word[2] && from_eight) && !(edge_word[3] && from_four);
        end
    endgenerate

    always @(posedge stage_clock) begin
        values <= {value_c, value_b, value_a};
        lane_chip <= chip_value;
        lane_select <= select;
        lane_in_burst <= in_burst;
    end

endmodule
