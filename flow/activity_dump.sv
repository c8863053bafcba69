// VCD of the block's nets under the testbench, for the power estimate

module activity_dump;

  string file;

  // Depth 1 dumps the netlist's own nets and leaves out the insides of the
  // kit's cell models, whose timing wires made a full dump about eight times
  // longer. flow/vcd_pins.py then gives each cell pin its net's signal.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", file)) begin
      $fatal(1, "activity_dump: no +activity_vcd=FILE");
    end
    $dumpfile(file);
    $dumpvars(1, sicd_tb.dut);
  end

endmodule
