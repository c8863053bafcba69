// Four-state reset test of a netlist: no unknown control output after reset
`timescale 1ns / 1ps

module reset_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [63:0] smp_tdata = 64'd0;
  reg         smp_tuser = ($urandom % 32) == 0;
  reg         smp_tlast = 1'b0;
  reg         smp_tvalid = 1'b0;
  reg         soft_tready = 1'b0;
  reg  [31:0] renc_tdata = 32'd0;
  reg         renc_tlast = 1'b0;
  reg         renc_tvalid = 1'b0;

  wire        smp_tready;
  wire [63:0] soft_tdata;
  wire [2:0]  soft_tuser;
  wire        soft_tlast;
  wire        soft_tvalid;
  wire        renc_tready;
  wire [15:0] scan_out;

  sicd dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .smp_tdata  (smp_tdata),
      .smp_tuser  (smp_tuser),
      .smp_tlast  (smp_tlast),
      .smp_tvalid (smp_tvalid),
      .smp_tready (smp_tready),
      .soft_tdata (soft_tdata),
      .soft_tuser (soft_tuser),
      .soft_tlast (soft_tlast),
      .soft_tvalid(soft_tvalid),
      .soft_tready(soft_tready),
      .renc_tdata (renc_tdata),
      .renc_tlast (renc_tlast),
      .renc_tvalid(renc_tvalid),
      .renc_tready(renc_tready),
      .scan_en    (1'b0),
      .scan_in    (16'd0),
      .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  // Reset plan, in rising edges counted from 1. The first reset holds from
  // time zero, the second falls in the middle of random traffic, after the
  // window has filled and status packets have started to leave.
  localparam integer RESET_EDGES = 12;
  localparam integer SECOND_RESET = 20000;
  localparam integer LAST_EDGE = 40000;

  // Port rules after a reset whose first low edge is F and first high edge
  // is R: closed from F + 3 to R + 2, and both ready outputs high from
  // R + 8 until the next reset. The five control outputs must be known from
  // the first F + 5 on. The logic takes its reset from a flop behind the
  // synchronizer and one delay stage, so the output register's last and
  // user bits are first cleared by edge F + 4.
  localparam integer CLOSE_AFTER = 3;
  localparam integer KNOWN_AFTER = 5;
  localparam integer OPEN_AFTER = 2;
  localparam integer READY_BY = 8;

  integer next_edge = 1;
  integer first_low = 1;
  integer first_high = 1 + RESET_EDGES;
  integer errors = 0;
  integer packets = 0;
  integer seed = 1;
  reg     reset_acted = 1'b0;
  reg [6:0] controls;

  // An unknown state slows the simulation down, so the run stops at the
  // tenth error.
  task automatic complain(input string message);
    errors = errors + 1;
    $error("reset_x: edge %0d: %s", next_edge, message);
    if (errors == 10) begin
      $display("reset_x: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // At each falling edge, judge what the next rising edge will see, then
  // drive the inputs for it.
  always @(negedge clk) begin
    next_edge = next_edge + 1;
    controls = {smp_tready, renc_tready, soft_tvalid, soft_tlast, soft_tuser};

    if (next_edge >= first_low + KNOWN_AFTER) begin
      reset_acted = 1'b1;
    end
    if (reset_acted && $isunknown(controls)) begin
      complain($sformatf("unknown control output (smp_tready, renc_tready, soft_tvalid, soft_tlast, soft_tuser) = %b", controls));
    end
    if (next_edge >= first_low + CLOSE_AFTER && next_edge <= first_high + OPEN_AFTER) begin
      if (smp_tready !== 1'b0 || renc_tready !== 1'b0 || soft_tvalid !== 1'b0) begin
        complain($sformatf("port open in reset: smp_tready %b renc_tready %b soft_tvalid %b", smp_tready, renc_tready, soft_tvalid));
      end
    end
    if (next_edge >= first_high + READY_BY && (smp_tready !== 1'b1 || renc_tready !== 1'b1)) begin
      complain($sformatf("port still closed: smp_tready %b renc_tready %b", smp_tready, renc_tready));
    end

    // inputs for the next edge
    if (next_edge == first_high) begin
      rst_n = 1'b1;
    end
    if (next_edge == SECOND_RESET) begin
      rst_n = 1'b0;
      first_low = SECOND_RESET;
      first_high = SECOND_RESET + RESET_EDGES;
    end
    smp_tvalid = ($urandom % 8) != 0;
    smp_tuser = ($urandom % 32) == 0;
    smp_tlast = ($urandom % 4) == 0;
    smp_tdata = {$urandom, $urandom};
    renc_tvalid = $urandom % 2;
    renc_tlast = ($urandom % 9) == 0;
    renc_tdata = $urandom;
    soft_tready = ($urandom % 4) != 0;

    if (soft_tvalid === 1'b1 && soft_tready === 1'b1 && soft_tlast === 1'b1) begin
      packets = packets + 1;
    end
    if (next_edge == LAST_EDGE) begin
      if (errors == 0) begin
        $display("reset_x: pass, %0d edges, resets from edges 1 and %0d, %0d packets out", LAST_EDGE, SECOND_RESET, packets);
      end else begin
        $display("reset_x: FAIL, %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
