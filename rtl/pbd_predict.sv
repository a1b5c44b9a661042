module pbd_predict #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  // lane stream
  input  logic                   lane_valid,
  input  logic [LANES-1:0]       lane_en,
  input  logic [LANES-1:0][2:0]  lane_plane,
  input  logic [LANES-1:0][4:0]  lane_vertex,
  input  logic [LANES-1:0][31:0] lane_residual,
  input  logic [1:0]             beat_group,
  input  logic                   beat_group_end,
  input  logic                   beat_block_start,
  input  logic [7:0]             block_active,
  input  logic [7:0][7:0]        block_exponent,
  input  logic [4:0]             block_slot,
  input  logic [26:0]            block_addr,
  // the same beats with values in FP32, five cycles later
  output logic                   float_valid,
  output logic [LANES-1:0]       float_en,
  output logic [LANES-1:0][2:0]  float_plane,
  output logic [LANES-1:0][2:0]  float_row,
  output logic [LANES-1:0][31:0] lane_float,
  output logic [1:0]             float_group,
  output logic                   float_group_end,
  output logic [7:0]             float_active,
  output logic [4:0]             float_slot,
  output logic [26:0]            float_addr
);

  localparam int STAGES = 5;

  // plane exponent of each lane
  logic [LANES-1:0][7:0] lane_exponent;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_exponent[lane] = block_exponent[lane_plane[lane]];
    end
  end

  // tags delayed alongside the values
  logic [STAGES:1]                  valid_q;
  logic [STAGES:1][LANES-1:0]       en_q;
  logic [STAGES:1][LANES-1:0][2:0]  plane_q;
  logic [STAGES:1][LANES-1:0][2:0]  row_q;
  logic [STAGES:1][1:0]             group_q;
  logic [STAGES:1]                  group_end_q;
  logic [STAGES:1][7:0]             active_q;
  logic [STAGES:1][4:0]             slot_q;
  logic [STAGES:1][26:0]            addr_q;
  logic [2:1]                       start_q;
  logic [3:1][LANES-1:0][7:0]       exponent_q;
  logic [LANES-1:0][2:0]            lane_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = lane_vertex[lane][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    en_q <= {en_q[STAGES-1:1], lane_en};
    plane_q <= {plane_q[STAGES-1:1], lane_plane};
    row_q <= {row_q[STAGES-1:1], lane_row};
    group_q <= {group_q[STAGES-1:1], beat_group};
    group_end_q <= {group_end_q[STAGES-1:1], beat_group_end};
    active_q <= {active_q[STAGES-1:1], block_active};
    slot_q <= {slot_q[STAGES-1:1], block_slot};
    addr_q <= {addr_q[STAGES-1:1], block_addr};
    start_q <= {start_q[1], lane_valid && beat_block_start};
    exponent_q <= {exponent_q[2:1], lane_exponent};
  end

  // prefix sums of the beat, stages 1 and 2
  logic [LANES-1:0][31:0] lane_sum;
  logic [7:0][31:0]       plane_total;

  pbd_prefix_sum #(
    .LANES(LANES)
  ) u_prefix_sum (
    .clk(clk),
    .lane_valid(lane_valid),
    .lane_en(lane_en),
    .lane_plane(lane_plane),
    .lane_residual(lane_residual),
    .registered_plane(plane_q[1]),
    .lane_sum(lane_sum),
    .plane_total(plane_total)
  );

  // running bases, the only one-cycle loop
  logic [7:0][31:0] base;
  logic [7:0][31:0] base_start;

  always_comb begin
    for (int plane = 0; plane < 8; plane++) begin
      base_start[plane] = start_q[2] ? '0 : base[plane];
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 8; plane++) begin
      base[plane] <= base_start[plane] + plane_total[plane];
    end
  end

  // lane values, stage 3
  logic [LANES-1:0][31:0] value_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      value_q[lane] <= base_start[plane_q[2][lane]] + lane_sum[lane];
    end
  end

  // FP32, stages 4 and 5
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pbd_normalize u_normalize (
      .clk(clk),
      .value(value_q[lane]),
      .exponent(exponent_q[3][lane]),
      .result(lane_float[lane])
    );
  end

  assign float_valid = valid_q[STAGES];
  assign float_en = en_q[STAGES];
  assign float_plane = plane_q[STAGES];
  assign float_row = row_q[STAGES];
  assign float_group = group_q[STAGES];
  assign float_group_end = group_end_q[STAGES];
  assign float_active = active_q[STAGES];
  assign float_slot = slot_q[STAGES];
  assign float_addr = addr_q[STAGES];

endmodule
