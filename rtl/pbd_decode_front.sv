module pbd_decode_front #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    tl_dec_valid,
  output logic                    tl_dec_ready,
  input  logic [26:0]             tl_dec_addr,
  input  logic [4:0]              tl_dec_slot,

  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic [26:0]             l2_req_addr,
  input  logic                    l2_rsp_valid,
  output logic                    l2_rsp_ready,
  input  logic [255:0]            l2_rsp_data,

  input  logic                    stop,
  input  logic                    ports_open,
  output logic                    l2_idle,
  output logic                    header_error,

  output logic                    lane_valid,
  output logic [LANES-1:0]        lane_en,
  output logic [LANES-1:0][2:0]   lane_plane,
  output logic [LANES-1:0][4:0]   lane_vertex,
  output logic [LANES-1:0][31:0]  lane_residual,
  output logic [1:0]              beat_group,
  output logic                    beat_group_end,
  output logic                    beat_block_start,
  output logic                    beat_block_end,
  output logic [7:0]              block_active,
  output logic [7:0][7:0]         block_exponent,
  output logic [4:0]              block_slot,
  output logic [26:0]             block_addr,

  input  logic                    transpose_release
);

  logic                  header_valid;
  logic [127:0]          header;
  logic [7:0]            parsed_active;
  logic [7:0][5:0]       parsed_segment_length;
  logic [7:0][2:0]       parsed_segment_plane;
  logic [3:0]            parsed_plane_count;
  logic [5:0]            parsed_data_lines;
  logic                  parsed_wide;
  logic                  parsed_error;

  logic                  line_valid;
  logic [255:0]          line_data;
  logic                  line_free;
  logic                  line_ready;
  logic                  read;
  logic [255:0]          read_data;
  logic                  read_data_valid;

  logic [3:0]            allocate_pointer;
  logic [7:0]            entry_ready;
  logic [7:0][26:0]      entry_addr;
  logic [7:0][4:0]       entry_slot;
  logic [7:0][127:0]     entry_line;
  logic [7:0][7:0][7:0]  entry_exponent;
  logic [7:0][7:0]       entry_active;
  logic [7:0][7:0][5:0]  entry_segment_length;
  logic [7:0][7:0][2:0]  entry_segment_plane;
  logic [7:0][3:0]       entry_plane_count;
  logic [7:0][5:0]       entry_data_lines;
  logic [7:0]            entry_wide;
  logic                  block_taken;

  pbd_fetcher u_fetcher (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .stop                  (stop),
    .ports_open            (ports_open),
    .l2_idle               (l2_idle),
    .header_error          (header_error),
    .tl_dec_valid          (tl_dec_valid),
    .tl_dec_ready          (tl_dec_ready),
    .tl_dec_addr           (tl_dec_addr),
    .tl_dec_slot           (tl_dec_slot),
    .l2_req_valid          (l2_req_valid),
    .l2_req_ready          (l2_req_ready),
    .l2_req_addr           (l2_req_addr),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_ready          (l2_rsp_ready),
    .l2_rsp_data           (l2_rsp_data),
    .header_valid          (header_valid),
    .header                (header),
    .parsed_active         (parsed_active),
    .parsed_segment_length (parsed_segment_length),
    .parsed_segment_plane  (parsed_segment_plane),
    .parsed_plane_count    (parsed_plane_count),
    .parsed_data_lines     (parsed_data_lines),
    .parsed_wide           (parsed_wide),
    .parsed_error          (parsed_error),
    .line_valid            (line_valid),
    .line_data             (line_data),
    .line_free             (line_free),
    .allocate_pointer      (allocate_pointer),
    .entry_ready           (entry_ready),
    .entry_addr            (entry_addr),
    .entry_slot            (entry_slot),
    .entry_line            (entry_line),
    .entry_exponent        (entry_exponent),
    .entry_active          (entry_active),
    .entry_segment_length  (entry_segment_length),
    .entry_segment_plane   (entry_segment_plane),
    .entry_plane_count     (entry_plane_count),
    .entry_data_lines      (entry_data_lines),
    .entry_wide            (entry_wide),
    .block_taken           (block_taken)
  );

  pbd_header_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk            (clk),
    .scan_en        (scan_en),
    .header_valid   (header_valid),
    .header         (header),
    .active         (parsed_active),
    .segment_length (parsed_segment_length),
    .segment_plane  (parsed_segment_plane),
    .plane_count    (parsed_plane_count),
    .data_lines     (parsed_data_lines),
    .wide           (parsed_wide),
    .error          (parsed_error)
  );

  pbd_staging u_staging (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_free       (line_free),
    .line_ready      (line_ready),
    .read            (read),
    .read_data       (read_data),
    .read_data_valid (read_data_valid)
  );

  pbd_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .allocate_pointer     (allocate_pointer),
    .entry_ready          (entry_ready),
    .entry_addr           (entry_addr),
    .entry_slot           (entry_slot),
    .entry_line           (entry_line),
    .entry_exponent       (entry_exponent),
    .entry_active         (entry_active),
    .entry_segment_length (entry_segment_length),
    .entry_segment_plane  (entry_segment_plane),
    .entry_plane_count    (entry_plane_count),
    .entry_data_lines     (entry_data_lines),
    .entry_wide           (entry_wide),
    .block_taken          (block_taken),
    .line_ready           (line_ready),
    .read                 (read),
    .read_data            (read_data),
    .read_data_valid      (read_data_valid),
    .transpose_release    (transpose_release),
    .lane_valid           (lane_valid),
    .lane_en              (lane_en),
    .lane_plane           (lane_plane),
    .lane_vertex          (lane_vertex),
    .lane_residual        (lane_residual),
    .beat_group           (beat_group),
    .beat_group_end       (beat_group_end),
    .beat_block_start     (beat_block_start),
    .beat_block_end       (beat_block_end),
    .block_active         (block_active),
    .block_exponent       (block_exponent),
    .block_slot           (block_slot),
    .block_addr           (block_addr)
  );

endmodule
