module pbd_decode_back #(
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
  input  logic                   beat_block_end,
  input  logic [7:0]             block_active,
  input  logic [7:0][7:0]        block_exponent,
  input  logic [4:0]             block_slot,
  input  logic [26:0]            block_addr,
  output logic                   transpose_release,
  // vertex write stream
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [255:0]           wr_data,
  output logic [4:0]             wr_slot,
  output logic [4:0]             wr_vertex,
  output logic [26:0]            wr_addr,
  output logic                   wr_first,
  output logic                   wr_last
);

  logic                   float_valid;
  logic [LANES-1:0]       float_en;
  logic [LANES-1:0][2:0]  float_plane;
  logic [LANES-1:0][2:0]  float_row;
  logic [LANES-1:0][31:0] lane_float;
  logic [1:0]             float_group;
  logic                   float_group_end;
  logic [7:0]             float_active;
  logic [4:0]             float_slot;
  logic [26:0]            float_addr;

  pbd_predict #(
    .LANES(LANES)
  ) u_predict (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_en(lane_en),
    .lane_plane(lane_plane),
    .lane_vertex(lane_vertex),
    .lane_residual(lane_residual),
    .beat_group(beat_group),
    .beat_group_end(beat_group_end),
    .beat_block_start(beat_block_start),
    .block_active(block_active),
    .block_exponent(block_exponent),
    .block_slot(block_slot),
    .block_addr(block_addr),
    .float_valid(float_valid),
    .float_en(float_en),
    .float_plane(float_plane),
    .float_row(float_row),
    .lane_float(lane_float),
    .float_group(float_group),
    .float_group_end(float_group_end),
    .float_active(float_active),
    .float_slot(float_slot),
    .float_addr(float_addr)
  );

  pbd_transpose #(
    .LANES(LANES)
  ) u_transpose (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .float_valid(float_valid),
    .float_en(float_en),
    .float_plane(float_plane),
    .float_row(float_row),
    .lane_float(lane_float),
    .float_group(float_group),
    .float_group_end(float_group_end),
    .float_active(float_active),
    .float_slot(float_slot),
    .float_addr(float_addr),
    .transpose_release(transpose_release),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_slot(wr_slot),
    .wr_vertex(wr_vertex),
    .wr_addr(wr_addr),
    .wr_first(wr_first),
    .wr_last(wr_last)
  );

  // The block end and the group bits of each lane vertex repeat what the beat's group already says,
  // so they are only checked here.
  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || !lane_valid || !beat_block_end || (beat_group_end && beat_group == 2'd3))
      else $error("block end outside the last beat of group 3");
    for (int lane = 0; lane < LANES; lane++) begin
      assert (reset !== 1'b0 || !lane_valid || !lane_en[lane] || lane_vertex[lane][4:3] == beat_group)
        else $error("lane %0d vertex outside the beat's group", lane);
    end
  end

endmodule
