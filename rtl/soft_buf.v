// Soft-decision buffer.
// The RAM holds two halves of 128 words, one burst each, written by the
// despreader and read by the output stream. Each half is free, being written
// or full, and keeps the header of its burst in registers. The despreader's
// write wins a shared cycle and the output stream repeats its read. The
// decoded-lag map uses the words that the halves leave free, and only while
// neither the despreader nor the output stream uses the RAM.

module soft_buf (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         soft_we,
    input  wire [7:0]   soft_waddr,
    input  wire [63:0]  soft_wdata,

    input  wire         half_start,
    input  wire         start_select,
    input  wire [61:0]  half_header,
    input  wire         half_done,
    input  wire         half_abort,
    input  wire         end_select,
    output wire [1:0]   half_free,
    output wire [1:0]   half_full,
    output wire [127:0] header_beats,

    input  wire         release_half,
    input  wire         release_select,

    input  wire         rd_req,
    input  wire [7:0]   rd_addr,
    output wire         rd_gnt,
    output wire [63:0]  rd_data,

    input  wire         map_ce,
    input  wire         map_we,
    input  wire [7:0]   map_addr,
    input  wire [63:0]  map_wdata,

    output wire         ram_ce,
    output wire         ram_we,
    output wire [7:0]   ram_addr,
    output wire [63:0]  ram_wdata,
    input  wire [63:0]  ram_rdata
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] WRITING = 2'd1;
  localparam [1:0] FULL = 2'd2;

  reg [1:0] state_0;
  reg [1:0] state_1;
  reg [1:0] aborted;

  // half state
  wire start_0 = half_start & ~start_select;
  wire start_1 = half_start & start_select;
  wire end_0 = (half_done | half_abort) & ~end_select;
  wire end_1 = (half_done | half_abort) & end_select;
  wire release_0 = release_half & ~release_select;
  wire release_1 = release_half & release_select;

  always @(posedge clk) begin
    if (rst) begin
      state_0 <= FREE;
    end else if (start_0) begin
      state_0 <= WRITING;
    end else if (end_0) begin
      state_0 <= FULL;
    end else if (release_0) begin
      state_0 <= FREE;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      state_1 <= FREE;
    end else if (start_1) begin
      state_1 <= WRITING;
    end else if (end_1) begin
      state_1 <= FULL;
    end else if (release_1) begin
      state_1 <= FREE;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      aborted <= 2'b00;
    end else begin
      if (start_0 | end_0) begin
        aborted[0] <= half_abort & ~start_0;
      end
      if (start_1 | end_1) begin
        aborted[1] <= half_abort & ~start_1;
      end
    end
  end

  assign half_free = {state_1 == FREE, state_0 == FREE};
  assign half_full = {state_1 == FULL, state_0 == FULL};

  // burst headers
  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_header
      localparam [0:0] SELECT = h;
      wire header_clk;
      reg [61:0] header;

      clock_gate u_gate (
          .clk        (clk),
          .enable     ((half_start & (start_select == SELECT)) | rst),
          .test_enable(scan_en),
          .gated_clk  (header_clk)
      );

      always @(posedge header_clk) begin
        header <= half_header;
      end

      assign header_beats[64*h+63:64*h] = {aborted[h], 1'b0, header};
    end
  endgenerate

  // RAM port
  assign ram_ce = soft_we | rd_req | map_ce;
  assign ram_we = soft_we | (~rd_req & map_we);
  assign ram_addr = soft_we ? soft_waddr : rd_req ? rd_addr : map_addr;
  assign ram_wdata = soft_we ? soft_wdata : map_wdata;
  assign rd_gnt = rd_req & ~soft_we;
  assign rd_data = ram_rdata;

  // The despreader writes only the half it was started on, and the output
  // stream reads only a full half.
  a_write_half: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      soft_we |-> ((soft_waddr[7] ? state_1 : state_0) == WRITING));
  a_read_half: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      rd_gnt |-> ((rd_addr[7] ? state_1 : state_0) == FULL));
  a_map_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      map_ce |-> ~soft_we & ~rd_req);
  a_start_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      half_start |-> ((start_select ? state_1 : state_0) == FREE));

endmodule
