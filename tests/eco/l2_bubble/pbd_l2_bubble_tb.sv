`timescale 1ns/1ps

module pbd_l2_bubble_tb;
  import pbd_model_pkg::*;
  import pbd_scoreboard_pkg::*;

  // transfers in a row before a bubble, as in pbd_l2_bubble
  localparam int RUN_LENGTH = 8;
  // bubbles of exactly one cycle that the run with l2_req_ready held high must show
  localparam int MIN_BUBBLES = 20;
  localparam int BURST_BLOCKS = 12;
  localparam int GAP_BLOCKS = 12;
  localparam int CHECKED_BLOCKS = 2;
  localparam longint CYCLE_LIMIT = 20000;

  // clocks, resets and ports
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic l2_req_valid;
  logic l2_req_ready = 0;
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
  logic vx_ready = 0;
  logic [255:0] vx_data;
  logic vx_miss;

  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  logic [35:0] scan_out;

  pbd dut (
    .clk(clk),
    .rst_n(rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .tl_dec_valid(tl_dec_valid),
    .tl_dec_ready(tl_dec_ready),
    .tl_dec_addr(tl_dec_addr),
    .tl_dec_slot(tl_dec_slot),
    .tl_fet_valid(tl_fet_valid),
    .tl_fet_ready(tl_fet_ready),
    .tl_fet_addr(tl_fet_addr),
    .tl_fet_vertex(tl_fet_vertex),
    .tl_done_valid(tl_done_valid),
    .tl_done_slot(tl_done_slot),
    .vx_valid(vx_valid),
    .vx_ready(vx_ready),
    .vx_data(vx_data),
    .vx_miss(vx_miss),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(1'b0),
    .ahb_addr(12'd0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'd2),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // clocks at the speed grade's period
  initial
    forever begin
      #0.417 clk = 1;
      #0.416 clk = 0;
    end

  always #1.25 hclk = ~hclk;

  // blocks from one generator, L2 timing from another, so that every design sees the same blocks
  pbd_random rng;
  pbd_random timing;
  pbd_scoreboard board;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // L2 model
  typedef struct {
    address_t address;
    longint due;
  } l2_pending_t;

  l2_pending_t l2_pending[$];
  int l2_latency_min = 20;
  int l2_latency_max = 20;
  int l2_req_gap_pct = 0;
  bit l2_presenting = 0;
  longint l2_last_due = 0;
  longint l2_requests = 0;

  // request port history
  bit monitor = 0;
  bit ready_held = 0;
  int run = 0;
  int longest_run = 0;
  int bubbles = 0;
  bit after_full_run = 0;
  bit in_bubble = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  address_t previous_address = '0;

  bit offer_valid = 0;
  fetch_request_t fetch_offer;
  bit fetch_offer_valid = 0;

  always @(posedge clk) begin
    longint now;
    bit accepted;
    l2_pending_t entry;
    now = cycle + 1;
    cycle <= now;

    if (now > CYCLE_LIMIT) begin
      fail($sformatf("run still going after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    // Runs of transfers: at most RUN_LENGTH in a row. With l2_req_ready held high, a full run is
    // followed by exactly one cycle with l2_req_valid low, and a transfer in the cycle after it.
    accepted = l2_req_valid && l2_req_ready;
    if (monitor) begin
      if (in_bubble && ready_held && accepted)
        bubbles++;
      in_bubble = 0;
      if (after_full_run && ready_held) begin
        if (l2_req_valid)
          fail($sformatf("l2_req_valid high after %0d transfers in a row", RUN_LENGTH));
        else
          in_bubble = 1;
      end
      if (accepted) begin
        run++;
        if (run > longest_run)
          longest_run = run;
        if (run == RUN_LENGTH + 1)
          fail($sformatf("more than %0d L2 requests accepted in a row, the run started at edge %0d", RUN_LENGTH, now - longint'(run) + 1));
      end else begin
        run = 0;
      end
      after_full_run = accepted && run == RUN_LENGTH;

      if (previous_valid && !previous_ready)
        if (!l2_req_valid || l2_req_addr !== previous_address)
          fail("L2 request dropped or changed before it was taken");
    end
    previous_valid = l2_req_valid;
    previous_ready = l2_req_ready;
    previous_address = l2_req_addr;

    // every request once and in order, each answered after the latency
    if (accepted && monitor) begin
      board.l2_request(l2_req_addr);
      entry.address = l2_req_addr;
      entry.due = now + longint'(timing.range(l2_latency_min, l2_latency_max));
      if (entry.due <= l2_last_due)
        entry.due = l2_last_due + 1;
      l2_last_due = entry.due;
      l2_pending.push_back(entry);
      l2_requests++;
    end
    if (l2_rsp_valid && l2_rsp_ready) begin
      void'(l2_pending.pop_front());
      l2_presenting = 0;
    end

    // tiler and vertex sink
    if (tl_dec_valid && tl_dec_ready) begin
      board.accepted_decode(tl_dec_addr, int'(tl_dec_slot), now);
      offer_valid = 0;
    end
    if (tl_done_valid && monitor)
      void'(board.decode_done(int'(tl_done_slot), now));
    if (tl_fet_valid && tl_fet_ready) begin
      board.accepted_fetch(tl_fet_addr, int'(tl_fet_vertex), fetch_offer.expectation, now);
      fetch_offer_valid = 0;
    end
    if (vx_valid && vx_ready && monitor)
      void'(board.transferred(vx_miss, vx_data, now));
    while (board.complaints.size() > 0)
      fail(board.complaints.pop_front());

    // drivers
    if (!offer_valid && board.decode_queue.size() > 0) begin
      offer_valid = 1;
      tl_dec_addr <= board.decode_queue[0].address;
      tl_dec_slot <= 5'(board.decode_queue[0].slot);
      void'(board.decode_queue.pop_front());
    end
    tl_dec_valid <= offer_valid;
    if (!fetch_offer_valid && board.next_fetch(fetch_offer)) begin
      fetch_offer_valid = 1;
      tl_fet_addr <= fetch_offer.address;
      tl_fet_vertex <= 5'(fetch_offer.vertex);
    end
    tl_fet_valid <= fetch_offer_valid;
    vx_ready <= 1;

    l2_req_ready <= monitor && !timing.chance(l2_req_gap_pct);
    if (!l2_presenting && l2_pending.size() > 0 && l2_pending[0].due <= now + 1) begin
      l2_presenting = 1;
      l2_rsp_valid <= 1;
      l2_rsp_data <= board.memory_line(l2_pending[0].address);
    end else if (!l2_presenting) begin
      l2_rsp_valid <= 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_decodes();
    while (board.decode_queue.size() > 0 || offer_valid || board.waiting_done.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_fetches();
    while (board.fetch_queue.size() > 0 || fetch_offer_valid || board.in_flight.size() > 0)
      @(posedge clk);
  endtask

  task automatic finish_run();
    if (board.l2_work_left() != 0 || l2_pending.size() != 0)
      fail($sformatf("%0d lines never requested, %0d reads outstanding", board.l2_work_left(), l2_pending.size()));
    if (longest_run < RUN_LENGTH)
      fail($sformatf("no run of %0d transfers in a row, so the bubble was not reached", RUN_LENGTH));
    if (bubbles < MIN_BUBBLES)
      fail($sformatf("%0d bubbles of one cycle with l2_req_ready high, at least %0d expected", bubbles, MIN_BUBBLES));
    $display("summary: %0d core cycles, %0d blocks decoded, %0d L2 reads, longest run %0d, %0d bubbles, %0d vertices checked, %0d errors",
             cycle, board.total_done, l2_requests, longest_run, bubbles, board.checked_hits, errors);
    if (errors == 0) begin
      $display("ECO TEST PASS");
      $finish;
    end else begin
      $display("ECO TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  initial begin
    address_t blocks[$];
    rng = new(64'd1);
    timing = new(64'd2);
    board = new(rng);
    board.next_address = 27'h012_3400;

    // core and fabric reset, then wait for the ports to open
    wait_cycles(12);
    @(posedge hclk);
    hresetn <= 1;
    wait_cycles(3);
    #0.123;
    rst_n = 1;
    while (tl_dec_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 2000) begin
        fail("tl_dec_ready not high 2000 cycles after reset");
        finish_run();
      end
    end
    monitor = 1;

    // 33-line blocks back to back, l2_req_ready held high
    ready_held = 1;
    for (int i = 0; i < BURST_BLOCKS; i++) begin
      blocks.push_back(board.place(SHAPE_FULL));
      board.decode(blocks[i], i);
    end
    wait_decodes();
    wait_cycles(4);
    ready_held = 0;

    // mixed blocks, l2_req_ready low in a quarter of the cycles
    l2_latency_min = 5;
    l2_latency_max = 30;
    l2_req_gap_pct = 25;
    for (int i = 0; i < GAP_BLOCKS; i++) begin
      blocks.push_back(board.place(i % 2 == 0 ? SHAPE_FULL : board.random_shape()));
      board.decode(blocks[BURST_BLOCKS + i], BURST_BLOCKS + i);
    end
    wait_decodes();

    // the data behind the last blocks
    for (int i = blocks.size() - CHECKED_BLOCKS; i < blocks.size(); i++)
      board.fetch_block(blocks[i], EXPECT_HIT);
    wait_fetches();
    wait_cycles(10);
    finish_run();
  end

endmodule
