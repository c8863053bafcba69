// Preamble search: the feed, ENGINES lag engines and the rank

module corr_search #(
    parameter ENGINES = 48
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             search_start,
    input  wire             search_abort,
    input  wire [10:0]      win_base,
    input  wire [511:0]     cfg_pre_code,
    input  wire [19:0]      cfg_threshold,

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

  localparam TAPS = ENGINES / 4;

  genvar engine;

  wire                   busy;
  wire [111:0]           chips_near;
  wire [111:0]           chips_far;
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

  // Engine e takes chips e mod 4 to e mod 4 + 3 of the broadcast and the
  // code of tap e / 4. Taps in the far half of the array take the broadcast
  // a step later. The chain runs from the last engine to the rank.
  assign chain[20*ENGINES +: 20] = 20'd0;

  generate
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
      localparam TAP = engine / 4;
      localparam ALIGN = engine % 4;

      wire [11:0] control = taps[12*TAP +: 12];
      wire [63:0] chips = (TAP < TAPS / 2) ? chips_near[16*ALIGN +: 64] : chips_far[16*ALIGN +: 64];

      corr_engine u_engine (
          .clk         (clk),
          .rst         (rst),
          .scan_en     (scan_en),
          .busy        (busy),
          .stall       (corr_stall),
          .chips       (chips),
          .code        (control[3:0]),
          .acc_first   (control[4]),
          .sq_load     (control[5]),
          .booth_step  (control[8:6]),
          .energy_add  (control[9]),
          .energy_first(control[10]),
          .chain_load  (control[11]),
          .chain_shift (chain_shift),
          .chain_in    (chain[20*(engine+1) +: 20]),
          .chain_out   (chain[20*engine +: 20])
      );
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
      .cfg_threshold(cfg_threshold),
      .chain_ready  (chain_ready),
      .chain_head   (chain[19:0]),
      .chain_shift  (chain_shift),
      .rank_done    (rank_done),
      .peak_count   (peak_count),
      .peak_lag     (peak_lag),
      .peak_energy  (peak_energy)
  );

endmodule
