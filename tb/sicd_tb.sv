// Self-checking top-level testbench of sicd
`timescale 1ns/1ps

module sicd_tb;

  // Case file sizes, in lines
  localparam int SMP_LINES    = 1 << 18;
  localparam int SOFT_LINES   = 1 << 16;
  localparam int STATUS_LINES = 1 << 12;
  localparam int RENC_LINES   = 1 << 15;

  // Window geometry in sample beats
  localparam int WINDOW_BEATS  = 4096;
  localparam int ADVANCE_BEATS = 1366;

  localparam int SOFT_BEATS  = 33;
  localparam int MAX_WINDOWS = 1024;
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_GROUPS  = 1024;
  localparam int MAX_DROPS   = 4096;
  localparam int MAX_CONFIG_ERRORS = 4096;
  localparam int SLOTS       = 32;

  // Port timing around reset, in edges from the first edge that sees rst_n change
  localparam int CLOSE_EDGES = 3;
  localparam int OPEN_EDGES  = 5;

  localparam int INITIAL_RESET = 8;
  localparam int EPISODE_RESET = 10;
  localparam int WINDOW_MARGIN = 16;
  localparam int CYCLES_MARGIN = 8;
  localparam int RACE_MARGIN   = 8;
  localparam int DRAIN_CYCLES  = 3000;

  // Nominal unit times for placing events inside a despread or a subtraction
  localparam int DESPREAD_CYCLES = 700;
  localparam int AIM_ATTEMPTS = 4;
  localparam int SUBTRACT_CYCLES = 650;
  localparam int REESTIMATE_CYCLES = 640;
  localparam int MAX_FAILURES  = 10;

  // Busy cycles of one burst
  localparam int BURST_PHASE  = 640;
  localparam int BURST_BUDGET = 5000;
  localparam int BUSY_MARGIN  = 2;
  // About 2,600 for a burst without stalls, with 2% for the burst's word
  // alignment and the stalls between a re-estimation and a despread
  localparam int BURST_ALONE  = 2652;

  // Stimulus of single runs
  localparam int FLOOD_PACKETS      = 300;
  localparam int FILL_BEATS         = 1000;
  localparam int HEADER_STALL       = 1000;
  localparam int STATUS_HOLD_MARGIN = 200;
  localparam int ABORT_LEAD         = 250;
  localparam int ABORT_HOLD         = 3000;
  localparam int RACE_LEAD          = 500;
  localparam int CLEAR_LEAD         = 100;

  // Cycles of the decoded-lag map's clear at a window start that keeps the
  // previous window's words
  localparam int MAP_CLEAR_CYCLES = 121;

  // Run options
  string       test_name = "workload";
  string       case_name;
  string       case_dir;
  int unsigned seed = 1;
  int          ready_percent = 100;
  int          jitter = 0;
  int unsigned max_cycles = 6000000;
  real         period_ns = 1.0;
  bit          timing_run = 1'b0;
  bit          sweep_timeout = 1'b0;
  int          flood_window = -1;
  int          fill_window = -1;
  int          header_stall = 0;
  string       review_cases = "stale,rank,residue,phase,skipped,listed,owed,crowded";
  string       review_random = "";
  string       case_root = "tests/cases";
  string       owed_case;

  // Random run. The bench draws its own settings from +seed, and starts its
  // random streams again at every pass, so that a pass after a reset
  // repeats the timing of the first one.
  bit          random_run = 1'b0;
  bit          cover_run = 1'b0;
  int unsigned draw_state = 32'h7f4a_7c15;
  int unsigned ready_seed;
  int unsigned jitter_seed;
  int unsigned fill_seed;
  int unsigned gap_seed;
  int unsigned length_seed;
  int          renc_gap_max = 0;
  int          fill_gap_max = 3;
  int          fill_delay = 0;
  bit          flood_drawn = 1'b0;
  bit          reset_drawn = 1'b0;
  int          reset_cycles = 10;
  int          reset_point = -1;
  bit          reset_clean = 1'b0;
  bit          case_has_hold = 1'b0;
  int          coverage_bins [string];

  // Clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [63:0] smp_tdata = '0;
  logic        smp_tuser = 1'b0;
  logic        smp_tlast = 1'b0;
  logic        smp_tvalid = 1'b0;
  wire         smp_tready;

  wire  [63:0] soft_tdata;
  wire  [2:0]  soft_tuser;
  wire         soft_tlast;
  wire         soft_tvalid;
  logic        soft_tready = 1'b0;

  logic [31:0] renc_tdata = '0;
  logic        renc_tlast = 1'b0;
  logic        renc_tvalid = 1'b0;
  wire         renc_tready;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

`ifdef SICD_PROBE
  sicd_probe probe ();
`endif

  // Engine count of the 64-engine build. The sign-off build overrides no
  // parameter.
`ifdef SICD_ENGINES
  sicd #(.ENGINES(`SICD_ENGINES)) dut (
