module pbd_normalize (
  input  logic        clk,
  input  logic [31:0] value,
  // a register copy of value[31] that drives only the magnitude select
  input  logic        negative,
  input  logic [7:0]  exponent,
  output logic [31:0] result
);

  // magnitude, the complement of value - 1 for a negative value, so that the sign only selects
  logic        sign;
  logic [31:0] decrement;
  logic [31:0] magnitude;

  assign sign = value[31];

  pbd_prefix_adder #(
    .WIDTH(32)
  ) u_decrement (
    .a(value),
    .b('1),
    .carry_in(1'b0),
    .sum(decrement)
  );

  assign magnitude = negative ? ~decrement : value;

  // The count is that of the ones' complement, taken from the differences of neighbouring bits so
  // that it needs neither the magnitude nor the sign. It is one short for a negative value whose
  // magnitude is a power of two; that bit is then shifted out and detected below. Bit 0 is forced
  // so that -1 and 0 give a count of 31.
  logic [31:0] change;
  logic [4:0]  zeros;

  assign change = {1'b0, value[31:2] ^ value[30:1], 1'b1};

  pbd_leading_zeros #(
    .WIDTH(32)
  ) u_leading_zeros (
    .value(change),
    .count(zeros)
  );

  // Stage 1 register. The count is held twice, so that the shifter and the exponent adder each
  // have their own copy.
  logic [31:0] magnitude_q;
  logic [4:0]  shift_q;
  logic [4:0]  zeros_q;
  logic [2:1]  sign_q;
  logic [2:1]  zero_q;
  logic [7:0]  exponent_q;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    shift_q <= zeros;
    zeros_q <= zeros;
    sign_q[1] <= sign;
    zero_q[1] <= value == '0;
    exponent_q <= exponent;
  end

  // shift
  logic [31:0] normalized;

  assign normalized = magnitude_q << shift_q;

  // biased exponent E + 31 - zeros, and one more for a carry or a wrap
  logic [8:0] biased;
  logic [8:0] biased_next;

  pbd_prefix_adder #(
    .WIDTH(9)
  ) u_biased (
    .a({1'b0, exponent_q}),
    .b({4'b0000, ~zeros_q}),
    .carry_in(1'b0),
    .sum(biased)
  );

  pbd_prefix_adder #(
    .WIDTH(9)
  ) u_biased_next (
    .a({1'b0, exponent_q}),
    .b({4'b0000, ~zeros_q}),
    .carry_in(1'b1),
    .sum(biased_next)
  );

  // stage 2 register, with the bits below the fraction reduced to guard and sticky
  logic [23:0] kept_q;
  logic        guard_q;
  logic        sticky_q;
  logic [7:0]  biased_q;
  logic [7:0]  biased_next_q;
  logic        infinite_q;
  logic        infinite_next_q;
  logic        underflow_q;

  always_ff @(posedge clk) begin
    kept_q <= normalized[31:8];
    guard_q <= normalized[7];
    sticky_q <= |normalized[6:0];
    biased_q <= biased[7:0];
    biased_next_q <= biased_next[7:0];
    infinite_q <= biased >= 9'd255;
    infinite_next_q <= biased_next >= 9'd255;
    underflow_q <= biased == '0;
    sign_q[2] <= sign_q[1];
    zero_q[2] <= zero_q[1];
  end

  // rounding, to nearest even
  logic        wrapped;
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction;

  assign wrapped = ~kept_q[23];
  assign round_up = guard_q & (kept_q[0] | sticky_q);
  assign round_carry = round_up & (&kept_q);

  pbd_prefix_adder #(
    .WIDTH(23)
  ) u_round (
    .a(kept_q[22:0]),
    .b('0),
    .carry_in(round_up),
    .sum(fraction)
  );

  // exponent, one more after a carry or a wrap
  logic       step;
  logic [7:0] biased_final;
  logic       infinite;
  logic       underflow;

  assign step = wrapped | round_carry;
  assign biased_final = step ? biased_next_q : biased_q;
  assign infinite = step ? infinite_next_q : infinite_q;
  assign underflow = underflow_q & ~step;

  // stage 3 register, special values
  always_ff @(posedge clk) begin
    if (zero_q[2]) begin
      result <= '0;
    end else if (infinite) begin
      result <= {sign_q[2], 8'hff, 23'd0};
    end else if (underflow) begin
      result <= {sign_q[2], 31'd0};
    end else begin
      result <= {sign_q[2], biased_final, fraction};
    end
  end

endmodule
