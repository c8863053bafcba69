// Threshold and rank of the correlator peaks.
// After each pass we shift the engines' energies out of the chain, one lag a
// cycle, and the lags of the whole search arrive in ascending order. A lag is
// judged once the two lags after it have arrived, against its four
// neighbours, the threshold and the decoded-lag list, and a peak is then
// inserted into a table of eight kept strongest first.

module corr_rank #(
    parameter ENGINES = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             search_start,
    input  wire             search_abort,
    input  wire [19:0]      cfg_threshold,

    input  wire [31:0]      list_valid,
    input  wire [31:0]      list_previous,
    input  wire [32*14-1:0] list_lag,

    input  wire             chain_ready,
    input  wire [19:0]      chain_head,
    output reg              chain_shift,

    output reg              rank_done,
    output reg  [3:0]       peak_count,
    output wire [8*14-1:0]  peak_lag,
    output wire [8*20-1:0]  peak_energy
);

  localparam PASS_COUNT = (5796 + ENGINES - 1) / ENGINES;
  localparam LAST_INDEX = ENGINES - 1;
  localparam LAST_VALUE = 5464 + ENGINES * PASS_COUNT - 1;
  localparam [6:0] LAST_ENGINE = LAST_INDEX[6:0];
  localparam [13:0] FIRST_LAG = 14'd5464;
  localparam [13:0] LAST_LAG = LAST_VALUE[13:0];
  localparam [13:0] ADVANCE = 14'd5464;
  localparam [13:0] CENTRE_LOW = 14'd5474;
  localparam [13:0] CENTRE_HIGH = 14'd11258;

  integer slot;
  genvar entry;

  wire restart = search_start | search_abort;

  // chain order
  reg        active;
  reg [6:0]  shift_left;
  reg [13:0] lag;
  reg [13:0] lag_ahead;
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

  // The lag ahead is the same lag counted in the previous window's offsets,
  // which is how the list holds that window's lags.
  always @(posedge count_clk) begin
    if (chain_ready) begin
      shift_left <= LAST_ENGINE;
    end else if (chain_shift) begin
      shift_left <= shift_left - 7'd1;
    end
    if (search_start) begin
      lag <= FIRST_LAG;
      lag_ahead <= FIRST_LAG + ADVANCE;
    end else if (chain_shift) begin
      lag <= lag + 14'd1;
      lag_ahead <= lag_ahead + 14'd1;
    end
  end

  // arrival
  // Each lag is compared with every listed lag here, and the centre flag
  // says whether the lag two before it lies in the accepted range.
  reg        arrived;
  reg [19:0] arrived_energy;
  reg [13:0] arrived_lag;
  reg        arrived_centre;
  reg [31:0] arrived_listed;
  wire       arrival_clk;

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
    arrived_lag <= lag;
    arrived_centre <= (lag >= CENTRE_LOW) & (lag <= CENTRE_HIGH);
    for (slot = 0; slot < 32; slot = slot + 1) begin
      arrived_listed[slot] <= list_valid[slot]
                              & (list_lag[14*slot +: 14] == (list_previous[slot] ? lag_ahead : lag));
    end
  end

  // five-lag window
  // After lag n arrives the window holds lags n - 4 to n, and its centre is
  // n - 2. Each lag is compared with the two before it on arrival, and the
  // centre needs the results of itself and of the two lags after it.
  reg        judged;
  reg [19:0] energy_newest;
  reg [19:0] energy_next;
  reg [19:0] energy_centre;
  reg [13:0] lag_newest;
  reg [2:0]  above_one;
  reg [2:0]  above_two;
  reg [4:0]  listed_near;
  reg        centre_accepted;
  reg        centre_over;
  wire       window_clk;

  always @(posedge clk) begin
    if (rst | restart) begin
      judged <= 1'b0;
    end else begin
      judged <= arrived;
    end
  end

  clock_gate u_window_gate (
      .clk        (clk),
      .enable     (arrived | rst),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
  );

  always @(posedge window_clk) begin
    energy_newest <= arrived_energy;
    energy_next <= energy_newest;
    energy_centre <= energy_next;
    lag_newest <= arrived_lag;
    above_one <= {above_one[1:0], arrived_energy > energy_newest};
    above_two <= {above_two[1:0], arrived_energy > energy_next};
    listed_near <= {listed_near[3:0], |arrived_listed};
    centre_accepted <= arrived_centre;
    centre_over <= energy_next >= cfg_threshold;
  end

  // A tie goes to the lower lag, so the centre must beat the lags before it
  // and at least equal the lags after it.
  wire peak = judged & centre_accepted & centre_over & above_one[2] & above_two[2]
              & ~above_one[1] & ~above_two[0] & ~|listed_near;

  // candidate peak and its comparison with the table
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
    candidate_energy <= energy_centre;
    candidate_lag <= lag_newest - 14'd2;
  end

  // A kept peak has a lower lag than the candidate, so it stays ahead on
  // equal energy.
  reg [7:0]  kept;
  reg [19:0] kept_energy [0:7];
  reg [13:0] kept_lag [0:7];
  reg [7:0]  ahead;

  always @* begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      ahead[slot] = kept[slot] & (kept_energy[slot] >= candidate_energy);
    end
  end

  reg        placing;
  reg [7:0]  placing_ahead;
  reg [19:0] placing_energy;
  reg [13:0] placing_lag;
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
    placing_energy <= candidate_energy;
    placing_lag <= candidate_lag;
  end

  // insertion
  // The peaks ahead stay, the candidate takes the first place after them,
  // and the rest move down one place, the last one out of the table.
  wire       insert = placing & ~&placing_ahead;
  wire [7:0] at_place = ~placing_ahead & {placing_ahead[6:0], 1'b1};
  wire       table_clk;

  clock_gate u_table_gate (
      .clk        (clk),
      .enable     (insert | rst),
      .test_enable(scan_en),
      .gated_clk  (table_clk)
  );

  always @(posedge clk) begin
    if (rst | restart) begin
      kept <= 8'd0;
    end else if (insert) begin
      kept <= {kept[6:0], 1'b1};
    end
  end

  always @(posedge table_clk) begin
    if (at_place[0]) begin
      kept_energy[0] <= placing_energy;
      kept_lag[0] <= placing_lag;
    end
    for (slot = 1; slot < 8; slot = slot + 1) begin
      if (at_place[slot]) begin
        kept_energy[slot] <= placing_energy;
        kept_lag[slot] <= placing_lag;
      end else if (!placing_ahead[slot]) begin
        kept_energy[slot] <= kept_energy[slot-1];
        kept_lag[slot] <= kept_lag[slot-1];
      end
    end
  end

  // result
  // The last lag leaves the chain in the cycle before finish[0], and five
  // cycles later the table holds its final peaks.
  always @(posedge clk) begin
    if (rst | restart) begin
      rank_done <= 1'b0;
      peak_count <= 4'd0;
    end else begin
      rank_done <= finish[4];
      if (finish[4]) begin
        peak_count <= {3'd0, kept[0]} + {3'd0, kept[1]} + {3'd0, kept[2]} + {3'd0, kept[3]}
                    + {3'd0, kept[4]} + {3'd0, kept[5]} + {3'd0, kept[6]} + {3'd0, kept[7]};
      end
    end
  end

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
      finish[4] |-> !arrived && !judged && !candidate && !placing);

  // The kept peaks are a sorted prefix of the table, apart from each other
  // and clear of every listed lag.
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
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_listed
      a_clear_of_list: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
          insert && list_valid[entry]
          |-> (list_previous[entry] ? list_lag[14*entry +: 14] - ADVANCE : list_lag[14*entry +: 14])
              - placing_lag + 14'd2 > 14'd4);
    end
  endgenerate

endmodule