`else
  sicd dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .smp_tlast   (smp_tlast),
    .smp_tvalid  (smp_tvalid),
    .smp_tready  (smp_tready),
    .soft_tdata  (soft_tdata),
    .soft_tuser  (soft_tuser),
    .soft_tlast  (soft_tlast),
    .soft_tvalid (soft_tvalid),
    .soft_tready (soft_tready),
    .renc_tdata  (renc_tdata),
    .renc_tlast  (renc_tlast),
    .renc_tvalid (renc_tvalid),
    .renc_tready (renc_tready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clock. Every delay here is a constant, because a delay read from a
  // variable makes the simulator evaluate most of the design in its active
  // region, which slowed every run by about a third. A half period is built
  // from steps of 500, 100, 10 and 1 ps.
  int unsigned half_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    if (half_ps == 0)
      $fatal(1, "period_ns=%0f is under 2 ps", period_ns);
    forever begin
      repeat (half_ps / 500) #0.5;
      repeat (half_ps % 500 / 100) #0.1;
      repeat (half_ps % 100 / 10) #0.01;
      repeat (half_ps % 10) #0.001;
      clk = ~clk;
    end
  end

  // Every agent acts at the falling edge and drives its ports with
  // nonblocking assignments, so the values hold across the rising edge and
  // no agent sees another's port update of the same step. A transfer decided
  // at a falling edge happens at rising edge cycle + 1, and every edge number
  // below counts rising edges from time zero.
  int unsigned cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Case files
  logic [71:0] smp_mem [0:SMP_LINES-1];
  logic [63:0] soft_mem [0:SOFT_LINES-1];
  logic [63:0] status_mem [0:STATUS_LINES-1];
  logic [43:0] renc_mem [0:RENC_LINES-1];
  int          smp_total;
  int          soft_total;
  int          status_total;
  int          renc_total;

  // Failures and random numbers
  int          failures = 0;
  int unsigned last_activity = 0;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d failure(s) in run %s", failures, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Requests from the main sequence
  int          restart_token = 0;
  bit          junk_request = 1'b0;
  // An aimed reset offers no junk beat until the port has closed, and the
  // decoder keeps its answers and ready draws until the re-encoded port has
  // closed, so the block sees the recorded pass up to the reset.
  bit          smp_lead_in = 1'b0;
  bit          renc_lead_in = 1'b0;
  bit          soft_lead_in = 1'b0;
  int          reset_token = 0;
  int          reset_length = 0;
  bit          overrun_hold = 1'b0;
  int          overrun_window = 0;
  int unsigned overrun_release_edge = 0;
  bit          hold_answers = 1'b0;

  // The decoder is not reset with the block in the review run. It then holds
  // soft_tready low for the cut and drops what it holds on the stream's flags.
  bit          decoder_kept = 1'b0;
  bit          cut_hold = 1'b0;
  int unsigned cut_edge = 0;
  bit          stale_answers = 1'b0;

  // Owed case: soft_tready low from the old run's packet until the owed
  // answer is back
  bit          owed_hold = 1'b0;

  // Status packet of hold_status_window held from its first offer until the
  // next window has run its first despread. Its wait entry passes once the
  // packet is offered.
  int          hold_status_window = -1;
  bit          status_hold_seen = 1'b0;
  bit          status_holding = 1'b0;
  int unsigned status_hold_delay = 0;

  // Soft stream held from the first offer of the packet that a hold entry
  // names, until the channelizer waits again: the window's status packet, or
  // the first soft packet of one of its iterations. That window's wait entry
  // passes once the packet is offered.
  int          stream_hold_window = -1;
  int          stream_hold_iteration = -1;
  bit          stream_hold_seen = 1'b0;
  bit          stream_holding = 1'b0;

  // The overrun run can end the hold instead once this many sample beats
  // have been taken, while the channelizer still sends
  int unsigned stream_release_beats = 0;
  int unsigned stream_release_edge = 0;
  int unsigned stream_release_ready = 0;

  // ------------------------------------------------------------------
  // Coverage bins, printed by the random run and by any run with +cover
  // ------------------------------------------------------------------

  task automatic cover_hit(input string name);
    if (!coverage_bins.exists(name))
      fail($sformatf("coverage bin %s is not in the bench's list", name));
    else
      coverage_bins[name]++;
  endtask

  task automatic cover_init();
    string fields [0:6];
    string ends [0:2];
    string counts [0:8];
    string actions [0:7];
    string delays [0:4];
    string drops [0:4];

    fields = '{"threshold", "carrier_kp", "carrier_kf", "timing_kt", "soft_scale", "iteration_limit", "decoder_timeout"};
    ends = '{"min", "mid", "max"};
    counts = '{"searches", "despread", "subtracted", "failed", "skipped", "dropped", "config_errors", "window_cycles",
               "busy_cycles"};
    actions = '{"plain_good", "plain_failed", "silent", "short", "twice", "unknown_first", "late", "after_close"};
    delays = '{"1_9", "10_99", "100_999", "1000_9999", "10000_up"};
    drops = '{"length", "other_epoch", "unknown_index", "duplicate", "after_close"};
    foreach (fields[f])
      foreach (ends[e])
        coverage_bins[{"cfg_", fields[f], "_", ends[e]}] = 0;
    foreach (ends[e]) begin
      coverage_bins[{"cfg_preamble_", e == 0 ? "zeros" : e == 1 ? "mixed" : "ones"}] = 0;
      coverage_bins[{"cfg_data_code_", e == 0 ? "zeros" : e == 1 ? "mixed" : "ones"}] = 0;
    end
    for (int n = 1; n <= 14; n++)
      if (n != 10)
        coverage_bins[$sformatf("cfg_length_%0d", n)] = 0;
    foreach (counts[c])
      coverage_bins[{"sat_", counts[c]}] = 0;
    foreach (actions[a])
      coverage_bins[{"answer_", actions[a]}] = 0;
    foreach (delays[d])
      coverage_bins[{"answer_delay_", delays[d]}] = 0;
    foreach (drops[d])
      coverage_bins[{"drop_", drops[d]}] = 0;
    for (int n = 1; n <= 10; n++)
      if (n != 9)
        coverage_bins[$sformatf("renc_length_%0d", n)] = 0;
    for (int n = 1; n <= 3; n++)
      coverage_bins[$sformatf("skip_run_%0d", n)] = 0;
    for (int n = 0; n <= 15; n++)
      coverage_bins[$sformatf("end_limit_%0d", n)] = 0;
    coverage_bins["answer_timeout_short"] = 0;
    coverage_bins["answer_timeout_middle"] = 0;
    coverage_bins["answer_timeout_long"] = 0;
    coverage_bins["cfg_reserved_set"] = 0;
    coverage_bins["cfg_interleaved"] = 0;
    coverage_bins["cfg_mid_window"] = 0;
    coverage_bins["cfg_at_window_ready"] = 0;
    coverage_bins["end_no_peak"] = 0;
    coverage_bins["end_limit"] = 0;
    coverage_bins["end_nothing_subtracted"] = 0;
    coverage_bins["end_overrun"] = 0;
    coverage_bins["end_skipped"] = 0;
    coverage_bins["decoder_timeout_expired"] = 0;
    coverage_bins["epoch_wrap"] = 0;
    coverage_bins["flood"] = 0;
    coverage_bins["fill"] = 0;
    coverage_bins["smp_gap"] = 0;
    coverage_bins["soft_ready_low"] = 0;
    coverage_bins["renc_gap"] = 0;
    coverage_bins["reset_random"] = 0;
    coverage_bins["reset_single_cycle"] = 0;
    coverage_bins["reset_first_access"] = 0;
  endtask

  task automatic cover_report();
    foreach (coverage_bins[name])
      $display("COVER %s %0d", name, coverage_bins[name]);
  endtask

  // Active configuration as the bench's own beats give it, at each window-ready
  logic [63:0] shadow_words [0:9];
  logic [63:0] active_words [0:9];
  bit          after_ready = 1'b0;

  task automatic reset_words();
    for (int b = 0; b < 8; b++)
      shadow_words[b] = 64'd0;
    shadow_words[8] = {4'd0, 8'd1, 8'd0, 12'd0, 20'hFFFFF, 16'd0};
    shadow_words[9] = 64'hFFFFF;
    for (int b = 0; b < 10; b++)
      active_words[b] = shadow_words[b];
  endtask

  function automatic string range_end(input longint value, input longint largest);
    return value == 0 ? "min" : value == largest ? "max" : "mid";
  endfunction

  // Active configuration of each window, kept for its status packet
  logic [63:0] window_fields [0:MAX_WINDOWS-1];
  logic [19:0] window_timeout_field [0:MAX_WINDOWS-1];
  string       window_preamble [0:MAX_WINDOWS-1];

  task automatic cover_config(input int window);
    bit zeros;
    bit ones;

    zeros = 1'b1;
    ones = 1'b1;
    for (int b = 0; b < 8; b++) begin
      zeros &= active_words[b] == 64'd0;
      ones &= active_words[b] == '1;
    end
    if (window < MAX_WINDOWS) begin
      window_fields[window] = active_words[8];
      window_timeout_field[window] = active_words[9][19:0];
      window_preamble[window] = zeros ? "zeros" : ones ? "ones" : "mixed";
    end
    if (active_words[8][63:60] != 4'd0 || active_words[9][63:20] != 44'd0)
      cover_hit("cfg_reserved_set");
  endtask

  // A field's bin counts only in a window that used the field: a search for
  // the threshold and preamble, a complete soft packet for the loop gains,
  // scale and data code, an end at the limit for the limit and a close by
  // time-out for the time-out.
  task automatic cover_used(input int window, input logic [63:0] beat0);
    logic [63:0] fields;

    if (window >= MAX_WINDOWS || window >= int'(windows_ready))
      return;
    fields = window_fields[window];
    if (beat0[19:16] != 4'd0) begin
      cover_hit({"cfg_threshold_", range_end(fields[35:16], 20'hFFFFF)});
      cover_hit({"cfg_preamble_", window_preamble[window]});
    end
    if (complete_packets[window] > 0) begin
      cover_hit({"cfg_carrier_kp_", range_end(fields[39:36], 15)});
      cover_hit({"cfg_carrier_kf_", range_end(fields[43:40], 15)});
      cover_hit({"cfg_timing_kt_", range_end(fields[47:44], 15)});
      cover_hit({"cfg_soft_scale_", range_end(fields[55:48], 255)});
      cover_hit({"cfg_data_code_", fields[15:0] == 16'd0 ? "zeros" : fields[15:0] == 16'hFFFF ? "ones" : "mixed"});
    end
    if (beat0[53] && !beat0[52]) begin
      cover_hit({"cfg_iteration_limit_", range_end(fields[59:56], 15)});
      cover_hit($sformatf("end_limit_%0d", fields[59:56]));
    end
    if (beat0[51:44] != 8'd0)
      cover_hit({"cfg_decoder_timeout_", range_end(window_timeout_field[window], 20'hFFFFF)});
  endtask

  // ------------------------------------------------------------------
  // Reset and channelizer agent
  // ------------------------------------------------------------------

  int          reset_left = INITIAL_RESET;
  int          reset_token_seen = 0;
  int unsigned assert_edge = 1;
  int unsigned release_edge = 0;
  bit          released = 1'b0;
  // First edge of the open period that the latest reset ended, 0 if none
  int unsigned open_before = 0;
  int          resets = 0;
  // Reset entry of the case: 0 none, 1 requested, 2 asserted, 3 in reset
  int          case_reset_state = 0;

  int          channel_restart_seen = 0;
  bit          playing = 1'b0;
  int          entry = 1;
  int          gap = 0;
  int          pace = 0;
  bit          offering = 1'b0;
  logic [63:0] offer_data;
  logic        offer_user;
  logic        offer_last;
  bit          case_done = 1'b0;
  bit          beat_waiting = 1'b0;
  bit          sample_first = 1'b0;
  int          skip_entry = 0;
  bit          junk_pending = 1'b0;
  logic [63:0] junk_data;
  logic        junk_user;
  logic        junk_last;
  int unsigned junk_random = 32'h1357_9bdf;
  int unsigned jitter_random = 32'h2468_ace0;

  int unsigned sample_beats = 0;
  int unsigned last_sample_edge = 0;
  int unsigned pass_start_edge = 0;
  int unsigned windows_ready = 0;
  int unsigned ready_edge [0:MAX_WINDOWS-1];
  // First sample beat taken after each window-ready, 0 if none
  int unsigned late_sample_edge [0:MAX_WINDOWS-1];

  // Sample beats of the bench's own between fill_window's first soft header
  // and its status packet
  bit          filling = 1'b0;
  bit          fill_offer = 1'b0;
  int          fill_sent = 0;
  bit          fill_counted = 1'b0;
  int unsigned fill_random = 32'h5a5a_0f0f;
  int unsigned fill_start_edge = 0;

  // Configuration as the block sees it
  bit          config_open = 1'b0;
  int          config_beat = 0;
  bit          config_complete = 1'b0;
  logic [19:0] shadow_timeout = 20'hFFFFF;
  logic [19:0] active_timeout = 20'hFFFFF;
  logic [19:0] window_timeout [0:MAX_WINDOWS-1];
  logic [19:0] shadow_threshold = 20'hFFFFF;
  logic [19:0] active_threshold = 20'hFFFFF;
  logic [19:0] window_threshold [0:MAX_WINDOWS-1];
  logic [19:0] largest_timeout = 20'd0;

  // Wrong-length configuration packets, at the edge of the beat that the
  // block counts: a TLAST before the tenth beat, or an eleventh beat
  int unsigned config_error_edge [0:MAX_CONFIG_ERRORS-1];
  int          config_error_total = 0;
  int          config_errors_reported = 0;

  bit          status_done [0:65535];

  task automatic start_reset(input int length);
    open_before <= (released && cycle + 1 >= release_edge + OPEN_EDGES) ? release_edge + OPEN_EDGES : 0;
    rst_n <= 1'b0;
    assert_edge <= cycle + 1;
    released <= 1'b0;
    reset_left <= length;
    resets++;
  endtask

  task automatic restart_channel();
    playing = 1'b1;
    entry = 1;
    gap = 0;
    pace = 0;
    offering = 1'b0;
    case_done = 1'b0;
    case_reset_state = 0;
    sample_beats = 0;
    last_sample_edge = 0;
    pass_start_edge = 0;
    windows_ready = 0;
    filling = 1'b0;
    fill_sent = 0;
    fill_counted = 1'b0;
    config_open = 1'b0;
    config_beat = 0;
    config_complete = 1'b0;
    config_error_total = 0;
    config_errors_reported = 0;
    shadow_timeout = 20'hFFFFF;
    active_timeout = 20'hFFFFF;
    shadow_threshold = 20'hFFFFF;
    active_threshold = 20'hFFFFF;
    stream_hold_window = -1;
    stream_hold_iteration = -1;
    stream_hold_seen = 1'b0;
    stream_holding = 1'b0;
    stream_release_edge = 0;
    stream_release_ready = 0;
    after_ready = 1'b0;
    if (random_run) begin
      jitter_random = jitter_seed;
      fill_random = fill_seed;
    end
    if (cover_run)
      reset_words();

    // The first sample beat can go ahead of the configuration packet, since
    // the active set is only copied at window-ready.
    skip_entry = 0;
    if (sample_first) begin
      for (int e = 1; e <= smp_total && skip_entry == 0; e++) begin
        if (smp_mem[e][71:68] == 4'd0)
          skip_entry = e;
        else if (smp_mem[e][71:68] != 4'd1 && smp_mem[e][71:68] != 4'd3)
          break;
      end
      if (skip_entry != 0) begin
        offer_data = smp_mem[skip_entry][63:0];
        offer_user = 1'b0;
        offer_last = 1'b0;
        offering = 1'b1;
      end
    end
  endtask

  task automatic account_beat(input logic [63:0] data, input logic user, input logic last);
    int unsigned edge_index;

    edge_index = cycle + 1;
    last_activity = cycle;
    if (pass_start_edge == 0)
      pass_start_edge = edge_index;

    if (cover_run) begin
      if (after_ready && user == 1'b1)
        cover_hit("cfg_at_window_ready");
      after_ready = 1'b0;
      if (user == 1'b1 && windows_ready > 0 && !status_done[windows_ready - 1])
        cover_hit("cfg_mid_window");
      if (user == 1'b0 && config_open)
        cover_hit("cfg_interleaved");
      if (user == 1'b0 && last_sample_edge != 0 && edge_index > last_sample_edge + 1)
        cover_hit("smp_gap");
      if (user == 1'b1 && (config_open ? config_beat : 0) < 10)
        shadow_words[config_open ? config_beat : 0] = data;
      if (user == 1'b1 && last && (config_open ? config_beat : 0) != 9)
        cover_hit($sformatf("cfg_length_%0d", config_open ? config_beat + 1 : 1));
    end

    // Samples and window-ready
    if (user == 1'b0) begin
      sample_beats++;
      last_sample_edge = edge_index;
      if (windows_ready > 0 && windows_ready <= MAX_WINDOWS && late_sample_edge[windows_ready - 1] == 0)
        late_sample_edge[windows_ready - 1] = edge_index;
      if (sample_beats >= WINDOW_BEATS && (sample_beats - WINDOW_BEATS) % ADVANCE_BEATS == 0) begin
        if (config_complete) begin
          active_timeout = shadow_timeout;
          active_threshold = shadow_threshold;
          if (cover_run)
            for (int b = 0; b < 10; b++)
              active_words[b] = shadow_words[b];
        end
        if (cover_run) begin
          cover_config(int'(windows_ready));
          after_ready = 1'b1;
        end
        if (active_timeout > largest_timeout)
          largest_timeout = active_timeout;
        // The edge is set at once, like windows_ready, because the decoder
        // may judge an answer against it in the same step.
        if (windows_ready < MAX_WINDOWS) begin
          ready_edge[windows_ready] = edge_index;
          window_timeout[windows_ready] <= active_timeout;
          window_threshold[windows_ready] <= active_threshold;
          late_sample_edge[windows_ready] = 0;
        end
        windows_ready++;
      end
      return;
    end

    // Configuration packets
    if (!config_open) begin
      config_open = 1'b1;
      config_beat = 0;
      config_complete = 1'b0;
    end
    if (((last && config_beat < 9) || config_beat == 10) && config_error_total < MAX_CONFIG_ERRORS)
      config_error_edge[config_error_total++] = edge_index;
    if (config_beat == 8)
      shadow_threshold = data[35:16];
    if (config_beat == 9)
      shadow_timeout = data[19:0];
    if (last) begin
      config_complete = config_beat == 9;
      config_open = 1'b0;
    end
    config_beat++;
  endtask

  // The sample beat that completes window overrun_window is held back in
  // the overrun run until the main sequence picks the edge.
  function automatic bit beat_held();
    if (!overrun_hold || offer_user != 1'b0)
      return 1'b0;
    if (sample_beats + 1 != WINDOW_BEATS + ADVANCE_BEATS * overrun_window)
      return 1'b0;
    return overrun_release_edge == 0 || cycle + 1 < overrun_release_edge;
  endfunction

  task automatic channel_step();
    logic [71:0] line;

    // Reset pin
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        rst_n <= 1'b1;
        release_edge <= cycle + 1;
        released <= 1'b1;
      end
    end else if (reset_token != reset_token_seen) begin
      reset_token_seen <= reset_token;
      start_reset(reset_length);
    end else if (case_reset_state == 1) begin
      case_reset_state = 2;
      start_reset(int'(smp_mem[entry][31:0]));
    end else if (case_reset_state == 2 && !released) begin
      case_reset_state = 3;
    end

    if (restart_token != channel_restart_seen) begin
      channel_restart_seen = restart_token;
      restart_channel();
    end

    // Junk beats around a reset, each held until taken
    if (smp_lead_in && !released && smp_tready !== 1'b1)
      smp_lead_in = 1'b0;
    if ((junk_request && !smp_lead_in) || case_reset_state != 0) begin
      if (!junk_pending) begin
        junk_data = {next_random(junk_random), next_random(junk_random)};
        junk_user = next_random(junk_random) % 4 == 0;
        junk_last = next_random(junk_random) % 4 == 0;
        junk_pending = 1'b1;
      end
      smp_tvalid <= 1'b1;
      smp_tdata <= junk_data;
      smp_tuser <= junk_user;
      smp_tlast <= junk_last;
      if (smp_tready === 1'b1)
        junk_pending = 1'b0;
      if (case_reset_state == 3 && released) begin
        case_reset_state = 0;
        entry++;
      end else begin
        return;
      end
    end

    if (!playing) begin
      smp_tvalid <= 1'b0;
      return;
    end

    // Next entry
    if (!offering) begin
      if (gap > 0) begin
        gap--;
        smp_tvalid <= 1'b0;
        return;
      end
      while (!offering && entry <= smp_total) begin
        if (entry == skip_entry) begin
          entry++;
          continue;
        end
        line = smp_mem[entry];
        case (line[71:68])
          4'd0, 4'd1: begin
            fill_offer = 1'b0;
            offer_data = line[63:0];
            offer_user = line[68];
            offer_last = line[64];
            offering = 1'b1;
            entry++;
          end
          4'd2: begin
            if (!status_done[line[15:0]] && !(status_hold_seen && int'(line[15:0]) == hold_status_window) &&
                !(stream_hold_seen && int'(line[15:0]) == stream_hold_window)) begin
              if (!filling || int'(line[15:0]) != fill_window || fill_sent >= FILL_BEATS || cycle + 1 < fill_start_edge) begin
                smp_tvalid <= 1'b0;
                return;
              end
              offer_data = {next_random(fill_random), next_random(fill_random)};
              offer_user = 1'b0;
              offer_last = 1'b0;
              offering = 1'b1;
              fill_offer = 1'b1;
              fill_sent++;
            end else begin
              entry++;
            end
          end
          4'd3: begin
            pace = int'(line[31:0]);
            entry++;
          end
          4'd4: begin
            if (line[63:32] != 0)
              fail($sformatf("smp.hex entry %0d asks for an expectation restart (%0d), which the bench does not support",
                             entry, line[63:32]));
            case_reset_state = 1;
            smp_tvalid <= 1'b0;
            return;
          end
          4'd5: begin
            stream_hold_window = int'(line[15:0]);
            stream_hold_iteration = line[20] ? int'(line[19:16]) : -1;
            entry++;
          end
          default: begin
            fail($sformatf("smp.hex entry %0d has unknown kind %0d", entry, line[71:68]));
            entry++;
          end
        endcase
      end
      if (!offering) begin
        case_done = 1'b1;
        smp_tvalid <= 1'b0;
        return;
      end
    end

    beat_waiting = beat_held();
    if (beat_waiting) begin
      smp_tvalid <= 1'b0;
      return;
    end

    // Offer and account
    smp_tvalid <= 1'b1;
    smp_tdata <= offer_data;
    smp_tuser <= offer_user;
    smp_tlast <= offer_last;
    if (smp_tready === 1'b1) begin
      account_beat(offer_data, offer_user, offer_last);
      offering = 1'b0;
      gap = pace;
      if (jitter > 0)
        gap = gap + int'(next_random(jitter_random) % (jitter + 1));
      if (fill_offer) begin
        gap = int'(next_random(fill_random) % (fill_gap_max + 1));
        if (cover_run && !fill_counted)
          cover_hit("fill");
        fill_counted = 1'b1;
      end
    end
  endtask

  always @(negedge clk) channel_step();

  // ------------------------------------------------------------------
  // Decoder agent: soft and status packets in, re-encoded packets out
  // ------------------------------------------------------------------

  int          decoder_restart_seen = 0;
  int          soft_index = 0;
  int          status_index = 0;
  bit          packet_open = 1'b0;
  bit          packet_status = 1'b0;
  bit          packet_failed = 1'b0;
  int          packet_beat = 0;
  logic [63:0] status_beat0;
  bit          valid_seen = 1'b0;
  int unsigned valid_edge = 0;
  int unsigned soft_valid_edge [0:MAX_PACKETS-1];
  int unsigned soft_end_edge [0:MAX_PACKETS-1];
  int unsigned status_valid_edge [0:MAX_WINDOWS-1];
  int unsigned status_end_edge [0:MAX_WINDOWS-1];
  int          packets_lost = 0;

  // Soft-stream flags as the bench expects them
  bit          frame_open = 1'b0;
  bit          restart_expected = 1'b1;
  int          first_beats = 0;
  int          restart_beats = 0;

  // What the kept decoder drops
  int          unfinished_dropped = 0;
  int          held_dropped = 0;
  bit          cut_offered = 1'b0;
  bit          cut_fell = 1'b0;

  // Late answers: sent after a later soft packet of the case. In the wrap
  // run they go out at the decoder's bound after their own packet if that
  // comes first, 10 cycles short of it so that the ninth word lands inside.
  // The other runs keep the cases' timing, since the random draws place
  // some late answers past the bound.
  localparam int LATE_SLOTS = 8;
  localparam int DECODER_BOUND = 700000;
  localparam int LATE_BOUND = DECODER_BOUND - 10;
  int          late_total = 0;
  int          late_source [0:LATE_SLOTS-1];
  int          late_target [0:LATE_SLOTS-1];
  int unsigned late_deadline [0:LATE_SLOTS-1];
  bit          late_bounded = 1'b0;
  int          stale_sent = 0;

  int unsigned ready_random = 32'h9e37_79b9;
  int          ready_left = 0;
  bit          ready_state = 1'b1;
  int          ready_low_cycles = 0;
  int          stall_left = 0;

  // One-word packets that the block must drop, sent after the first soft
  // packet of flood_window
  int          flood_left = 0;
  bit          flood_done = 1'b0;
  logic [7:0]  flood_tag;

  int unsigned most_burst_cycles = 0;
  int unsigned most_window_cycles = 0;
  int          window_checks = 0;
  int          count_checks = 0;
  int          overrun_windows = 0;
  int          aborted_packets = 0;
  int          complete_packets [0:MAX_WINDOWS-1];

  // Windows whose packets the bench checks by rule alone. Each that sends a
  // soft packet issues an epoch that the model's files do not have, so the
  // model's later tags come one epoch later for each. The own counters
  // describe own_window, the latest of them to send a soft packet.
  bit          rule_window [0:MAX_WINDOWS-1];
  bit          rule_tags [0:MAX_WINDOWS-1];
  int          rule_windows = 0;
  int          own_window = -1;
  logic [4:0]  own_epoch = 5'd0;
  logic [4:0]  last_epoch = 5'd0;
  bit          packet_own = 1'b0;
  int          own_complete = 0;
  int          own_aborted = 0;
  int unsigned own_valid_edge [0:7];
  int unsigned own_end_edge [0:7];
  int unsigned own_abort_edge = 0;
  int          own_returned = 0;
  logic [7:0]  own_returned_tags = 8'd0;
  int          own_failed = 0;
  int unsigned own_answer_end = 0;
  int unsigned own_last_end = 0;
  logic [63:0] own_previous;

  // The decoder holds soft_tready low once this many complete packets of the
  // rule window have been taken, until the main sequence ends the hold
  int          own_hold_after = 0;
  bit          own_holding = 1'b0;

  // Subtracted lags as the bench's answers give them: expected packets
  // accepted with a good CRC, and the searches and overrun flag of each window
  bit          packet_listed [0:MAX_PACKETS-1];
  int          window_searches [0:MAX_WINDOWS-1];
  bit          window_overrun [0:MAX_WINDOWS-1];
  int          listed_headers = 0;
  int          listed_pairs = 0;

  // Iterations as the expected soft packets give them
  int          group_of [0:MAX_PACKETS-1];
  int          group_total = 0;
  int          group_first [0:MAX_GROUPS-1];
  int          group_last [0:MAX_GROUPS-1];
  int          group_window [0:MAX_GROUPS-1];
  logic [4:0]  group_epoch [0:MAX_GROUPS-1];
  int          group_count [0:MAX_GROUPS-1];
  int unsigned group_close [0:MAX_GROUPS-1];
  logic [7:0]  group_returned [0:MAX_GROUPS-1];
  int          group_failed [0:MAX_GROUPS-1];
  int          group_good [0:MAX_GROUPS-1];
  int          current_group = -1;

  // Re-encoded packets the block must drop
  int unsigned drop_header_edge [0:MAX_DROPS-1];
  int unsigned drop_end_edge [0:MAX_DROPS-1];
  int          drop_total = 0;
  int          drops_reported = 0;
  int unsigned last_answer_edge [0:MAX_WINDOWS-1];

  // Answer slots
  bit          slot_used [0:SLOTS-1];
  int unsigned slot_start [0:SLOTS-1];
  int unsigned slot_hold [0:SLOTS-1];
  int unsigned slot_order [0:SLOTS-1];
  int          slot_length [0:SLOTS-1];
  bit          slot_swept [0:SLOTS-1];
  bit          slot_own [0:SLOTS-1];
  int          slot_source [0:SLOTS-1];
  int          slot_group [0:SLOTS-1];
  logic [31:0] slot_word [0:SLOTS-1][0:9];
  bit          slot_last [0:SLOTS-1][0:9];
  int unsigned slot_header_edge [0:SLOTS-1];
  int unsigned answer_order = 0;
  int          active_slot = -1;
  int          active_word = 0;
  bit          renc_junk_pending = 1'b0;
  logic [31:0] renc_junk_data;
  logic        renc_junk_last;
  bit          renc_junk_after_release = 1'b0;
  int unsigned renc_random = 32'h0bad_cafe;
  int unsigned renc_words = 0;

  // Time-out sweep
  bit          sweep_pending [0:MAX_PACKETS-1];
  int          sweep_groups = 0;
  int          sweep_on_time = 0;
  int          sweep_late = 0;
  int          sweep_offset_low = 0;
  int          sweep_offset_high = 0;

  function automatic int expected_window(input int packet);
    return int'(soft_mem[1 + SOFT_BEATS * packet][61:46]);
  endfunction

  function automatic logic [63:0] expected_header(input int packet);
    return soft_mem[1 + SOFT_BEATS * packet];
  endfunction

  function automatic logic [4:0] epoch_offset(input int window);
    int shift;

    shift = 0;
    for (int w = 0; rule_windows > 0 && w < window && w < MAX_WINDOWS; w++)
      shift += int'(rule_window[w] && rule_tags[w]);
    return 5'(shift);
  endfunction

  function automatic logic [63:0] shifted_header(input int packet);
    logic [63:0] header;
    header = expected_header(packet);
    header[7:3] = header[7:3] + epoch_offset(int'(header[61:46]));
    return header;
  endfunction

  function automatic logic [7:0] answer_tag(input int packet);
    logic [7:0] tag;
    tag = renc_mem[2 + 10 * packet][7:0];
    tag[7:3] = tag[7:3] + epoch_offset(expected_window(packet));
    return tag;
  endfunction

  function automatic string header_difference(input logic [63:0] expected, input logic [63:0] seen);
    if (expected[7:0] !== seen[7:0])
      return $sformatf("tag expected 0x%02h seen 0x%02h", expected[7:0], seen[7:0]);
    if (expected[21:8] !== seen[21:8])
      return $sformatf("lag expected %0d seen %0d", expected[21:8], seen[21:8]);
    if (expected[41:22] !== seen[41:22])
      return $sformatf("energy expected %0d seen %0d", expected[41:22], seen[41:22]);
    if (expected[45:42] !== seen[45:42])
      return $sformatf("iteration expected %0d seen %0d", expected[45:42], seen[45:42]);
    if (expected[61:46] !== seen[61:46])
      return $sformatf("window expected %0d seen %0d", expected[61:46], seen[61:46]);
    if (expected[62] !== seen[62])
      return $sformatf("bit 62 expected %0d seen %0d", expected[62], seen[62]);
    return $sformatf("abort expected %0d seen %0d", expected[63], seen[63]);
  endfunction

  function automatic string soft_difference(input int beat, input logic [63:0] expected, input logic [63:0] seen);
    for (int b = 0; b < 8; b++) begin
      if (expected[8*b +: 8] !== seen[8*b +: 8])
        return $sformatf("symbol %0d %s expected %0d seen %0d (byte %0d)", 4 * (beat - 1) + b / 2, (b % 2 == 0) ? "I" : "Q",
                         $signed(expected[8*b +: 8]), $signed(seen[8*b +: 8]), b);
    end
    return "no difference";
  endfunction

  function automatic string status_difference(input logic [63:0] expected, input logic [63:0] seen);
    if (expected[15:0] !== seen[15:0])
      return $sformatf("window expected %0d seen %0d", expected[15:0], seen[15:0]);
    if (expected[19:16] !== seen[19:16])
      return $sformatf("searches expected %0d seen %0d", expected[19:16], seen[19:16]);
    if (expected[27:20] !== seen[27:20])
      return $sformatf("bursts despread expected %0d seen %0d", expected[27:20], seen[27:20]);
    if (expected[35:28] !== seen[35:28])
      return $sformatf("bursts subtracted expected %0d seen %0d", expected[35:28], seen[35:28]);
    if (expected[43:36] !== seen[43:36])
      return $sformatf("failed CRC expected %0d seen %0d", expected[43:36], seen[43:36]);
    if (expected[51:44] !== seen[51:44])
      return $sformatf("tags skipped expected %0d seen %0d", expected[51:44], seen[51:44]);
    if (expected[52] !== seen[52])
      return $sformatf("overrun expected %0d seen %0d", expected[52], seen[52]);
    if (expected[53] !== seen[53])
      return $sformatf("iteration limit expected %0d seen %0d", expected[53], seen[53]);
    return $sformatf("bits 63:54 expected 0x%0h seen 0x%0h", expected[63:54], seen[63:54]);
  endfunction

  // Scheduling
  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++)
      if (!slot_used[s])
        return s;
    return -1;
  endfunction

  task automatic add_answer(input int unsigned start, input int unsigned hold, input int line, input int length,
                            input logic [7:0] tag, input int group, input bit swept);
    int s;

    s = free_slot();
    if (s < 0) begin
      fail("more than 32 re-encoded answers pending");
      return;
    end
    slot_used[s] = 1'b1;
    slot_start[s] = start;
    slot_hold[s] = hold;
    slot_order[s] = answer_order++;
    slot_length[s] = length;
    slot_swept[s] = swept;
    slot_own[s] = 1'b0;
    slot_source[s] = -1;
    slot_group[s] = group;
    for (int w = 0; w < 9; w++) begin
      slot_word[s][w] = renc_mem[line + 1 + w][31:0];
      slot_last[s][w] = w == length - 1;
    end
    slot_word[s][9] = renc_mem[line + 9][31:0];
    slot_last[s][9] = length == 10;
    slot_word[s][0][7:0] = tag;
  endtask

  int unsigned gap_random = 32'h3c6e_f372;
  int unsigned length_random = 32'ha54f_f53a;
  int          renc_gap_left = 0;

  // A short answer of the random run has 1 to 8 or 10 words. Each is a
  // packet of the wrong length, dropped once like the six-word one.
  function automatic int unsigned xorshift(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int short_length();
    int pick;
    length_random = xorshift(length_random);
    pick = int'(length_random % 9);
    return pick == 8 ? 10 : pick + 1;
  endfunction

  task automatic cover_answer(input int action, input int line, input int length, input int packet);
    int unsigned delay;
    int unsigned timeout;
    int          window;
    string       names [0:5];

    names = '{"plain", "silent", "short", "twice", "unknown_first", "late"};
    delay = renc_mem[line][31:0];
    if (action == 0) begin
      cover_hit(renc_mem[line + 1][8] ? "answer_plain_good" : "answer_plain_failed");
      window = expected_window(packet);
      if (window < MAX_WINDOWS && window < int'(windows_ready)) begin
        timeout = window_timeout[window];
        cover_hit(timeout < 2000 ? "answer_timeout_short" : timeout < 60000 ? "answer_timeout_middle" :
                  "answer_timeout_long");
      end
    end
    else if (action <= 5)
      cover_hit({"answer_", names[action]});
    if (action == 2)
      cover_hit($sformatf("renc_length_%0d", length));
    if (action != 1)
      cover_hit(delay < 10 ? "answer_delay_1_9" : delay < 100 ? "answer_delay_10_99" : delay < 1000 ?
                "answer_delay_100_999" : delay < 10000 ? "answer_delay_1000_9999" : "answer_delay_10000_up");
  endtask

  task automatic schedule_answer(input int packet, input int unsigned end_edge);
    int          line;
    int          action;
    int unsigned start;
    logic [31:0] header;
    int          length;

    if (packet >= renc_total) begin
      fail($sformatf("soft packet %0d has no entry in renc.hex (%0d entries)", packet, renc_total));
      return;
    end
    line = 1 + 10 * packet;
    action = int'(renc_mem[line][43:40]);
    start = end_edge + ((renc_mem[line][31:0] == 0) ? 1 : renc_mem[line][31:0]);
    header = renc_mem[line + 1][31:0];
    header[7:0] = answer_tag(packet);

    // Plain answers wait for the sweep in the time-out run
    if (sweep_timeout && action == 0) begin
      sweep_pending[packet] = 1'b1;
      return;
    end

    length = (random_run && action == 2) ? short_length() : 6;
    if (cover_run)
      cover_answer(action, line, length, packet);
    case (action)
      0: add_answer(start, 0, line, 9, header[7:0], group_of[packet], 1'b0);
      1: ;
      2: add_answer(start, 0, line, length, header[7:0], group_of[packet], 1'b0);
      3: begin
        add_answer(start, 0, line, 9, header[7:0], group_of[packet], 1'b0);
        add_answer(start, 0, line, 9, header[7:0], group_of[packet], 1'b0);
      end
      4: begin
        // The random run also names an index that the iteration did not issue
        if (random_run && group_count[group_of[packet]] < 8 && length_random[0])
          add_answer(start, 0, line, 9, {header[7:3], 3'(group_count[group_of[packet]])}, group_of[packet], 1'b0);
        else
          add_answer(start, 0, line, 9, {header[7:3] - 5'd1, 3'd7}, group_of[packet], 1'b0);
        add_answer(start, 0, line, 9, header[7:0], group_of[packet], 1'b0);
      end
      5: begin
        if (late_total == LATE_SLOTS) begin
          fail("more than 8 late answers pending");
        end else begin
          late_source[late_total] = packet;
          late_target[late_total] = packet + int'(renc_mem[line][39:32]);
          late_deadline[late_total] = end_edge + LATE_BOUND;
          late_total++;
        end
      end
      default: fail($sformatf("renc.hex packet %0d has unknown action %0d", packet, action));
    endcase
  endtask

  // Late answers due after this packet, each timed from its end
  task automatic schedule_late(input int packet, input int unsigned end_edge);
    int kept;
    int line;
    int s;

    kept = 0;
    for (int l = 0; l < late_total; l++) begin
      if (late_target[l] == packet) begin
        line = 1 + 10 * late_source[l];
        s = free_slot();
        add_answer(end_edge + renc_mem[line][31:0], 0, line, 9, answer_tag(late_source[l]), group_of[late_source[l]], 1'b0);
        if (s >= 0)
          slot_source[s] = late_source[l];
        $display("late answer of soft packet %0d (tag 0x%02h) due at edge %0d, after soft packet %0d", late_source[l],
                 answer_tag(late_source[l]), end_edge + renc_mem[line][31:0], packet);
      end else begin
        late_source[kept] = late_source[l];
        late_target[kept] = late_target[l];
        late_deadline[kept] = late_deadline[l];
        kept++;
      end
    end
    late_total = kept;
  endtask

  // Late answers whose later packet has not come by the decoder's bound
  task automatic send_overdue();
    int kept;
    int line;
    int s;

    kept = 0;
    for (int l = 0; l < late_total; l++) begin
      if (cycle + 1 >= late_deadline[l]) begin
        line = 1 + 10 * late_source[l];
        s = free_slot();
        add_answer(cycle + 1, 0, line, 9, answer_tag(late_source[l]), group_of[late_source[l]], 1'b0);
        if (s >= 0)
          slot_source[s] = late_source[l];
        $display("late answer of soft packet %0d (tag 0x%02h) due at edge %0d, %0d edges after its packet, before soft packet %0d",
                 late_source[l], answer_tag(late_source[l]), cycle + 1, cycle + 1 - soft_end_edge[late_source[l]],
                 late_target[l]);
      end else begin
        late_source[kept] = late_source[l];
        late_target[kept] = late_target[l];
        late_deadline[kept] = late_deadline[l];
        kept++;
      end
    end
    late_total = kept;
  endtask

  // Answers to the first two complete packets of the overrun window, sent
  // during the next window's first decoder wait under indices it has issued
  // again. The first has a good CRC and the second a failed one, so a block
  // that took either for the new tag shows it in its counts.
  task automatic schedule_stale(input int unsigned end_edge);
    int s;

    for (int k = 0; k < 2 && k < own_complete; k++) begin
      s = free_slot();
      add_answer(end_edge + 1, 0, 1, 9, {own_epoch, 3'(k)}, 0, 1'b0);
      if (s >= 0)
        slot_word[s][0][8] = k == 0;
      stale_sent++;
    end
    $display("%0d stale answers of window %0d due at edge %0d", stale_sent, own_window, end_edge + 1);
  endtask

  // Plain answers of one iteration are placed around its time-out: the ninth
  // words land ten edges apart, and one of them lands at the offset that the
  // sweep gives this iteration. One answer always lands before the time-out,
  // so the iteration subtracts something and the window end stays defined.
  task automatic schedule_sweep(input int group, input int unsigned close_edge);
    int unsigned ninth;
    int          pending;
    int          pick;
    int          offset;
    int          count;
    int          shift;
    int          offsets [0:10];

    offsets = '{0, 1, -1, 2, -2, 3, -3, 4, -4, 12, -12};
    pending = 0;
    for (int p = group_first[group]; p <= group_last[group]; p++)
      if (sweep_pending[p])
        pending++;
    if (pending == 0)
      return;
    pick = sweep_groups % pending;
    offset = offsets[sweep_groups % 11];
    sweep_groups++;
    if (offset > 0 && pick == 0 && pending > 1)
      pick = 1;

    // The first header may not come before the iteration's last soft beat
    shift = 0;
    if (int'(close_edge) + offset - 10 * pick - 8 <= int'(group_close[group] - window_timeout[group_window[group]]))
      shift = int'(group_close[group] - window_timeout[group_window[group]]) + 9 - (int'(close_edge) + offset - 10 * pick - 8);

    count = 0;
    for (int p = group_first[group]; p <= group_last[group]; p++) begin
      if (!sweep_pending[p])
        continue;
      sweep_pending[p] = 1'b0;
      ninth = int'(close_edge) + offset + shift + 10 * (count - pick);
      add_answer(ninth - 8, ninth, 1 + 10 * p, 9, answer_tag(p), group, 1'b1);
      count++;
    end
  endtask

  // Answer to a complete packet of the window checked by rule, its header
  // taken from edge start and its ninth word held until edge ninth
  task automatic answer_own(input int index, input bit good, input int unsigned start, input int unsigned ninth);
    int s;

    s = free_slot();
    add_answer(start, ninth, 1, 9, {own_epoch, 3'(index)}, -1, 1'b0);
    if (s >= 0) begin
      slot_word[s][0][8] = good;
      slot_own[s] = 1'b1;
    end
  endtask

  task automatic clear_answers();
    for (int s = 0; s < SLOTS; s++)
      slot_used[s] = 1'b0;
    active_slot = -1;
    active_word = 0;
    flood_left = 0;
    stall_left = 0;
    late_total = 0;
  endtask

  function automatic bit answers_idle();
    for (int s = 0; s < SLOTS; s++)
      if (slot_used[s])
        return 1'b0;
    return late_total == 0;
  endfunction

  // The acceptance rule of the re-encoded stream, applied to each packet
  // that the bench finishes sending. A window-ready that overruns the wait
  // at edge R still lets a ninth word in at R + 1.
  function automatic bit window_waits(input int window, input int unsigned end_edge);
    if (windows_ready > window + 1 && end_edge > ready_edge[window + 1] + 1)
      return 1'b0;
    return !status_done[window];
  endfunction

  function automatic bit group_open(input int group, input int unsigned end_edge);
    if (group_close[group] != 0 && end_edge > group_close[group])
      return 1'b0;
    return window_waits(group_window[group], end_edge);
  endfunction

  // A tag's soft packet must have been taken whole at least one edge
  // before the header of its answer.
  function automatic bit packet_taken(input int group, input int index, input int unsigned header_edge);
    int packet;

    packet = group_first[group] + index;
    return packet < soft_index && soft_end_edge[packet] < header_edge;
  endfunction

  task automatic classify_answer(input int s, input int unsigned end_edge);
    logic [7:0] tag;
    int         group;
    bit         accepted;
    int         window;
    int         source;
    string      verdict;

    tag = slot_word[s][0][7:0];
    group = current_group;
    accepted = 1'b0;
    if (slot_own[s]) begin
      own_last_end = end_edge;
      if (slot_length[s] == 9 && own_window >= 0 && tag[7:3] == own_epoch && int'(tag[2:0]) < own_complete &&
          !own_returned_tags[tag[2:0]] && slot_header_edge[s] > own_end_edge[tag[2:0]] &&
          window_waits(own_window, end_edge)) begin
        own_returned++;
        own_returned_tags[tag[2:0]] = 1'b1;
        own_failed += int'(!slot_word[s][0][8]);
        own_answer_end = end_edge;
      end else if (drop_total < MAX_DROPS) begin
        drop_header_edge[drop_total] = slot_header_edge[s];
        drop_end_edge[drop_total] = end_edge;
        drop_total++;
      end
      return;
    end
    if (slot_length[s] == 9 && group >= 0 && tag[7:3] == group_epoch[group] + epoch_offset(group_window[group]) &&
        int'(tag[2:0]) < group_count[group] && packet_taken(group, int'(tag[2:0]), slot_header_edge[s]) &&
        !group_returned[group][tag[2:0]] && group_open(group, end_edge))
      accepted = 1'b1;

    // Within the decoder's bound a late answer must never meet its own tag
    // again in a later iteration.
    source = slot_source[s];
    verdict = "dropped";
    if (accepted)
      verdict = "taken";
    if (source >= 0)
      $display("late answer of soft packet %0d (tag 0x%02h) ends at edge %0d, %0d edges after its packet, in an iteration of window %0d with epoch %0d, %s",
               source, tag, end_edge, end_edge - soft_end_edge[source], group >= 0 ? group_window[group] : -1,
               group >= 0 ? int'(group_epoch[group]) : -1, verdict);
    if (accepted && source >= 0 && group_of[source] != group && end_edge <= soft_end_edge[source] + DECODER_BOUND)
      fail($sformatf("late answer of soft packet %0d (window %0d, tag 0x%02h) ends %0d edges after its packet, within the decoder's bound of %0d, but window %0d has issued its tag again (packet taken at edge %0d)",
                     source, group_window[group_of[source]], tag, end_edge - soft_end_edge[source], DECODER_BOUND,
                     group_window[group], soft_end_edge[group_first[group] + int'(tag[2:0])]));

    if (group >= 0) begin
      window = group_window[group];
      if (window < MAX_WINDOWS && end_edge > last_answer_edge[window])
        last_answer_edge[window] = end_edge;
    end

    if (cover_run && !accepted) begin
      if (slot_length[s] != 9)
        cover_hit("drop_length");
      else if (group < 0 || tag[7:3] != group_epoch[group] + epoch_offset(group_window[group]))
        cover_hit("drop_other_epoch");
      else if (int'(tag[2:0]) >= group_count[group] || !packet_taken(group, int'(tag[2:0]), slot_header_edge[s]))
        cover_hit("drop_unknown_index");
      else if (group_returned[group][tag[2:0]])
        cover_hit("drop_duplicate");
      else begin
        cover_hit("drop_after_close");
        cover_hit("answer_after_close");
      end
    end
    if (accepted) begin
      group_returned[group][tag[2:0]] = 1'b1;
      if (slot_word[s][0][8]) begin
        group_good[group]++;
        packet_listed[group_first[group] + int'(tag[2:0])] = 1'b1;
      end else
        group_failed[group]++;
    end else if (drop_total < MAX_DROPS) begin
      drop_header_edge[drop_total] = slot_header_edge[s];
      drop_end_edge[drop_total] = end_edge;
      drop_total++;
    end

    // Sweep coverage
    if (slot_swept[s] && slot_group[s] >= 0 && group_close[slot_group[s]] != 0) begin
      int offset;
      offset = int'(end_edge) - int'(group_close[slot_group[s]]);
      if (offset < sweep_offset_low)
        sweep_offset_low = offset;
      if (offset > sweep_offset_high)
        sweep_offset_high = offset;
      if (offset >= -2 && offset <= 0)
        sweep_on_time++;
      if (offset >= 1 && offset <= 3)
        sweep_late++;
    end
  endtask

  // Status packets
  task automatic check_counts(input int unsigned window, input logic [63:0] beat0, input logic [63:0] beat1,
                              input int unsigned status_edge);
    int  failed;
    int  good;
    int  skipped;
    bit  skipped_known;
    int  returned;
    int  lower;
    int  upper;

    // Overrun from the window-ready edges
    if (windows_ready > window + 1 && ready_edge[window + 1] + WINDOW_MARGIN < status_edge && ready_percent >= 100 &&
        beat0[52] !== 1'b1)
      fail($sformatf("window %0d: window %0d became ready at edge %0d, before the window ended, but the status packet (edge %0d) has no overrun flag",
                     window, window + 1, ready_edge[window + 1], status_edge));
    if ((windows_ready <= window + 1 || ready_edge[window + 1] >= status_edge) && beat0[52] !== 1'b0)
      fail($sformatf("window %0d reports an overrun, but window %0d was not ready before the status packet (edge %0d)",
                     window, window + 1, status_edge));

    // Bursts despread to the end, from the complete soft packets
    if (window < MAX_WINDOWS && beat0[27:20] != 8'(complete_packets[window]))
      fail($sformatf("window %0d: %0d complete soft packets arrived, the status packet counts %0d bursts despread",
                     window, complete_packets[window], beat0[27:20]));

    // Counts from the answers sent
    failed = (int'(window) == own_window) ? own_failed : 0;
    good = 0;
    skipped = 0;
    skipped_known = 1'b1;
    for (int g = 0; g <= current_group && g < group_total; g++) begin
      if (group_window[g] != int'(window))
        continue;
      failed += group_failed[g];
      good += group_good[g];
      returned = $countones(group_returned[g]);
      if (returned < group_count[g]) begin
        if (group_close[g] != 0 && group_close[g] < status_edge &&
            !(windows_ready > window + 1 && ready_edge[window + 1] <= group_close[g] + RACE_MARGIN))
          skipped += group_count[g] - returned;
        else
          skipped_known = 1'b0;

        // With tags outstanding, only an overrun ends the window before the time-out
        if (beat0[52] == 1'b0 && group_close[g] != 0 && status_edge <= group_close[g])
          fail($sformatf("window %0d: status packet at edge %0d, but %0d tags of an iteration were outstanding until the time-out at edge %0d",
                         window, status_edge, group_count[g] - returned, group_close[g]));
      end
    end
    count_checks++;
    if (beat0[43:36] != 8'(failed))
      fail($sformatf("window %0d: the bench's answers give %0d failed CRC, the status packet %0d", window, failed, beat0[43:36]));
    if (beat0[52] == 1'b0 && beat0[35:28] != 8'(good))
      fail($sformatf("window %0d: the bench's answers give %0d bursts to subtract, the status packet %0d", window, good, beat0[35:28]));
    if (beat0[52] == 1'b0 && skipped_known && beat0[51:44] != 8'(skipped))
      fail($sformatf("window %0d: the bench's answers give %0d tags skipped at the time-out, the status packet %0d",
                     window, skipped, beat0[51:44]));

    // Dropped packets, counted somewhere between their header and the status
    // snapshot. A count of 255 stands for 255 or more.
    lower = 0;
    upper = 0;
    for (int d = 0; d < drop_total; d++) begin
      if (drop_end_edge[d] + WINDOW_MARGIN <= status_edge)
        lower++;
      if (drop_header_edge[d] < status_edge)
        upper++;
    end
    if (beat1[7:0] == 8'hff) begin
      if (upper < drops_reported + 255)
        fail($sformatf("window %0d: the dropped count is saturated, but the bench sent only %0d packets to drop since the last status packet",
                       window, upper - drops_reported));
      drops_reported = (lower > drops_reported + 255) ? lower : drops_reported + 255;
    end else begin
      drops_reported += int'(beat1[7:0]);
      if (drops_reported < lower || drops_reported > upper)
        fail($sformatf("window %0d: %0d dropped packets reported so far, but the bench sent %0d to %0d that must be dropped by then",
                       window, drops_reported, lower, upper));
    end
  endtask

  // Every phase of a burst takes at least BURST_PHASE cycles, so a window
  // with a complete soft packet shows at least one phase and a window that
  // subtracted a burst at least three. With no sample beat from window-ready
  // to the status packet, only the block's own clients meet at the banks, and
  // no burst may take longer than BURST_ALONE. When a window subtracts nothing
  // and takes no sample beat before its first soft header, its first despread
  // runs alone, later ones start as the one before ends and can only be
  // longer, so none lasts longer than the gap between two consecutive headers.
  task automatic check_busy(input int unsigned window, input int unsigned busy, input int unsigned status_edge);
    int          headers;
    int unsigned gap;
    int unsigned previous;
    int unsigned late;

    if (complete_packets[window] > 0 && busy < BURST_PHASE)
      fail($sformatf("window %0d despread %0d bursts, but reports %0d busy cycles at most", window,
                     complete_packets[window], busy));
    if (status_beat0[35:28] != 8'd0 && busy < 3 * BURST_PHASE)
      fail($sformatf("window %0d subtracted %0d bursts, but reports %0d busy cycles at most", window,
                     status_beat0[35:28], busy));
    if (busy > BURST_BUDGET)
      fail($sformatf("window %0d reports %0d busy cycles for one burst, over the budget of %0d", window, busy, BURST_BUDGET));

    if (window >= windows_ready)
      return;
    late = late_sample_edge[window];
    if ((late == 0 || late >= status_edge) && busy > BURST_ALONE)
      fail($sformatf("window %0d took no sample beat after its window-ready, but reports %0d busy cycles, over %0d",
                     window, busy, BURST_ALONE));

    if (status_beat0[35:28] != 8'd0 || ready_percent < 100 || header_stall > 0 || hold_status_window >= 0)
      return;
    headers = 0;
    gap = 0;
    previous = 0;
    for (int p = 0; p < soft_index; p++) begin
      if (expected_window(p) != int'(window))
        continue;
      if (headers == 0 && late != 0 && late < soft_valid_edge[p])
        return;
      if (headers > 0 && soft_valid_edge[p] - previous > gap)
        gap = soft_valid_edge[p] - previous;
      previous = soft_valid_edge[p];
      headers++;
    end
    if (headers < 2)
      return;
    $display("window %0d: %0d busy cycles at most, %0d edges at most between soft headers", window, busy, gap);
    if (busy > gap + BUSY_MARGIN)
      fail($sformatf("window %0d reports %0d busy cycles, but its despreads ran alone and %0d edges apart at most",
                     window, busy, gap));
  endtask

  // Configuration errors of a window whose count the model cannot place,
  // from the bench's own record. Every other window is compared with the
  // file, and all of them move the running total.
  int          config_checks = 0;
  int          open_config_windows = 0;
  int          open_drop_windows = 0;

  task automatic check_config_errors(input int unsigned window, input logic [7:0] reported, input int unsigned status_edge,
                                     input bit own_rule);
    int lower;
    int upper;

    lower = 0;
    upper = 0;
    for (int e = 0; e < config_error_total; e++) begin
      if (config_error_edge[e] + WINDOW_MARGIN <= status_edge)
        lower++;
      if (config_error_edge[e] <= status_edge + RACE_MARGIN)
        upper++;
    end
    if (reported == 8'hff) begin
      if (own_rule && upper < config_errors_reported + 255)
        fail($sformatf("window %0d: the configuration-error count is saturated, but the bench sent only %0d wrong-length packets since the last status packet",
                       window, upper - config_errors_reported));
      config_errors_reported = (lower > config_errors_reported + 255) ? lower : config_errors_reported + 255;
    end else begin
      config_errors_reported += int'(reported);
      if (own_rule && (config_errors_reported < lower || config_errors_reported > upper))
        fail($sformatf("window %0d: %0d configuration errors reported so far, but the bench sent %0d to %0d wrong-length packets by then",
                       window, config_errors_reported, lower, upper));
    end
    if (own_rule) begin
      config_checks++;
      $display("window %0d: %0d configuration errors, %0d reported so far against %0d to %0d wrong-length packets sent",
               window, reported, config_errors_reported, lower, upper);
    end
  endtask

  task automatic finish_status(input logic [63:0] beat1);
    int unsigned window;
    int unsigned reported;
    int unsigned measured;
    logic [63:0] expected1;
    int unsigned status_edge;

    window = 32'(status_beat0[15:0]);
    status_edge = status_valid_edge[status_index];
    status_end_edge[status_index] = cycle + 1;
    expected1 = status_mem[2 + 2 * status_index];
    if (!packet_failed && !expected1[63] && expected1[15:8] !== beat1[15:8])
      fail($sformatf("status packet %0d (window %0d) beat 1: configuration errors expected %0d seen %0d",
                     status_index, window, expected1[15:8], beat1[15:8]));
    if (!packet_failed)
      check_config_errors(window, beat1[15:8], status_edge, expected1[63]);
    if (int'(window) == flood_window)
      expected1[7:0] = (int'(expected1[7:0]) + FLOOD_PACKETS > 255) ? 8'hff : expected1[7:0] + 8'(FLOOD_PACKETS);
    if (!packet_failed && expected1[62])
      open_drop_windows++;
    if (!packet_failed && !timing_run && !expected1[62] && expected1[7:0] !== beat1[7:0])
      fail($sformatf("status packet %0d (window %0d) beat 1: dropped packets expected %0d seen %0d",
                     status_index, window, expected1[7:0], beat1[7:0]));
    if (beat1[63:52] !== 12'd0)
      fail($sformatf("status packet %0d beat 1: bits 63:52 are 0x%0h, not 0", status_index, beat1[63:52]));
    if (status_beat0[52])
      overrun_windows++;
    if (window < MAX_WINDOWS) begin
      window_searches[window] = int'(status_beat0[19:16]);
      window_overrun[window] = status_beat0[52];
    end

    // Busy and window cycles
    if (32'(beat1[51:36]) > most_burst_cycles)
      most_burst_cycles = 32'(beat1[51:36]);
    if (32'(beat1[35:16]) > most_window_cycles)
      most_window_cycles = 32'(beat1[35:16]);
    if (window < windows_ready && window < MAX_WINDOWS && ready_percent >= 100 && status_beat0[52] == 1'b0) begin
      reported = 32'(beat1[35:16]);
      measured = status_edge - ready_edge[window];
      if (measured > 32'hFFFFF)
        measured = 32'hFFFFF;
      window_checks++;
      if (measured > reported + CYCLES_MARGIN || reported > measured + CYCLES_MARGIN)
        fail($sformatf("window %0d reports %0d window cycles, the ports show %0d (window-ready at edge %0d, status at edge %0d)",
                       window, reported, measured, ready_edge[window], status_edge));
    end

    if (status_beat0[52] == 1'b0 && window < MAX_WINDOWS)
      check_busy(window, 32'(beat1[51:36]), status_edge);

    $display("window %0d: status at edge %0d, %0d window cycles (%0d at the ports), %0d busy cycles at most, beat 0 0x%016h",
             window, status_edge, beat1[35:16], (window < windows_ready) ? status_edge - ready_edge[window] : 0,
             beat1[51:36], status_beat0);
    if (!packet_failed)
      check_counts(window, status_beat0, beat1, status_edge);
    if (cover_run) begin
      cover_status(window, status_beat0, beat1);
      cover_used(window, status_beat0);
    end
    status_done[window] <= 1'b1;
    status_index++;
  endtask

  // Header of a soft packet that the model's files do not hold. The first
  // one of a rule window starts its counters, with the epoch after the last
  // one seen.
  task automatic check_own_header(input logic [63:0] data);
    int index;

    if (int'(data[61:46]) != own_window) begin
      own_window = int'(data[61:46]);
      rule_tags[own_window] = 1'b1;
      own_epoch = last_epoch + 5'd1;
      own_complete = 0;
      own_aborted = 0;
      own_returned = 0;
      own_returned_tags = 8'd0;
      own_failed = 0;
      own_answer_end = 0;
      own_abort_edge = 0;
    end
    index = own_complete + own_aborted;
    if (index < 8)
      own_valid_edge[index] = valid_edge;
    if (own_aborted > 0)
      fail($sformatf("soft packet of window %0d after its aborted packet", own_window));
    if (data[45:42] != 4'd0 || data[62] != 1'b0 || data[7:0] != {own_epoch, 3'(index)})
      fail($sformatf("soft packet %0d of window %0d has header 0x%016h: tag 0x%02h and iteration 0 expected",
                     index, own_window, data, {own_epoch, 3'(index)}));
    if (data[21:8] < 14'd5472 || data[21:8] > 14'd11256)
      fail($sformatf("soft packet %0d of window %0d has lag %0d, outside the accepted range", index, own_window, data[21:8]));
    if (data[41:22] < window_threshold[own_window])
      fail($sformatf("soft packet %0d of window %0d has energy %0d, under the threshold %0d", index, own_window,
                     data[41:22], window_threshold[own_window]));
    if (index > 0 && (data[41:22] > own_previous[41:22] || (data[41:22] == own_previous[41:22] && data[21:8] < own_previous[21:8])))
      fail($sformatf("soft packet %0d of window %0d (energy %0d, lag %0d) is stronger than the one before (energy %0d, lag %0d)",
                     index, own_window, data[41:22], data[21:8], own_previous[41:22], own_previous[21:8]));
    own_previous = data;
  endtask

  // No search takes a peak within two samples of a listed lag: one that the
  // bench's answers had subtracted in an earlier iteration of the window, or
  // in the window before it, less A. A burst of an overrun window counts
  // only when a later search of its window shows that its subtraction ended.
  task automatic check_listed(input logic [63:0] data);
    int          window;
    int          lag;
    int          other_window;
    int          other_iteration;
    int          other_lag;
    logic [63:0] header;

    window = int'(data[61:46]);
    lag = int'(data[21:8]);
    for (int p = 0; p < soft_total; p++) begin
      if (!packet_listed[p])
        continue;
      header = expected_header(p);
      other_window = int'(header[61:46]);
      other_iteration = int'(header[45:42]);
      other_lag = int'(header[21:8]);
      if ((other_window == window && other_iteration < int'(data[45:42])) || other_window + 1 == window)
        listed_pairs++;
      if (other_window == window && other_iteration < int'(data[45:42]) && lag >= other_lag - 2 && lag <= other_lag + 2)
        fail($sformatf("soft header of window %0d, iteration %0d, at lag %0d: lag %0d was subtracted in iteration %0d",
                       window, data[45:42], lag, other_lag, other_iteration));
      if (other_window + 1 == window && other_window < MAX_WINDOWS && status_done[other_window] &&
          (!window_overrun[other_window] || other_iteration + 1 < window_searches[other_window]) &&
          lag >= other_lag - 4 * ADVANCE_BEATS - 2 && lag <= other_lag - 4 * ADVANCE_BEATS + 2)
        fail($sformatf("soft header of window %0d, iteration %0d, at lag %0d: lag %0d of window %0d (%0d less A) was subtracted",
                       window, data[45:42], lag, other_lag - 4 * ADVANCE_BEATS, other_window, other_lag));
    end
    listed_headers++;
  endtask

  logic [15:0] packet_window;
  int          window_iterations [0:MAX_WINDOWS-1];
  int          skipped_run = 0;

  // How a window ended, and which counts saturated
  task automatic cover_status(input int unsigned window, input logic [63:0] beat0, input logic [63:0] beat1);
    int iterations;

    iterations = (window < MAX_WINDOWS) ? window_iterations[window] : 0;
    if (beat0[52] && beat0[19:16] == 4'd0) begin
      cover_hit("end_skipped");
      skipped_run++;
    end else begin
      if (skipped_run > 0)
        cover_hit($sformatf("skip_run_%0d", skipped_run > 3 ? 3 : skipped_run));
      skipped_run = 0;
      if (beat0[52])
        cover_hit("end_overrun");
      else if (beat0[53])
        cover_hit("end_limit");
      else if (int'(beat0[19:16]) == iterations)
        cover_hit("end_nothing_subtracted");
      else
        cover_hit("end_no_peak");
    end
    if (beat0[51:44] != 8'd0)
      cover_hit("decoder_timeout_expired");
    if (beat0[19:16] == 4'hF)
      cover_hit("sat_searches");
    if (beat0[27:20] == 8'hFF)
      cover_hit("sat_despread");
    if (beat0[35:28] == 8'hFF)
      cover_hit("sat_subtracted");
    if (beat0[43:36] == 8'hFF)
      cover_hit("sat_failed");
    if (beat0[51:44] == 8'hFF)
      cover_hit("sat_skipped");
    if (beat1[7:0] == 8'hFF)
      cover_hit("sat_dropped");
    if (beat1[15:8] == 8'hFF)
      cover_hit("sat_config_errors");
    if (beat1[35:16] == 20'hFFFFF)
      cover_hit("sat_window_cycles");
    if (beat1[51:36] == 16'hFFFF)
      cover_hit("sat_busy_cycles");
  endtask

  task automatic take_soft_beat(input logic [63:0] data, input logic user, input logic last);
    int unsigned edge_index;
    logic [63:0] expected;
    logic [63:0] mask;
    int          group;

    edge_index = cycle + 1;
    last_activity = cycle;

    // Packet start
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_window = data[61:46];
      packet_status = user;
      packet_beat = 0;
      packet_failed = 1'b0;
      packet_own = user == 1'b0 && int'(data[61:46]) < MAX_WINDOWS && rule_window[int'(data[61:46])];
      if (user == 1'b0 && int'(data[61:46]) == fill_window) begin
        if (!filling)
          fill_start_edge = edge_index + fill_delay_for(int'(data[61:46]));
        filling = 1'b1;
      end
      if (user == 1'b0)
        check_listed(data);
      if (packet_own) begin
        check_own_header(data);
      end else if (user == 1'b0) begin
        if (soft_index >= soft_total) begin
          fail($sformatf("soft packet %0d arrives, but the case has %0d (header 0x%016h)", soft_index, soft_total, data));
          packet_failed = 1'b1;
        end else begin
          soft_valid_edge[soft_index] = valid_edge;
          current_group = group_of[soft_index];
          if (int'(data[61:46]) < MAX_WINDOWS && int'(data[45:42]) + 1 > window_iterations[int'(data[61:46])])
            window_iterations[int'(data[61:46])] = int'(data[45:42]) + 1;
          if (cover_run && data[7:3] == 5'd0)
            cover_hit("epoch_wrap");
          if (status_done[data[61:46]])
            fail($sformatf("soft packet %0d of window %0d arrives after that window's status packet", soft_index, data[61:46]));
        end
      end else begin
        if (status_index >= status_total) begin
          fail($sformatf("status packet %0d arrives, but the case has %0d (beat 0 0x%016h)", status_index, status_total, data));
          packet_failed = 1'b1;
        end else begin
          status_valid_edge[status_index] = valid_edge;
          if (soft_index < soft_total && expected_window(soft_index) == int'(data[15:0]))
            fail($sformatf("status packet of window %0d arrives before soft packet %0d of that window", data[15:0], soft_index));
        end
      end
      if (user == 1'b0)
        last_epoch = data[7:3];
    end else if (user !== packet_status) begin
      fail($sformatf("%s packet interleaved with a %s beat at beat %0d", packet_status ? "status" : "soft",
                     user ? "status" : "soft", packet_beat));
      packet_failed = 1'b1;
    end

    // Beat against the model
    if (packet_own) begin
      for (int b = 0; b < 8; b++)
        if (packet_beat > 0 && data[8*b+5 +: 3] != 3'b000 && data[8*b+5 +: 3] != 3'b111)
          fail($sformatf("soft packet of window %0d, tag 0x%02h, beat %0d byte %0d is 0x%02h, not a 6-bit value",
                         own_window, own_previous[7:0], packet_beat, b, data[8*b +: 8]));
    end else if (!packet_failed) begin
      if (!packet_status) begin
        expected = (packet_beat == 0) ? shifted_header(soft_index) : soft_mem[1 + SOFT_BEATS * soft_index + packet_beat];
        if (data !== expected) begin
          if (packet_beat == 0)
            fail($sformatf("soft packet %0d (tag 0x%02h) header: %s", soft_index, expected[7:0], header_difference(expected, data)));
          else
            fail($sformatf("soft packet %0d (tag 0x%02h) beat %0d: %s", soft_index, soft_mem[1 + SOFT_BEATS * soft_index][7:0],
                           packet_beat, soft_difference(packet_beat, expected, data)));
          packet_failed = 1'b1;
        end
      end else if (packet_beat == 0) begin
        status_beat0 = data;
        expected = status_mem[1 + 2 * status_index];
        // The answer counts depend on the bench's own timing in these runs.
        // The searches, subtractions and skipped tags of a window cut short
        // by an overrun are left open, so they are not compared.
        mask = timing_run ? ~64'h000F_FFFF_F000_0000 : ~64'd0;
        if (expected[52] || data[52])
          mask = mask & ~64'h000F_F00F_F00F_0000;
        if (int'(data[15:0]) < MAX_WINDOWS && rule_window[int'(data[15:0])]) begin
          if (int'(data[15:0]) == own_window)
            expected = {10'd0, 1'b0, 1'b1, data[51:44], 8'(own_failed), 8'd0, 8'(own_complete), 4'd1, data[15:0]};
          else
            expected = {10'd0, 1'b0, 1'b1, data[51:44], 8'd0, 8'd0, 8'd0, 4'd1, data[15:0]};
          mask = ~64'd0;
        end
        if ((data & mask) !== (expected & mask)) begin
          fail($sformatf("status packet %0d (window %0d) beat 0: %s", status_index, expected[15:0],
                         status_difference(expected & mask, data & mask)));
          packet_failed = 1'b1;
        end
      end
    end

    // Packet length
    if (!packet_status) begin
      if (packet_beat == 0 && data[63] === 1'b1) begin
        aborted_packets++;
        if (!last)
          fail($sformatf("aborted soft packet %0d does not end with its header", soft_index));
      end
      if (packet_beat == 0 && last && data[63] !== 1'b1)
        fail($sformatf("soft packet %0d ends with its header but has no abort flag", soft_index));
      if (last && packet_beat != 0 && packet_beat != SOFT_BEATS - 1)
        fail($sformatf("soft packet %0d ends after %0d beats", soft_index, packet_beat + 1));
      if (!last && packet_beat == SOFT_BEATS - 1)
        fail($sformatf("soft packet %0d has no tlast on beat %0d", soft_index, packet_beat));
    end else begin
      if (last && packet_beat != 1)
        fail($sformatf("status packet %0d ends after %0d beats", status_index, packet_beat + 1));
      if (!last && packet_beat == 1)
        fail($sformatf("status packet %0d has no tlast on beat 1", status_index));
      if (packet_beat == 1 && status_index < status_total)
        finish_status(data);
    end

    // Long stall after each soft header, where the run asks for it
    if (!packet_status && packet_beat == 0 && !last && header_stall > 0)
      stall_left = header_stall;

    // Packet end
    packet_beat++;
    valid_seen = 1'b0;
    if (last || (!packet_status && packet_beat == SOFT_BEATS) || (packet_status && packet_beat == 2)) begin
      if (!packet_status && packet_beat == SOFT_BEATS && int'(packet_window) < MAX_WINDOWS)
        complete_packets[int'(packet_window)]++;
      if (packet_own) begin
        if (packet_beat == 1) begin
          own_aborted++;
          own_abort_edge = edge_index;
        end else begin
          if (own_complete < 8)
            own_end_edge[own_complete] = edge_index;
          own_complete++;
          if (own_complete == own_hold_after) begin
            own_holding = 1'b1;
            $display("decoder holds soft_tready low from edge %0d, after %0d complete packets of window %0d",
                     edge_index + 1, own_complete, own_window);
          end
        end
      end else if (!packet_status && soft_index < soft_total) begin
        soft_end_edge[soft_index] = edge_index;
        group = group_of[soft_index];
        if (soft_index == group_last[group])
          group_close[group] = edge_index + window_timeout[group_window[group]];
        if (flood_drawn && !case_has_hold && flood_window < 0 && int'(packet_window) < MAX_WINDOWS &&
            window_timeout[int'(packet_window)] >= 20'd2000)
          flood_window = int'(packet_window);
        if (!flood_done && int'(packet_window) == flood_window) begin
          if (cover_run)
            cover_hit("flood");
          flood_done = 1'b1;
          flood_left = FLOOD_PACKETS;
          flood_tag = answer_tag(soft_index);
        end
        schedule_answer(soft_index, edge_index);
        schedule_late(soft_index, edge_index);
        if (stale_answers && group == 0 && soft_index == group_last[0])
          schedule_stale(edge_index);
        if (sweep_timeout && soft_index == group_last[group])
          schedule_sweep(group, group_close[group]);
        soft_index++;
      end
      packet_open = 1'b0;
    end
  endtask

  function automatic bit next_ready();
    if (stall_left > 0) begin
      stall_left--;
      ready_low_cycles++;
      return 1'b0;
    end
    if (ready_percent >= 100)
      return 1'b1;
    if (ready_left == 0) begin
      ready_state = int'(next_random(ready_random) % 100) < ready_percent;
      ready_left = 1 + int'(next_random(ready_random) % 8);
      // Now and then a long stall, long enough to fill both soft-buffer halves
      if (!ready_state && next_random(ready_random) % 32 == 0)
        ready_left = 200 + int'(next_random(ready_random) % 1800);
    end
    ready_left--;
    if (!ready_state)
      ready_low_cycles++;
    return ready_state;
  endfunction

  task automatic restart_decoder();
    soft_index = 0;
    status_index = 0;
    if (!decoder_kept)
      packet_open = 1'b0;
    valid_seen = 1'b0;
    current_group = -1;
    own_window = -1;
    own_complete = 0;
    own_aborted = 0;
    own_returned = 0;
    own_returned_tags = 8'd0;
    own_failed = 0;
    own_answer_end = 0;
    own_abort_edge = 0;
    last_epoch = 5'd0;
    own_holding = 1'b0;
    for (int p = 0; p < MAX_PACKETS; p++)
      packet_listed[p] = 1'b0;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      complete_packets[w] = 0;
      rule_tags[w] = 1'b0;
    end
    for (int w = 0; w < 65536; w++)
      status_done[w] <= 1'b0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_close[g] = 0;
      group_returned[g] = 8'd0;
      group_failed[g] = 0;
      group_good[g] = 0;
    end
    for (int p = 0; p < MAX_PACKETS; p++)
      sweep_pending[p] = 1'b0;
    for (int w = 0; w < MAX_WINDOWS; w++)
      last_answer_edge[w] = 0;
    drop_total = 0;
    drops_reported = 0;
    flood_done = 1'b0;
    if (!decoder_kept)
      clear_answers();
    for (int w = 0; w < MAX_WINDOWS; w++)
      window_iterations[w] = 0;
    skipped_run = 0;
    if (random_run) begin
      ready_random = ready_seed;
      gap_random = gap_seed;
      length_random = length_seed;
      ready_left = 0;
      ready_state = 1'b1;
      renc_gap_left = 0;
    end
  endtask

  task automatic send_renc();
    int best;

    // Junk words around a reset, each held until taken
    if (renc_lead_in && !released && renc_tready !== 1'b1) begin
      renc_lead_in = 1'b0;
      soft_lead_in = 1'b0;
    end
    if (!decoder_kept && ((junk_request && !renc_lead_in) || case_reset_state != 0 ||
                          (renc_junk_after_release && renc_tready !== 1'b1))) begin
      if (!renc_junk_pending) begin
        renc_junk_data = next_random(renc_random);
        renc_junk_last = next_random(renc_random) % 4 == 0;
        renc_junk_pending = 1'b1;
      end
      renc_tvalid <= 1'b1;
      renc_tdata <= renc_junk_data;
      renc_tlast <= renc_junk_last;
      if (renc_tready === 1'b1)
        renc_junk_pending = 1'b0;
      renc_junk_after_release = 1'b1;
      return;
    end
    renc_junk_after_release = 1'b0;

    // Flood ahead of the answers. Each packet names the tag just sent with a
    // good CRC, so only its early renc_tlast makes it a drop.
    if (active_slot < 0 && flood_left > 0) begin
      renc_tvalid <= 1'b1;
      renc_tdata <= {23'd0, 1'b1, flood_tag};
      renc_tlast <= 1'b1;
      if (renc_tready === 1'b1) begin
        last_activity = cycle;
        renc_words++;
        flood_left--;
        if (drop_total < MAX_DROPS) begin
          drop_header_edge[drop_total] = cycle + 1;
          drop_end_edge[drop_total] = cycle + 1;
          drop_total++;
        end
      end
      return;
    end

    // Earliest due answer
    if (active_slot < 0 && !hold_answers) begin
      best = -1;
      for (int s = 0; s < SLOTS; s++)
        if (slot_used[s] && slot_start[s] <= cycle + 1)
          if (best < 0 || slot_order[s] < slot_order[best])
            best = s;
      active_slot = best;
      active_word = 0;
    end
    if (active_slot < 0 || (active_word == slot_length[active_slot] - 1 && cycle + 1 < slot_hold[active_slot])) begin
      renc_tvalid <= 1'b0;
      return;
    end
    if (renc_gap_left > 0) begin
      renc_gap_left--;
      renc_tvalid <= 1'b0;
      return;
    end

    renc_tvalid <= 1'b1;
    renc_tdata <= slot_word[active_slot][active_word];
    renc_tlast <= slot_last[active_slot][active_word];
    if (renc_tready === 1'b1) begin
      last_activity = cycle;
      renc_words++;
      if (active_word == 0)
        slot_header_edge[active_slot] = cycle + 1;
      active_word++;
      if (renc_gap_max > 0) begin
        gap_random = xorshift(gap_random);
        renc_gap_left = int'(gap_random % (renc_gap_max + 1));
        if (renc_gap_left > 0)
          cover_hit("renc_gap");
      end
      if (active_word == slot_length[active_slot]) begin
        classify_answer(active_slot, cycle + 1);
        slot_used[active_slot] = 1'b0;
        active_slot = -1;
      end
    end
  endtask

  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [67:0] previous_beat;
  bit          was_quiet = 1'b1;

  // Both flags on every beat taken. A reset ends the packet in progress, and
  // the first packet after it carries the restart flag.
  task automatic check_flags();
    int unsigned edge_index;
    string       place;

    edge_index = cycle + 1;
    if (frame_open)
      place = "continues a packet";
    else if (restart_expected)
      place = "starts the first packet after reset";
    else
      place = "starts a packet";
    if (soft_tuser[1] !== !frame_open)
      fail($sformatf("soft beat at edge %0d: first-beat flag %b, but the beat %s", edge_index, soft_tuser[1], place));
    if (soft_tuser[2] !== (!frame_open && restart_expected))
      fail($sformatf("soft beat at edge %0d: restart flag %b, but the beat %s", edge_index, soft_tuser[2], place));
    if (!frame_open) begin
      first_beats++;
      if (restart_expected)
        restart_beats++;
      frame_open = 1'b1;
      restart_expected = 1'b0;
    end
    if (soft_tlast === 1'b1)
      frame_open = 1'b0;
  endtask

  // The kept decoder drops an unfinished packet at the next first beat, and
  // the bursts it holds at the restart flag
  task automatic kept_flags();
    int held;

    if (soft_tuser[1] === 1'b1 && packet_open) begin
      unfinished_dropped++;
      $display("decoder drops an unfinished packet of %0d beats at edge %0d", packet_beat, cycle + 1);
      packet_open = 1'b0;
    end
    if (soft_tuser[2] === 1'b1) begin
      held = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_used[s])
          held++;
      held_dropped += held + late_total;
      if (held + late_total > 0)
        $display("decoder drops %0d held bursts at the restart flag, edge %0d", held + late_total, cycle + 1);
      clear_answers();
      hold_answers = 1'b0;
    end
  endtask

  task automatic decoder_step();
    bit ready;
    bit quiet;
    bit closed;
    bit powered;

    if (restart_token != decoder_restart_seen) begin
      decoder_restart_seen = restart_token;
      restart_decoder();
    end

    // The ports are closed by a reset, which ends any packet
    closed = cycle + 1 >= assert_edge + CLOSE_EDGES && (!released || cycle + 1 < release_edge + OPEN_EDGES);
    if (closed) begin
      frame_open = 1'b0;
      restart_expected = 1'b1;
    end
    if (cut_hold && released && release_edge > cut_edge && cycle + 1 >= release_edge + OPEN_EDGES + 20)
      cut_hold = 1'b0;

    // Packets in flight are lost at a reset, and the drop count restarts
    if (soft_lead_in && !released && renc_tready !== 1'b1)
      soft_lead_in = 1'b0;
    quiet = ((!released || junk_request) && !soft_lead_in) || case_reset_state != 0;
    if (quiet && !decoder_kept) begin
      if (packet_open)
        packets_lost++;
      packet_open = 1'b0;
      valid_seen = 1'b0;
      clear_answers();
      drop_total = 0;
      drops_reported = 0;
    end

    // Status packet held while the next window fills and runs
    if (hold_status_window >= 0 && !status_hold_seen && !quiet && !packet_open && soft_tvalid === 1'b1 &&
        soft_tuser[0] === 1'b1 && int'(soft_tdata[15:0]) == hold_status_window) begin
      status_hold_seen = 1'b1;
      status_holding = 1'b1;
      status_hold_delay = 0;
      for (int p = soft_index - 1; p >= 0; p--)
        if (expected_window(p) == hold_status_window)
          status_hold_delay = soft_valid_edge[p] - ready_edge[hold_status_window];
      $display("status packet of window %0d held from edge %0d", hold_status_window, cycle + 1);
    end
    if (status_holding && (quiet || (windows_ready > hold_status_window + 1 &&
        cycle + 1 >= ready_edge[hold_status_window + 1] + status_hold_delay + STATUS_HOLD_MARGIN))) begin
      status_holding = 1'b0;
      $display("status packet of window %0d released at edge %0d, window %0d ready at edge %0d",
               hold_status_window, cycle + 1, hold_status_window + 1, ready_edge[hold_status_window + 1]);
    end

    stream_hold_step();
    ready = (next_ready() && !status_holding && !cut_hold && !stream_holding && !owed_hold && !own_holding) ||
            (quiet && !decoder_kept);
    soft_tready <= ready;

    // Soft beats held until taken. The kept decoder sees soft_tvalid fall
    // without a transfer once the reset closes the port.
    if (decoder_kept && previous_valid && !previous_ready && soft_tvalid !== 1'b1 && cycle + 1 >= assert_edge + CLOSE_EDGES &&
        !released && cut_offered)
      cut_fell = 1'b1;
    if (decoder_kept && cut_hold && soft_tvalid === 1'b1 && !ready && !closed && !cut_fell)
      cut_offered = 1'b1;
    if (previous_valid && !previous_ready && (decoder_kept ? !closed && !(cycle + 1 >= assert_edge + CLOSE_EDGES && !released) :
        !quiet && !was_quiet) && cycle + 1 >= release_edge + OPEN_EDGES) begin
      if (soft_tvalid !== 1'b1)
        fail("soft_tvalid fell before its beat was taken");
      else if ({soft_tuser, soft_tlast, soft_tdata} !== previous_beat)
        fail($sformatf("soft beat changed before it was taken: 0x%017h then 0x%017h", previous_beat,
                       {soft_tuser, soft_tlast, soft_tdata}));
    end
    previous_valid = soft_tvalid === 1'b1;
    previous_ready = ready;
    previous_beat = {soft_tuser, soft_tlast, soft_tdata};
    was_quiet = quiet;

    if (soft_tvalid === 1'b1 && !valid_seen) begin
      valid_seen = 1'b1;
      valid_edge = cycle + 1;
    end
    // Up to the edge at which the initial reset must have closed the ports,
    // soft_tvalid and its beat show only the values the flops started with,
    // so no beat is taken or judged there.
    powered = cycle + 1 >= 1 + CLOSE_EDGES;
    if (powered && soft_tvalid === 1'b1 && ready)
      check_flags();
    if (powered && soft_tvalid === 1'b1 && ready && decoder_kept)
      kept_flags();
    if (powered && soft_tvalid === 1'b1 && ready && (!quiet || decoder_kept))
      take_soft_beat(soft_tdata, soft_tuser[0], soft_tlast);

    if (late_bounded && late_total > 0)
      send_overdue();
    send_renc();
  endtask

  always @(negedge clk) decoder_step();

  // ------------------------------------------------------------------
  // Held soft stream and window order
  // ------------------------------------------------------------------

  // The hold ends once the channelizer waits for another window's status
  // packet, or has no entry left, and STREAM_HOLD_MARGIN edges after its last
  // sample beat, so that the newest window-ready has reached the sequencer
  // before the port moves again.
  localparam int STREAM_HOLD_MARGIN = 64;

  task automatic stream_hold_step();
    bit waiting;

    if (stream_hold_window >= 0 && !stream_hold_seen && soft_tvalid === 1'b1 && soft_tuser[1] === 1'b1 &&
        (stream_hold_iteration < 0 ? soft_tuser[0] === 1'b1 && int'(soft_tdata[15:0]) == stream_hold_window :
         soft_tuser[0] === 1'b0 && int'(soft_tdata[61:46]) == stream_hold_window &&
         int'(soft_tdata[45:42]) == stream_hold_iteration)) begin
      stream_hold_seen = 1'b1;
      stream_holding = 1'b1;
      if (stream_hold_iteration < 0)
        $display("soft stream held at the status packet of window %0d from edge %0d", stream_hold_window, cycle + 1);
      else
        $display("soft stream held at the first soft packet of window %0d, iteration %0d, from edge %0d",
                 stream_hold_window, stream_hold_iteration, cycle + 1);
    end
    if (stream_holding && stream_release_beats > 0) begin
      if (sample_beats >= stream_release_beats) begin
        stream_holding = 1'b0;
        stream_release_edge = cycle + 1;
        stream_release_ready = windows_ready;
        $display("soft stream released at edge %0d after %0d sample beats, %0d windows ready", cycle + 1, sample_beats,
                 windows_ready);
      end
      return;
    end
    if (!stream_holding || offering)
      return;
    waiting = entry <= smp_total && smp_mem[entry][71:68] == 4'd2 && int'(smp_mem[entry][15:0]) != stream_hold_window;
    if ((case_done || waiting) && cycle + 1 >= last_sample_edge + STREAM_HOLD_MARGIN) begin
      stream_holding = 1'b0;
      $display("soft stream released at edge %0d, %0d windows ready, the last at edge %0d", cycle + 1, windows_ready,
               ready_edge[windows_ready - 1]);
    end
  endtask

  // Status packets come in window order, one a window, and every soft packet
  // comes after the status packet of the window before its own. The restart
  // flag starts the count again at window 0. A window that the case expects
  // to be skipped has its status packet compared whole, and no window or busy
  // cycles. A beat seen at one falling edge was taken at the next rising edge
  // if soft_tready, which the decoder sets with a nonblocking assignment, is
  // still high at the falling edge after it.
  int          order_next = 0;
  bit          order_offered = 1'b0;
  logic [63:0] order_data;
  logic [2:0]  order_user;
  bit          order_skipped = 1'b0;
  int          order_window;

  function automatic int status_line(input int window);
    for (int s = 0; s < status_total; s++)
      if (int'(status_mem[1 + 2 * s][15:0]) == window)
        return 1 + 2 * s;
    return 0;
  endfunction

  task automatic check_order(input logic [63:0] data, input logic [2:0] user);
    int          window;
    int          line;
    logic [63:0] expected;

    // Beat 1 of a skipped window's status packet
    if (order_skipped && user[1] !== 1'b1 && data[51:16] !== 36'd0)
      fail($sformatf("skipped window %0d reports %0d window cycles and %0d busy cycles, none expected", order_window,
                     data[35:16], data[51:36]));
    order_skipped = 1'b0;
    if (user[1] !== 1'b1)
      return;

    if (user[2] === 1'b1)
      order_next = 0;
    window = user[0] ? int'(data[15:0]) : int'(data[61:46]);
    if (user[0] && window > order_next)
      fail($sformatf("status packet of window %0d at edge %0d, but window %0d has sent none", window, cycle, order_next));
    else if (user[0] && window < order_next)
      fail($sformatf("status packet of window %0d at edge %0d, after window %0d's", window, cycle, order_next - 1));
    else if (!user[0] && window > order_next)
      fail($sformatf("soft packet of window %0d at edge %0d, but window %0d has sent no status packet", window, cycle,
                     order_next));
    if (!user[0] && window > order_next)
      order_next = window;
    if (!user[0])
      return;
    order_next = window + 1;

    // Skipped windows: overrun flag and no search in the files, unless the
    // window is checked by rule
    line = status_line(window);
    expected = status_mem[line];
    if (line == 0 || expected[52] !== 1'b1 || expected[19:16] !== 4'd0 || (window < MAX_WINDOWS && rule_window[window]))
      return;
    order_skipped = 1'b1;
    order_window = window;
    $display("window %0d: status packet of a skipped window at edge %0d, beat 0 0x%016h", window, cycle, data);
    if (data !== expected)
      fail($sformatf("skipped window %0d, status beat 0: %s", window, status_difference(expected, data)));
  endtask

  // A beat offered before the edge at which the initial reset must have
  // closed the ports shows only the flops' start values, so it is not judged,
  // as in the decoder.
  always @(negedge clk) begin : window_order
    if (order_offered && soft_tready === 1'b1)
      check_order(order_data, order_user);
    order_offered = soft_tvalid === 1'b1 && cycle + 1 >= 1 + CLOSE_EDGES;
    order_data = soft_tdata;
    order_user = soft_tuser;
  end

  // ------------------------------------------------------------------
  // Port rules
  // ------------------------------------------------------------------

  bit          smp_open_seen = 1'b0;
  int unsigned open_edge = 0;
  int unsigned port_close_edge = 0;

  // The ports keep their state up to edge CLOSE_EDGES - 1 after the first
  // edge that sees rst_n low, are closed from there up to edge OPEN_EDGES - 1
  // after the first edge that sees it high, and are open from that edge on.
  always @(negedge clk) begin : port_rules
    int unsigned edge_index;
    bit          must_close;
    bit          must_open;

    edge_index = cycle + 1;
    must_close = edge_index >= assert_edge + CLOSE_EDGES && (!released || edge_index < release_edge + OPEN_EDGES);
    must_open = (released && edge_index >= release_edge + OPEN_EDGES) ||
                (open_before != 0 && edge_index >= open_before && edge_index < assert_edge + CLOSE_EDGES);

    // Closed in reset
    if (port_close_edge < assert_edge && edge_index >= assert_edge && smp_tready === 1'b0)
      port_close_edge = edge_index;
    if (must_close && (smp_tready !== 1'b0 || renc_tready !== 1'b0 || soft_tvalid !== 1'b0))
      fail($sformatf("port open at edge %0d in reset (asserted at edge %0d%s): smp_tready %b renc_tready %b soft_tvalid %b",
                     edge_index, assert_edge, released ? $sformatf(", released at edge %0d", release_edge) : "",
                     smp_tready, renc_tready, soft_tvalid));

    // Open outside reset
    if (must_open && (smp_tready !== 1'b1 || renc_tready !== 1'b1))
      fail($sformatf("port closed at edge %0d out of reset (asserted at edge %0d%s): smp_tready %b renc_tready %b",
                     edge_index, assert_edge, released ? $sformatf(", released at edge %0d", release_edge) : "",
                     smp_tready, renc_tready));
    if (released && edge_index >= release_edge + OPEN_EDGES) begin
      if (smp_tready === 1'b1 && !smp_open_seen) begin
        smp_open_seen = 1'b1;
        open_edge = edge_index;
        $display("reset at edge %0d: smp_tready low from edge %0d, high again from edge %0d, %0d edges after release",
                 assert_edge, port_close_edge, open_edge, open_edge - release_edge);
      end
    end else begin
      smp_open_seen = 1'b0;
    end

    // No unknown outputs once reset has acted
    if (edge_index >= 1 + CLOSE_EDGES) begin
      if ($isunknown({smp_tready, renc_tready, soft_tvalid, scan_out}))
        fail($sformatf("unknown output: smp_tready %b renc_tready %b soft_tvalid %b scan_out %b",
                       smp_tready, renc_tready, soft_tvalid, scan_out));
      if (soft_tvalid === 1'b1 && $isunknown({soft_tuser, soft_tlast, soft_tdata}))
        fail($sformatf("unknown soft beat: tuser %b tlast %b tdata %h", soft_tuser, soft_tlast, soft_tdata));
    end
  end

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  task automatic load_case();
    logic [63:0] header;
    logic [63:0] previous;

    // A missing file leaves its count all ones, not the previous case's.
    // Unknown values would read as 0 in a two-state simulator.
    case_dir = {case_root, "/", case_name};
    smp_mem[0] = '1;
    soft_mem[0] = '1;
    status_mem[0] = '1;
    renc_mem[0] = '1;
    $readmemh({case_dir, "/smp.hex"}, smp_mem);
    $readmemh({case_dir, "/soft.hex"}, soft_mem);
    $readmemh({case_dir, "/status.hex"}, status_mem);
    $readmemh({case_dir, "/renc.hex"}, renc_mem);
    if ($isunknown({smp_mem[0], soft_mem[0], status_mem[0], renc_mem[0]}) || smp_mem[0] === '1 || soft_mem[0] === '1 ||
        status_mem[0] === '1 || renc_mem[0] === '1) begin
      fail($sformatf("case %s is missing or incomplete", case_dir));
      finish_run();
    end
    smp_total = int'(smp_mem[0]);
    soft_total = int'(soft_mem[0]);
    status_total = int'(status_mem[0]);
    renc_total = int'(renc_mem[0]);
    if (smp_total >= SMP_LINES || SOFT_BEATS * soft_total >= SOFT_LINES || 2 * status_total >= STATUS_LINES ||
        10 * renc_total >= RENC_LINES || soft_total > MAX_PACKETS || status_total > MAX_WINDOWS) begin
      fail($sformatf("case %s is larger than the bench's tables", case_dir));
      finish_run();
    end
    case_has_hold = 1'b0;
    for (int e = 1; e <= smp_total; e++)
      if (smp_mem[e][71:68] == 4'd5)
        case_has_hold = 1'b1;
    for (int w = 0; w < status_total; w++)
      open_config_windows += status_mem[2 + 2 * w][63];

    // Iterations: runs of soft packets with one window and iteration
    group_total = 0;
    for (int p = 0; p < soft_total; p++) begin
      header = expected_header(p);
      if (p == 0 || header[61:42] != previous[61:42]) begin
        if (group_total == MAX_GROUPS) begin
          fail("the case has more iterations than the bench's tables");
          finish_run();
        end
        group_first[group_total] = p;
        group_window[group_total] = int'(header[61:46]);
        group_epoch[group_total] = header[7:3];
        group_count[group_total] = 0;
        group_total++;
      end
      group_of[p] = group_total - 1;
      group_last[group_total - 1] = p;
      group_count[group_total - 1]++;
      previous = header;
    end
    $display("case %s: %0d stimulus entries, %0d soft packets in %0d iterations, %0d status packets, %0d answers",
             case_dir, smp_total, soft_total, group_total, status_total, renc_total);
  endtask

  task automatic start_pass();
    restart_token++;
    junk_request = 1'b0;
    smp_lead_in = 1'b0;
    renc_lead_in = 1'b0;
    soft_lead_in = 1'b0;
    @(posedge clk);
    @(posedge clk);
    while (pass_start_edge == 0)
      @(posedge clk);
  endtask

  task automatic wait_released();
    while (!(released && rst_n === 1'b1))
      @(posedge clk);
  endtask

  function automatic bit case_finished();
    return case_done && soft_index == soft_total && status_index == status_total && !packet_open && answers_idle();
  endfunction

  task automatic wait_case_end();
    while (!case_finished())
      @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  task automatic wait_edge(input int unsigned edge_index);
    while (cycle + 1 < edge_index)
      @(posedge clk);
  endtask

  // A reset with a beat offered on every input port in every cycle from four
  // cycles before rst_n falls until the ports open again. The case then
  // starts over, its first beat waiting for the first open edge.
  task automatic reset_episode(input string where, input int length = EPISODE_RESET, input string next_case = "",
                               input bit aimed = 1'b0);
    $display("reset %s at edge %0d for %0d cycles, %0d edges into the pass", where, cycle + 5, length,
             cycle + 5 - pass_start_edge);
    smp_lead_in = aimed;
    renc_lead_in = aimed;
    soft_lead_in = aimed;
    junk_request = 1'b1;
    repeat (4) @(posedge clk);
    reset_length = length;
    reset_token++;
    repeat (2) @(posedge clk);
    wait_released();
    if (next_case != "") begin
      case_name = next_case;
      load_case();
    end
    wait_edge(release_edge + OPEN_EDGES - 1);
    start_pass();
    if (pass_start_edge != open_edge)
      fail($sformatf("first beat after the reset taken at edge %0d, but the port opened at edge %0d", pass_start_edge, open_edge));
    else if (cover_run)
      cover_hit("reset_first_access");
  endtask

  // Where the last subtraction of a window ends, from the port events of a
  // replay: the status packet itself when the window ended at its iteration
  // limit, or one search time before it when the last iteration found no
  // peak. A search takes as long as the window's first one, which is the time
  // from window-ready to the first header less one despread.
  function automatic int unsigned subtraction_end(output int window_found);
    int          window;
    int          first;
    int unsigned search;
    bit          empty_last;
    logic [63:0] beat0;
    logic [63:0] header;

    window_found = -1;
    for (int s = 0; s < status_total; s++) begin
      beat0 = status_mem[1 + 2 * s];
      if (beat0[35:28] == 0 || beat0[52])
        continue;
      window = int'(beat0[15:0]);
      window_found = window;
      if (beat0[53])
        return status_valid_edge[s];
      first = -1;
      empty_last = 1'b1;
      for (int p = 0; p < soft_total; p++) begin
        if (expected_window(p) != window)
          continue;
        if (first < 0)
          first = p;
        header = expected_header(p);
        if (header[45:42] == beat0[19:16] - 4'd1)
          empty_last = 1'b0;
      end
      if (first < 0 || !empty_last || window >= int'(windows_ready))
        continue;
      search = soft_valid_edge[first] - ready_edge[window] - DESPREAD_CYCLES;
      return status_valid_edge[s] - search;
    end
    return 0;
  endfunction

  // Reset run
  task automatic run_reset();
    int unsigned search_point;
    int unsigned despread_point;
    int unsigned subtract_point;
    int unsigned subtract_end;
    int          subtract_window;
    int          window;

    wait_released();
    start_pass();

    // Mid-fill. Every later pass offers its first sample beat ahead of the
    // configuration packet, at the first edge the port is open.
    while (sample_beats < WINDOW_BEATS / 2)
      @(posedge clk);
    sample_first = 1'b1;
    reset_episode("mid-fill");

    // Whole case, timing its port events
    wait_case_end();
    if (soft_total == 0) begin
      fail("the reset case sends no soft packet, so no reset can be placed in a search or a despread");
      return;
    end
    window = expected_window(0);
    search_point = (ready_edge[window] + soft_valid_edge[0]) / 2 - pass_start_edge;
    despread_point = soft_valid_edge[0] - DESPREAD_CYCLES / 2 - pass_start_edge;
    subtract_end = subtraction_end(subtract_window);
    subtract_point = (subtract_end == 0) ? 0 : subtract_end - SUBTRACT_CYCLES / 2 - pass_start_edge;

    // The last re-estimation starts no earlier than the last answer
    if (subtract_point != 0 && subtract_point + pass_start_edge < last_answer_edge[subtract_window] + REESTIMATE_CYCLES)
      fail($sformatf("the subtraction point, edge %0d, is less than %0d edges after window %0d's last answer at edge %0d",
                     subtract_point + pass_start_edge, REESTIMATE_CYCLES, subtract_window, last_answer_edge[subtract_window]));
    else if (subtract_point != 0)
      $display("subtraction point %0d edges after window %0d's last answer", subtract_point + pass_start_edge -
               last_answer_edge[subtract_window], subtract_window);
    $display("reset points: search %0d, despread %0d, subtraction %0d edges into the pass", search_point, despread_point,
             subtract_point);
    reset_episode("after the case");

    // Mid-search, mid-despread and mid-subtraction
    wait_edge(pass_start_edge + search_point);
    reset_episode("mid-search");
    wait_edge(pass_start_edge + despread_point);
    reset_episode("mid-despread");
    if (subtract_point == 0) begin
      fail("no window of the reset case shows where its last subtraction ends");
    end else begin
      wait_edge(pass_start_edge + subtract_point);
      reset_episode("mid-subtraction", 1);
    end

    // Whole case again
    wait_case_end();
    if (resets < 5)
      fail($sformatf("only %0d resets after the first in the reset run", resets));
  endtask

  // Time-out run: the case twice, each iteration with its answers around the
  // time-out at the next offsets of the sweep. In the first pass window 0's
  // status packet waits at the port until window 1 runs its despreads.
  task automatic run_timeout();
    hold_status_window = 0;
    wait_released();
    start_pass();
    wait_case_end();
    if (!status_hold_seen)
      fail("the status packet of window 0 was never held");
    hold_status_window = -1;
    reset_episode("after the case");
    wait_case_end();
  endtask

  // Hold the beat that completes window overrun_window until edge trigger,
  // with no answer ending near that edge
  task automatic release_overrun(input int unsigned trigger);
    wait_edge(trigger);
    if (!beat_waiting)
      fail($sformatf("the beat that completes window %0d was not waiting at edge %0d", overrun_window, trigger));
    hold_answers = 1'b1;
    while (active_slot >= 0)
      @(posedge clk);
    overrun_release_edge = cycle + 4 + RACE_MARGIN;
    $display("window %0d completed at edge %0d", overrun_window, overrun_release_edge);
    repeat (4 + 2 * RACE_MARGIN) @(posedge clk);
    hold_answers = 1'b0;
  endtask

  // Overrun run. The case itself completes window 1 during window 0's search.
  // The second pass holds window 1's last beat until window 0's third
  // despread runs, which starts when the second one ends, shortly before its
  // header appears. Window 0's first burst is answered with a good CRC once
  // its second packet has ended, so the overrun also cuts that burst's
  // re-estimation. Window 0's packets are not in the model's files then, and
  // window 1's tags come one epoch later.
  task automatic run_overrun();
    wait_released();
    start_pass();
    wait_case_end();
    if (overrun_windows == 0)
      fail("no overrun in the overrun case as given");

    set_rule_windows(0, 1);
    overrun_window = 1;
    overrun_hold = 1'b1;
    stale_answers = 1'b1;
    reset_episode("after the case");
    while (own_complete + own_aborted < 2)
      @(posedge clk);
    answer_own(0, 1'b1, cycle + 1, 0);
    release_overrun(own_valid_edge[1] + DESPREAD_CYCLES / 2);
    wait_case_end();
    if (own_returned != 1)
      fail($sformatf("window %0d's answer to its first packet was not taken ahead of the overrun", own_window));
    else if (ready_edge[overrun_window] >= own_answer_end + REESTIMATE_CYCLES)
      fail($sformatf("window %0d became ready %0d edges after window %0d's answer, too late to cut its re-estimation",
                     overrun_window, ready_edge[overrun_window] - own_answer_end, own_window));
    else
      $display("window %0d became ready %0d edges after window %0d's answer, inside its re-estimation",
               overrun_window, ready_edge[overrun_window] - own_answer_end, own_window);
    if (own_aborted != 1 || own_complete < 2)
      fail($sformatf("window %0d sent %0d complete and %0d aborted soft packets, at least two and exactly one expected",
                     own_window, own_complete, own_aborted));
    if (stale_sent != 2)
      fail($sformatf("%0d stale answers sent during window %0d's first decoder wait, 2 expected", stale_sent, own_window + 1));
    stale_answers = 1'b0;

    overrun_race();
    overrun_aborted();
    overrun_cleared();
  endtask

  // Windows first to first + count - 1 of the next pass are checked by rule
  task automatic set_rule_windows(input int first, input int count);
    for (int w = 0; w < MAX_WINDOWS; w++)
      rule_window[w] = w >= first && w < first + count;
    rule_windows = count;
  endtask

  // Let the held beat that completes window overrun_window be taken at edge R
  task automatic release_at(input int unsigned ready);
    if (!beat_waiting)
      fail($sformatf("the beat that completes window %0d was not waiting at edge %0d", overrun_window, cycle + 1));
    overrun_release_edge = ready;
    wait_edge(ready + 1);
    if (windows_ready <= overrun_window || ready_edge[overrun_window] != ready)
      fail($sformatf("the beat that completes window %0d was not taken at edge %0d", overrun_window, ready));
  endtask

  // Fourth pass, case aborted. The decoder holds soft_tready low after window
  // 0's third packet, and window 1 overruns the fourth despread, so its
  // aborted header and window 0's status packet wait at the port through
  // window 1's search. The hold ends ABORT_HOLD edges after window 1's first
  // header would have come, when both soft-buffer halves are full and the
  // third despread waits. Window 1's answers then come 10 to 100 cycles after
  // each packet, inside a time-out of 400 cycles that only its own last
  // packet may start.
  task automatic overrun_aborted();
    int unsigned first_header;
    int unsigned hold_end;
    int          group;
    int          last;

    set_rule_windows(0, 1);
    overrun_window = 1;
    overrun_hold = 1'b1;
    overrun_release_edge = 0;
    own_hold_after = 3;
    reset_episode("before case aborted", EPISODE_RESET, "aborted");
    while (own_complete < 3)
      @(posedge clk);
    release_at(own_end_edge[2] + ABORT_LEAD);
    first_header = own_valid_edge[0] - ready_edge[0];
    hold_end = ready_edge[1] + first_header + ABORT_HOLD;
    wait_edge(hold_end);
    own_holding = 1'b0;
    own_hold_after = 0;
    $display("decoder takes the soft stream again at edge %0d, %0d edges after window 1 became ready", hold_end,
             hold_end - ready_edge[1]);
    wait_case_end();

    if (own_complete != 3 || own_aborted != 1)
      fail($sformatf("window 0 sent %0d complete and %0d aborted soft packets, 3 and 1 expected", own_complete, own_aborted));
    else if (own_abort_edge < ready_edge[1] + first_header)
      fail($sformatf("window 0's aborted header was taken at edge %0d, before window 1 could have issued its tags (ready at edge %0d, first header %0d edges later)",
                     own_abort_edge, ready_edge[1], first_header));
    group = group_of[soft_total - 1];
    last = group_last[group];
    if (group_window[group] != 1 || group_good[group] != group_count[group] || drop_total != 0)
      fail($sformatf("window 1: %0d of %0d answers taken with a good CRC and %0d dropped by the bench's rule, every answer in time expected",
                     group_good[group], group_count[group], drop_total));
    else if (last == group_first[group] || soft_end_edge[last] - soft_end_edge[last - 1] <= window_timeout[1])
      fail($sformatf("window 1's last soft packet ended %0d edges after the one before, not more than its time-out of %0d",
                     soft_end_edge[last] - soft_end_edge[last - 1], window_timeout[1]));
    else
      $display("window 0's aborted header taken at edge %0d, window 1's last two packets ended at edges %0d and %0d, time-out %0d",
               own_abort_edge, soft_end_edge[last - 1], soft_end_edge[last], window_timeout[1]);
  endtask

  // Third pass, case race. Windows 0 to 2 each despread one burst and wait
  // for the decoder, which keeps the packet unanswered. The beat that
  // completes the next window is taken at edge R, RACE_LEAD edges into the
  // wait, and a failed-CRC answer ends at R + 1, R and R + 2 in turn. The
  // first two must count as failed in the window's own status packet and the
  // third as dropped.
  task automatic overrun_race();
    int          offsets [0:2];
    int unsigned ready;

    offsets = '{1, 0, 2};
    set_rule_windows(0, 3);
    overrun_window = 1;
    overrun_hold = 1'b1;
    overrun_release_edge = 0;
    reset_episode("before case race", EPISODE_RESET, "race");
    for (int w = 0; w < 3; w++) begin
      while (own_window != w || own_complete < 1)
        @(posedge clk);
      ready = own_end_edge[0] + RACE_LEAD;
      answer_own(0, 1'b0, ready + offsets[w] - 8, ready + offsets[w]);
      release_at(ready);
      wait_edge(ready + offsets[w] + 1);
      if (own_last_end != ready + offsets[w])
        fail($sformatf("window %0d: the failed-CRC answer ended at edge %0d, R + %0d expected with R at edge %0d", w,
                       own_last_end, offsets[w], ready));
      if (own_failed == 1)
        $display("window %0d: failed-CRC answer ended at R + %0d (window %0d ready at edge %0d), taken as failed", w,
                 offsets[w], w + 1, ready);
      else
        $display("window %0d: failed-CRC answer ended at R + %0d (window %0d ready at edge %0d), dropped", w, offsets[w],
                 w + 1, ready);
      overrun_window = w + 2;
      overrun_release_edge = 0;
    end
    overrun_hold = 1'b0;
    wait_case_end();

    if (drop_total != 1)
      fail($sformatf("the race windows left %0d packets to drop, 1 expected", drop_total));
  endtask

  // Fifth pass, case cleared. Window 0 lists A in its first iteration, and
  // the decoder holds soft_tready low from its second iteration's packet, so
  // window 1 overruns window 0 while it waits. The hold ends CLEAR_LEAD
  // sample beats before the beat that completes window 2, so window 1 starts
  // shortly before window 2 becomes ready and is overrun in its first
  // search. Window 2 then starts while the map is still being cleared for
  // window 1, and must find B at A's map position. Window 1 is checked by
  // rule and issues no tags.
  task automatic overrun_cleared();
    int unsigned spacing;

    set_rule_windows(1, 1);
    overrun_hold = 1'b0;
    stream_release_beats = WINDOW_BEATS + 2 * ADVANCE_BEATS - CLEAR_LEAD;
    reset_episode("before case cleared", EPISODE_RESET, "cleared");
    wait_case_end();
    stream_release_beats = 0;

    if (!stream_hold_seen || stream_release_ready != 2)
      fail($sformatf("the soft stream was not held from window 0's second iteration until window 1 was ready (%0d windows ready at the release, edge %0d)",
                     stream_release_ready, stream_release_edge));
    if (rule_tags[1])
      fail("window 1 sent a soft packet, but window 2 should have overrun its first search");

    // A window starts once the second beat of the status packet before it
    // has entered the output buffer, two edges before the port takes it
    // while soft_tready stays high, so the two beats' edges are as far apart
    // as the starts of windows 1 and 2.
    if (status_index < 2) begin
      fail($sformatf("%0d status packets in case cleared, so the start of window 2 cannot be placed", status_index));
    end else begin
      spacing = status_end_edge[1] - status_end_edge[0];
      if (spacing >= MAP_CLEAR_CYCLES)
        fail($sformatf("window 2 started %0d edges after window 1 (status beats at edges %0d and %0d), not within the %0d cycles of window 1's map clear",
                       spacing, status_end_edge[0], status_end_edge[1], MAP_CLEAR_CYCLES));
      else
        $display("window 2 started %0d edges after window 1 (status beats at edges %0d and %0d), during window 1's map clear",
                 spacing, status_end_edge[0], status_end_edge[1]);
    end
  endtask

  // Review run: the cases of +cases= in turn, with a reset before each and a
  // decoder that is never reset. The first case is cut by a reset in the
  // middle of its second soft packet, while soft_tready is low and the
  // decoder still holds the first burst, and is then played whole.
  function automatic int split_cases(input string list, output string names [0:7]);
    int count;
    int start;

    count = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start && count < 8)
          names[count++] = list.substr(start, i - 1);
        start = i + 1;
      end
    end
    return count;
  endfunction

  // Owed case. The run before the reset (folder before/) plays until its
  // only soft packet is taken, and the decoder keeps that packet's answer
  // and holds soft_tready low over the reset. It sends the answer
  // OWED_ANSWER_EDGES after rst_n rises, while the new run's packet of the
  // same tag waits at the port, and takes that packet OWED_RELEASE edges
  // after the answer.
  localparam int OWED_RESET_DELAY  = 500;
  localparam int OWED_RESET_CYCLES = 3;
  localparam int OWED_ANSWER_EDGES = 31532;
  localparam int OWED_RELEASE      = 20;

  task automatic play_owed(input string name);
    int unsigned owed_edge;
    int          owed_slot;

    // The first packet carries the restart flag, which releases held bursts
    while (!packet_open)
      @(posedge clk);
    hold_answers = 1'b1;
    while (packet_open || soft_index == 0)
      @(posedge clk);
    owed_hold = 1'b1;
    wait_edge(soft_end_edge[0] + OWED_RESET_DELAY);
    owed_slot = -1;
    for (int s = 0; s < SLOTS; s++)
      if (slot_used[s])
        owed_slot = s;
    if (owed_slot < 0) begin
      fail("the decoder holds no answer of the run before the reset");
      owed_hold = 1'b0;
      return;
    end
    reset_episode({"before case ", name}, OWED_RESET_CYCLES, name);

    // A waiting packet shows that the new tags are out
    owed_edge = release_edge + OWED_ANSWER_EDGES;
    wait_edge(owed_edge - 2);
    if (!valid_seen || valid_edge <= release_edge)
      fail($sformatf("no soft packet of the new run waits at edge %0d, when the owed answer goes out", owed_edge));
    slot_start[owed_slot] = owed_edge;
    hold_answers = 1'b0;
    while (!answers_idle())
      @(posedge clk);
    $display("owed answer's header taken at edge %0d, %0d edges after rst_n rose, while the new run's first soft packet waits from edge %0d",
             slot_header_edge[owed_slot], slot_header_edge[owed_slot] - release_edge, valid_edge);
    repeat (OWED_RELEASE) @(posedge clk);
    owed_hold = 1'b0;
    wait_case_end();
  endtask

  task automatic run_owed();
    wait_released();
    start_pass();
    play_owed(owed_case);
  endtask

  // Wrap run. The epoch can come round within the decoder's bound only when
  // 32 searches take less, so a longer search of window 0 fails the run.
  task automatic run_wrap();
    int unsigned search;

    run_case();
    if (windows_ready == 0 || soft_total == 0)
      return;
    search = soft_valid_edge[0] - ready_edge[0];
    if (32 * search >= LATE_BOUND)
      fail($sformatf("window 0's first soft header came %0d edges after its window-ready, so 32 iterations take over %0d cycles and no epoch can come round within the decoder's bound (ENGINES of 40 or more needed)",
                     search, 32 * search));
  endtask

  task automatic run_review();
    string names [0:7];
    int    count;

    count = split_cases(review_cases, names);
    decoder_kept = 1'b1;
    wait_released();
    start_pass();

    // The first packet carries the restart flag, which releases held
    // bursts, so the decoder starts holding only after it
    while (!packet_open)
      @(posedge clk);
    hold_answers = 1'b1;
    while (!(packet_open && soft_index == 1 && packet_beat >= 10))
      @(posedge clk);
    cut_hold = 1'b1;
    cut_edge = cycle + 1;
    $display("decoder holds soft_tready low from edge %0d, after beat %0d of soft packet 1", cycle + 1, packet_beat - 1);
    repeat (4) @(posedge clk);
    if (answers_idle())
      fail("the decoder holds no burst at the cut");
    reset_episode("in the middle of a soft packet");
    wait_case_end();
    if (!cut_offered || !cut_fell)
      fail("no soft beat was offered and then withdrawn by the reset at the cut");
    if (unfinished_dropped != 1)
      fail($sformatf("the decoder dropped %0d unfinished packets, 1 expected", unfinished_dropped));
    if (held_dropped < 1)
      fail("the decoder dropped no held burst at the restart flag");

    for (int c = 1; c < count; c++) begin
      if (names[c] == "owed") begin
        reset_episode({"before case ", names[c], "/before"}, EPISODE_RESET, {names[c], "/before"});
        play_owed(names[c]);
      end else begin
        reset_episode({"before case ", names[c]}, EPISODE_RESET, names[c]);
        wait_case_end();
      end
    end

    // Kept random cases of +random=, each played as the random run plays it,
    // with a decoder that is reset with the block again
    count = split_cases(review_random, names);
    for (int c = 0; c < count; c++) begin
      int unsigned random_seed;

      random_seed = names[c].atoi();
      if (random_seed == 0) begin
        fail($sformatf("+random= names seed '%s'", names[c]));
        continue;
      end
      decoder_kept = 1'b0;
      if (!cover_run)
        cover_init();
      seed_streams(random_seed);
      draw_random(random_seed);
      case_name = $sformatf("random_%0d", random_seed);
      load_case();
      draw_fill();
      reset_episode({"before case ", case_name});
      random_passes();
    end
  endtask

  // Random run: the case once, and where the draw asks for it, a reset at a
  // point of a second pass (anywhere, or near one of the first pass's soft
  // or status packets), then the whole case again. Every pass starts from a
  // reset with the same random streams, so the second repeats the first.
  task automatic draw_fill();
    int last_window;

    // The bench's own sample beats go into the last window, behind its first
    // soft header, where they cannot make another window ready.
    fill_window = -1;
    flood_window = -1;
    last_window = (status_total > 0) ? int'(status_mem[2 * status_total - 1][15:0]) : -1;
    if (next_random(draw_state) % 3 == 0 && !case_has_hold && last_window >= 0) begin
      fill_window = last_window;
      fill_delay = int'(next_random(draw_state) % 1000);
      case (next_random(draw_state) % 4)
        0: fill_gap_max = 0;
        1: fill_gap_max = 3;
        2: fill_gap_max = 15;
        default: fill_gap_max = 40;
      endcase
    end
    $display("random run: fill window %0d from %0d/1000 of its least remaining time after its first soft header at gaps of 0 to %0d, hold entries %0d",
             fill_window, fill_delay, fill_gap_max, case_has_hold);
  endtask

  // Least time from a window's first soft header to its status packet: the
  // header's own packet, then a despread of at least 600 cycles for each of
  // the window's other packets. The fill delay is drawn below it, so the fill
  // beats come while the window is still busy.
  function automatic int unsigned fill_delay_for(input int window);
    int packets;

    packets = 0;
    for (int p = 0; p < soft_total; p++)
      if (expected_window(p) == window)
        packets++;
    return (SOFT_BEATS + (packets > 1 ? packets - 1 : 0) * 600) * fill_delay / 1000;
  endfunction

  task automatic run_random();
    draw_fill();
    wait_released();
    wait_edge(release_edge + OPEN_EDGES - 1);
    start_pass();
    random_passes();
  endtask

  // The first pass has started
  task automatic random_passes();
    int unsigned finish_edge;
    int unsigned point;
    int          pick;
    int          state_pick;
    bit          aimed;

`ifdef SICD_PROBE
    probe.record_start(pass_start_edge);
