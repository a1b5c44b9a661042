`timescale 1ns/1ps

module pbd_xreset_tb;
  localparam realtime CLK_PERIOD = 0.943ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int RESET_CYCLES = 12;
  localparam int HRESET_CYCLES = 4;
  localparam int CORE_SETTLE = 8;
  localparam int FABRIC_SETTLE = 2;
  localparam int CHECK_CYCLES = 600;
  localparam int CHECK_HCLK_CYCLES = 226;
  localparam int ITEMS = 9;
  localparam int FABRIC_FIRST = 7;
  localparam int L2_STALL_CYCLES = 200;

  // clocks and resets from time 0, every other input idle; nothing else is initialised
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic l2_req_valid;
  logic l2_req_ready;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  pbd dut (.*);

  // The L2 takes requests from the start, or with +l2_stalled holds l2_req_ready low from time 0
  // until L2_STALL_CYCLES clk edges after rst_n rises, as an L2 that is busy or in its own reset
  // while pbd powers up. The reset is unknown at its first edges, and an if on an unknown reset
  // takes its else branch, so with the L2 ready those edges can empty a request register that the
  // reset leaves alone. With the L2 stalled the register keeps its power-up value through the reset.
  bit l2_stalled;

  initial begin
    l2_stalled = $test$plusargs("l2_stalled");
    l2_req_ready = !l2_stalled;
    if (l2_stalled) begin
      $display("L2 ready low from time 0 until %0d clk edges after rst_n rises", L2_STALL_CYCLES);
      wait (rst_n === 1'b1);
      repeat (L2_STALL_CYCLES) @(posedge clk);
      @(negedge clk);
      l2_req_ready = 1;
    end else begin
      $display("L2 ready from time 0");
    end
  end

  // control outputs, core ones first
  string names [ITEMS] = '{"l2_req_valid", "l2_rsp_ready", "tl_dec_ready", "tl_fet_ready", "tl_done_valid",
                           "vx_valid", "vx_miss", "ahb_readyout", "ahb_resp"};
  int samples [ITEMS];
  int unknown [ITEMS];
  realtime first_unknown [ITEMS];
  realtime first_sample [ITEMS];
  realtime last_sample [ITEMS];
  logic last_value [ITEMS];

  task automatic sample(input int item, input logic value);
    if (samples[item] == 0) begin
      first_sample[item] = $realtime;
    end
    last_sample[item] = $realtime;
    last_value[item] = value;
    samples[item]++;
    if ($isunknown(value)) begin
      if (unknown[item] == 0) begin
        first_unknown[item] = $realtime;
      end
      unknown[item]++;
    end
  endtask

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

  // Sampling starts while the resets are still low, once they have reached the output registers
  // (rst_n passes two synchronizer flops, the port stage and the core stage), and each side is
  // sampled at the falling edges of its own clock.
  initial begin
    int failed;
    int unknown_at_start;

    // the outputs must be unknown before the first clock edge, or the run is not four-state
    #(CLK_PERIOD / 4);
    unknown_at_start = $isunknown(l2_req_valid) + $isunknown(vx_valid) + $isunknown(tl_done_valid);

    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        @(negedge clk);
        repeat (CHECK_CYCLES) begin
          sample(0, l2_req_valid);
          sample(1, l2_rsp_ready);
          sample(2, tl_dec_ready);
          sample(3, tl_fet_ready);
          sample(4, tl_done_valid);
          sample(5, vx_valid);
          sample(6, vx_miss);
          @(negedge clk);
        end
      end
      begin
        repeat (FABRIC_SETTLE) @(posedge hclk);
        @(negedge hclk);
        repeat (CHECK_HCLK_CYCLES) begin
          sample(7, ahb_readyout);
          sample(8, ahb_resp);
          @(negedge hclk);
        end
      end
    join

    failed = 0;
    if (unknown_at_start == 3) begin
      $display("PASS four-state start: l2_req_valid, vx_valid and tl_done_valid are X before the first edge");
    end else begin
      $display("FAIL four-state start: only %0d of l2_req_valid, vx_valid and tl_done_valid are X before the first edge",
               unknown_at_start);
      failed++;
    end
    for (int item = 0; item < ITEMS; item++) begin
      if (unknown[item] == 0) begin
        $display("PASS %s: known at all %0d %s samples from %.3f to %.3f ns, %b at the end", names[item],
                 samples[item], item >= FABRIC_FIRST ? "hclk" : "clk", first_sample[item], last_sample[item],
                 last_value[item]);
      end else begin
        $display("FAIL %s: X or Z at %0d of %0d %s samples, the first at %.3f ns", names[item], unknown[item],
                 samples[item], item >= FABRIC_FIRST ? "hclk" : "clk", first_unknown[item]);
        failed++;
      end
    end
    $display("XRESET END");
    if (failed > 0) begin
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

  initial begin
    #(2us);
    $fatal(1, "watchdog: the reset check did not end");
  end

endmodule
