module pbd_beat_planner #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        advance,

  input  logic [3:0]                  allocate_pointer,
  input  logic [7:0]                  entry_ready,
  input  logic [7:0][7:0][5:0]        entry_segment_length,
  input  logic [7:0][7:0][2:0]        entry_segment_plane,
  input  logic [7:0][3:0]             entry_plane_count,
  input  logic [7:0][5:0]             entry_data_lines,
  input  logic [7:0]                  entry_wide,

  output logic                        plan_valid,
  output logic [LANES-1:0]            plan_lane_en,
  output logic [LANES-1:0][8:0]       plan_lane_offset,
  output logic [LANES-1:0][5:0]       plan_lane_length,
  output logic [LANES-1:0][2:0]       plan_lane_plane,
  output logic [LANES-1:0][4:0]       plan_lane_vertex,
  output logic [8:0]                  plan_bits,
  output logic [1:0]                  plan_group,
  output logic                        plan_group_start,
  output logic                        plan_group_end,
  output logic                        plan_block_start,
  output logic                        plan_block_end,
  output logic [5:0]                  plan_data_lines,
  output logic [2:0]                  plan_entry
);

  // at 8 lanes every beat is exactly one plane segment, so the residual position stays 0
  localparam bit ALIGNED = (LANES == 8);

  logic              block_valid;
  logic [3:0]        load_pointer;
  logic              load_ready;
  logic              load;
  logic              produce;
  logic              finishing;
  logic              table_clock;
  logic              staged_clock;
  logic              plan_clock;
  logic [2:0]        block_entry;
  logic [7:0][5:0]   table_length;
  logic [7:0][2:0]   table_plane;
  logic [3:0]        block_planes;
  logic [5:0]        block_data_lines;
  logic              block_wide;

  logic [1:0]        group;
  logic [2:0]        segment;
  logic [2:0]        position;
  logic [2:0]        start;
  logic [4:0]        limit;
  logic [4:0]        reach;
  logic              group_start;
  logic              group_end;
  logic              block_end;
  logic [2:0][5:0]   length_row;
  logic [2:0][2:0]   plane_row;

  logic [LANES-1:0]        lane_en;
  logic [LANES-1:0][5:0]   lane_length;
  logic [LANES-1:0][2:0]   lane_plane;
  logic [LANES-1:0][4:0]   lane_vertex;

  logic                    staged_valid;
  logic [2:0]              staged_start;
  logic [2:0][5:0]         staged_row;
  logic [LANES-1:0]        staged_lane_en;
  logic [LANES-1:0][5:0]   staged_lane_length;
  logic [LANES-1:0][2:0]   staged_lane_plane;
  logic [LANES-1:0][4:0]   staged_lane_vertex;
  logic [1:0]              staged_group;
  logic                    staged_group_start;
  logic                    staged_group_end;
  logic                    staged_block_start;
  logic                    staged_block_end;
  logic [5:0]              staged_data_lines;
  logic [2:0]              staged_entry;
  logic                    staged_wide;
  logic [2:0]              staged_offset;
  logic [LANES:0][8:0]     point_offset;

  // block tables, loaded from the next descriptor as the last beat is planned
  assign load_ready = (load_pointer != allocate_pointer) & entry_ready[load_pointer[2:0]];
  assign produce = advance & block_valid;
  assign finishing = produce & block_end;
  assign load = (~block_valid | finishing) & load_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      load_pointer <= 4'd0;
    end else if (load) begin
      block_valid <= 1'b1;
      load_pointer <= load_pointer + 4'd1;
    end else if (finishing) begin
      block_valid <= 1'b0;
    end
  end

  pbd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    block_entry <= load_pointer[2:0];
    table_length <= entry_segment_length[load_pointer[2:0]];
    table_plane <= entry_segment_plane[load_pointer[2:0]];
    block_planes <= entry_plane_count[load_pointer[2:0]];
    block_data_lines <= entry_data_lines[load_pointer[2:0]];
    block_wide <= entry_wide[load_pointer[2:0]];
  end

  // position in the group by segment (active plane in order) and residual
  assign start = ALIGNED ? 3'd0 : position;

  // Above 8 lanes a block with long fields is cut into beats of 8 residuals, so that a beat stays
  // within 256 bits and fits the window.
  assign limit = (LANES > 8 && block_wide) ? 5'd8 : 5'(LANES);
  assign reach = {2'd0, start} + limit;
  assign group_start = (segment == 3'd0) & (start == 3'd0);
  assign group_end = ({1'b0, segment} + {2'd0, reach[4:3]}) >= block_planes;
  assign block_end = group_end & (group == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= 2'd0;
      segment <= 3'd0;
      position <= 3'd0;
    end else if (produce) begin
      if (group_end) begin
        group <= group + 2'd1;
        segment <= 3'd0;
        position <= 3'd0;
      end else begin
        segment <= segment + {1'b0, reach[4:3]};
        position <= reach[2:0];
      end
    end
  end

  // the three segments a beat can touch
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      length_row[r] = (32'(segment) + r < 8) ? table_length[3'(32'(segment) + r)] : 6'd0;
      plane_row[r] = table_plane[3'(32'(segment) + r)];
    end
  end

  // lane tags
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] point;
      point = {2'd0, start} + 5'(i);
      lane_en[i] = (i < 32'(limit)) & (({1'b0, segment} + {2'd0, point[4:3]}) < block_planes);
      lane_length[i] = lane_en[i] ? length_row[point[4:3]] : 6'd0;
      lane_plane[i] = plane_row[point[4:3]];
      lane_vertex[i] = {group, point[2:0]};
    end
  end

  // First planning stage. Both stages move together when the pending beat issues or is empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (advance) begin
      staged_valid <= block_valid;
    end
  end

  pbd_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_start <= start;
    staged_row <= length_row;
    staged_lane_en <= lane_en;
    staged_lane_length <= lane_length;
    staged_lane_plane <= lane_plane;
    staged_lane_vertex <= lane_vertex;
    staged_group <= group;
    staged_group_start <= group_start;
    staged_group_end <= group_end;
    staged_block_start <= group_start & (group == 2'd0);
    staged_block_end <= block_end;
    staged_data_lines <= block_data_lines;
    staged_entry <= block_entry;
    staged_wide <= block_wide;
  end

  // lane bit offsets from the residual counts in the first, second and third segment
  assign staged_offset = ALIGNED ? 3'd0 : staged_start;

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      logic [4:0] point;
      logic [3:0] first_count;
      logic [3:0] second_count;
      logic [1:0] third_count;
      point = {2'd0, staged_offset} + 5'(i);
      first_count = (point < 5'd8) ? 4'(i) : 4'd8 - {1'b0, staged_offset};
      second_count = (point < 5'd8) ? 4'd0 : (point < 5'd16) ? 4'(point - 5'd8) : 4'd8;
      third_count = (point < 5'd16) ? 2'd0 : 2'(point - 5'd16);
      point_offset[i] = 9'(first_count * staged_row[0]) + 9'(second_count * staged_row[1]) + 9'(third_count * staged_row[2]);
    end
  end

  // pending beat
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= 1'b0;
    end else if (advance) begin
      plan_valid <= staged_valid;
    end
  end

  pbd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance & staged_valid),
    .test_enable (scan_en),
    .gated_clk   (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan_lane_en <= staged_lane_en;
    plan_lane_offset <= point_offset[LANES-1:0];
    plan_lane_length <= staged_lane_length;
    plan_lane_plane <= staged_lane_plane;
    plan_lane_vertex <= staged_lane_vertex;
    plan_bits <= (LANES > 8 && staged_wide) ? point_offset[8] : point_offset[LANES];
    plan_group <= staged_group;
    plan_group_start <= staged_group_start;
    plan_group_end <= staged_group_end;
    plan_block_start <= staged_block_start;
    plan_block_end <= staged_block_end;
    plan_data_lines <= staged_data_lines;
    plan_entry <= staged_entry;
  end

endmodule