`endif
    while (!case_finished())
      @(posedge clk);
    finish_edge = cycle + 1;
`ifdef SICD_PROBE
    probe.record_stop();
`endif
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (!reset_drawn && reset_point < 0)
      return;

    // A reset begun at edge X of the pass reaches the sequencer's state
    // register at edge X + 9 (four edges ahead of rst_n, the synchronizer,
    // the delay flop and the region's reset flop).
    point = 0;
    state_pick = -1;
`ifdef SICD_PROBE
    if (reset_point < 0 && next_random(draw_state) % 4 != 0)
      state_pick = probe.pick(next_random(draw_state), next_random(draw_state), next_random(draw_state));
`endif
    if (reset_point >= 0) begin
      point = reset_point;
    end else if (state_pick >= 0) begin
      point = (state_pick > 9) ? state_pick - 9 : 0;
    end else if (next_random(draw_state) % 2 == 0 || soft_index + status_index == 0) begin
      point = next_random(draw_state) % (finish_edge - pass_start_edge);
    end else begin
      pick = int'(next_random(draw_state) % (soft_index + status_index));
      point = ((pick < soft_index) ? soft_valid_edge[pick] : status_valid_edge[pick - soft_index]) - pass_start_edge;
      point = point + next_random(draw_state) % 33;
      point = (point > 16) ? point - 16 : 0;
    end
    aimed = reset_point < 0 ? state_pick >= 0 : reset_clean;
    $display("random run: reset point %0d (+reset_point=%0d%s repeats it)", point, point, aimed ? " +reset_clean" : "");
    reset_episode("after the case");
    wait_edge(pass_start_edge + point);
    cover_hit("reset_random");
    if (reset_cycles == 1)
      cover_hit("reset_single_cycle");
    reset_episode($sformatf("at edge %0d of the pass", point), reset_cycles, "", aimed);

    // An aimed reset that met another state is aimed again at the state's
    // next visit, in the pass that the reset began.
`ifdef SICD_PROBE
    if (state_pick >= 0 && reset_point < 0) begin
      for (int attempt = 1; attempt < AIM_ATTEMPTS && probe.aim_missed(); attempt++) begin
        state_pick = probe.aim_next(next_random(draw_state));
        if (state_pick < 0)
          break;
        point = (state_pick > 9) ? state_pick - 9 : 0;
        $display("random run: reset aimed again, point %0d", point);
        wait_edge(pass_start_edge + point);
        reset_episode($sformatf("at edge %0d of the pass", point), reset_cycles, "", 1'b1);
      end
      probe.aim_report();
    end
`endif
    wait_case_end();
  endtask

  // Plain runs
  task automatic run_case();
    wait_released();
    start_pass();
    wait_case_end();
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog at %0d cycles: stimulus entry %0d of %0d, soft packet %0d of %0d, status packet %0d of %0d",
                     cycle, entry, smp_total, soft_index, soft_total, status_index, status_total));
      finish_run();
    end
    if (cycle > last_activity + 200000 + largest_timeout) begin
      fail($sformatf("watchdog: no transfer for %0d cycles; stimulus entry %0d of %0d, soft packet %0d of %0d, status packet %0d of %0d",
                     cycle - last_activity, entry, smp_total, soft_index, soft_total, status_index, status_total));
      finish_run();
    end
  end

  // Random streams of a run, from its seed
  task automatic seed_streams(input int unsigned run_seed);
    junk_random = 32'h1357_9bdf ^ run_seed;
    ready_random = 32'h9e37_79b9 ^ (run_seed * 32'h9e37_79b9);
    jitter_random = 32'h2468_ace0 ^ (run_seed * 32'h85eb_ca6b);
    renc_random = 32'h0bad_cafe ^ (run_seed * 32'hc2b2_ae35);
  endtask

  // Settings of a random run, drawn from its seed
  task automatic draw_random(input int unsigned run_seed);
    random_run = 1'b1;
    draw_state = 32'h7f4a_7c15 ^ (run_seed * 32'h2545_f491);
    void'(next_random(draw_state));
    case (next_random(draw_state) % 10)
      0, 1, 2, 3, 4: ready_percent = 100;
      5: ready_percent = 90;
      6: ready_percent = 70;
      7: ready_percent = 50;
      8: ready_percent = 30;
      default: ready_percent = 10;
    endcase
    case (next_random(draw_state) % 5)
      0, 1: jitter = 0;
      2: jitter = 1;
      3: jitter = 3;
      default: jitter = 7;
    endcase
    case (next_random(draw_state) % 4)
      0, 1: renc_gap_max = 0;
      2: renc_gap_max = 1;
      default: renc_gap_max = 3;
    endcase
    flood_drawn = next_random(draw_state) % 8 == 0;
    reset_drawn = next_random(draw_state) % 3 == 0;
    reset_cycles = 1 + int'(next_random(draw_state) % 16);
    sample_first = 1'b1;
    cover_run = 1'b1;
    ready_seed = next_random(draw_state);
    jitter_seed = next_random(draw_state);
    fill_seed = next_random(draw_state);
    gap_seed = next_random(draw_state);
    length_seed = next_random(draw_state);
    $display("random run: seed %0d, soft_tready %0d%% high, sample gaps 0 to %0d, re-encoded gaps 0 to %0d, flood %0d, reset %0d of %0d cycles, streams %08h %08h %08h %08h %08h",
             run_seed, ready_percent, jitter, renc_gap_max, flood_drawn, reset_drawn, reset_cycles, ready_seed, jitter_seed,
             fill_seed, gap_seed, length_seed);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("cases=%s", review_cases));
    void'($value$plusargs("random=%s", review_random));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("reset_point=%d", reset_point));
    reset_clean = $test$plusargs("reset_clean");
    if (seed == 0)
      seed = 1;
    seed_streams(seed);

    case (test_name)
      "backpressure": begin
        ready_percent = 50;
        header_stall = HEADER_STALL;
      end
      "decoder": begin
        flood_window = 1;
        fill_window = 1;
      end
      "collide": jitter = 3;
      "timeout": begin
        timing_run = 1'b1;
        sweep_timeout = 1'b1;
      end
      "overrun": timing_run = 1'b1;
      "owed": begin
        decoder_kept = 1'b1;
        owed_case = case_name;
        case_name = {case_name, "/before"};
      end
      "wrap": late_bounded = 1'b1;
      "random": draw_random(seed);
      default: ;
    endcase
    // Any run prints its coverage with +cover
    if ($test$plusargs("cover"))
      cover_run = 1'b1;
    if (cover_run) begin
      cover_init();
      reset_words();
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("jitter=%d", jitter));
    $display("run %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    for (int s = 0; s < SLOTS; s++)
      slot_used[s] = 1'b0;
    if (test_name == "review") begin
      string names [0:7];
      if (split_cases(review_cases, names) == 0) begin
        fail("the review run names no case");
        finish_run();
      end
      if (names[0] == "owed")
        fail("the owed case needs the reset before it, so it cannot be the review run's first case");
      case_name = names[0];
    end
    load_case();

    case (test_name)
      "reset": run_reset();
      "timeout": run_timeout();
      "overrun": run_overrun();
      "review": run_review();
      "owed": run_owed();
      "wrap": run_wrap();
      "random": run_random();
      default: run_case();
    endcase

    // Checks that must have happened
    if (window_checks == 0 && ready_percent >= 100 && status_total > 0)
      fail("no window's cycle count was checked against the ports");
    if (count_checks == 0 && status_total > 0)
      fail("no window's answer counts were checked");
    if (open_config_windows > 0 && config_checks == 0)
      fail($sformatf("the cases leave %0d configuration-error counts to the bench, but none was checked", open_config_windows));
    if (sweep_timeout && (sweep_on_time == 0 || sweep_late == 0))
      fail($sformatf("the time-out sweep placed %0d answers on time and %0d just late (offsets %0d to %0d)",
                     sweep_on_time, sweep_late, sweep_offset_low, sweep_offset_high));
    if (ready_percent < 100 && ready_low_cycles == 0)
      fail("soft_tready never fell in a back-pressure run");
    if (first_beats == 0 || restart_beats == 0)
      fail($sformatf("%0d first beats and %0d restart flags checked", first_beats, restart_beats));

    if (test_name == "workload") begin
      $display("FIGURE burst_cycles %0d", most_burst_cycles);
      $display("FIGURE window_cycles %0d", most_window_cycles);
    end
    $display("%0d cycles, %0d soft packets, %0d status packets, %0d re-encoded words, %0d window cycle checks, %0d count checks, %0d packets cut by resets",
             cycle, soft_index, status_index, renc_words, window_checks, count_checks, packets_lost);
    $display("flags checked on %0d first beats, %0d of them after a reset", first_beats, restart_beats);
    $display("listed lags: %0d soft headers checked against %0d lags subtracted before them", listed_headers, listed_pairs);
    if (open_config_windows > 0 || open_drop_windows > 0)
      $display("bench's own counts: configuration errors in %0d status packets, dropped packets in %0d", config_checks,
               open_drop_windows);
    if (decoder_kept)
      $display("kept decoder: %0d unfinished packets and %0d held bursts dropped", unfinished_dropped, held_dropped);
    if (cover_run) begin
      if (ready_low_cycles > 0)
        cover_hit("soft_ready_low");
      cover_report();
`ifdef SICD_PROBE
      probe.report();
`endif
    end
    if (sweep_timeout)
      $display("time-out sweep: %0d answers on time within 2 edges, %0d late within 3, offsets %0d to %0d",
               sweep_on_time, sweep_late, sweep_offset_low, sweep_offset_high);
    finish_run();
  end

endmodule
