`timescale 1ps/1fs

module pbd_idle_tb;
  localparam int RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;

  // clocks and resets from time 0, every request input idle and every ready input high
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic l2_req_valid;
  logic l2_req_ready = 1;
  logic [26:0] l2_req_addr;
  logic l2_rsp_valid = 0;
  logic l2_rsp_ready;
  logic [255:0] l2_rsp_data = '0;
  logic tl_dec_valid = 0;
  logic tl_dec_ready;
  logic [26:0] tl_dec_addr = '0;
  logic [4:0] tl_dec_slot = '0;
  logic tl_fet_valid = 0;
  logic tl_fet_ready;
  logic [26:0] tl_fet_addr = '0;
  logic [4:0] tl_fet_vertex = '0;
  logic tl_done_valid;
  logic [4:0] tl_done_slot;
  logic vx_valid;
  logic vx_ready = 1;
  logic [255:0] vx_data;
  logic vx_miss;
  logic ahb_sel = 0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  pbd dut (.*);

  // periods in ps; hclk starts a third of a core period late, so that no edges of the two clocks meet
  realtime clk_period = 833.0;
  realtime hclk_period = 2500.0;
  int settle_cycles = 400;
  int window_cycles = 2000;
  string vcd_file = "idle.vcd";

  initial begin
    void'($value$plusargs("clk_period_ps=%f", clk_period));
    void'($value$plusargs("hclk_period_ps=%f", hclk_period));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
  end

  always #(clk_period / 2) clk = ~clk;

  initial begin
    #(clk_period / 3);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // resets
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join
  end

  // cycles in the window in which an output asks or answers
  int requests;
  int fabric_answers;
  logic recording = 0;

  always @(negedge clk) begin
    if (recording && (l2_req_valid || tl_done_valid || vx_valid || vx_miss)) begin
      requests++;
    end
  end

  always @(negedge hclk) begin
    if (recording && ahb_resp) begin
      fabric_answers++;
    end
  end

  // settle, then record every net over the window
  initial begin
    realtime start;
    wait (rst_n && hresetn);
    repeat (settle_cycles) @(negedge clk);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    start = $realtime;
    recording = 1;
    repeat (window_cycles) @(negedge clk);
    recording = 0;
    $dumpflush;
    $display("IDLE WINDOW %.3f %.3f ps, %0d core cycles", start, $realtime, window_cycles);
    $display("IDLE OUTPUTS %0d core cycles with a request, %0d fabric cycles with an error response",
             requests, fabric_answers);
    $display("IDLE END");
    $finish;
  end

endmodule
