module pbd_prefix_sum #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   lane_valid,
  input  logic [LANES-1:0]       lane_en,
  input  logic [LANES-1:0][2:0]  lane_plane,
  input  logic [LANES-1:0][31:0] lane_residual,
  // lane planes of the beat one cycle later, from the tag pipeline
  input  logic [LANES-1:0][2:0]  registered_plane,
  output logic [LANES-1:0][31:0] lane_sum,
  output logic [7:0][31:0]       plane_total
);

  // same[lane][other]: lane other is enabled and carries the plane of lane
  logic [LANES-1:0][LANES-1:0] same;
  logic [LANES-1:0]            last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same[lane][other] = lane_en[other] && lane_plane[other] == lane_plane[lane];
      end
    end
  end

  // the last lane of each plane carries the plane's total for the beat
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      last[lane] = lane_valid && same[lane][lane];
      for (int other = lane + 1; other < LANES; other++) begin
        last[lane] = last[lane] && !same[lane][other];
      end
    end
  end

  // masked operands, compressor trees, stage 1 register and one carry-propagate adder per lane
  logic [LANES-1:0][31:0] prefix;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] sum_q;

    if (lane == 0) begin : g_first
      always_ff @(posedge clk) begin
        sum_q <= lane_residual[0];
      end

      assign prefix[0] = sum_q;
    end else begin : g_tree
      logic [lane:0][31:0] operand;
      logic [31:0]         tree_sum;
      logic [31:1]         tree_carry;
      logic [31:1]         carry_q;

      for (genvar other = 0; other < lane; other++) begin : g_operand
        assign operand[other] = lane_residual[other] & {32{same[lane][other]}};
      end

      assign operand[lane] = lane_residual[lane];

      pbd_carry_save_tree #(
        .OPERANDS(lane + 1),
        .WIDTH(32)
      ) u_tree (
        .operand(operand),
        .sum(tree_sum),
        .carry(tree_carry)
      );

      always_ff @(posedge clk) begin
        sum_q <= tree_sum;
        carry_q <= tree_carry;
      end

      assign prefix[lane] = sum_q + {carry_q, 1'b0};
    end
  end

  logic [LANES-1:0] last_q;

  always_ff @(posedge clk) begin
    last_q <= last;
  end

  // plane totals, a one-hot select of the last lanes
  logic [7:0][31:0] total;

  always_comb begin
    total = '0;
    for (int plane = 0; plane < 8; plane++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        total[plane] = total[plane] | (prefix[lane] & {32{last_q[lane] && registered_plane[lane] == 3'(plane)}});
      end
    end
  end

  // stage 2 register
  always_ff @(posedge clk) begin
    lane_sum <= prefix;
    plane_total <= total;
  end

endmodule
