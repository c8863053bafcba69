// Scan shift through every chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  reg         clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  wire        smp_tready;
  wire [63:0] soft_tdata;
  wire [2:0]  soft_tuser;
  wire        soft_tlast;
  wire        soft_tvalid;
  wire        renc_tready;

  sicd dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .smp_tdata  (64'd0),
      .smp_tuser  (1'b0),
      .smp_tlast  (1'b0),
      .smp_tvalid (1'b0),
      .smp_tready (smp_tready),
      .soft_tdata (soft_tdata),
      .soft_tuser (soft_tuser),
      .soft_tlast (soft_tlast),
      .soft_tvalid(soft_tvalid),
      .soft_tready(1'b0),
      .renc_tdata (32'd0),
      .renc_tlast (1'b0),
      .renc_tvalid(1'b0),
      .renc_tready(renc_tready),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // One line of the pattern file is one shift cycle, bit i for chain i. The
  // scan outputs are written one line a cycle, after the new bits are
  // applied, so a chain of n flops shows its input n lines later.
  string  pattern_file;
  string  dump_file;
  integer patterns;
  integer dump;
  integer cycles;
  reg [15:0] bits;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "scan_shift_tb: +patterns= and +dump= are needed");
    end
    patterns = $fopen(pattern_file, "r");
    dump = $fopen(dump_file, "w");
    if (patterns == 0 || dump == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", pattern_file, dump_file);
    end
    cycles = 0;
    while ($fscanf(patterns, "%b\n", bits) == 1) begin
      @(negedge clk);
      scan_in = bits;
      #1;
      $fwrite(dump, "%b\n", scan_out);
      cycles = cycles + 1;
    end
    $fclose(dump);
    $display("scan_shift_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule
