// Soft-decision RAM, 256 words of 64 bits

module soft_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

  // The macro's clock pin draws its power on every edge whatever ce_in says,
  // so the clock only reaches it in cycles that read or write. The read word
  // then stays on rd_out until the next access.
  wire mem_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (ce),
      .test_enable(scan_en),
      .gated_clk  (mem_clk)
  );

  fakeram_256x64 u_mem (
      .clk    (mem_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
  );

endmodule
