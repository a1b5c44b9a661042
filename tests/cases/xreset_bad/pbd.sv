module pbd (
  input  logic         clk,
  input  logic         rst_n,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [26:0]  l2_req_addr,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [255:0] l2_rsp_data,
  input  logic         tl_dec_valid,
  output logic         tl_dec_ready,
  input  logic [26:0]  tl_dec_addr,
  input  logic [4:0]   tl_dec_slot,
  input  logic         tl_fet_valid,
  output logic         tl_fet_ready,
  input  logic [26:0]  tl_fet_addr,
  input  logic [4:0]   tl_fet_vertex,
  output logic         tl_done_valid,
  output logic [4:0]   tl_done_slot,
  output logic         vx_valid,
  input  logic         vx_ready,
  output logic [255:0] vx_data,
  output logic         vx_miss,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_req_valid <= 1'b0;
      l2_rsp_ready <= 1'b0;
      tl_dec_ready <= 1'b0;
      tl_fet_ready <= 1'b0;
      tl_done_valid <= 1'b0;
      vx_valid <= 1'b0;
    end
  end

  // fault: vx_miss is never reset
  always_ff @(posedge clk) begin
    vx_miss <= vx_miss & vx_ready;
  end

  // fault: ahb_resp is not driven
  assign ahb_readyout = 1'b1;
  assign ahb_rdata = '0;
  assign l2_req_addr = '0;
  assign tl_done_slot = '0;
  assign vx_data = '0;
  assign scan_out = '0;

endmodule
