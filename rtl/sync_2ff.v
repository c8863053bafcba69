// Two-flop synchronizer for the reset pin

module sync_2ff (
    input  wire clk,
    input  wire d,
    output wire q
);

  // These two have no reset, since they produce it.
  reg first;
  reg second;

  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
