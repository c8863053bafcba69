// Bank arbiter of the eight window banks.
// Clients present next cycle's request one cycle early. The writer always
// gets its bank, and the correlator, despreader, re-estimation and
// subtraction follow in an order that rotates every cycle, each taking its
// banks if nothing earlier in the order holds them. The SRAM inputs and one
// stall bit per client are registered, and a granted read comes back three
// cycles after its request in a register of its read path.

module bank_arb (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          wr_req,
    input  wire [10:0]   wr_addr,
    input  wire [127:0]  wr_data,

    input  wire          corr_req,
    input  wire [10:0]   corr_addr,
    output reg           corr_stall,
    output wire [127:0]  corr_rdata,
    output reg           corr_rvalid,

    input  wire          desp_req,
    input  wire [10:0]   desp_addr,
    output reg           desp_stall,
    output wire [127:0]  desp_rdata,
    output reg           desp_rvalid,

    input  wire          reest_req,
    input  wire [10:0]   reest_addr,
    output reg           reest_stall,
    output reg  [127:0]  reest_rdata,
    output reg           reest_rvalid,

    input  wire          sub_rd_req,
    input  wire [10:0]   sub_rd_addr,
    input  wire          sub_wr_req,
    input  wire [10:0]   sub_wr_addr,
    input  wire [127:0]  sub_wr_data,
    output reg           sub_stall,
    output wire [127:0]  sub_rdata,
    output reg           sub_rvalid,

    output reg  [7:0]    bank_ce,
    output reg  [7:0]    bank_we,
    output reg  [63:0]   bank_addr,
    output wire [1023:0] bank_wdata,
    input  wire [1023:0] bank_rdata
);

  // Two registers besides the banks are taken like a ninth and a tenth bank.
  // The correlator, the despreader and the subtraction's reads return through
  // one data register, and the writer and the subtraction's writes go through
  // one write-data register that feeds every bank. The three readers that
  // share the read register never run at the same time.
  localparam [9:0] JOINT_READ = 10'h100;
  localparam [9:0] WRITE_DATA = 10'h200;

  localparam CORR = 0;
  localparam DESP = 1;
  localparam REEST = 2;
  localparam SUB = 3;

  integer client;
  integer other;
  integer rotation;
  integer order;
  integer earlier;
  integer chosen;
  integer prior;
  integer bank;
  integer source;

  // banks and resources each request needs
  wire [7:0] wr_bank = 8'd1 << wr_addr[2:0];
  wire [7:0] corr_bank = 8'd1 << corr_addr[2:0];
  wire [7:0] desp_bank = 8'd1 << desp_addr[2:0];
  wire [7:0] reest_bank = 8'd1 << reest_addr[2:0];
  wire [7:0] sub_rd_bank = 8'd1 << sub_rd_addr[2:0];
  wire [7:0] sub_wr_bank = 8'd1 << sub_wr_addr[2:0];

  wire       sub_req = sub_rd_req | sub_wr_req;
  wire [9:0] wr_need = wr_req ? (WRITE_DATA | {2'b00, wr_bank}) : 10'd0;
  wire [9:0] corr_need = corr_req ? (JOINT_READ | {2'b00, corr_bank}) : 10'd0;
  wire [9:0] desp_need = desp_req ? (JOINT_READ | {2'b00, desp_bank}) : 10'd0;
  wire [9:0] reest_need = reest_req ? {2'b00, reest_bank} : 10'd0;
  wire [9:0] sub_rd_need = sub_rd_req ? (JOINT_READ | {2'b00, sub_rd_bank}) : 10'd0;
  wire [9:0] sub_wr_need = sub_wr_req ? (WRITE_DATA | {2'b00, sub_wr_bank}) : 10'd0;

  wire [39:0] need = {sub_rd_need | sub_wr_need, reest_need, desp_need, corr_need};
  wire [3:0]  request = {sub_req, reest_req, desp_req, corr_req};

  // conflicts
  reg [3:0]  held_by_writer;
  reg [15:0] conflict;

  always @* begin
    for (client = 0; client < 4; client = client + 1) begin
      held_by_writer[client] = |(need[10*client +: 10] & wr_need);
      for (other = 0; other < 4; other = other + 1) begin
        conflict[4*client + other] = |(need[10*client +: 10] & need[10*other +: 10]);
      end
    end
  end

  // grants for each of the four orders
  reg [1:0]  first_client;
  reg [15:0] order_grant;
  reg        free;

  always @* begin
    order_grant = 16'd0;
    free = 1'b0;
    for (rotation = 0; rotation < 4; rotation = rotation + 1) begin
      for (order = 0; order < 4; order = order + 1) begin
        chosen = (rotation + order) % 4;
        free = request[chosen] & ~held_by_writer[chosen];
        for (earlier = 0; earlier < order; earlier = earlier + 1) begin
          prior = (rotation + earlier) % 4;
          free = free & ~(order_grant[4*rotation + prior] & conflict[4*chosen + prior]);
        end
        order_grant[4*rotation + chosen] = free;
      end
    end
  end

  wire [3:0] grant = order_grant[4*first_client +: 4];

  always @(posedge clk) begin
    if (rst) begin
      first_client <= 2'd0;
    end else begin
      first_client <= first_client + 2'd1;
    end
  end

  // stall bits
  always @(posedge clk) begin
    if (rst) begin
      corr_stall <= 1'b0;
      desp_stall <= 1'b0;
      reest_stall <= 1'b0;
      sub_stall <= 1'b0;
    end else begin
      corr_stall <= corr_req & ~grant[CORR];
      desp_stall <= desp_req & ~grant[DESP];
      reest_stall <= reest_req & ~grant[REEST];
      sub_stall <= sub_req & ~grant[SUB];
    end
  end

  // SRAM inputs
  wire [7:0] corr_use = grant[CORR] ? corr_bank : 8'd0;
  wire [7:0] desp_use = grant[DESP] ? desp_bank : 8'd0;
  wire [7:0] reest_use = grant[REEST] ? reest_bank : 8'd0;
  wire [7:0] sub_rd_use = (grant[SUB] & sub_rd_req) ? sub_rd_bank : 8'd0;
  wire [7:0] sub_wr_use = (grant[SUB] & sub_wr_req) ? sub_wr_bank : 8'd0;
  wire [7:0] wr_use = wr_req ? wr_bank : 8'd0;

  reg [63:0] row_next;

  always @* begin
    row_next = 64'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      row_next[8*bank +: 8] = ({8{wr_use[bank]}} & wr_addr[10:3])
                            | ({8{corr_use[bank]}} & corr_addr[10:3])
                            | ({8{desp_use[bank]}} & desp_addr[10:3])
                            | ({8{reest_use[bank]}} & reest_addr[10:3])
                            | ({8{sub_rd_use[bank]}} & sub_rd_addr[10:3])
                            | ({8{sub_wr_use[bank]}} & sub_wr_addr[10:3]);
    end
  end

  wire [7:0] ce_next = wr_use | corr_use | desp_use | reest_use | sub_rd_use | sub_wr_use;
  wire [7:0] we_next = wr_use | sub_wr_use;

  always @(posedge clk) begin
    if (rst) begin
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
    end else begin
      bank_ce <= ce_next;
      bank_we <= we_next;
    end
  end

  // Rows and write data load only for an access. A bank that is not enabled
  // ignores its address and data pins, so between accesses they hold still.
  wire        address_clk;
  wire        write_clk;
  reg [127:0] write_data;

  clock_gate u_address_gate (
      .clk        (clk),
      .enable     (|ce_next),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
  );

  clock_gate u_write_gate (
      .clk        (clk),
      .enable     (|we_next),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  always @(posedge address_clk) begin
    bank_addr <= row_next;
  end

  always @(posedge write_clk) begin
    write_data <= wr_req ? wr_data : sub_wr_data;
  end

  assign bank_wdata = {8{write_data}};

  // read return, one cycle in the SRAM and one in the read register
  reg [7:0]   joint_access;
  reg [7:0]   joint_output;
  reg         joint_access_sub;
  reg         joint_output_sub;
  reg         joint_access_desp;
  reg         joint_output_desp;
  reg [7:0]   reest_access;
  reg [7:0]   reest_output;
  reg [127:0] joint_rdata;

  always @(posedge clk) begin
    if (rst) begin
      joint_access <= 8'd0;
      joint_output <= 8'd0;
      joint_access_sub <= 1'b0;
      joint_output_sub <= 1'b0;
      joint_access_desp <= 1'b0;
      joint_output_desp <= 1'b0;
      reest_access <= 8'd0;
      reest_output <= 8'd0;
      corr_rvalid <= 1'b0;
      sub_rvalid <= 1'b0;
      desp_rvalid <= 1'b0;
      reest_rvalid <= 1'b0;
    end else begin
      joint_access <= corr_use | desp_use | sub_rd_use;
      joint_access_sub <= grant[SUB] & sub_rd_req;
      joint_access_desp <= grant[DESP];
      reest_access <= reest_use;
      joint_output <= joint_access;
      joint_output_sub <= joint_access_sub;
      joint_output_desp <= joint_access_desp;
      reest_output <= reest_access;
      corr_rvalid <= (|joint_output) & ~joint_output_sub & ~joint_output_desp;
      sub_rvalid <= (|joint_output) & joint_output_sub;
      desp_rvalid <= joint_output_desp;
      reest_rvalid <= |reest_output;
    end
  end

  // An idle bank reads as unknown, so only the selected bank is let through.
  // A read register loads only in the cycle after a read of its own, and
  // otherwise holds the last word, which no client takes without its valid.
  reg [127:0] joint_word;
  reg [127:0] reest_word;

  always @* begin
    joint_word = 128'd0;
    reest_word = 128'd0;
    for (source = 0; source < 8; source = source + 1) begin
      joint_word = joint_word | ({128{joint_output[source]}} & bank_rdata[128*source +: 128]);
      reest_word = reest_word | ({128{reest_output[source]}} & bank_rdata[128*source +: 128]);
    end
  end

  wire joint_clk;
  wire reest_clk;

  clock_gate u_joint_gate (
      .clk        (clk),
      .enable     (|joint_output),
      .test_enable(scan_en),
      .gated_clk  (joint_clk)
  );

  clock_gate u_reest_gate (
      .clk        (clk),
      .enable     (|reest_output),
      .test_enable(scan_en),
      .gated_clk  (reest_clk)
  );

  always @(posedge joint_clk) begin
    joint_rdata <= joint_word;
  end

  always @(posedge reest_clk) begin
    reest_rdata <= reest_word;
  end

  assign corr_rdata = joint_rdata;
  assign desp_rdata = joint_rdata;
  assign sub_rdata = joint_rdata;

  // Clients keep a denied request unchanged while stalled.
  a_corr_repeat: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      corr_stall |-> corr_req && corr_addr == $past(corr_addr));
  a_desp_repeat: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      desp_stall |-> desp_req && desp_addr == $past(desp_addr));
  a_reest_repeat: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reest_stall |-> reest_req && reest_addr == $past(reest_addr));
  a_sub_repeat: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      sub_stall |-> sub_rd_req == $past(sub_rd_req) && sub_wr_req == $past(sub_wr_req)
                    && sub_rd_addr == $past(sub_rd_addr) && sub_wr_addr == $past(sub_wr_addr));

  // The readers of the shared read register take turns.
  a_joint_readers_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      desp_req |-> ~corr_req & ~sub_req);

  // The subtraction reads and writes different banks.
  a_sub_two_banks: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      sub_rd_req && sub_wr_req |-> sub_rd_addr[2:0] != sub_wr_addr[2:0]);

  // No bank or joint register goes to two clients.
  wire [9:0] corr_granted = grant[CORR] ? corr_need : 10'd0;
  wire [9:0] desp_granted = grant[DESP] ? desp_need : 10'd0;
  wire [9:0] reest_granted = grant[REEST] ? reest_need : 10'd0;
  wire [9:0] sub_granted = grant[SUB] ? (sub_rd_need | sub_wr_need) : 10'd0;

  a_one_client_per_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ((wr_need & corr_granted) | (wr_need & desp_granted) | (wr_need & reest_granted)
       | (wr_need & sub_granted) | (corr_granted & desp_granted) | (corr_granted & reest_granted)
       | (corr_granted & sub_granted) | (desp_granted & reest_granted)
       | (desp_granted & sub_granted) | (reest_granted & sub_granted)) == 10'd0);

endmodule
