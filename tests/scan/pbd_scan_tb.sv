`timescale 1ns/1ps

module pbd_scan_tb;
  localparam int CHAINS = 36;
  localparam int CORE_CHAINS = 35;
  localparam int MOST_CYCLES = 4096;

  // both clocks shift at 100 MHz, hclk 3 ns behind clk
  logic clk = 0;
  logic hclk = 0;
  logic [CORE_CHAINS-1:0] core_scan_in = '0;
  logic fabric_scan_in = 0;
  logic [CHAINS-1:0] scan_out;

  bit [MOST_CYCLES-1:0] shifted_in [CHAINS];
  bit [MOST_CYCLES-1:0] shifted_out [CHAINS];
  logic [31:0] pattern_state [CHAINS];
  int cycles;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 hclk = ~hclk;
  end

  pbd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .l2_req_valid  (),
    .l2_req_ready  (1'b0),
    .l2_req_addr   (),
    .l2_rsp_valid  (1'b0),
    .l2_rsp_ready  (),
    .l2_rsp_data   ('0),
    .tl_dec_valid  (1'b0),
    .tl_dec_ready  (),
    .tl_dec_addr   ('0),
    .tl_dec_slot   ('0),
    .tl_fet_valid  (1'b0),
    .tl_fet_ready  (),
    .tl_fet_addr   ('0),
    .tl_fet_vertex ('0),
    .tl_done_valid (),
    .tl_done_slot  (),
    .vx_valid      (),
    .vx_ready      (1'b0),
    .vx_data       (),
    .vx_miss       (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_sel       (1'b0),
    .ahb_addr      ('0),
    .ahb_trans     ('0),
    .ahb_write     (1'b0),
    .ahb_size      ('0),
    .ahb_wdata     ('0),
    .ahb_ready     (1'b1),
    .ahb_readyout  (),
    .ahb_rdata     (),
    .ahb_resp      (),
    .scan_en       (1'b1),
    .scan_in       ({fabric_scan_in, core_scan_in}),
    .scan_out      (scan_out)
  );

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // one bit a cycle into each chain, sampled and driven at the falling edge of its clock
  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles) || cycles < 1 || cycles > MOST_CYCLES) begin
      $fatal(1, "+shift_cycles must give 1 to %0d cycles", MOST_CYCLES);
    end
    for (int i = 0; i < CHAINS; i++) begin
      pattern_state[i] = 32'h9e37_79b9 ^ (32'(i + 1) * 32'h0100_0193);
    end

    fork
      for (int n = 0; n < cycles; n++) begin
        for (int i = 0; i < CORE_CHAINS; i++) begin
          shifted_out[i][n] = scan_out[i];
          pattern_state[i] = next_state(pattern_state[i]);
          shifted_in[i][n] = pattern_state[i][0];
          core_scan_in[i] = pattern_state[i][0];
        end
        @(negedge clk);
      end
      for (int n = 0; n < cycles; n++) begin
        shifted_out[CHAINS-1][n] = scan_out[CHAINS-1];
        pattern_state[CHAINS-1] = next_state(pattern_state[CHAINS-1]);
        shifted_in[CHAINS-1][n] = pattern_state[CHAINS-1][0];
        fabric_scan_in = pattern_state[CHAINS-1][0];
        @(negedge hclk);
      end
    join

    for (int i = 0; i < CHAINS; i++) begin
      $write("CHAIN %0d IN ", i);
      for (int n = 0; n < cycles; n++) begin
        $write("%0d", shifted_in[i][n]);
      end
      $write("\nCHAIN %0d OUT ", i);
      for (int n = 0; n < cycles; n++) begin
        $write("%0d", shifted_out[i][n]);
      end
      $write("\n");
    end
    $display("SCAN END");
    $finish;
  end

endmodule
