// We re-estimate one complex gain for each 32-symbol segment of a burst. The
// burst streams through the despreader's own queue, window, interpolation and
// despread at the timing offset of each segment, and every on-time symbol is
// correlated with its re-encoded decision. Like the despreader it counts in
// steps and freezes when the queue or the re-encoded bits run dry.

module canc_reest (
    input              clk,
    input              rst,
    input              scan_en,
    input              start,
    input              abort,
    input       [13:0] lag,
    input       [14:0] tau_segments,
    input       [10:0] win_base,
    output       [9:0] code_group,
    input        [3:0] code_chips,
    output             reest_req,
    output      [10:0] reest_addr,
    input              reest_stall,
    input      [127:0] reest_rdata,
    input              reest_rvalid,
    input       [31:0] bits_current,
    input       [31:0] bits_next,
    input              bits_current_valid,
    input              bits_next_valid,
    input        [3:0] bits_index,
    output             bits_advance,
    output             gain_write,
    output      [15:0] gain_value,
    output reg         active,
    output reg         done
);

    localparam WORDS = 642;
    localparam LAST_STEP = 646;

    // burst
    reg        running;
    reg  [2:0] lane_shift;
    reg [14:0] tau_held;
    reg  [9:0] step;

    wire [13:0] first_sample = lag - 14'd2;
    wire [10:0] first_position = win_base + first_sample[13:3];

    wire [1:0] phase = step[1:0];

    // decision bits, read a step before the symbol's sums reach the despread output
    wire [9:0] next_symbol = (step - 10'd8) >> 2;
    wire       data_symbol = next_symbol >= 10'd32 && next_symbol <= 10'd159;
    wire [3:0] bits_word = next_symbol[7:4] - 4'd2;
    wire       in_current = bits_word == bits_index;
    wire       in_next = bits_word == bits_index + 4'd1;
    wire       bits_ready = phase != 2'd0 || !data_symbol || in_current && bits_current_valid || in_next && bits_next_valid;
    wire [31:0] bits_word_value = in_current ? bits_current : bits_next;
    wire [1:0] next_decision = data_symbol ? bits_word_value[2 * next_symbol[3:0] +: 2] : 2'b00;

    wire         head_valid;
    wire [127:0] head;
    wire         tail = step >= WORDS;
    wire         core_run = running && (tail || head_valid) && bits_ready;
    wire         pop = core_run && !tail;

    assign bits_advance = core_run && phase == 2'd0 && data_symbol && in_next;

    always @(posedge clk)
        if (rst) begin
            running <= 1'b0;
            active <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                running <= 1'b0;
                active <= 1'b0;
                done <= active;
            end else if (start) begin
                running <= 1'b1;
                active <= 1'b1;
            end else if (core_run && step == LAST_STEP) begin
                running <= 1'b0;
                active <= 1'b0;
                done <= 1'b1;
            end
        end

    wire setting_clock;

    clock_gate u_setting_gate (
        .clk(clk),
        .enable(start || rst),
        .test_enable(scan_en),
        .gated_clk(setting_clock)
    );

    always @(posedge setting_clock) begin
        lane_shift <= first_sample[2:0];
        tau_held <= tau_segments;
    end

    // Two entries keep two reads in flight, so the burst streams at a word
    // every other cycle, about 1,290 cycles in all. That leaves the burst's
    // busy cycles well inside their limit and saves two 128-bit entries.
    desp_fetch #(
        .DEPTH(2),
        .BYPASS(1),
        .WORDS(WORDS)
    ) u_fetch (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(start),
        .abort(abort),
        .first_position(first_position),
        .bank_req(reest_req),
        .bank_addr(reest_addr),
        .bank_stall(reest_stall),
        .bank_rdata(reest_rdata),
        .bank_rvalid(reest_rvalid),
        .pop(pop),
        .head(head),
        .head_valid(head_valid)
    );

    // core clock
    wire core_clock;
    wire gain_clock;

    clock_gate u_core_gate (
        .clk(clk),
        .enable(core_run || start || rst),
        .test_enable(scan_en),
        .gated_clk(core_clock)
    );

    clock_gate u_gain_gate (
        .clk(clk),
        .enable(core_run && phase == 2'd1 || rst),
        .test_enable(scan_en),
        .gated_clk(gain_clock)
    );

    always @(posedge core_clock)
        if (rst || start)
            step <= 10'd0;
        else
            step <= step + 10'd1;

    // timing offset of the segment of the next step's group
    wire [9:0] group = step - 10'd3;
    wire [2:0] next_segment = 3'((step - 10'd2) >> 7);
    reg  [2:0] tau;
    reg  [1:0] decision;

    always @(posedge core_clock) begin
        case (next_segment)
            3'd0: tau <= tau_held[2:0];
            3'd1: tau <= tau_held[5:3];
            3'd2: tau <= tau_held[8:6];
            3'd3: tau <= tau_held[11:9];
            default: tau <= tau_held[14:12];
        endcase
        decision <= next_decision;
    end

    // on-time interpolation and despread, as in the despreader
    wire [143:16] taps;

    desp_window #(
        .FIRST(1),
        .LAST(8)
    ) u_window (
        .clk(core_clock),
        .head(head),
        .lane_shift(lane_shift),
        .offset_late(!tau[2]),
        .taps(taps)
    );

    wire [31:0] on_time_i_values;
    wire [31:0] on_time_q_values;

    genvar chip;
    generate
        for (chip = 0; chip < 4; chip = chip + 1) begin : interpolation
            desp_interp u_interp_i (
                .clk(core_clock),
                .sample(taps[32 * chip + 16 +: 8]),
                .sample_next(taps[32 * chip + 32 +: 8]),
                .fraction(tau[1:0]),
                .value(on_time_i_values[8 * chip +: 8])
            );

            desp_interp u_interp_q (
                .clk(core_clock),
                .sample(taps[32 * chip + 24 +: 8]),
                .sample_next(taps[32 * chip + 40 +: 8]),
                .fraction(tau[1:0]),
                .value(on_time_q_values[8 * chip +: 8])
            );
        end
    endgenerate

    reg [3:0] chips;

    assign code_group = group;

    always @(posedge core_clock)
        chips <= code_chips;

    wire restart = phase == 2'd1;

    wire signed [12:0] on_time_i;
    wire signed [12:0] on_time_q;

    desp_despread u_on_time_i (.clk(core_clock), .values(on_time_i_values), .chips(chips), .restart(restart), .sum(on_time_i));
    desp_despread u_on_time_q (.clk(core_clock), .values(on_time_q_values), .chips(chips), .restart(restart), .sum(on_time_q));

    // correlation with the decisions, restarted on each segment
    wire signed [18:0] on_time_i_wide = {{6{on_time_i[12]}}, on_time_i};
    wire signed [18:0] on_time_q_wide = {{6{on_time_q[12]}}, on_time_q};
    wire signed [18:0] sign_i_i = decision[0] ? -on_time_i_wide : on_time_i_wide;
    wire signed [18:0] sign_q_q = decision[1] ? -on_time_q_wide : on_time_q_wide;
    wire signed [18:0] sign_i_q = decision[0] ? -on_time_q_wide : on_time_q_wide;
    wire signed [18:0] sign_q_i = decision[1] ? -on_time_i_wide : on_time_i_wide;

    reg signed [18:0] gain_i;
    reg signed [18:0] gain_q;

    wire [4:0] symbol = 5'((step - 10'd9) >> 2);
    wire segment_start = symbol == 5'd0;
    wire signed [18:0] gain_i_base = segment_start ? 19'sd0 : gain_i;
    wire signed [18:0] gain_q_base = segment_start ? 19'sd0 : gain_q;

    always @(posedge gain_clock) begin
        gain_i <= gain_i_base + sign_i_i + sign_q_q;
        gain_q <= gain_q_base + sign_i_q - sign_q_i;
    end

    // gain of the segment, a step after its last symbol
    wire [4:0] gain_symbol = 5'((step - 10'd10) >> 2);

    assign gain_write = core_run && phase == 2'd2 && gain_symbol == 5'd31 && step >= 10'd10 && step <= LAST_STEP;

    wire signed [18:0] rounded_i = (gain_i + 19'sd512) >>> 10;
    wire signed [18:0] rounded_q = (gain_q + 19'sd512) >>> 10;

    wire [7:0] gain_value_i = rounded_i > 19'sd127 ? 8'h7f : rounded_i < -19'sd128 ? 8'h80 : rounded_i[7:0];
    wire [7:0] gain_value_q = rounded_q > 19'sd127 ? 8'h7f : rounded_q < -19'sd128 ? 8'h80 : rounded_q[7:0];

    assign gain_value = {gain_value_q, gain_value_i};

endmodule
