// Preamble search: the feed, ENGINES lag engines and the rank

module corr_search #(
    parameter ENGINES = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             search_start,
    input  wire             search_abort,
    input  wire [10:0]      win_base,
    input  wire [10:0]      list_base,
    input  wire [511:0]     cfg_pre_code,
    input  wire [19:0]      cfg_threshold,
    output wire             map_read,
    output wire [6:0]       map_word,
    input  wire [63:0]      map_data,

    output wire             corr_req,
    output wire [10:0]      corr_addr,
    input  wire             corr_stall,
    input  wire [127:0]     corr_rdata,
    input  wire             corr_rvalid,

    output wire             rank_done,
    output wire [3:0]       peak_count,
    output wire [8*14-1:0]  peak_lag,
    output wire [8*20-1:0]  peak_energy
);

  localparam TAPS = ENGINES / 8;

  genvar tap;
  genvar lane;

  wire                   busy;
  wire [223:0]           chips_near;
  wire [223:0]           chips_far;
  wire [12*TAPS-1:0]     taps;
  wire                   chain_ready;
  wire                   chain_shift;
  wire [20*ENGINES+19:0] chain;

  corr_feed #(
      .ENGINES(ENGINES)
  ) u_feed (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .search_start (search_start),
      .search_abort (search_abort),
      .search_finish(rank_done),
      .win_base     (win_base),
      .cfg_pre_code (cfg_pre_code),
      .corr_req     (corr_req),
      .corr_addr    (corr_addr),
      .corr_stall   (corr_stall),
      .corr_rdata   (corr_rdata),
      .corr_rvalid  (corr_rvalid),
      .busy         (busy),
      .chips_near   (chips_near),
      .chips_far    (chips_far),
      .taps         (taps),
      .chain_ready  (chain_ready)
  );

  // Engine e takes chips (e >> 1) mod 4 to (e >> 1) mod 4 + 3 of phase e mod 2
  // from the broadcast, and the code of tap e / 8. Taps in the far half of the
  // array take the broadcast a step later. The chain runs from the last
  // engine to the rank, so the rank sees the lags in ascending order.
  assign chain[20*ENGINES +: 20] = 20'd0;

  // The stall reaches the array only through these enables, four for each
  // tap of eight engines.
  wire step = busy & ~corr_stall;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
      wire [11:0] control = taps[12*tap +: 12];
      wire        sq_load = control[5];
      wire [2:0]  booth_step = control[8:6];
      wire        energy_add = control[9];
      wire        chain_load = control[11];
      wire        step_clk;
      wire        operand_clk;
      wire        energy_clk;
      wire        chain_clk;

      // clocks of the eight engines
      clock_gate u_step_gate (
          .clk        (clk),
          .enable     (step | rst),
          .test_enable(scan_en),
          .gated_clk  (step_clk)
      );

      clock_gate u_operand_gate (
          .clk        (clk),
          .enable     ((step & (sq_load | (booth_step == 3'd7))) | rst),
          .test_enable(scan_en),
          .gated_clk  (operand_clk)
      );

      clock_gate u_energy_gate (
          .clk        (clk),
          .enable     ((step & energy_add) | rst),
          .test_enable(scan_en),
          .gated_clk  (energy_clk)
      );

      // The chain is not stalled. A load that a stall stretches over several
      // cycles copies the same frozen energy each time.
      clock_gate u_chain_gate (
          .clk        (clk),
          .enable     (chain_load | chain_shift | rst),
          .test_enable(scan_en),
          .gated_clk  (chain_clk)
      );

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_engine
        localparam ENGINE = 8 * tap + lane;

        // Sample lane of the broadcast is chip lane / 2 of phase lane mod 2.
        wire [223:0] broadcast = (tap < TAPS / 2) ? chips_near : chips_far;
        wire [63:0]  chips = {broadcast[16*(lane+6) +: 16], broadcast[16*(lane+4) +: 16],
                              broadcast[16*(lane+2) +: 16], broadcast[16*lane +: 16]};

        corr_engine u_engine (
            .clk         (clk),
            .rst         (rst),
            .stall       (corr_stall),
            .step_clk    (step_clk),
            .operand_clk (operand_clk),
            .energy_clk  (energy_clk),
            .chain_clk   (chain_clk),
            .chips       (chips),
            .code        (control[3:0]),
            .acc_first   (control[4]),
            .sq_load     (sq_load),
            .booth_step  (booth_step),
            .energy_first(control[10]),
            .chain_load  (chain_load),
            .chain_in    (chain[20*(ENGINE+1) +: 20]),
            .chain_out   (chain[20*ENGINE +: 20])
        );
      end
    end
  endgenerate

  corr_rank #(
      .ENGINES(ENGINES)
  ) u_rank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .search_start (search_start),
      .search_abort (search_abort),
      .list_base    (list_base),
      .cfg_threshold(cfg_threshold),
      .map_read     (map_read),
      .map_word     (map_word),
      .map_data     (map_data),
      .chain_ready  (chain_ready),
      .chain_head   (chain[19:0]),
      .chain_shift  (chain_shift),
      .rank_done    (rank_done),
      .peak_count   (peak_count),
      .peak_lag     (peak_lag),
      .peak_energy  (peak_energy)
  );

endmodule
