// Threshold and rank of the correlator peaks.
// After each pass we shift the engines' energies out of the chain, one lag a
// cycle in engine order, and keep up to eight peaks sorted strongest first.
// A lag is compared with the kept peaks in one cycle and placed in the next,
// and its comparisons move with the peaks while the lag before it is placed,
// so placing always sees the list that the previous lag left. At the end the
// guard lags are removed and the list is handed to the sequencer.

module corr_rank #(
    parameter ENGINES = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             search_start,
    input  wire             search_abort,
    input  wire [19:0]      cfg_threshold,

    input  wire             chain_ready,
    input  wire [19:0]      chain_head,
    output reg              chain_shift,

    output reg              rank_done,
    output reg  [3:0]       peak_count,
    output wire [8*14-1:0]  peak_lag,
    output wire [8*20-1:0]  peak_energy
);

  localparam PASS_COUNT = (2898 + ENGINES - 1) / ENGINES;
  localparam [7:0] PASSES = PASS_COUNT[7:0];
  localparam [12:0] FIRST_BASE = 13'd2732;
  localparam [12:0] BASE_STEP = ENGINES[12:0];
  localparam LAST_INDEX = ENGINES - 1;
  localparam [6:0] LAST_ENGINE = LAST_INDEX[6:0];
  localparam [13:0] SEARCH_LOW = 14'd5470;
  localparam [13:0] SEARCH_HIGH = 14'd11258;
  localparam [13:0] ACCEPT_LOW = 14'd5472;
  localparam [13:0] ACCEPT_HIGH = 14'd11256;

  integer slot;

  wire restart = search_start | search_abort;

  // pass order
  reg        active;
  reg [7:0]  pass;
  reg        phase;
  reg [12:0] base;
  reg [6:0]  shift_left;
  reg [13:0] lag;
  reg        finishing;
  reg [2:0]  finish_step;

  wire last_shift = chain_shift & (shift_left == 7'd0);
  wire last_pass = phase & (pass == PASSES - 8'd1);

  always @(posedge clk) begin
    if (rst | restart) begin
      active <= search_start;
      pass <= 8'd0;
      phase <= 1'b0;
      base <= FIRST_BASE;
      chain_shift <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (active & chain_ready) begin
        chain_shift <= 1'b1;
      end else if (last_shift) begin
        chain_shift <= 1'b0;
      end
      if (last_shift) begin
        if (last_pass) begin
          active <= 1'b0;
          finishing <= 1'b1;
        end else if (pass == PASSES - 8'd1) begin
          pass <= 8'd0;
          phase <= 1'b1;
          base <= FIRST_BASE;
        end else begin
          pass <= pass + 8'd1;
          base <= base + BASE_STEP;
        end
      end
      if (finish_step == 3'd4) begin
        finishing <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (chain_ready) begin
      shift_left <= LAST_ENGINE;
      lag <= {base, phase};
    end else if (chain_shift) begin
      shift_left <= shift_left - 7'd1;
      lag <= lag + 14'd2;
    end
  end

  // Two cycles after the last lag leaves the chain it has been placed. The
  // two guard removals follow, and then the result is ready.
  always @(posedge clk) begin
    if (rst | restart) begin
      finish_step <= 3'd0;
    end else if (finishing) begin
      finish_step <= finish_step + 3'd1;
    end
  end

  wire drop_low_guard = finishing & (finish_step == 3'd2);
  wire drop_high_guard = finishing & (finish_step == 3'd3);

  always @(posedge clk) begin
    if (rst | restart) begin
      rank_done <= 1'b0;
    end else begin
      rank_done <= finishing & (finish_step == 3'd4);
    end
  end

  // threshold
  reg        new_valid;
  reg        new_present;
  reg [19:0] new_energy;
  reg [13:0] new_lag;
  reg        new_guard_low;
  reg        new_guard_high;

  wire offered = (lag >= SEARCH_LOW) & (lag <= SEARCH_HIGH);

  always @(posedge clk) begin
    if (rst | restart) begin
      new_valid <= 1'b0;
      new_present <= 1'b0;
    end else begin
      new_valid <= chain_shift & offered & (chain_head >= cfg_threshold);
      new_present <= chain_shift;
    end
  end

  always @(posedge clk) begin
    new_energy <= chain_head;
    new_lag <= lag;
    new_guard_low <= lag < ACCEPT_LOW;
    new_guard_high <= lag > ACCEPT_HIGH;
  end

  // kept peaks
  reg [7:0]  kept;
  reg [19:0] kept_energy [0:7];
  reg [13:0] kept_lag [0:7];
  reg [7:0]  kept_low;
  reg [7:0]  kept_high;

  // lag being placed, with its comparisons against the kept peaks
  reg        placed_valid;
  reg        placed_present;
  reg [19:0] placed_energy;
  reg [13:0] placed_lag;
  reg        placed_guard_low;
  reg        placed_guard_high;
  reg [7:0]  placed_near;
  reg [7:0]  placed_stronger;

  // comparisons of the new lag
  // A peak is stronger than the new lag when its energy is higher, or equal
  // with a lower lag. Near means at most two samples apart.
  reg [7:0]  new_near;
  reg [7:0]  new_stronger;
  reg [14:0] distance;

  always @* begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      distance = {1'b0, kept_lag[slot]} - {1'b0, new_lag} + 15'd2;
      new_near[slot] = distance <= 15'd4;
      new_stronger[slot] = {kept_energy[slot], ~kept_lag[slot]} > {new_energy, ~new_lag};
    end
  end

  wire [14:0] placed_distance = {1'b0, placed_lag} - {1'b0, new_lag} + 15'd2;
  wire        placed_near_new = placed_distance <= 15'd4;
  wire        placed_stronger_new = {placed_energy, ~placed_lag} > {new_energy, ~new_lag};

  // placement
  // The new lag goes in after the peaks stronger than it, the near peaks
  // (all weaker, else it is dropped) leave, and the rest move down one place,
  // stay, or move up one place past one or two removed peaks. A guard removal
  // takes out at most one peak and moves the rest up.
  wire [7:0] stronger = kept & placed_stronger;
  wire [7:0] near = kept & placed_near;
  wire       drop = |(near & stronger);
  wire       insert = placed_valid & ~drop & ~(&stronger);
  wire [7:0] at_place = ~stronger & {stronger[6:0], 1'b1};
  wire [7:0] remove = insert ? near
                    : drop_low_guard ? kept & kept_low
                    : drop_high_guard ? kept & kept_high
                    : 8'd0;

  reg [7:0] removed_before;
  reg [7:0] two_removed_before;
  reg [7:0] move_down;
  reg [7:0] stay;
  reg [7:0] move_up;
  reg       seen;
  reg       seen_two;

  always @* begin
    seen = 1'b0;
    seen_two = 1'b0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      removed_before[slot] = seen;
      two_removed_before[slot] = seen_two;
      seen_two = seen_two | (seen & remove[slot]);
      seen = seen | remove[slot];
    end
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (!kept[slot] || remove[slot]) begin
        move_down[slot] = 1'b0;
        stay[slot] = 1'b0;
        move_up[slot] = 1'b0;
      end else if (insert && !stronger[slot]) begin
        move_down[slot] = !removed_before[slot];
        stay[slot] = removed_before[slot] && !two_removed_before[slot];
        move_up[slot] = two_removed_before[slot];
      end else begin
        move_down[slot] = 1'b0;
        stay[slot] = !removed_before[slot];
        move_up[slot] = removed_before[slot];
      end
    end
  end

  // new list and the moved comparisons of the next lag
  reg [7:0]  next_kept;
  reg [19:0] next_energy [0:7];
  reg [13:0] next_lag [0:7];
  reg [7:0]  next_low;
  reg [7:0]  next_high;
  reg [7:0]  moved_near;
  reg [7:0]  moved_stronger;

  always @* begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      next_kept[slot] = 1'b0;
      next_energy[slot] = 20'd0;
      next_lag[slot] = 14'd0;
      next_low[slot] = 1'b0;
      next_high[slot] = 1'b0;
      moved_near[slot] = 1'b0;
      moved_stronger[slot] = 1'b0;
      if (slot > 0 && move_down[slot-1]) begin
        next_kept[slot] = 1'b1;
        next_energy[slot] = kept_energy[slot-1];
        next_lag[slot] = kept_lag[slot-1];
        next_low[slot] = kept_low[slot-1];
        next_high[slot] = kept_high[slot-1];
        moved_near[slot] = new_near[slot-1];
        moved_stronger[slot] = new_stronger[slot-1];
      end
      if (stay[slot]) begin
        next_kept[slot] = 1'b1;
        next_energy[slot] = kept_energy[slot];
        next_lag[slot] = kept_lag[slot];
        next_low[slot] = kept_low[slot];
        next_high[slot] = kept_high[slot];
        moved_near[slot] = new_near[slot];
        moved_stronger[slot] = new_stronger[slot];
      end
      if (slot < 7 && move_up[slot+1]) begin
        next_kept[slot] = 1'b1;
        next_energy[slot] = kept_energy[slot+1];
        next_lag[slot] = kept_lag[slot+1];
        next_low[slot] = kept_low[slot+1];
        next_high[slot] = kept_high[slot+1];
        moved_near[slot] = new_near[slot+1];
        moved_stronger[slot] = new_stronger[slot+1];
      end
      if (insert && at_place[slot]) begin
        next_kept[slot] = 1'b1;
        next_energy[slot] = placed_energy;
        next_lag[slot] = placed_lag;
        next_low[slot] = placed_guard_low;
        next_high[slot] = placed_guard_high;
        moved_near[slot] = placed_near_new;
        moved_stronger[slot] = placed_stronger_new;
      end
    end
  end

  wire list_change = insert | drop_low_guard | drop_high_guard;
  wire list_clk;

  clock_gate u_list_gate (
      .clk        (clk),
      .enable     (list_change | rst),
      .test_enable(scan_en),
      .gated_clk  (list_clk)
  );

  always @(posedge clk) begin
    if (rst | restart) begin
      kept <= 8'd0;
    end else if (list_change) begin
      kept <= next_kept;
    end
  end

  always @(posedge list_clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      kept_energy[slot] <= next_energy[slot];
      kept_lag[slot] <= next_lag[slot];
    end
    kept_low <= next_low;
    kept_high <= next_high;
  end

  always @(posedge clk) begin
    if (rst | restart) begin
      placed_valid <= 1'b0;
      placed_present <= 1'b0;
    end else begin
      placed_valid <= new_valid;
      placed_present <= new_present;
    end
  end

  always @(posedge clk) begin
    placed_energy <= new_energy;
    placed_lag <= new_lag;
    placed_guard_low <= new_guard_low;
    placed_guard_high <= new_guard_high;
    placed_near <= list_change ? moved_near : new_near;
    placed_stronger <= list_change ? moved_stronger : new_stronger;
  end

  // result
  always @(posedge clk) begin
    if (rst | restart) begin
      peak_count <= 4'd0;
    end else if (finishing & (finish_step == 3'd4)) begin
      peak_count <= {3'd0, kept[0]} + {3'd0, kept[1]} + {3'd0, kept[2]} + {3'd0, kept[3]}
                  + {3'd0, kept[4]} + {3'd0, kept[5]} + {3'd0, kept[6]} + {3'd0, kept[7]};
    end
  end

  genvar peak;

  generate
    for (peak = 0; peak < 8; peak = peak + 1) begin : g_peak
      assign peak_lag[14*peak +: 14] = kept_lag[peak];
      assign peak_energy[20*peak +: 20] = kept_energy[peak];
    end
  endgenerate

  // One lag a cycle: every lag that leaves the chain is placed two cycles
  // later, before the following one, and no guard removal meets a lag.
  a_one_lag_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      chain_shift |=> new_present);
  a_placed_next: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      new_present |=> placed_present);
  a_guard_drop_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      (drop_low_guard || drop_high_guard) |-> !placed_present && !new_present && !chain_shift);
  a_no_ready_while_shifting: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      chain_shift |-> !chain_ready);

  // Kept peaks stay sorted and apart, so a lag removes at most two of them
  // and a guard removal at most one.
  a_removals: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $countones(remove) <= (insert ? 2 : 1));

  genvar other;

  generate
    for (peak = 0; peak < 7; peak = peak + 1) begin : g_order
      a_sorted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
          kept[peak+1] |-> kept[peak]
                          && {kept_energy[peak], ~kept_lag[peak]} > {kept_energy[peak+1], ~kept_lag[peak+1]});
      for (other = peak + 1; other < 8; other = other + 1) begin : g_apart
        a_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
            kept[other] |-> kept_lag[peak] > kept_lag[other] + 14'd2 || kept_lag[other] > kept_lag[peak] + 14'd2);
      end
    end
  endgenerate

endmodule
