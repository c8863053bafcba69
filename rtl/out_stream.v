// Output stream of soft-decision and status packets.
// The issue stage sends the soft-buffer halves in turn, each as its header and
// 32 words read from the RAM, and the window's status packet when the
// sequencer asks for it. Beats pass through one register stage into a
// two-entry buffer in front of the output register. soft_tready acts in the
// same cycle on the load enable of that register and on the buffer's read
// side, and reaches nothing upstream. Each beat carries its kind, first-beat
// and restart flags through the buffer, and the restart flag marks the first
// beat issued after reset.

module out_stream (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         port_open,

    output reg  [63:0]  soft_tdata,
    output reg  [2:0]   soft_tuser,
    output reg          soft_tlast,
    output reg          soft_tvalid,
    input  wire         soft_tready,

    input  wire [1:0]   half_full,
    input  wire [127:0] header_beats,
    output wire         release_half,
    output wire         release_select,

    output wire         rd_req,
    output wire [7:0]   rd_addr,
    input  wire         rd_gnt,
    input  wire [63:0]  rd_data,

    input  wire         status_request,
    input  wire [63:0]  status_beat0,
    input  wire [63:0]  status_beat1,
    output wire         status_taken,

    output reg          packet_sent,
    output reg  [4:0]   packet_epoch
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WORDS = 2'd1;
  localparam [1:0] STATUS = 2'd2;
  localparam [1:0] STATUS_END = 2'd3;

  localparam [1:0] KIND_HEADER = 2'd0;
  localparam [1:0] KIND_WORD = 2'd1;
  localparam [1:0] KIND_STATUS0 = 2'd2;
  localparam [1:0] KIND_STATUS1 = 2'd3;

  reg [1:0] issue_state;
  reg       send_half;
  reg [4:0] word;

  reg       push_q;
  reg [1:0] push_kind_q;
  reg       push_half_q;
  reg       push_last_q;

  reg [1:0] fifo_count;
  reg       fifo_wr_ptr;
  reg       fifo_rd_ptr;

  // Room is judged without the pop of this cycle, so that soft_tready stays
  // off the issue logic. A beat in the register stage counts as taken room.
  wire room = (fifo_count == 2'd0) | ((fifo_count == 2'd1) & ~push_q);

  // issue
  wire header_aborted = send_half ? header_beats[127] : header_beats[63];
  wire start_packet = (issue_state == IDLE) & room & ~status_request & half_full[send_half];
  wire start_status = (issue_state == IDLE) & room & status_request;
  wire word_push = rd_req & rd_gnt;
  wire last_word = word_push & (word == 5'd31);

  assign rd_req = (issue_state == WORDS) & room;
  assign rd_addr = {send_half, 2'b00, word};

  wire push = start_packet | start_status | word_push | ((issue_state == STATUS) & room);

  assign release_half = (start_packet & header_aborted) | last_word;
  assign release_select = send_half;

  always @(posedge clk) begin
    if (rst) begin
      issue_state <= IDLE;
      send_half <= 1'b0;
      word <= 5'd0;
    end else begin
      case (issue_state)
        IDLE: begin
          word <= 5'd0;
          if (start_status) begin
            issue_state <= STATUS;
          end else if (start_packet & header_aborted) begin
            send_half <= ~send_half;
          end else if (start_packet) begin
            issue_state <= WORDS;
          end
        end
        WORDS: begin
          if (word_push) begin
            word <= word + 5'd1;
          end
          if (last_word) begin
            issue_state <= IDLE;
            send_half <= ~send_half;
          end
        end
        STATUS: begin
          if (room) begin
            issue_state <= STATUS_END;
          end
        end
        default: begin
          issue_state <= IDLE;
        end
      endcase
    end
  end

  // register stage
  always @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always @(posedge clk) begin
    push_half_q <= send_half;
    if (start_status) begin
      push_kind_q <= KIND_STATUS0;
      push_last_q <= 1'b0;
    end else if (issue_state == STATUS) begin
      push_kind_q <= KIND_STATUS1;
      push_last_q <= 1'b1;
    end else if (issue_state == WORDS) begin
      push_kind_q <= KIND_WORD;
      push_last_q <= word == 5'd31;
    end else begin
      push_kind_q <= KIND_HEADER;
      push_last_q <= header_aborted;
    end
  end

  // The header and status registers hold still while their beats are in
  // this stage, so they are read here rather than one cycle earlier.
  reg [63:0] stage_data;

  always @(*) begin
    case (push_kind_q)
      KIND_HEADER: stage_data = push_half_q ? header_beats[127:64] : header_beats[63:0];
      KIND_WORD: stage_data = rd_data;
      KIND_STATUS0: stage_data = status_beat0;
      default: stage_data = status_beat1;
    endcase
  end

  // flags
  // Headers and status beat 0 open a packet. Only the first of them after
  // reset carries the restart flag, so the pending bit clears as that beat
  // enters the buffer, which then empties through the port or by reset.
  reg restart_pending;

  wire stage_kind = push_kind_q[1];
  wire stage_first = (push_kind_q == KIND_HEADER) | (push_kind_q == KIND_STATUS0);
  wire stage_restart = stage_first & restart_pending;

  always @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b1;
    end else if (push_q & stage_first) begin
      restart_pending <= 1'b0;
    end
  end

  assign status_taken = push_q & (push_kind_q == KIND_STATUS1);

  // skid buffer
  reg [63:0] fifo_data_0;
  reg [63:0] fifo_data_1;
  reg [1:0]  fifo_kind;
  reg [1:0]  fifo_first;
  reg [1:0]  fifo_restart;
  reg [1:0]  fifo_last;

  wire load = ~soft_tvalid | soft_tready | ~port_open;
  wire pop = load & port_open & (fifo_count != 2'd0);
  wire write_0 = push_q & ~fifo_wr_ptr;
  wire write_1 = push_q & fifo_wr_ptr;
  wire fifo_clk_0;
  wire fifo_clk_1;

  clock_gate u_fifo_gate_0 (
      .clk        (clk),
      .enable     (write_0 | rst),
      .test_enable(scan_en),
      .gated_clk  (fifo_clk_0)
  );

  clock_gate u_fifo_gate_1 (
      .clk        (clk),
      .enable     (write_1 | rst),
      .test_enable(scan_en),
      .gated_clk  (fifo_clk_1)
  );

  always @(posedge fifo_clk_0) begin
    fifo_data_0 <= stage_data;
  end

  always @(posedge fifo_clk_1) begin
    fifo_data_1 <= stage_data;
  end

  // The flag bits are reset so that the idle output carries known flags.
  always @(posedge clk) begin
    if (rst) begin
      fifo_kind <= 2'b00;
      fifo_first <= 2'b00;
      fifo_restart <= 2'b00;
      fifo_last <= 2'b00;
    end else begin
      if (write_0) begin
        fifo_kind[0] <= stage_kind;
        fifo_first[0] <= stage_first;
        fifo_restart[0] <= stage_restart;
        fifo_last[0] <= push_last_q;
      end
      if (write_1) begin
        fifo_kind[1] <= stage_kind;
        fifo_first[1] <= stage_first;
        fifo_restart[1] <= stage_restart;
        fifo_last[1] <= push_last_q;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      fifo_wr_ptr <= 1'b0;
      fifo_rd_ptr <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, push_q} - {1'b0, pop};
      if (push_q) begin
        fifo_wr_ptr <= ~fifo_wr_ptr;
      end
      if (pop) begin
        fifo_rd_ptr <= ~fifo_rd_ptr;
      end
    end
  end

  // output register
  // The beat and its flags load only with a beat to send. With no beat the
  // port shows the last one under soft_tvalid low, where it loaded a stale
  // buffer entry before, so the register no longer sees every edge while
  // the block waits.
  wire out_clk;

  clock_gate u_out_gate (
      .clk        (clk),
      .enable     (pop | rst),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
  );

  always @(posedge out_clk) begin
    soft_tdata <= fifo_rd_ptr ? fifo_data_1 : fifo_data_0;
  end

  always @(posedge out_clk) begin
    if (rst) begin
      soft_tuser <= 3'b000;
      soft_tlast <= 1'b0;
    end else begin
      soft_tuser <= {fifo_restart[fifo_rd_ptr], fifo_first[fifo_rd_ptr], fifo_kind[fifo_rd_ptr]};
      soft_tlast <= fifo_last[fifo_rd_ptr];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      soft_tvalid <= 1'b0;
    end else if (load) begin
      soft_tvalid <= pop;
    end
  end

  // packets sent
  // A soft packet counts when its last word is taken, with the epoch of the
  // header taken before it. An aborted header counts as no packet.
  always @(posedge clk) begin
    if (soft_tvalid & soft_tready & soft_tuser[1] & ~soft_tuser[0]) begin
      packet_epoch <= soft_tdata[7:3];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= soft_tvalid & soft_tready & soft_tlast & ~soft_tuser[0] & ~soft_tuser[1];
    end
  end

  // packets never interleave
  a_next_beat: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (soft_tvalid & soft_tready & ~soft_tlast) |=> (~soft_tvalid | ((soft_tuser[0] == $past(soft_tuser[0])) & ~soft_tuser[1])));
  a_buffer_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (soft_tvalid & ~soft_tlast & (fifo_count != 2'd0)) |-> ((fifo_kind[fifo_rd_ptr] == soft_tuser[0]) & ~fifo_first[fifo_rd_ptr]));

  // flags
  a_first_after_last: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (soft_tvalid & soft_tready & soft_tlast) |=> (~soft_tvalid | soft_tuser[1]));
  a_restart_on_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      soft_tvalid |-> (~soft_tuser[2] | soft_tuser[1]));
  a_restart_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (soft_tvalid & soft_tuser[2]) |-> ~restart_pending);
  a_status_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      start_status |-> ((fifo_count == 2'd0) | fifo_last[~fifo_wr_ptr]) & (~push_q | push_last_q));
  a_valid_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (soft_tvalid & ~soft_tready & port_open) |=> soft_tvalid);
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ~((fifo_count == 2'd2) & push_q & ~pop));

  // The soft RAM's clock is gated, so its output holds between reads. A
  // word is taken only in the cycle after its read.
  a_word_after_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      push_q && push_kind_q == KIND_WORD |-> $past(word_push));

endmodule
