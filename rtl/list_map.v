// Decoded-lag map.
// The decoded-lag list is kept as one bit per position, (8 list_base + lag)
// mod 8,192, in 128 words of the soft RAM that the soft buffer does not use.
// A window start clears every word but the seven from its first searched lag
// up, which hold the previous window's lags that can still suppress a peak,
// and a reset, a skip or a start during a clear clears all of them. A subtracted burst sets its bit by
// a read-modify-write, and the rank reads the words in lag order.

module list_map (
    input  wire        clk,
    input  wire        rst,

    input  wire        window_start,
    input  wire        window_skip,
    input  wire [10:0] list_base,

    input  wire        insert,
    input  wire [13:0] insert_position,

    input  wire        rank_read,
    input  wire [6:0]  rank_word,

    output wire        clearing,
    output wire        map_ce,
    output wire        map_we,
    output wire [7:0]  map_addr,
    output wire [63:0] map_wdata,
    input  wire [63:0] map_rdata
);

  localparam [7:0] ALL_WORDS = 8'd128;
  localparam [7:0] CLEAR_WORDS = 8'd121;
  localparam [6:0] KEEP_WORDS = 7'd7;

  // clear
  // The new window's first searched lag, 5,464, lies at word
  // (list_base + 683 + 683) / 8 of the ring. That word and the six above it
  // cover the new window's lags 5,464 to at least 5,855, which takes in every
  // previous lag, less A, from 5,472 up.
  reg        clear_all;
  reg [7:0]  clear_left;
  reg [6:0]  clear_word;

  wire [10:0] first_word = list_base + 11'd1366;
  wire [6:0]  keep_first = first_word[9:3];
  wire        clear_write = (clear_left != 8'd0) & ~rank_read;

  assign clearing = clear_left != 8'd0;

  always @(posedge clk) begin
    if (rst | window_skip) begin
      clear_all <= 1'b1;
    end else if (window_start) begin
      clear_all <= 1'b0;
    end
  end

  // A window that starts while the last start's clear still runs follows a
  // window cut in its first search, which listed nothing, so it clears all
  // the words. Keeping seven would keep lags of the window before that one,
  // which the cut clear had not reached.
  wire full_clear = clear_all | clearing;

  always @(posedge clk) begin
    if (rst) begin
      clear_left <= 8'd0;
    end else if (window_start) begin
      clear_left <= full_clear ? ALL_WORDS : CLEAR_WORDS;
    end else if (clear_write) begin
      clear_left <= clear_left - 8'd1;
    end
  end

  always @(posedge clk) begin
    if (window_start) begin
      clear_word <= full_clear ? keep_first : keep_first + KEEP_WORDS;
    end else if (clear_write) begin
      clear_word <= clear_word + 7'd1;
    end
  end

  // insert
  reg        insert_read;
  reg        insert_write;
  reg [12:0] position;

  always @(posedge clk) begin
    if (rst) begin
      insert_read <= 1'b0;
      insert_write <= 1'b0;
    end else begin
      insert_read <= insert;
      insert_write <= insert_read;
    end
  end

  always @(posedge clk) begin
    if (insert) begin
      position <= insert_position[12:0];
    end
  end

  wire [63:0] position_bit = 64'd1 << position[5:0];

  // RAM port
  wire [6:0] word = rank_read ? rank_word :
                    (insert_read | insert_write) ? position[12:6] : clear_word;

  assign map_ce = rank_read | insert_read | insert_write | clear_write;
  assign map_we = ~rank_read & (insert_write | clear_write);
  assign map_addr = {word[6], 1'b1, word[5:0]};
  assign map_wdata = insert_write ? (map_rdata | position_bit) : 64'd0;

  // The clear runs only at a window start, the inserts only while a
  // subtraction ends, and the rank reads only during a search.
  a_one_user: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (insert_read | insert_write) |-> ~clearing & ~rank_read);
  a_insert_after_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      insert |-> ~clearing);

  // A pass takes at least 128 cycles, so the clear at a window start ends
  // before the rank reads its first word.
  a_clear_before_rank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      rank_read |-> ~clearing);

  // A subtracted burst was a peak, so no listed lag lies within two samples
  // of it in its own word.
  wire [65:0] near_bits = {60'd0, 6'h1f} << position[5:0];

  a_lag_unlisted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      insert_write |-> (map_rdata & near_bits[65:2]) == 64'd0);

endmodule
