module pbd #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 36
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [26:0]            l2_req_addr,
  input  logic                   l2_rsp_valid,
  output logic                   l2_rsp_ready,
  input  logic [255:0]           l2_rsp_data,
  input  logic                   tl_dec_valid,
  output logic                   tl_dec_ready,
  input  logic [26:0]            tl_dec_addr,
  input  logic [4:0]             tl_dec_slot,
  input  logic                   tl_fet_valid,
  output logic                   tl_fet_ready,
  input  logic [26:0]            tl_fet_addr,
  input  logic [4:0]             tl_fet_vertex,
  output logic                   tl_done_valid,
  output logic [4:0]             tl_done_slot,
  output logic                   vx_valid,
  input  logic                   vx_ready,
  output logic [255:0]           vx_data,
  output logic                   vx_miss,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_sel,
  input  logic [11:0]            ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [31:0]            ahb_wdata,
  input  logic                   ahb_ready,
  output logic                   ahb_readyout,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_resp,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                         port_reset;
  logic                         reset;
  logic                         stop;
  logic                         flush;
  logic                         ports_open;
  logic                         ports_enable;
  logic                         l2_idle;
  logic                         header_error;
  logic                         fetch_hit;
  logic                         fetch_miss;
  logic                         lane_valid;
  logic [LANES-1:0]             lane_en;
  logic [LANES-1:0][2:0]        lane_plane;
  logic [LANES-1:0][4:0]        lane_vertex;
  logic [LANES-1:0][31:0]       lane_residual;
  logic [1:0]                   beat_group;
  logic                         beat_group_end;
  logic                         beat_block_start;
  logic                         beat_block_end;
  logic [7:0]                   block_active;
  logic [7:0][7:0]              block_exponent;
  logic [4:0]                   block_slot;
  logic [26:0]                  block_addr;
  logic                         transpose_release;
  logic                         wr_valid;
  logic                         wr_ready;
  logic [255:0]                 wr_data;
  logic [4:0]                   wr_slot;
  logic [4:0]                   wr_vertex;
  logic [26:0]                  wr_addr;
  logic                         wr_first;
  logic                         wr_last;
  logic                         control_request;
  logic [1:0]                   control_held;
  logic                         control_acknowledge;
  logic                         status_request;
  logic [129:0]                 status_held;
  logic                         status_acknowledge;

  // scan chains are stitched after placement
  assign scan_out = '0;

  pbd_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  // decode
  pbd_decode_front #(
    .LANES (LANES)
  ) u_front (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tl_dec_valid      (tl_dec_valid),
    .tl_dec_ready      (tl_dec_ready),
    .tl_dec_addr       (tl_dec_addr),
    .tl_dec_slot       (tl_dec_slot),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_ready      (l2_rsp_ready),
    .l2_rsp_data       (l2_rsp_data),
    .stop              (stop),
    .ports_open        (ports_enable),
    .l2_idle           (l2_idle),
    .header_error      (header_error),
    .lane_valid        (lane_valid),
    .lane_en           (lane_en),
    .lane_plane        (lane_plane),
    .lane_vertex       (lane_vertex),
    .lane_residual     (lane_residual),
    .beat_group        (beat_group),
    .beat_group_end    (beat_group_end),
    .beat_block_start  (beat_block_start),
    .beat_block_end    (beat_block_end),
    .block_active      (block_active),
    .block_exponent    (block_exponent),
    .block_slot        (block_slot),
    .block_addr        (block_addr),
    .transpose_release (transpose_release)
  );

  pbd_decode_back #(
    .LANES (LANES)
  ) u_back (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_en           (lane_en),
    .lane_plane        (lane_plane),
    .lane_vertex       (lane_vertex),
    .lane_residual     (lane_residual),
    .beat_group        (beat_group),
    .beat_group_end    (beat_group_end),
    .beat_block_start  (beat_block_start),
    .beat_block_end    (beat_block_end),
    .block_active      (block_active),
    .block_exponent    (block_exponent),
    .block_slot        (block_slot),
    .block_addr        (block_addr),
    .transpose_release (transpose_release),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_slot           (wr_slot),
    .wr_vertex         (wr_vertex),
    .wr_addr           (wr_addr),
    .wr_first          (wr_first),
    .wr_last           (wr_last)
  );

  // store and fetch
  pbd_store u_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .ports_open    (ports_enable),
    .flush         (flush),
    .tl_fet_valid  (tl_fet_valid),
    .tl_fet_ready  (tl_fet_ready),
    .tl_fet_addr   (tl_fet_addr),
    .tl_fet_vertex (tl_fet_vertex),
    .tl_done_valid (tl_done_valid),
    .tl_done_slot  (tl_done_slot),
    .vx_valid      (vx_valid),
    .vx_ready      (vx_ready),
    .vx_data       (vx_data),
    .vx_miss       (vx_miss),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_slot       (wr_slot),
    .wr_vertex     (wr_vertex),
    .wr_addr       (wr_addr),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .fetch_hit     (fetch_hit),
    .fetch_miss    (fetch_miss)
  );

  // control, status and counters, core side
  pbd_core_ctrl u_ctrl (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .control_request     (control_request),
    .control_held        (control_held),
    .control_acknowledge (control_acknowledge),
    .status_request      (status_request),
    .status_held         (status_held),
    .status_acknowledge  (status_acknowledge),
    .l2_idle             (l2_idle),
    .block_done          (tl_done_valid),
    .fetch_hit           (fetch_hit),
    .fetch_miss          (fetch_miss),
    .header_error        (header_error),
    .stop                (stop),
    .flush               (flush),
    .ports_open          (ports_open),
    .ports_enable        (ports_enable)
  );

  // registers, fabric side
  pbd_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_sel             (ahb_sel),
    .ahb_addr            (ahb_addr),
    .ahb_trans           (ahb_trans),
    .ahb_size            (ahb_size),
    .ahb_wdata           (ahb_wdata),
    .ahb_write           (ahb_write),
    .ahb_ready           (ahb_ready),
    .ahb_readyout        (ahb_readyout),
    .ahb_rdata           (ahb_rdata),
    .ahb_resp            (ahb_resp),
    .control_request     (control_request),
    .control_held        (control_held),
    .control_acknowledge (control_acknowledge),
    .status_request      (status_request),
    .status_held         (status_held),
    .status_acknowledge  (status_acknowledge),
    .ports_open          (ports_open)
  );

endmodule
