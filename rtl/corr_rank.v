// Threshold and rank of the correlator peaks.
// After each pass we shift the engines' energies out of the chain, one lag a
// cycle, and the lags of the whole search arrive in ascending order. A lag is
// judged as the second lag after it arrives, against its four neighbours, the
// threshold and the decoded-lag map, and a peak is then inserted into a table
// of eight kept strongest first.

module corr_rank #(
    parameter ENGINES = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             search_start,
    input  wire             search_abort,
    input  wire [10:0]      list_base,
    input  wire [19:0]      cfg_threshold,

    output wire             map_read,
    output wire [6:0]       map_word,
    input  wire [63:0]      map_data,

    input  wire             chain_ready,
    input  wire [19:0]      chain_head,
    output reg              chain_shift,

    output reg              rank_done,
    output wire [3:0]       peak_count,
    output wire [8*14-1:0]  peak_lag,
    output wire [8*20-1:0]  peak_energy
);

  localparam PASS_COUNT = (5796 + ENGINES - 1) / ENGINES;
  localparam LAST_INDEX = ENGINES - 1;
  localparam LAST_VALUE = 5464 + ENGINES * PASS_COUNT - 1;
  localparam [6:0] LAST_ENGINE = LAST_INDEX[6:0];
  localparam [13:0] FIRST_LAG = 14'd5464;
  localparam [13:0] LAST_LAG = LAST_VALUE[13:0];
  localparam [10:0] FIRST_WORD = 11'd683;
  localparam [13:0] CENTRE_LOW = 14'd5474;
  localparam [13:0] CENTRE_HIGH = 14'd11258;

  integer slot;
  genvar entry;

  wire restart = search_start | search_abort;

  // chain order
  reg        active;
  reg [6:0]  shift_left;
  reg [13:0] lag;
  reg [13:0] position;
  reg [4:0]  finish;

  wire pass_shifted = chain_shift & (shift_left == 7'd0);
  wire last_shift = chain_shift & (lag == LAST_LAG);

  always @(posedge clk) begin
    if (rst | restart) begin
      active <= search_start;
      chain_shift <= 1'b0;
      finish <= 5'd0;
    end else begin
      if (active & chain_ready) begin
        chain_shift <= 1'b1;
      end else if (pass_shifted) begin
        chain_shift <= 1'b0;
      end
      if (last_shift) begin
        active <= 1'b0;
      end
      finish <= {finish[3:0], last_shift};
    end
  end

  wire count_clk;

  clock_gate u_count_gate (
      .clk        (clk),
      .enable     (search_start | chain_ready | chain_shift | rst),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
  );

  // The map is kept by position rather than by lag, so that one position
  // beside the lag serves the lags of both windows. The position of lag L is
  // (8 list_base + L) mod 16,384, and a lag of the previous window keeps its
  // position, which is its lag less A in this window.
  always @(posedge count_clk) begin
    if (chain_ready) begin
      shift_left <= LAST_ENGINE;
    end else if (chain_shift) begin
      shift_left <= shift_left - 7'd1;
    end
    if (search_start) begin
      lag <= FIRST_LAG;
      position <= {list_base + FIRST_WORD, 3'd0};
    end else if (chain_shift) begin
      lag <= lag + 14'd1;
      position <= position + 14'd1;
    end
  end

  // arrival
  // Each lag takes its bit of the decoded-lag map here, and the centre flag
  // says whether the lag two before it lies in the accepted range. The map
  // word of the next lag is read at the start of each pass and as the lags
  // cross into the next word, and the RAM holds it on its output until then.
  reg        arrived;
  reg [19:0] arrived_energy;
  reg        arrived_centre;
  reg        arrived_listed;
  wire       arrival_clk;

  assign map_read = chain_ready | (chain_shift & (position[5:0] == 6'd63));
  assign map_word = position[12:6] + {6'd0, chain_shift};

  always @(posedge clk) begin
    if (rst | restart) begin
      arrived <= 1'b0;
    end else begin
      arrived <= chain_shift;
    end
  end

  clock_gate u_arrival_gate (
      .clk        (clk),
      .enable     (chain_shift | rst),
      .test_enable(scan_en),
      .gated_clk  (arrival_clk)
  );

  always @(posedge arrival_clk) begin
    arrived_energy <= chain_head;
    arrived_centre <= (lag >= CENTRE_LOW) & (lag <= CENTRE_HIGH);
    arrived_listed <= map_data[position[5:0]];
  end

  // five-lag window
  // While lag n is in the arrival register, the window holds lags n - 4 to
  // n - 1 and the centre is n - 2. Each lag is compared with the two before it
  // on arrival, and the centre is judged then, with the results of itself and
  // of lag n - 1 from the window and those of lag n as they arrive. The count
  // shows n + 1 in that cycle.
  reg [19:0] energy_newest;
  reg [19:0] energy_next;
  reg [1:0]  above_one;
  reg [1:0]  above_two;
  reg [3:0]  listed_near;
  wire       window_clk;

  clock_gate u_window_gate (
      .clk        (clk),
      .enable     (arrived | rst),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
  );

  wire newest_above_one = arrived_energy > energy_newest;
  wire newest_above_two = arrived_energy > energy_next;

  always @(posedge window_clk) begin
    energy_newest <= arrived_energy;
    energy_next <= energy_newest;
    above_one <= {above_one[0], newest_above_one};
    above_two <= {above_two[0], newest_above_two};
    listed_near <= {listed_near[2:0], arrived_listed};
  end

  // A tie goes to the lower lag, so the centre must beat the lags before it
  // and at least equal the lags after it.
  wire peak = arrived & arrived_centre & (energy_next >= cfg_threshold) & above_one[1] & above_two[1]
              & ~above_one[0] & ~newest_above_two & ~arrived_listed & ~|listed_near;

  // candidate peak and its comparison with the table
  // Peaks lie at least three lags apart, so the candidate registers hold
  // until the candidate is placed.
  reg        candidate;
  reg [19:0] candidate_energy;
  reg [13:0] candidate_lag;
  wire       candidate_clk;

  always @(posedge clk) begin
    if (rst | restart) begin
      candidate <= 1'b0;
    end else begin
      candidate <= peak;
    end
  end

  clock_gate u_candidate_gate (
      .clk        (clk),
      .enable     (peak | rst),
      .test_enable(scan_en),
      .gated_clk  (candidate_clk)
  );

  always @(posedge candidate_clk) begin
    candidate_energy <= energy_next;
    candidate_lag <= lag - 14'd3;
  end

  // A kept peak has a lower lag than the candidate, so it stays ahead on
  // equal energy.
  reg  [7:0]  kept;
  wire [19:0] kept_energy [0:7];
  wire [13:0] kept_lag [0:7];
  reg  [7:0]  ahead;

  always @* begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      ahead[slot] = kept[slot] & (kept_energy[slot] >= candidate_energy);
    end
  end

  reg        placing;
  reg [7:0]  placing_ahead;
  wire       placing_clk;

  always @(posedge clk) begin
    if (rst | restart) begin
      placing <= 1'b0;
    end else begin
      placing <= candidate;
    end
  end

  clock_gate u_placing_gate (
      .clk        (clk),
      .enable     (candidate | rst),
      .test_enable(scan_en),
      .gated_clk  (placing_clk)
  );

  always @(posedge placing_clk) begin
    placing_ahead <= ahead;
  end

  // insertion
  // The peaks ahead stay, the candidate takes the first place after them,
  // and the rest move down one place, the last one out of the table. Each
  // place has its own clock gate, so a place ahead keeps its peak with its
  // clock held.
  wire       insert = placing & ~&placing_ahead;
  wire [7:0] at_place = ~placing_ahead & {placing_ahead[6:0], 1'b1};

  always @(posedge clk) begin
    if (rst | restart) begin
      kept <= 8'd0;
    end else if (insert) begin
      kept <= {kept[6:0], 1'b1};
    end
  end

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_place
      wire        place_clk;
      reg  [19:0] energy;
      reg  [13:0] lag;

      clock_gate u_gate (
          .clk        (clk),
          .enable     ((insert & ~placing_ahead[entry]) | rst),
          .test_enable(scan_en),
          .gated_clk  (place_clk)
      );

      if (entry == 0) begin : g_first
        always @(posedge place_clk) begin
          energy <= candidate_energy;
          lag <= candidate_lag;
        end
      end else begin : g_later
        always @(posedge place_clk) begin
          energy <= at_place[entry] ? candidate_energy : kept_energy[entry-1];
          lag <= at_place[entry] ? candidate_lag : kept_lag[entry-1];
        end
      end

      assign kept_energy[entry] = energy;
      assign kept_lag[entry] = lag;
    end
  endgenerate

  // result
  // The last lag leaves the chain in the cycle before finish[0], and the
  // table holds its final peaks from finish[2] on. The count is read only with
  // rank_done.
  always @(posedge clk) begin
    if (rst | restart) begin
      rank_done <= 1'b0;
    end else begin
      rank_done <= finish[4];
    end
  end

  assign peak_count = {3'd0, kept[0]} + {3'd0, kept[1]} + {3'd0, kept[2]} + {3'd0, kept[3]}
                    + {3'd0, kept[4]} + {3'd0, kept[5]} + {3'd0, kept[6]} + {3'd0, kept[7]};

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_peak
      assign peak_lag[14*entry +: 14] = kept_lag[entry];
      assign peak_energy[20*entry +: 20] = kept_energy[entry];
    end
  endgenerate

  // Two peaks lie at least three lags apart, so a candidate is placed before
  // the next one is compared with the table.
  a_candidates_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      candidate |-> !$past(candidate) && !$past(candidate, 2));
  a_no_ready_while_shifting: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      chain_shift |-> !chain_ready);
  a_search_drained: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      finish[4] |-> !arrived && !candidate && !placing);

  // The kept peaks are a sorted prefix of the table and apart from each other.
  a_ahead_prefix: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      placing |-> (placing_ahead & (placing_ahead + 8'd1)) == 8'd0);

  genvar other;

  generate
    for (entry = 0; entry < 7; entry = entry + 1) begin : g_order
      a_sorted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
          kept[entry+1] |-> kept[entry]
                           && {kept_energy[entry], ~kept_lag[entry]} > {kept_energy[entry+1], ~kept_lag[entry+1]});
      for (other = entry + 1; other < 8; other = other + 1) begin : g_apart
        a_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
            kept[other] |-> kept_lag[entry] > kept_lag[other] + 14'd2 || kept_lag[other] > kept_lag[entry] + 14'd2);
      end
    end
  endgenerate

endmodule
