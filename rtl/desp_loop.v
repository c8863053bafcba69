// This holds the NCO and the timing accumulator and updates them once a
// symbol. Each error is registered and then rounded in two more steps, and
// the write strobes from the step counter place every update between the last
// group of one symbol and the first group of the symbol that it serves.

module desp_loop (
    input               clk,
    input               core_clock,
    input               rst,
    input               run,
    input               clear,
    input               timing_load,
    input               timing_write,
    input               carrier_load,
    input               frequency_write,
    input               phase_write,
    input               preamble,
    input signed [12:0] early_i,
    input signed [12:0] early_q,
    input signed [12:0] late_i,
    input signed [12:0] late_q,
    input signed [12:0] rotated_i,
    input signed [12:0] rotated_q,
    input         [3:0] carrier_kp,
    input         [3:0] carrier_kf,
    input         [3:0] timing_kt,
    output        [9:0] angle,
    output        [2:0] tau
);

    // Every register here runs on the despreader's core clock, which also
    // ticks at a start. The errors and the loop state load through enables.

    // timing error, early energy less late energy
    wire signed [13:0] early_i_wide = {early_i[12], early_i};
    wire signed [13:0] early_q_wide = {early_q[12], early_q};
    wire signed [13:0] late_i_wide = {late_i[12], late_i};
    wire signed [13:0] late_q_wide = {late_q[12], late_q};
    wire signed [13:0] early_magnitude = (early_i_wide < 0 ? -early_i_wide : early_i_wide) + (early_q_wide < 0 ? -early_q_wide : early_q_wide);
    wire signed [13:0] late_magnitude = (late_i_wide < 0 ? -late_i_wide : late_i_wide) + (late_q_wide < 0 ? -late_q_wide : late_q_wide);
    wire signed [13:0] timing_error_next = early_magnitude - late_magnitude;

    reg signed [13:0] timing_error;

    always @(posedge core_clock)
        if (run && timing_load)
            timing_error <= timing_error_next;

    // carrier error against the decision, (+1, +1) in the preamble
    wire signed [13:0] rotated_i_wide = {rotated_i[12], rotated_i};
    wire signed [13:0] rotated_q_wide = {rotated_q[12], rotated_q};
    wire signed [13:0] decided_q = (preamble || !rotated_i[12]) ? rotated_q_wide : -rotated_q_wide;
    wire signed [13:0] decided_i = (preamble || !rotated_q[12]) ? rotated_i_wide : -rotated_i_wide;
    wire signed [13:0] carrier_error_next = decided_q - decided_i;

    reg signed [13:0] carrier_error;

    always @(posedge core_clock)
        if (run && carrier_load)
            carrier_error <= carrier_error_next;

    // rounded corrections
    wire signed [13:0] timing_step;
    wire signed [13:0] frequency_step;
    wire signed [13:0] phase_step;

    desp_round #(
        .WIDTH(14)
    ) u_timing_round (
        .clk(core_clock),
        .value(timing_error),
        .shift(timing_kt),
        .result(timing_step)
    );

    desp_round #(
        .WIDTH(14)
    ) u_frequency_round (
        .clk(core_clock),
        .value(carrier_error),
        .shift(carrier_kf),
        .result(frequency_step)
    );

    desp_round #(
        .WIDTH(14)
    ) u_phase_round (
        .clk(core_clock),
        .value(carrier_error),
        .shift(carrier_kp),
        .result(phase_step)
    );

    // NCO frequency, saturating
    reg signed [15:0] frequency;

    wire signed [16:0] frequency_sum = {frequency[15], frequency} + {{3{frequency_step[13]}}, frequency_step};

    wire signed [15:0] frequency_next = (frequency_sum > 17'sd32767) ? 16'sd32767
                                      : (frequency_sum < -17'sd32768) ? -16'sd32768
                                      : frequency_sum[15:0];

    always @(posedge core_clock)
        if (rst || clear)
            frequency <= 16'sd0;
        else if (run && frequency_write)
            frequency <= frequency_next;

    // NCO phase, wrapping; takes the frequency written one step before
    reg [15:0] phase_accumulator;

    wire [15:0] frequency_bits = frequency;
    wire [15:0] phase_step_bits = {{2{phase_step[13]}}, phase_step};

    always @(posedge core_clock)
        if (rst || clear)
            phase_accumulator <= 16'd0;
        else if (run && phase_write)
            phase_accumulator <= phase_accumulator + frequency_bits + phase_step_bits;

    // timing accumulator in 1/256 of an eighth of a chip
    reg signed [10:0] timing_accumulator;

    wire signed [14:0] timing_sum = {{4{timing_accumulator[10]}}, timing_accumulator} - {timing_step[13], timing_step};

    wire signed [10:0] timing_next = (timing_sum > 15'sd1023) ? 11'sd1023
                                   : (timing_sum < -15'sd1024) ? -11'sd1024
                                   : timing_sum[10:0];

    always @(posedge core_clock)
        if (rst || clear)
            timing_accumulator <= 11'sd0;
        else if (run && timing_write)
            timing_accumulator <= timing_next;

    assign angle = phase_accumulator[15:6];
    assign tau = timing_accumulator[10:8];

    // reference rounding for the checks below
    function signed [13:0] rounded;
        input signed [13:0] value;
        input [3:0] shift;
        reg signed [15:0] widened;
        begin
            widened = {{2{value[13]}}, value};
            if (shift != 4'd0)
                widened = widened + (16'sd1 <<< (shift - 4'd1));
            rounded = 14'(widened >>> shift);
        end
    endfunction

    // Each write must apply the error computed from the symbol whose sums
    // stood at the despreader output a fixed number of steps before. The
    // checks count steps of the frozen core, never cycles.
    timing_latency: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || clear)
        run && timing_write |-> timing_step == rounded($past(timing_error_next, 5), timing_kt));
    frequency_latency: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || clear)
        run && frequency_write |-> frequency_step == rounded($past(carrier_error_next, 3), carrier_kf));
    phase_latency: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || clear)
        run && phase_write |-> phase_step == rounded($past(carrier_error_next, 4), carrier_kp));

    // a frozen core keeps its loop state
    frozen_state: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !run && !clear |=> $stable(frequency) && $stable(phase_accumulator) && $stable(timing_accumulator));

endmodule
