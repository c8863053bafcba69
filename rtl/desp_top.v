// The despreader and tracker take one word of the burst, four chips, in each
// step of the core, in the cycle it arrives from the bank arbiter. Every
// stage from the window to the soft quantizer advances in steps only, so the
// core freezes as one when a word is late and a stall changes no value. The
// errors of symbol m update the loop state between the last group of symbol
// m + 2 and the first group of symbol m + 3, and the carrier loop starts from
// symbol 4 at the phase acquired from symbols 0 and 1.

module desp_top (
    input              clk,
    input              rst,
    input              scan_en,
    input              desp_start,
    input              desp_abort,
    input       [13:0] desp_lag,
    input              desp_half,
    input       [10:0] win_base,
    input      [511:0] cfg_pre_code,
    input       [15:0] cfg_data_code,
    input        [3:0] cfg_kp,
    input        [3:0] cfg_kf,
    input        [3:0] cfg_kt,
    input        [7:0] cfg_soft_scale,
    output             desp_req,
    output      [10:0] desp_addr,
    input              desp_stall,
    input      [127:0] desp_rdata,
    input              desp_rvalid,
    output reg         soft_we,
    output reg   [7:0] soft_waddr,
    output      [63:0] soft_wdata,
    output reg         desp_done,
    output reg  [14:0] desp_tau_seg
);

    localparam WORDS = 642;
    localparam LAST_STEP = 653;

    // burst
    reg        running;
    reg  [2:0] lane_shift;
    reg        half;
    reg  [9:0] step;

    wire [13:0] first_sample = desp_lag - 14'd2;
    wire [10:0] first_position = win_base + first_sample[13:3];

    wire         head_valid;
    wire [127:0] head;
    wire         tail = step >= WORDS;
    wire         core_run = running && (tail || head_valid);
    wire         pop = core_run && !tail;

    always @(posedge clk)
        if (rst) begin
            running <= 1'b0;
            lane_shift <= 3'd0;
            half <= 1'b0;
        end else if (desp_abort) begin
            running <= 1'b0;
        end else if (desp_start) begin
            running <= 1'b1;
            lane_shift <= first_sample[2:0];
            half <= desp_half;
        end else if (core_run && step == LAST_STEP) begin
            running <= 1'b0;
        end

    // Gains and scale are taken at the start, so the configuration registers
    // across the die drive no path of the core.
    reg [3:0] carrier_kp;
    reg [3:0] carrier_kf;
    reg [3:0] timing_kt;
    reg [7:0] soft_scale;

    wire setting_clock;

    clock_gate u_setting_gate (
        .clk(clk),
        .enable(desp_start || rst),
        .test_enable(scan_en),
        .gated_clk(setting_clock)
    );

    always @(posedge setting_clock) begin
        carrier_kp <= cfg_kp;
        carrier_kf <= cfg_kf;
        timing_kt <= cfg_kt;
        soft_scale <= cfg_soft_scale;
    end

    // The core takes a word in every cycle that one arrives, so a queue
    // would never fill. A denied read costs the core one cycle at any depth.
    desp_fetch #(
        .DEPTH(0),
        .WORDS(WORDS)
    ) u_fetch (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(desp_start),
        .abort(desp_abort),
        .first_position(first_position),
        .bank_req(desp_req),
        .bank_addr(desp_addr),
        .bank_stall(desp_stall),
        .bank_rdata(desp_rdata),
        .bank_rvalid(desp_rvalid),
        .pop(pop),
        .head(head),
        .head_valid(head_valid)
    );

    // core clock
    wire core_clock;

    clock_gate u_core_gate (
        .clk(clk),
        .enable(core_run || desp_start || rst),
        .test_enable(scan_en),
        .gated_clk(core_clock)
    );

    always @(posedge core_clock)
        if (rst || desp_start)
            step <= 10'd0;
        else
            step <= step + 10'd1;

    wire [1:0] phase = step[1:0];

    // Symbol m is interpolated in steps 4m + 3 to 4m + 6, and its sums are
    // complete in step 4m + 9. Z.I and Z.Q follow in steps 4m + 13 and
    // 4m + 15, and its soft values enter the word in steps 4m + 15 and 4m + 17.
    wire timing_load = phase == 2'd1;
    wire timing_write = phase == 2'd2 && step >= 10'd14;
    wire carrier_load = phase == 2'd3;
    wire frequency_write = phase == 2'd2 && step >= 10'd34;
    wire phase_write = phase == 2'd3 && step >= 10'd35;
    wire preamble = step < 10'd143;
    wire soft_i_shift = phase == 2'd3 && step >= 10'd143 && step <= 10'd651;
    wire soft_q_shift = phase == 2'd1 && step >= 10'd145 && step <= 10'd653;

    // The Q value of step 16w + 157 completes soft word w.
    wire word_end = soft_q_shift && step[3:2] == 2'b11;
    wire [4:0] soft_word = step[8:4] - 5'd9;

    wire segment_end = phase == 2'd3 && step[6:0] == 7'd127 && step <= 10'd639;

    // Phase acquisition takes the sums of symbols 0 and 1 in steps 9 and 13,
    // the quadrant in step 14 and CORDIC iterations 0 to 7 in steps 15 to
    // 22, and loads the NCO in step 23, the last step before symbol 4's
    // first table lookup.
    wire acquire_first = step == 10'd9;
    wire acquire_second = step == 10'd13;
    wire acquire_quadrant = step == 10'd14;
    wire acquire_iterate = step >= 10'd15 && step <= 10'd22;
    wire [2:0] iteration = step[2:0] + 3'd1;
    wire phase_load = step == 10'd23;

    // interpolation
    wire  [2:0] tau;
    wire  [9:0] angle;
    wire [159:0] taps;

    desp_window u_window (
        .clk(core_clock),
        .head(head),
        .lane_shift(lane_shift),
        .offset_late(!tau[2]),
        .taps(taps)
    );

    // tap t interpolates between samples t and t + 1 of the window
    wire [71:0] interpolated_i;
    wire [71:0] interpolated_q;

    genvar tap;
    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : interpolation
            desp_interp u_interp_i (
                .clk(core_clock),
                .sample(taps[16 * tap +: 8]),
                .sample_next(taps[16 * tap + 16 +: 8]),
                .fraction(tau[1:0]),
                .value(interpolated_i[8 * tap +: 8])
            );

            desp_interp u_interp_q (
                .clk(core_clock),
                .sample(taps[16 * tap + 8 +: 8]),
                .sample_next(taps[16 * tap + 24 +: 8]),
                .fraction(tau[1:0]),
                .value(interpolated_q[8 * tap +: 8])
            );
        end
    endgenerate

    // chips of the group in interpolation
    wire [9:0] group = step - 10'd3;
    wire [3:0] group_chips;
    reg  [3:0] chips;

    desp_code u_code (
        .group(group),
        .preamble_code(cfg_pre_code),
        .data_code(cfg_data_code),
        .chips(group_chips)
    );

    always @(posedge core_clock)
        chips <= group_chips;

    // despread, early taps 0 2 4 6, on-time 1 3 5 7, late 2 4 6 8
    wire [31:0] early_i_values = {interpolated_i[55:48], interpolated_i[39:32], interpolated_i[23:16], interpolated_i[7:0]};
    wire [31:0] early_q_values = {interpolated_q[55:48], interpolated_q[39:32], interpolated_q[23:16], interpolated_q[7:0]};
    wire [31:0] on_time_i_values = {interpolated_i[63:56], interpolated_i[47:40], interpolated_i[31:24], interpolated_i[15:8]};
    wire [31:0] on_time_q_values = {interpolated_q[63:56], interpolated_q[47:40], interpolated_q[31:24], interpolated_q[15:8]};
    wire [31:0] late_i_values = {interpolated_i[71:64], interpolated_i[55:48], interpolated_i[39:32], interpolated_i[23:16]};
    wire [31:0] late_q_values = {interpolated_q[71:64], interpolated_q[55:48], interpolated_q[39:32], interpolated_q[23:16]};

    wire restart = phase == 2'd1;

    wire signed [12:0] early_i;
    wire signed [12:0] early_q;
    wire signed [12:0] on_time_i;
    wire signed [12:0] on_time_q;
    wire signed [12:0] late_i;
    wire signed [12:0] late_q;

    desp_despread u_early_i (.clk(core_clock), .values(early_i_values), .chips(chips), .restart(restart), .sum(early_i));
    desp_despread u_early_q (.clk(core_clock), .values(early_q_values), .chips(chips), .restart(restart), .sum(early_q));
    desp_despread u_on_time_i (.clk(core_clock), .values(on_time_i_values), .chips(chips), .restart(restart), .sum(on_time_i));
    desp_despread u_on_time_q (.clk(core_clock), .values(on_time_q_values), .chips(chips), .restart(restart), .sum(on_time_q));
    desp_despread u_late_i (.clk(core_clock), .values(late_i_values), .chips(chips), .restart(restart), .sum(late_i));
    desp_despread u_late_q (.clk(core_clock), .values(late_q_values), .chips(chips), .restart(restart), .sum(late_q));

    // de-rotation
    wire signed [12:0] rotated_i;
    wire signed [12:0] rotated_q;

    desp_rotate u_rotate (
        .clk(clk),
        .core_clock(core_clock),
        .rst(rst),
        .scan_en(scan_en),
        .run(core_run),
        .phase(phase),
        .angle(angle),
        .sum_i(on_time_i),
        .sum_q(on_time_q),
        .rotated_i(rotated_i),
        .rotated_q(rotated_q)
    );

    // carrier and timing loops
    desp_loop u_loop (
        .clk(clk),
        .core_clock(core_clock),
        .rst(rst),
        .scan_en(scan_en),
        .run(core_run),
        .clear(desp_start),
        .timing_load(timing_load),
        .timing_write(timing_write),
        .carrier_load(carrier_load),
        .frequency_write(frequency_write),
        .phase_write(phase_write),
        .acquire_first(acquire_first),
        .acquire_second(acquire_second),
        .acquire_quadrant(acquire_quadrant),
        .acquire_iterate(acquire_iterate),
        .iteration(iteration),
        .phase_load(phase_load),
        .preamble(preamble),
        .on_time_i(on_time_i),
        .on_time_q(on_time_q),
        .early_i(early_i),
        .early_q(early_q),
        .late_i(late_i),
        .late_q(late_q),
        .rotated_i(rotated_i),
        .rotated_q(rotated_q),
        .carrier_kp(carrier_kp),
        .carrier_kf(carrier_kf),
        .timing_kt(timing_kt),
        .angle(angle),
        .tau(tau)
    );

    // soft decisions
    desp_soft u_soft (
        .clk(clk),
        .core_clock(core_clock),
        .rst(rst),
        .scan_en(scan_en),
        .run(core_run),
        .take_q(phase[1]),
        .shift_in(soft_i_shift || soft_q_shift),
        .rotated_i(rotated_i),
        .rotated_q(rotated_q),
        .soft_scale(soft_scale),
        .word(soft_wdata)
    );

    always @(posedge clk)
        if (rst || desp_abort) begin
            soft_we <= 1'b0;
            soft_waddr <= 8'd0;
            desp_done <= 1'b0;
        end else begin
            soft_we <= core_run && word_end;
            if (core_run && word_end)
                soft_waddr <= {half, 2'b00, soft_word};
            desp_done <= soft_we && soft_waddr[4:0] == 5'd31;
        end

    // timing offset of the last symbol of each segment
    always @(posedge clk)
        if (rst)
            desp_tau_seg <= 15'd0;
        else if (core_run && segment_end)
            case (step[9:7])
                3'd0: desp_tau_seg[2:0] <= tau;
                3'd1: desp_tau_seg[5:3] <= tau;
                3'd2: desp_tau_seg[8:6] <= tau;
                3'd3: desp_tau_seg[11:9] <= tau;
                default: desp_tau_seg[14:12] <= tau;
            endcase

    // Correction latency, counted in steps of the core. The error applied
    // at a loop write comes from the symbol whose sums were at the despread
    // output five (timing) or four (carrier) steps before, and the state
    // written serves the symbol three after it, from its first group on.
    // The carrier errors of symbols 0 to 3 are never applied, and the
    // acquired phase, taken from the sums of symbol 1 ten steps before,
    // serves symbol 4 from its first table lookup on.
    wire [9:0] interpolated_symbol = group >> 2;
    wire [9:0] despread_symbol = (step - 10'd9) >> 2;
    wire [9:0] rotated_symbol = (step - 10'd15) >> 2;
    wire [9:0] lookup_symbol = (step - 10'd8) >> 2;

    timing_three_symbols: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || desp_start)
        core_run && timing_write |->
            $past(timing_load, 5) && $past(despread_symbol, 5) + 10'd3 == interpolated_symbol + 10'd1);
    timing_whole_symbol: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || desp_start)
        core_run && timing_write |-> group[1:0] == 2'd3);
    carrier_three_symbols: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || desp_start)
        core_run && phase_write |->
            $past(carrier_load, 4) && $past(rotated_symbol, 4) + 10'd3 == lookup_symbol + 10'd1);
    carrier_whole_symbol: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || desp_start)
        core_run && phase_write |-> phase == 2'd3);
    carrier_from_symbol_4: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || desp_start)
        core_run && (frequency_write || phase_write) |-> $past(rotated_symbol, 3) >= 10'd4);
    acquisition_before_symbol_4: assert property (@(posedge core_clock) disable iff (rst !== 1'b0 || desp_start)
        core_run && phase_load |->
            phase == 2'd3 && lookup_symbol + 10'd1 == 10'd4 && $past(despread_symbol, 10) == 10'd1 && $past(phase, 10) == 2'd1);

endmodule
