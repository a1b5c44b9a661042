module pbd_normalize (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [7:0]  exponent,
  output logic [31:0] result
);

  // magnitude and leading zeros
  logic        sign;
  logic [31:0] ones;
  logic [31:0] magnitude;
  logic [4:0]  zeros;

  assign sign = value[31];
  assign ones = value ^ {32{sign}};
  assign magnitude = ones + 32'(sign);

  // The count is taken on the ones' complement so that it runs beside the increment. It is one
  // short when the magnitude is a power of two that the increment carried into; that bit is then
  // shifted out and detected below. Bit 0 is forced so that -1 and 0 give a count of 31.
  pbd_leading_zeros #(
    .WIDTH(32)
  ) u_leading_zeros (
    .value({ones[31:1], 1'b1}),
    .count(zeros)
  );

  // stage 1 register, coarse shift
  logic [31:0] coarse;
  logic [4:0]  zeros_q;
  logic        sign_q;
  logic        zero_q;
  logic [7:0]  exponent_q;

  always_ff @(posedge clk) begin
    coarse <= magnitude << {zeros[4:2], 2'b00};
    zeros_q <= zeros;
    sign_q <= sign;
    zero_q <= value == '0;
    exponent_q <= exponent;
  end

  // fine shift and rounding
  logic [31:0] normalized;
  logic        wrapped;
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction;

  assign normalized = coarse << zeros_q[1:0];
  assign wrapped = ~normalized[31];
  assign round_up = normalized[7] & (normalized[8] | (|normalized[6:0]));
  assign round_carry = round_up & (&normalized[31:8]);
  assign fraction = normalized[30:8] + 23'(round_up);

  // biased exponent, E + 31 - zeros, one more after a carry or a wrap
  logic       step;
  logic [8:0] biased;
  logic [8:0] biased_next;
  logic [8:0] biased_final;
  logic       infinite;

  assign step = wrapped | round_carry;
  assign biased = {1'b0, exponent_q} + {4'b0000, ~zeros_q};
  assign biased_next = {1'b0, exponent_q} + {4'b0000, ~zeros_q} + 9'd1;
  assign biased_final = step ? biased_next : biased;
  assign infinite = step ? biased_next >= 9'd255 : biased >= 9'd255;

  // stage 2 register, special values
  always_ff @(posedge clk) begin
    if (zero_q) begin
      result <= '0;
    end else if (infinite) begin
      result <= {sign_q, 8'hff, 23'd0};
    end else if (biased_final == '0) begin
      result <= {sign_q, 31'd0};
    end else begin
      result <= {sign_q, biased_final[7:0], fraction};
    end
  end

endmodule
