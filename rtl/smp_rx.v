// Sample stream receiver.
// Every beat is registered at the port. Sample beats are paired into 128-bit
// words and written to the window banks as the writer client, which never
// waits. Configuration beats go on to the configuration registers. We count
// words and raise win_ready once W samples have arrived, then every A samples,
// together with the word position and number of the window that is ready.

module smp_rx (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         port_open,

    input  wire [63:0]  smp_tdata,
    input  wire         smp_tuser,
    input  wire         smp_tlast,
    input  wire         smp_tvalid,
    output wire         smp_tready,

    output wire         wr_req,
    output wire [10:0]  wr_addr,
    output wire [127:0] wr_data,

    output wire         cfg_valid,
    output wire         cfg_last,
    output wire [63:0]  cfg_data,

    output reg          win_ready,
    output reg  [10:0]  ready_base,
    output reg  [15:0]  ready_number
);

  // Words to the next window-ready, less one because the count ends at zero
  // (2,048 words for W, then 683 for A).
  localparam [10:0] FIRST_WORDS = 11'd2047;
  localparam [10:0] ADVANCE_WORDS = 11'd682;

  // port register
  reg        ready_q;
  reg        beat_valid;
  reg        beat_user;
  reg        beat_last;
  reg [63:0] beat_data;

  always @(posedge clk) begin
    ready_q <= port_open;
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_tvalid & ready_q;
    end
  end

  // The port register loads every cycle, so that no port input reaches the
  // enable of a clock gate.
  always @(posedge clk) begin
    beat_user <= smp_tuser;
    beat_last <= smp_tlast;
    beat_data <= smp_tdata;
  end

  assign smp_tready = ready_q;

  // word assembly
  wire sample_beat = beat_valid & ~beat_user;
  reg  second_half;
  reg [63:0] first_half;

  always @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
    end else if (sample_beat) begin
      second_half <= ~second_half;
    end
  end

  wire first_clk;

  clock_gate u_first_gate (
      .clk        (clk),
      .enable     ((sample_beat & ~second_half) | rst),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
  );

  always @(posedge first_clk) begin
    first_half <= beat_data;
  end

  // writer client
  reg [10:0] write_pos;

  assign wr_req = sample_beat & second_half;
  assign wr_addr = write_pos;
  assign wr_data = {beat_data, first_half};

  assign cfg_valid = beat_valid & beat_user;
  assign cfg_last = beat_last;
  assign cfg_data = beat_data;

  // fill count
  reg [10:0] words_left;
  wire       window_done = wr_req & (words_left == 11'd0);
  wire       count_clk;

  clock_gate u_count_gate (
      .clk        (clk),
      .enable     (wr_req | rst),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
  );

  always @(posedge count_clk) begin
    if (rst) begin
      write_pos <= 11'd0;
      words_left <= FIRST_WORDS;
    end else begin
      write_pos <= write_pos + 11'd1;
      if (words_left == 11'd0) begin
        words_left <= ADVANCE_WORDS;
      end else begin
        words_left <= words_left - 11'd1;
      end
    end
  end

  // window position and number
  // The number counts up at each window-ready, from all ones at reset, so the
  // first window is number 0.
  wire window_clk;

  clock_gate u_window_gate (
      .clk        (clk),
      .enable     (window_done | rst),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
  );

  always @(posedge window_clk) begin
    if (rst) begin
      ready_number <= 16'hffff;
    end else begin
      ready_number <= ready_number + 16'd1;
    end
  end

  always @(posedge window_clk) begin
    ready_base <= write_pos + 11'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= window_done;
    end
  end

  // A window is ready at most once in A samples.
  a_ready_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) win_ready |=> !win_ready);

endmodule
