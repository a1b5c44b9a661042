module pbd_predict #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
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
  // the same beats with values in FP32, seven cycles later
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

  localparam int STAGES = 7;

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
  logic [4:1][LANES-1:0][7:0]       exponent_q;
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
    start_q <= {start_q[1], lane_valid && beat_block_start};
  end

  // Each stage's tags load only with a valid beat, since nothing reads them otherwise.
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clock;

  assign stage_enable = {valid_q[STAGES-1:1], lane_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    pbd_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        en_q[1] <= lane_en;
        plane_q[1] <= lane_plane;
        row_q[1] <= lane_row;
        group_q[1] <= beat_group;
        group_end_q[1] <= beat_group_end;
        active_q[1] <= block_active;
        slot_q[1] <= block_slot;
        addr_q[1] <= block_addr;
        exponent_q[1] <= lane_exponent;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        en_q[stage] <= en_q[stage - 1];
        plane_q[stage] <= plane_q[stage - 1];
        row_q[stage] <= row_q[stage - 1];
        group_q[stage] <= group_q[stage - 1];
        group_end_q[stage] <= group_end_q[stage - 1];
        active_q[stage] <= active_q[stage - 1];
        slot_q[stage] <= slot_q[stage - 1];
        addr_q[stage] <= addr_q[stage - 1];
      end

      if (stage <= 4) begin : g_exponent
        always_ff @(posedge stage_clock[stage]) begin
          exponent_q[stage] <= exponent_q[stage - 1];
        end
      end
    end
  end

  // prefix sums of the beat, stages 1 to 3
  logic [LANES-1:0][31:0] lane_sum;
  logic [7:0][31:0]       plane_total;

  pbd_prefix_sum #(
    .LANES(LANES)
  ) u_prefix_sum (
    .clk(clk),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .sum_valid(valid_q[2]),
    .lane_en(lane_en),
    .lane_plane(lane_plane),
    .lane_residual(lane_residual),
    .registered_plane(plane_q[2]),
    .lane_sum(lane_sum),
    .plane_total(plane_total)
  );

  // Every byte of every base has its own copy of the block start, so that no select net in the
  // loop fans out further than eight bits.
  logic [7:0][3:0] restart;

  always_ff @(posedge clk) begin
    restart <= {32{start_q[2]}};
  end

  // running bases, the only one-cycle loop, with the block start applied after the add
  logic [7:0][31:0] base;
  logic [7:0][31:0] base_sum;

  for (genvar plane = 0; plane < 8; plane++) begin : g_base
    pbd_prefix_adder #(
      .WIDTH(32)
    ) u_add (
      .a(base[plane]),
      .b(plane_total[plane]),
      .carry_in(1'b0),
      .sum(base_sum[plane])
    );

    for (genvar part = 0; part < 4; part++) begin : g_byte
      always_ff @(posedge clk) begin
        base[plane][8 * part +: 8] <= restart[plane][part] ? plane_total[plane][8 * part +: 8] : base_sum[plane][8 * part +: 8];
      end
    end
  end

  // one-hot base select of each lane, empty at a block start, copied per byte like the start
  logic [LANES-1:0][3:0][7:0] base_select;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 4; part++) begin
        for (int plane = 0; plane < 8; plane++) begin
          base_select[lane][part][plane] <= !start_q[2] && plane_q[2][lane] == 3'(plane);
        end
      end
    end
  end

  // lane values, stage 4
  logic [LANES-1:0][31:0] lane_base;
  logic [LANES-1:0][31:0] value;
  logic [LANES-1:0][31:0] value_q;

  always_comb begin
    lane_base = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 4; part++) begin
        for (int plane = 0; plane < 8; plane++) begin
          lane_base[lane][8 * part +: 8] = lane_base[lane][8 * part +: 8] | (base[plane][8 * part +: 8] & {8{base_select[lane][part][plane]}});
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_value
    pbd_prefix_adder #(
      .WIDTH(32)
    ) u_add (
      .a(lane_base[lane]),
      .b(lane_sum[lane]),
      .carry_in(1'b0),
      .sum(value[lane])
    );
  end

  // The sign is held twice, so that the 32 magnitude selects of a lane have a register of their own.
  logic [LANES-1:0] negative_q;

  always_ff @(posedge stage_clock[4]) begin
    value_q <= value;
    for (int lane = 0; lane < LANES; lane++) begin
      negative_q[lane] <= value[lane][31];
    end
  end

  // FP32, stages 5 to 7
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pbd_normalize u_normalize (
      .clk(clk),
      .value(value_q[lane]),
      .negative(negative_q[lane]),
      .exponent(exponent_q[4][lane]),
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
