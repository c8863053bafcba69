// Loop sequencer.
// For each window we search, tag the peaks that the rank gives and despread
// them in rank order into free soft-buffer halves.
// Bursts whose packets come back with a good CRC are re-estimated in the order
// they complete, and once the decoder wait closes they are subtracted in tag
// order. Iterations repeat until no peak is left, nothing was subtracted or
// the iteration limit is reached, and then the window's status packet is sent.

module seq_ctrl (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             win_ready,
    input  wire [10:0]      ready_base,
    input  wire [15:0]      ready_number,
    input  wire [3:0]       cfg_iter_limit,
    input  wire [19:0]      cfg_timeout,
    output reg  [10:0]      win_base,
    output reg  [10:0]      list_base,

    output reg              search_start,
    output reg              search_abort,
    input  wire             rank_done,
    input  wire [3:0]       peak_count,
    input  wire [8*14-1:0]  peak_lag,
    input  wire [8*20-1:0]  peak_energy,
    output wire             list_start,
    output wire             list_skip,
    output wire             list_insert,
    output wire [13:0]      list_position,

    output reg              desp_start,
    output reg              desp_abort,
    output reg  [13:0]      desp_lag,
    output reg              desp_half,
    input  wire             desp_done,
    input  wire [14:0]      desp_tau_seg,

    input  wire [1:0]       half_free,
    output wire             half_start,
    output wire             start_select,
    output wire [61:0]      half_header,
    output reg              half_done,
    output reg              half_abort,

    input  wire             packet_sent,
    input  wire [4:0]       packet_epoch,
    output reg              status_request,
    output wire [63:0]      status_beat0,
    output wire [63:0]      status_beat1,
    input  wire             status_taken,

    output reg              reest_start,
    output reg              sub_start,
    output reg              cancel_abort,
    output reg  [2:0]       canc_index,
    output reg  [13:0]      canc_lag,
    output reg  [14:0]      canc_tau_seg,
    input  wire             reest_done,
    input  wire             sub_done,

    output reg              tags_issue,
    output reg  [4:0]       epoch,
    output reg  [3:0]       tag_count,
    output reg  [3:0]       sent_count,
    output reg              wait_open,
    input  wire             tag_return,
    input  wire [2:0]       return_index,
    input  wire             return_good,
    input  wire [7:0]       returned,
    input  wire [7:0]       renc_drop_count,
    input  wire [7:0]       cfg_error_count
);

  localparam [10:0] ADVANCE_WORDS = 11'd683;

  // Tags are issued at least this many cycles apart, so that 32 epochs span
  // more than the decoder's bound of 700,000 cycles (see the tag issue below).
  localparam [14:0] ISSUE_SPACING = 15'd23334;

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] SEARCH = 4'd1;
  localparam [3:0] TAGS = 4'd2;
  localparam [3:0] RUN = 4'd3;
  localparam [3:0] CLOSE = 4'd4;
  localparam [3:0] REESTIMATE = 4'd5;
  localparam [3:0] SUB_SCAN = 4'd6;
  localparam [3:0] SUB_WAIT = 4'd7;
  localparam [3:0] ABORT = 4'd8;
  localparam [3:0] DRAIN = 4'd9;
  localparam [3:0] STATUS = 4'd10;

  reg [3:0] state;

  // window
  reg        pending;
  reg [15:0] window_number;
  reg [3:0]  searches;
  reg [7:0]  despread_count;
  reg [7:0]  subtracted_count;
  reg [7:0]  failed_count;
  reg [7:0]  skipped_count;
  reg        overrun_flag;
  reg        limit_flag;
  reg [19:0] window_cycles;
  reg [19:0] end_cycles;
  reg [15:0] busy_max;

  // iteration
  reg [3:0]  desp_next;
  reg [2:0]  desp_index;
  reg        desp_active;
  reg        next_half;
  reg [7:0]  despread_mask;
  reg [7:0]  reestimated_mask;
  reg        timer_run;
  reg [19:0] timer;
  reg [1:0]  close_wait;
  reg        canc_active;
  reg [3:0]  sub_index;
  reg        subtracted_any;

  // good tags in the order they returned
  reg [2:0]  queue [0:7];
  reg [2:0]  queue_head;
  reg [2:0]  queue_tail;
  reg [3:0]  queue_count;

  // per-tag timing and busy cycles
  wire [8*15-1:0] tau_store;
  wire [8*16-1:0] busy;

  function [7:0] inc8;
    input [7:0] value;
    begin
      inc8 = (value == 8'hff) ? value : value + 8'd1;
    end
  endfunction

  // Tag index i is peak i of the rank.
  wire [2:0]  queue_front = queue[queue_head];
  wire [13:0] desp_peak_lag = peak_lag[14*desp_next[2:0] +: 14];
  wire [19:0] desp_peak_energy = peak_energy[20*desp_next[2:0] +: 20];

  wire [3:0]  iteration_limit = (cfg_iter_limit == 4'd0) ? 4'd1 : cfg_iter_limit;
  wire [7:0]  tag_mask = ~(8'hff << tag_count);

  // conditions
  wire active = (state == SEARCH) | (state == TAGS) | (state == RUN) | (state == CLOSE) |
                (state == REESTIMATE) | (state == SUB_SCAN) | (state == SUB_WAIT);
  wire overrun = win_ready & active;
  wire [15:0] next_number = window_number + 16'd1;
  wire window_due = (state == IDLE) & pending;
  wire window_start = window_due & (ready_number == next_number);
  wire window_skip = window_due & (ready_number != next_number);
  wire no_peaks = (state == SEARCH) & rank_done & (peak_count == 4'd0);
  wire issue_allowed;
  wire issue_now = (state == TAGS) & ~overrun & issue_allowed;

  wire desp_launch = (state == RUN) & ~overrun & ~desp_active & (desp_next != tag_count) &
                     half_free[next_half];
  wire desp_end = desp_active & desp_done;
  wire reest_launch = ((state == RUN) | (state == CLOSE) | (state == REESTIMATE)) & ~overrun &
                      ~canc_active & (queue_count != 4'd0) & despread_mask[queue_front];
  wire canc_end = canc_active & (reest_done | sub_done);
  wire wait_done = (state == RUN) & ~overrun & (desp_next == tag_count) & ~desp_active &
                   ((timer_run & (timer >= cfg_timeout)) | ((returned & tag_mask) == tag_mask));
  wire reest_idle = (queue_count == 4'd0) & ~canc_active;
  wire sub_end = (state == SUB_SCAN) & ~overrun & (sub_index == tag_count);
  wire sub_launch = (state == SUB_SCAN) & ~overrun & ~sub_end & reestimated_mask[sub_index[2:0]];
  wire sub_finish = (state == SUB_WAIT) & ~overrun & sub_done;
  wire limit_reached = searches >= iteration_limit;
  wire natural_end = no_peaks | (sub_end & (~subtracted_any | limit_reached));
  wire next_search = sub_end & ~natural_end;

  // main state
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (overrun) begin
      if (canc_active & ~reest_done & ~sub_done) begin
        state <= ABORT;
      end else begin
        state <= DRAIN;
      end
    end else begin
      case (state)
        IDLE: begin
          if (window_start) begin
            state <= SEARCH;
          end else if (window_skip) begin
            state <= STATUS;
          end
        end
        SEARCH: begin
          if (rank_done) begin
            state <= (peak_count == 4'd0) ? DRAIN : TAGS;
          end
        end
        TAGS: begin
          if (issue_now) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (wait_done) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_wait == 2'd0) begin
            state <= REESTIMATE;
          end
        end
        REESTIMATE: begin
          if (reest_idle) begin
            state <= SUB_SCAN;
          end
        end
        SUB_SCAN: begin
          if (sub_launch) begin
            state <= SUB_WAIT;
          end else if (sub_end) begin
            state <= natural_end ? DRAIN : SEARCH;
          end
        end
        SUB_WAIT: begin
          if (sub_done) begin
            state <= SUB_SCAN;
          end
        end
        ABORT: begin
          if (reest_done | sub_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (half_free == 2'b11) begin
            state <= STATUS;
          end
        end
        default: begin
          if (status_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // window start or skip
  // A window that was still waiting when a newer one became ready is skipped
  // and gets its status packet without a search. The number counts every
  // start and skip, so at a start it is the newest window's.
  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (win_ready) begin
      pending <= 1'b1;
    end else if (window_start) begin
      pending <= 1'b0;
    end
  end

  wire window_clk;

  clock_gate u_window_gate (
      .clk        (clk),
      .enable     (window_due | rst),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
  );

  always @(posedge window_clk) begin
    if (window_start) begin
      win_base <= ready_base;
    end
  end

  always @(posedge window_clk) begin
    if (rst) begin
      window_number <= 16'hffff;
    end else begin
      window_number <= next_number;
    end
  end

  // list base
  // The list's positions count started windows, not the buffer's advance.
  // A window-ready that passes while the sequencer drains or sends a status
  // starts no window, and the next window must still see the previous
  // window's lags at their lag less A, as with lags kept as lags.
  always @(posedge window_clk) begin
    if (rst) begin
      list_base <= 11'd0;
    end else if (window_start) begin
      list_base <= list_base + ADVANCE_WORDS;
    end
  end

  // No reset: window-ready starts the count before any status packet reads it.
  always @(posedge clk) begin
    if (win_ready) begin
      window_cycles <= 20'd1;
    end else if (window_cycles != 20'hfffff) begin
      window_cycles <= window_cycles + 20'd1;
    end
  end

  wire end_clk;

  clock_gate u_end_gate (
      .clk        (clk),
      .enable     (overrun | (active & natural_end) | window_skip | rst),
      .test_enable(scan_en),
      .gated_clk  (end_clk)
  );

  always @(posedge end_clk) begin
    if (window_skip) begin
      end_cycles <= 20'd0;
    end else begin
      end_cycles <= window_cycles;
    end
  end

  // search
  always @(posedge clk) begin
    if (rst) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      searches <= 4'd0;
    end else begin
      search_start <= window_start | (next_search & ~overrun);
      search_abort <= overrun & (state == SEARCH) & ~rank_done;
      if (window_start) begin
        searches <= 4'd1;
      end else if (window_skip) begin
        searches <= 4'd0;
      end else if (next_search) begin
        searches <= searches + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tag_count <= 4'd0;
    end else if ((state == SEARCH) & rank_done) begin
      tag_count <= peak_count;
    end
  end

  // tags
  always @(posedge clk) begin
    if (rst) begin
      epoch <= 5'd0;
      tags_issue <= 1'b0;
      wait_open <= 1'b0;
    end else begin
      tags_issue <= issue_now;
      if (issue_now) begin
        epoch <= epoch + 5'd1;
        wait_open <= 1'b1;
      end else if (overrun | wait_done) begin
        wait_open <= 1'b0;
      end
    end
  end

  // tag issue spacing
  // An answer comes back within 700,000 cycles of its packet's last beat, and
  // that beat is taken before the second tag issue after its own, because
  // the next window's status packet cannot pass it in the output stream. With
  // issues 23,334 cycles apart, 30 more issues take over 700,000 cycles, so
  // the epoch of any answer still due differs from the current one. At 32
  // engines a search alone takes longer, so the wait only acts at 40 engines
  // and more.
  reg [14:0] issue_gap;
  wire       gap_clk;

  assign issue_allowed = issue_gap == ISSUE_SPACING;

  clock_gate u_gap_gate (
      .clk        (clk),
      .enable     (issue_now | ~issue_allowed | rst),
      .test_enable(scan_en),
      .gated_clk  (gap_clk)
  );

  always @(posedge gap_clk) begin
    if (rst) begin
      issue_gap <= ISSUE_SPACING;
    end else if (issue_now) begin
      issue_gap <= 15'd1;
    end else begin
      issue_gap <= issue_gap + 15'd1;
    end
  end

  // despread
  assign half_start = desp_launch;
  assign start_select = next_half;
  assign half_header = {window_number, searches - 4'd1, desp_peak_energy, desp_peak_lag, epoch,
                        desp_next[2:0]};

  always @(posedge clk) begin
    if (rst) begin
      desp_start <= 1'b0;
      desp_abort <= 1'b0;
      half_done <= 1'b0;
      half_abort <= 1'b0;
      desp_active <= 1'b0;
      desp_next <= 4'd0;
      next_half <= 1'b0;
      despread_mask <= 8'd0;
    end else begin
      desp_start <= desp_launch;
      desp_abort <= overrun & desp_active & ~desp_done;
      half_done <= desp_end;
      half_abort <= overrun & desp_active & ~desp_done;
      if (issue_now) begin
        desp_next <= 4'd0;
      end else if (desp_launch) begin
        desp_next <= desp_next + 4'd1;
      end
      if (desp_launch) begin
        desp_active <= 1'b1;
        next_half <= ~next_half;
      end else if (desp_done | overrun) begin
        desp_active <= 1'b0;
      end
      if (issue_now) begin
        despread_mask <= 8'd0;
      end else if (desp_end) begin
        despread_mask[desp_index] <= 1'b1;
      end
    end
  end

  wire launch_clk;

  clock_gate u_launch_gate (
      .clk        (clk),
      .enable     (desp_launch | rst),
      .test_enable(scan_en),
      .gated_clk  (launch_clk)
  );

  always @(posedge launch_clk) begin
    desp_lag <= desp_peak_lag;
    desp_half <= next_half;
    desp_index <= desp_next[2:0];
  end

  // decoder wait
  // The time-out counts from the cycle after the last beat of the last soft
  // packet. Returns accepted just before the wait closes are still on their
  // way from the receiver for two cycles, so we wait for them. A packet of
  // the window before can still leave the port after the tags are issued,
  // so only packets of the current epoch count.
  wire own_sent = packet_sent & (packet_epoch == epoch);
  wire timer_start = (state == RUN) & own_sent & (sent_count + 4'd1 == tag_count);
  wire timer_step = timer_run & (timer < cfg_timeout);
  wire timer_clk;

  clock_gate u_timer_gate (
      .clk        (clk),
      .enable     (timer_start | timer_step | rst),
      .test_enable(scan_en),
      .gated_clk  (timer_clk)
  );

  // No reset: timer_run, which is reset, qualifies every read of the count.
  always @(posedge timer_clk) begin
    if (timer_start) begin
      timer <= 20'd1;
    end else begin
      timer <= timer + 20'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sent_count <= 4'd0;
      timer_run <= 1'b0;
      close_wait <= 2'd0;
    end else begin
      if (issue_now) begin
        sent_count <= 4'd0;
      end else if (own_sent) begin
        sent_count <= sent_count + 4'd1;
      end
      if (issue_now | overrun) begin
        timer_run <= 1'b0;
      end else if (timer_start) begin
        timer_run <= 1'b1;
      end
      if (wait_done) begin
        close_wait <= 2'd2;
      end else if (close_wait != 2'd0) begin
        close_wait <= close_wait - 2'd1;
      end
    end
  end

  // re-estimation queue
  always @(posedge clk) begin
    if (tag_return & return_good) begin
      queue[queue_tail] <= return_index;
    end
  end

  always @(posedge clk) begin
    if (rst | issue_now | overrun) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (tag_return & return_good) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (reest_launch) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, tag_return & return_good} - {3'd0, reest_launch};
    end
  end

  // canceller
  always @(posedge clk) begin
    if (rst) begin
      reest_start <= 1'b0;
      sub_start <= 1'b0;
      cancel_abort <= 1'b0;
      canc_active <= 1'b0;
      reestimated_mask <= 8'd0;
      sub_index <= 4'd0;
      subtracted_any <= 1'b0;
    end else begin
      reest_start <= reest_launch;
      sub_start <= sub_launch;
      cancel_abort <= overrun & canc_active & ~reest_done & ~sub_done;
      if (reest_launch | sub_launch) begin
        canc_active <= 1'b1;
      end else if (reest_done | sub_done) begin
        canc_active <= 1'b0;
      end
      if (issue_now) begin
        reestimated_mask <= 8'd0;
      end else if (canc_active & reest_done & (state != ABORT)) begin
        reestimated_mask[canc_index] <= 1'b1;
      end
      if (issue_now) begin
        sub_index <= 4'd0;
        subtracted_any <= 1'b0;
      end else if ((state == SUB_SCAN) & ~sub_launch & ~sub_end) begin
        sub_index <= sub_index + 4'd1;
      end else if (sub_finish) begin
        sub_index <= sub_index + 4'd1;
        subtracted_any <= 1'b1;
      end
    end
  end

  wire canc_clk;

  clock_gate u_canc_gate (
      .clk        (clk),
      .enable     (reest_launch | sub_launch | rst),
      .test_enable(scan_en),
      .gated_clk  (canc_clk)
  );

  always @(posedge canc_clk) begin
    if (sub_launch) begin
      canc_index <= sub_index[2:0];
      canc_lag <= peak_lag[14*sub_index[2:0] +: 14];
      canc_tau_seg <= tau_store[15*sub_index[2:0] +: 15];
    end else begin
      canc_index <= queue_front;
      canc_lag <= peak_lag[14*queue_front +: 14];
      canc_tau_seg <= tau_store[15*queue_front +: 15];
    end
  end

  // decoded-lag list
  // The list is a map of positions, (8 list_base + lag) mod 8,192, which stay
  // the same when the next window starts, where they stand at the lag less A.
  // The map takes the lag of every burst that is subtracted to the end.
  assign list_start = window_start;
  assign list_skip = window_skip;
  assign list_insert = sub_finish;
  assign list_position = {list_base + canc_lag[13:3], canc_lag[2:0]};

  // status counts
  reg [3:0] returned_count;
  integer r;

  always @(*) begin
    returned_count = 4'd0;
    for (r = 0; r < 8; r = r + 1) begin
      returned_count = returned_count + {3'd0, returned[r] & tag_mask[r]};
    end
  end

  wire [3:0] skipped_tags = tag_count - returned_count;
  wire [8:0] skipped_sum = {1'b0, skipped_count} + {5'd0, skipped_tags};

  // A failed packet accepted in the cycle of an overrun returns after the
  // sequencer has left its active states, and still counts in this window.
  always @(posedge clk) begin
    if (rst | window_due) begin
      failed_count <= 8'd0;
    end else if (tag_return & ~return_good) begin
      failed_count <= inc8(failed_count);
    end
  end

  always @(posedge clk) begin
    if (rst | window_due) begin
      despread_count <= 8'd0;
      subtracted_count <= 8'd0;
      skipped_count <= 8'd0;
      overrun_flag <= window_skip & ~rst;
      limit_flag <= 1'b0;
    end else if (active) begin
      if (desp_end) begin
        despread_count <= inc8(despread_count);
      end
      if (sub_finish) begin
        subtracted_count <= inc8(subtracted_count);
      end
      if ((state == REESTIMATE) & reest_idle) begin
        skipped_count <= skipped_sum[8] ? 8'hff : skipped_sum[7:0];
      end
      if (overrun) begin
        overrun_flag <= 1'b1;
      end
      if (sub_end & limit_reached) begin
        limit_flag <= 1'b1;
      end
    end
  end

  // per-tag timing and busy cycles
  // A burst's busy cycles add up its despread, re-estimation and subtraction.
  // The despread of one tag can end in the same cycle as the canceller's work
  // on another, so each entry picks its writer.
  reg [15:0] desp_cycles;
  reg [15:0] canc_cycles;
  reg        candidate_desp_valid;
  reg        candidate_canc_valid;

  wire [16:0] busy_sum = {1'b0, busy[16*canc_index +: 16]} + {1'b0, canc_cycles};
  wire [15:0] busy_total = busy_sum[16] ? 16'hffff : busy_sum[15:0];

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tag
      localparam [2:0] TAG = t;
      wire desp_write = desp_end & (desp_index == TAG);
      wire canc_write = canc_end & (canc_index == TAG);
      wire tag_clk;
      reg [14:0] tau;
      reg [15:0] cycles;

      clock_gate u_gate (
          .clk        (clk),
          .enable     (desp_write | canc_write | rst),
          .test_enable(scan_en),
          .gated_clk  (tag_clk)
      );

      always @(posedge tag_clk) begin
        if (desp_write) begin
          tau <= desp_tau_seg;
        end
        cycles <= desp_write ? desp_cycles : busy_total;
      end

      assign tau_store[15*t+14:15*t] = tau;
      assign busy[16*t+15:16*t] = cycles;
    end
  endgenerate

  wire desp_count_clk;
  wire canc_count_clk;

  // The despread count stops in the cycle the despread ends, so that it still
  // holds the tag's count in the next cycle, when the maximum takes it.
  clock_gate u_desp_count_gate (
      .clk        (clk),
      .enable     (desp_launch | (desp_active & ~desp_done) | rst),
      .test_enable(scan_en),
      .gated_clk  (desp_count_clk)
  );

  clock_gate u_canc_count_gate (
      .clk        (clk),
      .enable     (reest_launch | sub_launch | canc_active | rst),
      .test_enable(scan_en),
      .gated_clk  (canc_count_clk)
  );

  always @(posedge desp_count_clk) begin
    if (desp_launch) begin
      desp_cycles <= 16'd1;
    end else if (desp_cycles != 16'hffff) begin
      desp_cycles <= desp_cycles + 16'd1;
    end
  end

  always @(posedge canc_count_clk) begin
    if (reest_launch | sub_launch) begin
      canc_cycles <= 16'd1;
    end else if (canc_cycles != 16'hffff) begin
      canc_cycles <= canc_cycles + 16'd1;
    end
  end

  // In the cycle after a tag's busy cycles are written, the count of a
  // despread still stands in desp_cycles and a canceller's total in the tag's
  // own entry, which canc_index still selects.
  wire [15:0] candidate_desp = desp_cycles;
  wire [15:0] candidate_canc = busy[16*canc_index +: 16];
  wire [15:0] busy_step = (candidate_desp_valid & (candidate_desp > busy_max)) ? candidate_desp : busy_max;

  always @(posedge clk) begin
    if (rst | window_start) begin
      candidate_desp_valid <= 1'b0;
      candidate_canc_valid <= 1'b0;
    end else begin
      candidate_desp_valid <= active & ~overrun & desp_end;
      candidate_canc_valid <= active & ~overrun & canc_end;
    end
  end

  wire max_clk;

  clock_gate u_max_gate (
      .clk        (clk),
      .enable     (candidate_desp_valid | candidate_canc_valid | window_due | rst),
      .test_enable(scan_en),
      .gated_clk  (max_clk)
  );

  always @(posedge max_clk) begin
    if (rst | window_due) begin
      busy_max <= 16'd0;
    end else if (candidate_canc_valid & (candidate_canc > busy_step)) begin
      busy_max <= candidate_canc;
    end else begin
      busy_max <= busy_step;
    end
  end

  // status packet
  always @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (((state == DRAIN) & (half_free == 2'b11)) | window_skip) begin
      status_request <= 1'b1;
    end else if (status_taken) begin
      status_request <= 1'b0;
    end
  end

  assign status_beat0 = {10'd0, limit_flag, overrun_flag, skipped_count, failed_count,
                         subtracted_count, despread_count, searches, window_number};
  assign status_beat1 = {12'd0, busy_max, end_cycles, cfg_error_count, renc_drop_count};

  // rules of the loop
  a_sub_after_wait: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      sub_start |-> ~wait_open);
  a_timer_after_despread: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $rose(timer_run) |-> ~desp_active & (desp_next == tag_count));
  a_sub_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      sub_start |-> ~desp_active);
  a_canc_one: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (reest_launch | sub_launch) |-> ~canc_active);
  a_status_last: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      status_request |-> (half_free == 2'b11) & ~desp_active);

  // window numbers
  a_pending_number: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pending |-> (ready_number != window_number));
  a_start_newest: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      window_start |-> ~win_ready);
  a_skip_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      window_skip |-> ~search_start & ~desp_active & ~canc_active & ~status_request);

endmodule
