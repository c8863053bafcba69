// Correlator feed.
// We read one window word a step through the bank arbiter, 128 + ENGINES/8
// words a pass. Two words in a row make the broadcast of seven chips of each
// phase, and a code delay line of four chips a step, with the segment,
// squarer and energy controls beside the code, runs through the engine array.
// The read return runs on, and every other stage stands still in a cycle with
// corr_stall high.

module corr_feed #(
    parameter ENGINES = 32
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    input  wire                      search_start,
    input  wire                      search_abort,
    input  wire                      search_finish,
    input  wire [10:0]               win_base,
    input  wire [511:0]              cfg_pre_code,

    output wire                      corr_req,
    output wire [10:0]               corr_addr,
    input  wire                      corr_stall,
    input  wire [127:0]              corr_rdata,
    input  wire                      corr_rvalid,

    output reg                       busy,
    output wire [223:0]              chips_near,
    output wire [223:0]              chips_far,
    output wire [12*(ENGINES/8)-1:0] taps,
    output reg                       chain_ready
);

  localparam TAPS = ENGINES / 8;
  localparam STAGES = TAPS + 1;
  localparam PASS_LENGTH = 128 + TAPS;
  localparam [7:0] PASS_WORDS = PASS_LENGTH[7:0];
  localparam [10:0] PASS_STEP = TAPS[10:0];
  localparam PASS_COUNT = (5796 + ENGINES - 1) / ENGINES;
  localparam [7:0] PASSES = PASS_COUNT[7:0];
  localparam [10:0] FIRST_WORD = 11'd683;
  localparam [7:0] LOAD_STEP = 8'd146;

  genvar stage;

  wire restart = search_start | search_abort;
  wire advance = ~corr_stall;
  wire step = busy & advance;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (search_start) begin
      busy <= 1'b1;
    end else if (search_abort | search_finish) begin
      busy <= 1'b0;
    end
  end

  // pass addresses
  reg        present_on;
  reg        held_req;
  reg [10:0] held_addr;
  reg [7:0]  word;
  reg [7:0]  pass;
  reg [10:0] word_position;
  reg [10:0] pass_position;

  wire [10:0] first_position = win_base + FIRST_WORD;
  wire        pass_end = word == PASS_WORDS - 8'd1;
  wire        search_end = pass_end & (pass == PASSES - 8'd1);

  // A denied request is presented again while the stall is high.
  assign corr_req = corr_stall ? held_req : present_on;
  assign corr_addr = corr_stall ? held_addr : word_position;

  // A request presented before a restart is still presented while it is
  // denied, as the arbiter expects, but its word is not wanted.
  reg held_stale;

  always @(posedge clk) begin
    if (rst) begin
      present_on <= 1'b0;
      held_req <= 1'b0;
      held_stale <= 1'b0;
    end else begin
      if (advance) begin
        held_req <= present_on;
      end
      if (restart) begin
        held_stale <= 1'b1;
      end else if (advance) begin
        held_stale <= 1'b0;
      end
      if (search_abort) begin
        present_on <= 1'b0;
      end else if (search_start) begin
        present_on <= 1'b1;
      end else if (advance & search_end) begin
        present_on <= 1'b0;
      end
    end
  end

  wire count_clk;

  clock_gate u_count_gate (
      .clk        (clk),
      .enable     ((advance & present_on) | search_start | rst),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
  );

  // A search that starts while an old request is still denied leaves that
  // request as it is.
  always @(posedge count_clk) begin
    if (advance) begin
      held_addr <= word_position;
    end
    if (search_start) begin
      word <= 8'd0;
      pass <= 8'd0;
      word_position <= first_position;
      pass_position <= first_position;
    end else if (pass_end) begin
      word <= 8'd0;
      pass <= pass + 8'd1;
      word_position <= pass_position + PASS_STEP;
      pass_position <= pass_position + PASS_STEP;
    end else begin
      word <= word + 8'd1;
      word_position <= word_position + 11'd1;
    end
  end

  // read return
  // A request presented in cycle t and granted returns in cycle t + 3,
  // stalled or not. We track our own requests, and forget them on a restart
  // so that late words of an aborted search are dropped.
  reg [2:0] return_valid;

  always @(posedge clk) begin
    if (rst | restart) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1], return_valid[0] & advance, corr_req & ~(corr_stall & held_stale)};
    end
  end

  wire         push = corr_rvalid & return_valid[2];
  wire [127:0] push_word = corr_rdata;

  // skid buffer
  // Word k is used at the third step after its request. It arrives one to
  // three steps after the request, so at most two words wait here.
  reg  [2:0]   requested;
  reg  [1:0]   fill;
  reg          write_slot;
  reg          read_slot;
  reg  [127:0] slot0;
  reg  [127:0] slot1;

  wire         pop = requested[2] & advance;
  wire         bypass = fill == 2'd0;
  wire         store = push & ~(pop & bypass);
  wire         take = pop & ~bypass;
  wire [127:0] pop_word = bypass ? push_word : (read_slot ? slot1 : slot0);

  always @(posedge clk) begin
    if (rst | restart) begin
      requested <= 3'd0;
    end else if (advance) begin
      requested <= {requested[1:0], present_on};
    end
  end

  always @(posedge clk) begin
    if (rst | restart) begin
      fill <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      fill <= fill + {1'b0, store} - {1'b0, take};
      if (store) begin
        write_slot <= ~write_slot;
      end
      if (take) begin
        read_slot <= ~read_slot;
      end
    end
  end

  wire slot0_clk;
  wire slot1_clk;

  clock_gate u_slot0_gate (
      .clk        (clk),
      .enable     ((store & ~write_slot) | rst),
      .test_enable(scan_en),
      .gated_clk  (slot0_clk)
  );

  clock_gate u_slot1_gate (
      .clk        (clk),
      .enable     ((store & write_slot) | rst),
      .test_enable(scan_en),
      .gated_clk  (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    slot0 <= push_word;
  end

  always @(posedge slot1_clk) begin
    slot1 <= push_word;
  end

  // broadcast
  // The near half of the array takes the eight samples of the older word and
  // the first six of the newer one, and the far half the same a step later.
  reg [127:0] newest;
  reg [127:0] previous;
  reg [223:0] far_chips;
  wire        word_clk;

  clock_gate u_word_gate (
      .clk        (clk),
      .enable     (pop | rst),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
  );

  always @(posedge word_clk) begin
    newest <= pop_word;
    previous <= newest;
  end

  assign chips_near = {newest[95:0], previous};
  assign chips_far = far_chips;

  // control sequence
  // Popping word w of a pass completes chip group m = w - 1 in the
  // broadcast. The last squares of a pass fall in the first steps of the
  // next one, so a tail counter carries on the old pass's groups up to 146,
  // where its energy is ready for the chain.
  reg        sequence_on;
  reg        sequence_live;
  reg [7:0]  sequence_word;
  reg [7:0]  sequence_pass;
  reg        tail_on;
  reg [7:0]  tail_step;

  wire       sequence_step = sequence_on | pop;
  wire       live = sequence_step & sequence_live;
  wire       tail = sequence_step & tail_on;
  wire       sequence_pass_end = sequence_word == PASS_WORDS - 8'd1;
  wire [6:0] chip_group = sequence_word[6:0] - 7'd1;

  wire       segment_start = sequence_word[3:0] == 4'd1;
  wire       line_first = live & segment_start & (sequence_word <= 8'd113);
  wire       line_load = live & segment_start & (sequence_word >= 8'd17) & (sequence_word <= 8'd129);
  wire       add_live = live & (sequence_word[2:0] == 3'd2) & (sequence_word >= 8'd26);
  wire       add_tail = tail & (tail_step[2:0] == 3'd1) & (tail_step < LOAD_STEP);
  wire       line_add = add_live | add_tail;
  wire       line_energy_first = live & (sequence_word == 8'd26);
  wire       line_chain = tail & (tail_step == LOAD_STEP);
  wire       booth_restart = live & (sequence_word == 8'd18);

  always @(posedge clk) begin
    if (rst | restart) begin
      sequence_on <= 1'b0;
      sequence_live <= 1'b1;
      sequence_word <= 8'd0;
      sequence_pass <= 8'd0;
      tail_on <= 1'b0;
      tail_step <= 8'd0;
    end else if (step & sequence_step) begin
      sequence_on <= sequence_live | (tail_on & ~line_chain);
      if (sequence_pass_end) begin
        sequence_word <= 8'd0;
        sequence_pass <= sequence_pass + 8'd1;
        sequence_live <= sequence_live & (sequence_pass != PASSES - 8'd1);
        tail_on <= sequence_live;
        tail_step <= PASS_WORDS - 8'd1;
      end else begin
        sequence_word <= sequence_word + 8'd1;
        tail_step <= tail_step + 8'd1;
        if (line_chain) begin
          tail_on <= 1'b0;
        end
      end
    end
  end

  // code delay line
  // Stage s holds {chain_load, energy_first, energy_add, booth_step,
  // sq_load, acc_first, code}. A restart clears every chain_load, because a
  // stray one would start the rank.
  localparam LINE_BITS = 12 * STAGES;

  reg  [LINE_BITS-1:0] line;
  wire [2:0]           line_booth = booth_restart ? 3'd0 : line[8:6] + 3'd1;
  wire [11:0]          line_in = {line_chain, line_energy_first, line_add, line_booth,
                                  line_load, line_first, cfg_pre_code[4*chip_group +: 4]};
  wire [LINE_BITS-1:0] line_shifted = {line[LINE_BITS-13:0], line_in};
  wire [LINE_BITS-1:0] chain_bits;
  wire                 line_clk;

  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_chain_bit
      assign chain_bits[12*stage +: 12] = 12'h800;
    end
  endgenerate

  clock_gate u_line_gate (
      .clk        (clk),
      .enable     (step | restart | rst),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
  );

  always @(posedge line_clk) begin
    if (rst | restart) begin
      line <= line_shifted & ~chain_bits;
    end else begin
      line <= line_shifted;
    end
  end

  // The far register shares the code line's clock. The extra load at a
  // restart only takes chips that no engine uses before its first segment.
  always @(posedge line_clk) begin
    far_chips <= chips_near;
  end

  // Taps of the far half skip one stage to match the far broadcast register.
  generate
    for (stage = 0; stage < TAPS; stage = stage + 1) begin : g_tap
      if (stage < TAPS / 2) begin : g_near
        assign taps[12*stage +: 12] = line[12*stage +: 12];
      end else begin : g_far
        assign taps[12*stage +: 12] = line[12*(stage+1) +: 12];
      end
    end
  endgenerate

  // The last stage's load ends with this step, and the rank may start.
  always @(posedge clk) begin
    if (rst | restart) begin
      chain_ready <= 1'b0;
    end else begin
      chain_ready <= step & line[LINE_BITS-1];
    end
  end

  // The stall reaches the read pipeline, the broadcast and the code delay
  // line in the cycle it is high.
  a_stall_freezes_feed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      corr_stall |=> $stable(line) && $stable(newest) && $stable(previous) && $stable(far_chips)
                     && $stable(requested) && $stable(word_position) && $stable(sequence_word) && $stable(tail_step));

  // Every word we expect comes back, and the skid buffer neither runs dry
  // nor overflows.
  a_return_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      return_valid[2] |-> corr_rvalid);
  a_skid_not_dry: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      pop |-> !bypass || push);
  a_skid_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart)
      fill != 2'd3 && !(fill == 2'd2 && store && !take));

endmodule
