module pbd_header_parser #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             header_valid,
  input  logic [127:0]     header,
  output logic [7:0]       active,
  output logic [7:0][5:0]  segment_length,
  output logic [7:0][2:0]  segment_plane,
  output logic [3:0]       plane_count,
  output logic [5:0]       data_lines,
  output logic             wide,
  output logic             error
);

  // a field longer than this would push a full beat of LANES lanes past 256 bits
  localparam int BEAT_FIELD_LIMIT = 256 / LANES;

  logic [7:0]       enable;
  logic [7:0][5:0]  length;
  logic [7:0][5:0]  clamped;
  logic [7:0][8:0]  term;
  logic [7:0]       overlong;
  logic [7:0]       too_wide;
  logic [7:0]       enabled_active;
  logic [7:0][2:0]  rank;
  logic             stage_clock;
  logic [7:0][5:0]  held_length;
  logic [7:0]       held_active;
  logic [7:0][2:0]  held_rank;
  logic [8:0]       held_sum;
  logic [8:0]       held_carry;

  logic [8:0]       sum_a;
  logic [8:0]       carry_a;
  logic [8:0]       sum_b;
  logic [8:0]       carry_b;
  logic [8:0]       sum_c;
  logic [8:0]       carry_c;
  logic [8:0]       sum_d;
  logic [8:0]       carry_d;
  logic [8:0]       sum_e;
  logic [8:0]       carry_e;
  logic [8:0]       sum_f;
  logic [8:0]       carry_f;
  logic [8:0]       sum_g;
  logic [8:0]       carry_g;

  function automatic logic [17:0] compress(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c);
    logic [8:0] sum;
    logic [7:0] majority;
    sum = a ^ b ^ c;
    majority = (a[7:0] & b[7:0]) | (a[7:0] & c[7:0]) | (b[7:0] & c[7:0]);
    return {majority, 1'b0, sum};
  endfunction

  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic low_a;
    logic high_a;
    logic low_b;
    logic high_b;
    logic low_c;
    logic high_c;
    low_a = bits[0] ^ bits[1] ^ bits[2];
    high_a = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    low_b = bits[3] ^ bits[4] ^ bits[5];
    high_b = (bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]);
    low_c = low_a ^ low_b ^ bits[6];
    high_c = (low_a & low_b) | (low_a & bits[6]) | (low_b & bits[6]);
    return {(high_a & high_b) | (high_a & high_c) | (high_b & high_c), high_a ^ high_b ^ high_c, low_c};
  endfunction

  assign enable = header[7:0];

  // clamp and mask
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      length[p] = header[8 + 6 * p +: 6];
      clamped[p] = {length[p][5], length[p][4:0] & {5{~length[p][5]}}};
      enabled_active[p] = enable[p] & (length[p] != 6'd0);
      overlong[p] = enable[p] & length[p][5] & (length[p][4:0] != 5'd0);
      too_wide[p] = enabled_active[p] & (32'(clamped[p]) > BEAT_FIELD_LIMIT);
      term[p] = enabled_active[p] ? {3'd0, clamped[p]} : 9'd0;
    end
  end

  // plane order among the active planes
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rank[p] = count_seven(enabled_active[6:0] & 7'((8'd1 << p) - 8'd1));
    end
  end

  // length sum with the rounding constant, carry-save
  assign {carry_a, sum_a} = compress(term[0], term[1], term[2]);
  assign {carry_b, sum_b} = compress(term[3], term[4], term[5]);
  assign {carry_c, sum_c} = compress(term[6], term[7], 9'd3);
  assign {carry_d, sum_d} = compress(sum_a, carry_a, sum_b);
  assign {carry_e, sum_e} = compress(carry_b, sum_c, carry_c);
  assign {carry_f, sum_f} = compress(sum_d, carry_d, sum_e);
  assign {carry_g, sum_g} = compress(sum_f, carry_f, carry_e);

  // parse register, between the compressor tree and the final adder, written only for a header
  pbd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    held_length <= clamped;
    held_active <= enabled_active;
    held_rank <= rank;
    held_sum <= sum_g;
    held_carry <= carry_g;
    error <= |overlong;
    wide <= |too_wide;
  end

  // compact the active planes into segment order
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      segment_length[s] = 6'd0;
      segment_plane[s] = 3'd0;
      for (int p = s; p < 8; p++) begin
        segment_length[s] = segment_length[s] | (held_length[p] & {6{held_active[p] & (held_rank[p] == 3'(s))}});
        segment_plane[s] = segment_plane[s] | (3'(p) & {3{held_active[p] & (held_rank[p] == 3'(s))}});
      end
    end
  end

  assign active = held_active;
  assign plane_count = {1'b0, count_seven(held_active[6:0])} + {3'd0, held_active[7]};

  // (sum of lengths + 3) / 8 lines after line 0
  assign data_lines = 6'((held_sum + held_carry) >> 3);

endmodule
