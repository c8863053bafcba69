// Simulation model of the 256x64 soft-decision SRAM

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg  [BITS-1:0]       rd_out;
  input  wire [ADDR_WIDTH-1:0] addr_in;
  input  wire                  we_in;
  input  wire [BITS-1:0]       wd_in;
  input  wire                  clk;
  input  wire                  ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer i;

  // A write replaces the word and a read in the same cycle returns the old
  // one. The output is unknown after a cycle without ce_in. An unknown
  // control or address in an enabled cycle spoils the whole array, as on the
  // kit's model.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx))) begin
      for (i = 0; i < WORD_DEPTH; i = i + 1) begin
        mem[i] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
