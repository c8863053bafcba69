// This holds the NCO and the timing accumulator and updates them once a
// symbol. Each error is registered and then rounded in two more steps, and
// the write strobes from the step counter place every update between the last
// group of one symbol and the first group of the symbol that it serves. The
// NCO starts from the phase of preamble symbols 0 and 1, which a vectoring
// CORDIC finds one iteration a step while symbols 2 and 3 go by.

module desp_loop (
    input               clk,
    input               core_clock,
    input               rst,
    input               scan_en,
    input               run,
    input               clear,
    input               timing_load,
    input               timing_write,
    input               carrier_load,
    input               frequency_write,
    input               phase_write,
    input               acquire_first,
    input               acquire_second,
    input               acquire_quadrant,
    input               acquire_iterate,
    input         [2:0] iteration,
    input               phase_load,
    input               preamble,
    input signed [12:0] on_time_i,
    input signed [12:0] on_time_q,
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

    // Phase acquisition. The two symbol sums fit 14 bits, and the CORDIC
    // vector stays under 16,384 sqrt(2) times its gain of 1.65, about 27,000,
    // so 16 bits hold every value.
    wire acquire_clock;

    clock_gate u_acquire_gate (
        .clk(clk),
        .enable(run && (acquire_first || acquire_second || acquire_quadrant || acquire_iterate) || rst),
        .test_enable(scan_en),
        .gated_clk(acquire_clock)
    );

    reg signed [15:0] vector_a;
    reg signed [15:0] vector_b;
    reg        [15:0] acquired_phase;

    // sums of symbols 0 and 1, multiplied by (1 - j)
    wire signed [15:0] total_i = vector_a + {{3{on_time_i[12]}}, on_time_i};
    wire signed [15:0] total_q = vector_b + {{3{on_time_q[12]}}, on_time_q};

    // one CORDIC iteration, turning towards b = 0
    wire               clockwise = !vector_b[15];
    wire signed [15:0] shifted_a = vector_a >>> iteration;
    wire signed [15:0] shifted_b = vector_b >>> iteration;
    reg         [13:0] arctangent;

    always @*
        case (iteration)
            3'd0: arctangent = 14'd8192;
            3'd1: arctangent = 14'd4836;
            3'd2: arctangent = 14'd2555;
            3'd3: arctangent = 14'd1297;
            3'd4: arctangent = 14'd651;
            3'd5: arctangent = 14'd326;
            3'd6: arctangent = 14'd163;
            default: arctangent = 14'd81;
        endcase

    wire [15:0] arctangent_bits = {2'b00, arctangent};

    always @(posedge acquire_clock)
        if (acquire_first) begin
            vector_a <= {{3{on_time_i[12]}}, on_time_i};
            vector_b <= {{3{on_time_q[12]}}, on_time_q};
        end else if (acquire_second) begin
            vector_a <= total_i + total_q;
            vector_b <= total_q - total_i;
        end else if (acquire_quadrant) begin
            vector_a <= vector_a[15] ? -vector_a : vector_a;
            vector_b <= vector_a[15] ? -vector_b : vector_b;
        end else if (clockwise) begin
            vector_a <= vector_a + shifted_b;
            vector_b <= vector_b - shifted_a;
        end else begin
            vector_a <= vector_a - shifted_b;
            vector_b <= vector_b + shifted_a;
        end

    // The angle takes whatever comes in steps 9 and 13, since the quadrant
    // step sets it before the first iteration.
    always @(posedge acquire_clock)
        if (acquire_quadrant)
            acquired_phase <= {vector_a[15], 15'd0};
        else if (clockwise)
            acquired_phase <= acquired_phase + arctangent_bits;
        else
            acquired_phase <= acquired_phase - arctangent_bits;

    // NCO phase, wrapping; takes the frequency written one step before
    reg [15:0] phase_accumulator;

    wire [15:0] frequency_bits = frequency;
    wire [15:0] phase_step_bits = {{2{phase_step[13]}}, phase_step};

    always @(posedge core_clock)
        if (rst || clear)
            phase_accumulator <= 16'd0;
        else if (run && phase_load)
            phase_accumulator <= acquired_phase;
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

    // reference rounding and acquisition for the checks below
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

    function [15:0] acquired;
        input signed [12:0] first_i;
        input signed [12:0] first_q;
        input signed [12:0] second_i;
        input signed [12:0] second_q;
        integer a;
        integer b;
        integer z;
        integer previous_a;
        integer i;
        integer table_value [0:7];
        begin
            table_value[0] = 8192;
            table_value[1] = 4836;
            table_value[2] = 2555;
            table_value[3] = 1297;
            table_value[4] = 651;
            table_value[5] = 326;
            table_value[6] = 163;
            table_value[7] = 81;
            a = first_i + second_i + first_q + second_q;
            b = first_q + second_q - first_i - second_i;
            z = 0;
            if (a < 0) begin
                a = -a;
                b = -b;
                z = 32768;
            end
            for (i = 0; i < 8; i = i + 1) begin
                previous_a = a;
                if (b >= 0) begin
                    a = a + (b >>> i);
                    b = b - (previous_a >>> i);
                    z = z + table_value[i];
                end else begin
                    a = a - (b >>> i);
                    b = b + (previous_a >>> i);
                    z = z - table_value[i];
                end
            end
            acquired = 16'(z);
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

    // The acquired phase is loaded once the CORDIC has finished on the sums
    // that stood at the despreader output 14 and 10 steps before, and the
    // NCO is still at its starting state then.
    acquisition_result: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || clear)
        run && phase_load |->
            acquired_phase == acquired($past(on_time_i, 14), $past(on_time_q, 14), $past(on_time_i, 10), $past(on_time_q, 10)));
    acquisition_start: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || clear)
        run && phase_load |-> phase_accumulator == 16'd0 && frequency == 16'sd0);

    // a frozen core keeps its loop state
    frozen_state: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !rst && !run && !clear |=> $stable(frequency) && $stable(phase_accumulator) && $stable(timing_accumulator));

endmodule
