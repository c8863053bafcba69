// Configuration registers.
// Each configuration beat writes its field of the shadow set as it arrives.
// The first beat of a packet clears the complete flag and a TLAST on the tenth
// sets it. At every window-ready the active set is copied from the shadow set
// if the flag is set, so a short, long or half-arrived packet is never used.

module cfg_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_last,
    input  wire [63:0]  beat_data,
    input  wire         win_ready,

    input  wire         error_clear,
    output reg  [7:0]   error_count,

    output reg  [511:0] cfg_pre_code,
    output reg  [15:0]  cfg_data_code,
    output reg  [19:0]  cfg_threshold,
    output reg  [3:0]   cfg_kp,
    output reg  [3:0]   cfg_kf,
    output reg  [3:0]   cfg_kt,
    output reg  [7:0]   cfg_soft_scale,
    output reg  [3:0]   cfg_iter_limit,
    output reg  [19:0]  cfg_timeout
);

  // Beat index of the packet. Index 10 stands for an eleventh beat still to be
  // counted as an error and 11 for one already counted.
  reg [3:0] beat_index;
  reg       complete;

  wire last_field = beat_index == 4'd9;
  wire short_end = beat_last & (beat_index < 4'd9);
  wire long_seen = beat_index == 4'd10;
  wire length_error = beat_valid & (short_end | long_seen);

  always @(posedge clk) begin
    if (rst) begin
      beat_index <= 4'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= 4'd0;
      end else if (beat_index != 4'd11) begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else if (beat_valid) begin
      complete <= beat_last & last_field;
    end
  end

  // length errors since the last status packet
  wire [7:0] error_base = error_clear ? 8'd0 : error_count;

  always @(posedge clk) begin
    if (rst) begin
      error_count <= 8'd0;
    end else if (length_error & (error_base != 8'hff)) begin
      error_count <= error_base + 8'd1;
    end else begin
      error_count <= error_base;
    end
  end

  // shadow set
  // The eight code beats of a packet arrive in order and shift into one
  // register, so beat b ends in bits 64b + 63 to 64b. Every shift inverts the
  // beats that move down, because the kit's flops have only an inverted
  // output and a stage then needs no inverter. The even beats end up
  // inverted, and the copy to the active set turns them back. A short packet
  // leaves the register part shifted, but it also leaves the complete flag
  // clear, and the next complete packet shifts in all eight beats again.
  localparam [511:0] EVEN_BEATS = {4{{64{1'b0}}, {64{1'b1}}}};

  reg [511:0] shadow_code;
  reg [59:0]  shadow_fields;
  reg [19:0]  shadow_timeout;
  wire        code_clk;

  clock_gate u_code_gate (
      .clk        (clk),
      .enable     ((beat_valid & (beat_index < 4'd8)) | rst),
      .test_enable(scan_en),
      .gated_clk  (code_clk)
  );

  always @(posedge code_clk) begin
    shadow_code <= {beat_data, ~shadow_code[511:64]};
  end

  wire fields_clk;
  wire timeout_clk;

  clock_gate u_fields_gate (
      .clk        (clk),
      .enable     ((beat_valid & (beat_index == 4'd8)) | rst),
      .test_enable(scan_en),
      .gated_clk  (fields_clk)
  );

  clock_gate u_timeout_gate (
      .clk        (clk),
      .enable     ((beat_valid & last_field) | rst),
      .test_enable(scan_en),
      .gated_clk  (timeout_clk)
  );

  always @(posedge fields_clk) begin
    shadow_fields <= beat_data[59:0];
  end

  always @(posedge timeout_clk) begin
    shadow_timeout <= beat_data[19:0];
  end

  // active set
  wire active_clk;

  clock_gate u_active_gate (
      .clk        (clk),
      .enable     ((win_ready & complete) | rst),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
  );

  always @(posedge active_clk) begin
    if (rst) begin
      cfg_pre_code <= 512'd0;
      cfg_data_code <= 16'd0;
      cfg_threshold <= 20'hfffff;
      cfg_kp <= 4'd0;
      cfg_kf <= 4'd0;
      cfg_kt <= 4'd0;
      cfg_soft_scale <= 8'd0;
      cfg_iter_limit <= 4'd1;
      cfg_timeout <= 20'hfffff;
    end else begin
      cfg_pre_code <= shadow_code ^ EVEN_BEATS;
      cfg_data_code <= shadow_fields[15:0];
      cfg_threshold <= shadow_fields[35:16];
      cfg_kp <= shadow_fields[39:36];
      cfg_kf <= shadow_fields[43:40];
      cfg_kt <= shadow_fields[47:44];
      cfg_soft_scale <= shadow_fields[55:48];
      cfg_iter_limit <= shadow_fields[59:56];
      cfg_timeout <= shadow_timeout;
    end
  end

  // The copy takes the flag from before the edge, so a packet that ends in
  // the same cycle waits for the next window.
  a_copy_complete: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (win_ready & complete) |=> (cfg_timeout == $past(shadow_timeout)));

endmodule
