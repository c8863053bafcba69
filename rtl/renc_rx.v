// Re-encoded packet receiver and queue.
// A packet is taken when its header names a tag of the current iteration whose
// soft packet the decoder has taken and that has not yet returned, while the
// sequencer still waits for the decoder, and it ends with TLAST on its ninth
// word. Its eight data words go to the tag's
// slot of the queue RAM as they arrive, and every other packet is dropped and
// counted once. The receiver's write wins the RAM and the canceller repeats
// its read.

module renc_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_open,

    input  wire [31:0] renc_tdata,
    input  wire        renc_tlast,
    input  wire        renc_tvalid,
    output wire        renc_tready,

    input  wire        tags_issue,
    input  wire [4:0]  epoch,
    input  wire [3:0]  sent_count,
    input  wire        wait_open,

    output reg         tag_return,
    output reg  [2:0]  return_index,
    output reg         return_good,
    output reg  [7:0]  returned,

    input  wire        drop_clear,
    output reg  [7:0]  drop_count,

    input  wire        q_rd_req,
    input  wire [7:0]  q_rd_addr,
    output wire        q_rd_gnt,
    output wire [31:0] q_rdata,

    output wire        ram_ce,
    output wire        ram_we,
    output wire [7:0]  ram_addr,
    output wire [31:0] ram_wdata,
    input  wire [31:0] ram_rdata
);

  // port register
  reg        ready_q;
  reg        word_valid;
  reg        word_last;
  reg [31:0] word_data;

  always @(posedge clk) begin
    ready_q <= port_open;
  end

  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= renc_tvalid & ready_q;
    end
  end

  // Loaded every cycle, so that no port input reaches a clock gate enable.
  always @(posedge clk) begin
    word_last <= renc_tlast;
    word_data <= renc_tdata;
  end

  assign renc_tready = ready_q;

  // Word index of the packet. Index 9 stands for a tenth word, which makes the
  // packet too long.
  reg [3:0] word_index;
  reg       dropped;
  reg       counted;
  reg [2:0] slot;
  reg       crc_good;

  wire header = word_index == 4'd0;
  wire [2:0] header_index = word_data[2:0];
  // The iteration's soft packets leave in index order, so an index below the
  // count of packets sent names one that the decoder has taken whole.
  wire tag_known = (word_data[7:3] == epoch) & ({1'b0, header_index} < sent_count);
  wire header_ok = wait_open & tag_known & (tags_issue | ~returned[header_index]);
  wire data_word = ~header & (word_index != 4'd9);
  wire accept = word_valid & word_last & (word_index == 4'd8) & ~dropped & wait_open & ~tags_issue;
  wire drop_now = word_valid & ~counted & ~accept & (word_last | (word_index == 4'd9));

  always @(posedge clk) begin
    if (rst) begin
      word_index <= 4'd0;
    end else if (word_valid & word_last) begin
      word_index <= 4'd0;
    end else if (word_valid & (word_index != 4'd9)) begin
      word_index <= word_index + 4'd1;
    end
  end

  // A packet that straddles the start of the next iteration is stale.
  always @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
    end else if (word_valid & word_last) begin
      dropped <= 1'b0;
    end else if (word_valid & header) begin
      dropped <= ~header_ok;
    end else if ((word_valid & (word_index == 4'd8)) | (tags_issue & ~header)) begin
      dropped <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
    end else if (word_valid & word_last) begin
      counted <= 1'b0;
    end else if (drop_now) begin
      counted <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (word_valid & header) begin
      slot <= header_index;
      crc_good <= word_data[8];
    end
  end

  // returned tags
  always @(posedge clk) begin
    if (rst) begin
      returned <= 8'd0;
    end else if (tags_issue) begin
      returned <= 8'd0;
    end else if (accept) begin
      returned[slot] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tag_return <= 1'b0;
    end else begin
      tag_return <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      return_index <= slot;
      return_good <= crc_good;
    end
  end

  // dropped packets since the last status packet
  wire [7:0] drop_base = drop_clear ? 8'd0 : drop_count;

  always @(posedge clk) begin
    if (rst) begin
      drop_count <= 8'd0;
    end else if (drop_now & (drop_base != 8'hff)) begin
      drop_count <= drop_base + 8'd1;
    end else begin
      drop_count <= drop_base;
    end
  end

  // queue RAM
  wire [2:0] data_word_index = word_index[2:0] - 3'd1;
  wire       write = word_valid & data_word & ~dropped;

  assign ram_ce = write | q_rd_req;
  assign ram_we = write;
  assign ram_addr = write ? {slot, 2'b00, data_word_index} : q_rd_addr;
  assign ram_wdata = word_data;
  assign q_rd_gnt = q_rd_req & ~write;
  assign q_rdata = ram_rdata;

  // A returned tag is never written again in the same iteration.
  a_no_rewrite: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      write |-> ~returned[slot]);
  a_one_return: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      accept |-> ~returned[slot]);

endmodule
