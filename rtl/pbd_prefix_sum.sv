module pbd_prefix_sum #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   lane_valid,
  // the beat in the stage 2 registers is valid
  input  logic                   sum_valid,
  input  logic [LANES-1:0]       lane_en,
  input  logic [LANES-1:0][2:0]  lane_plane,
  input  logic [LANES-1:0][31:0] lane_residual,
  // lane planes of the beat two cycles later, from the tag pipeline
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

  // Stage 1 register. The plane compares get a stage of their own, so that the tree stage starts
  // with its masks in registers.
  logic [LANES-1:0][31:0] residual_q;
  logic [2:1][LANES-1:0]  last_q;

  logic residual_clock;
  logic sum_clock;

  pbd_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_q <= lane_residual;
  end

  always_ff @(posedge clk) begin
    last_q <= {last_q[1], last};
  end

  // masked operands, compressor trees, stage 2 register and one carry-propagate adder per lane
  logic [LANES-1:0][31:0] prefix;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] sum_q;

    if (lane == 0) begin : g_first
      always_ff @(posedge clk) begin
        sum_q <= residual_q[0];
      end

      assign prefix[0] = sum_q;
    end else begin : g_tree
      logic [3:0][lane-1:0] same_q;
      logic [lane:0][31:0]  operand;
      logic [31:0]          tree_sum;
      logic [31:1]          tree_carry;
      logic [31:1]          carry_q;

      // a copy of the masks for every byte of the operands
      always_ff @(posedge clk) begin
        same_q <= {4{same[lane][lane-1:0]}};
      end

      for (genvar other = 0; other < lane; other++) begin : g_operand
        for (genvar part = 0; part < 4; part++) begin : g_byte
          assign operand[other][8 * part +: 8] = residual_q[other][8 * part +: 8] & {8{same_q[part][other]}};
        end
      end

      assign operand[lane] = residual_q[lane];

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

      pbd_prefix_adder #(
        .WIDTH(32)
      ) u_add (
        .a(sum_q),
        .b({carry_q, 1'b0}),
        .carry_in(1'b0),
        .sum(prefix[lane])
      );
    end
  end

  // plane totals, a one-hot select of the last lanes
  logic [7:0][31:0] total;

  always_comb begin
    total = '0;
    for (int plane = 0; plane < 8; plane++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        total[plane] = total[plane] | (prefix[lane] & {32{last_q[2][lane] && registered_plane[lane] == 3'(plane)}});
      end
    end
  end

  // Stage 3 registers. The lane sums load only with a valid beat. The plane totals load at every edge,
  // since the running bases add them at every edge and an invalid beat's totals are zero.
  pbd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    lane_sum <= prefix;
  end

  always_ff @(posedge clk) begin
    plane_total <= total;
  end

endmodule
