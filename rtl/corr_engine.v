// Lag engine of the preamble correlator.
// Each step we add four chips times their code chips into the I and Q
// coherent sums of the current 64-chip segment. At a segment end both sums
// move to the squarer, a radix-4 Booth multiplier that squares I and then Q in
// eight steps each while the next segment accumulates, and each rounded square
// is added to the lag's energy. The energy of a pass is copied into the chain
// register, which shifts it towards the rank during the next pass. The eight
// engines of one code tap share their clock gates, so the clocks come in
// already gated.

module corr_engine (
    input  wire        clk,
    input  wire        rst,
    input  wire        stall,

    input  wire        step_clk,
    input  wire        operand_clk,
    input  wire        energy_clk,
    input  wire        chain_clk,

    input  wire [63:0] chips,
    input  wire [3:0]  code,
    input  wire        acc_first,
    input  wire        sq_load,
    input  wire [2:0]  booth_step,
    input  wire        energy_first,
    input  wire        chain_load,
    input  wire [19:0] chain_in,
    output reg  [19:0] chain_out
);

  // coherent sums
  // A code bit of 1 is the chip -1, and we add the inverted sample plus
  // one. Each term is kept unsigned by flipping its sign bit, which adds 128,
  // so the sum carries 512 a step and 8,192 at a segment end. The squarer
  // takes the offset off when it loads.
  reg  [14:0] acc_i;
  reg  [14:0] acc_q;

  wire [7:0]  term_i0 = chips[7:0] ^ {~code[0], {7{code[0]}}};
  wire [7:0]  term_i1 = chips[23:16] ^ {~code[1], {7{code[1]}}};
  wire [7:0]  term_i2 = chips[39:32] ^ {~code[2], {7{code[2]}}};
  wire [7:0]  term_i3 = chips[55:48] ^ {~code[3], {7{code[3]}}};
  wire [7:0]  term_q0 = chips[15:8] ^ {~code[0], {7{code[0]}}};
  wire [7:0]  term_q1 = chips[31:24] ^ {~code[1], {7{code[1]}}};
  wire [7:0]  term_q2 = chips[47:40] ^ {~code[2], {7{code[2]}}};
  wire [7:0]  term_q3 = chips[63:56] ^ {~code[3], {7{code[3]}}};

  wire [14:0] base_i = acc_first ? 15'd0 : acc_i;
  wire [14:0] base_q = acc_first ? 15'd0 : acc_q;

  wire [14:0] acc_i_next = base_i + {7'd0, term_i0} + {7'd0, term_i1} + {7'd0, term_i2} + {7'd0, term_i3}
                         + {14'd0, code[0]} + {14'd0, code[1]} + {14'd0, code[2]} + {14'd0, code[3]};
  wire [14:0] acc_q_next = base_q + {7'd0, term_q0} + {7'd0, term_q1} + {7'd0, term_q2} + {7'd0, term_q3}
                         + {14'd0, code[0]} + {14'd0, code[1]} + {14'd0, code[2]} + {14'd0, code[3]};

  always @(posedge step_clk) begin
    acc_i <= acc_i_next;
    acc_q <= acc_q_next;
  end

  // squarer operands
  reg  [14:0] operand;
  reg  [14:0] q_hold;

  wire [14:0] biased = sq_load ? acc_i : q_hold;
  wire [14:0] unbiased = {biased[14:13] - 2'd1, biased[12:0]};

  // The operand clock also ticks when Q moves into the squarer. Q is then
  // taken from the old q_hold, and the new one is not used before the next
  // segment end loads it again.
  always @(posedge operand_clk) begin
    operand <= unbiased;
    q_hold <= acc_q;
  end

  // Booth digit of this step
  wire [16:0] operand_bits = {operand[14], operand, 1'b0};
  reg  [2:0]  digit;

  always @* begin
    case (booth_step)
      3'd0: digit = operand_bits[2:0];
      3'd1: digit = operand_bits[4:2];
      3'd2: digit = operand_bits[6:4];
      3'd3: digit = operand_bits[8:6];
      3'd4: digit = operand_bits[10:8];
      3'd5: digit = operand_bits[12:10];
      3'd6: digit = operand_bits[14:12];
      default: digit = operand_bits[16:14];
    endcase
  end

  wire        digit_one = digit[1] ^ digit[0];
  wire        digit_two = (digit == 3'b011) | (digit == 3'b100);
  wire        digit_neg = digit[2];
  wire [15:0] multiple = digit_one ? {operand[14], operand}
                       : digit_two ? {operand, 1'b0}
                       : 16'd0;

  // partial product
  // The sum starts from 512 so that the square arrives rounded. The low two
  // bits of every step leave the partial sum, and we keep those of the last
  // three steps, which are bits 10 to 15 of the square. The middle pair is
  // held inverted, so that each pair loads from the inverted output of the
  // kit's flops before it without an inverter.
  reg  [13:0] partial;
  reg  [5:0]  low;

  wire [15:0] partial_in = (booth_step == 3'd0) ? 16'd512 : {{2{partial[13]}}, partial};
  wire [15:0] step_sum = partial_in + (multiple ^ {16{digit_neg}}) + {15'd0, digit_neg};

  always @(posedge step_clk) begin
    partial <= step_sum[15:2];
    low <= {step_sum[1:0], ~low[5:4], ~low[3:2]};
  end

  // energy
  // After the eighth step the rounded square is {partial, low}, at most
  // 65,536, which only a sum of -8,192 or 8,192 reaches. It saturates to
  // 65,535.
  reg  [19:0] energy;

  wire [16:0] rounded = {partial[10:0], low[5:4], ~low[3:2], low[1:0]};
  wire [15:0] square = rounded[15:0] | {16{rounded[16]}};
  wire [19:0] energy_base = energy_first ? 20'd0 : energy;

  always @(posedge energy_clk) begin
    energy <= energy_base + {4'd0, square};
  end

  always @(posedge chain_clk) begin
    chain_out <= chain_load ? energy : chain_in;
  end

  // The stall freezes the whole engine in the cycle it is high.
  a_stall_freezes_engine: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      stall |=> $stable(acc_i) && $stable(acc_q) && $stable(operand) && $stable(q_hold)
                && $stable(partial) && $stable(low) && $stable(energy));

endmodule
