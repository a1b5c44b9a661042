`timescale 1ns/1ps

module pbd_tb;
  import pbd_model_pkg::*;
  import pbd_scoreboard_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_BLOCKS = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_MISSES = 12'h018;
  localparam logic [11:0] REG_HDR_ERRORS = 12'h01C;

  localparam int STATUS_L2_IDLE = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_FLUSH_BUSY = 2;

  localparam int HIT_LATENCY_LIMIT = 6;
  localparam int FETCH_LIMIT = 6;
  // A claim is at least two edges before the first of 32 store writes, and decode-done follows
  // the last write by one edge, so the claim lies at least 34 edges before decode-done.
  localparam int CLAIM_TO_DONE = 34;
  // rst_n first sampled low at edge 1: the ready outputs are low from edge 5 and the valid
  // outputs from edge 6, counted as this bench samples them
  localparam int READY_SETTLE = 5;
  localparam int VALID_SETTLE = 6;
  localparam int FLUSH_MARGIN = 20;
  localparam int STOP_SETTLE = 80;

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

  logic ahb_sel = 0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // another slave's data phase drives HREADY while it lasts
  logic foreign_phase = 0;
  logic foreign_ready = 1;
  assign ahb_ready = foreign_phase ? foreign_ready : ahb_readyout;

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
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "random";
  int seed = 1;
  int scale = 1;
  real period_ns = 0.833;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;
  longint watchdog_cycles = 80000;
  pbd_random rng;
  pbd_random noise;
  pbd_scoreboard board;
  int errors = 0;
  longint cycle = 0;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.833;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  // hclk starts at an offset drawn per run from its seed and every character of its test names,
  // and each of its cycles lasts 2.501 to 2.509 ns, drawn from the same generator, so that its
  // edges drift against clk and the register crossings meet clk at every phase over a run, at any
  // core period. The mean cycle of 2.505 ns is 0.2% longer than 2.5 ns.
  real hclk_start_ns = 0.37;

  initial begin
    pbd_random draw;
    string names;
    int run_seed;
    int period_ps;
    longint unsigned key;
    names = "random";
    run_seed = 1;
    void'($value$plusargs("test=%s", names));
    void'($value$plusargs("seed=%d", run_seed));
    key = longint'(run_seed) * 1000 + 5003;
    for (int i = 0; i < names.len(); i++)
      key = key * 31 + longint'(names.getc(i));
    draw = new(key);
    hclk_start_ns = real'(draw.range(0, 2499)) / 1000.0;
    #(hclk_start_ns);
    forever begin
      period_ps = draw.range(2501, 2509);
      #(real'(period_ps - period_ps / 2) / 1000.0) hclk = 1;
      #(real'(period_ps / 2) / 1000.0) hclk = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // tiler and sink settings
  bit decode_offer_valid = 0;
  bit fetch_offer_valid = 0;
  fetch_request_t fetch_offer;
  int decode_gap = 0;
  int fetch_gap = 0;
  int decode_gap_pct = 0;
  int fetch_gap_pct = 0;
  int vx_low_pct = 0;
  int vx_low_left = 0;
  bit vx_hold_low = 0;
  bit watch_done_valid = 0;
  address_t watch_done_address = '0;
  bit stop_enforced = 0;
  longint first_decode_after_release = -1;
  longint first_fetch_after_release = -1;

  // measurement window on decode-done pulses
  longint window_first = -1;
  longint window_last = -1;
  longint window_first_time = 0;
  longint window_last_time = 0;
  longint window_first_transfers = 0;
  longint window_last_transfers = 0;

  // L2 model settings
  typedef struct {
    address_t address;
    longint due;
  } l2_pending_t;

  l2_pending_t l2_pending[$];
  int l2_latency_min = 80;
  int l2_latency_max = 80;
  int l2_req_gap_pct = 0;
  int l2_rsp_gap_pct = 0;
  bit l2_req_blocked = 0;
  bit l2_presenting = 0;
  longint l2_last_due = 0;
  longint l2_requests = 0;

  // port history
  int low_edges = 0;
  int high_edges = 0;
  // Until rst_n first rises the flops hold their power-up values, so the outputs mean nothing
  // until the reset has reached them (the edges of the table in the interface document).
  bit powered_up = 0;
  int last_busy_edge = -1;
  bit previous_vx_valid = 0;
  bit previous_vx_ready = 0;
  vertex_t previous_vx_data = '0;
  bit previous_vx_miss = 0;
  bit previous_l2_valid = 0;
  bit previous_l2_ready = 0;
  address_t previous_l2_address = '0;

  // vertex port history for the stalled re-decode
  typedef struct {
    address_t address;
    longint accepted;
    bit miss;
  } delivery_t;

  longint vx_high_last = -1;
  bit record_deliveries = 0;
  delivery_t deliveries[$];

  // register side
  bit ctrl_stop = 0;
  longint ctrl_time = 0;
  int ahb_foreign_pct = 0;

  // core clock: scoreboard, then the tiler, sink and L2 drivers
  always @(posedge clk) begin
    longint now;
    int latency;
    address_t finished;
    fetch_request_t request;
    l2_pending_t entry;
    delivery_t delivery;
    now = cycle + 1;
    cycle <= now;

    if (now > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      $display("FIGURE hit_latency_cycles %0d", board.longest_hit);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
      powered_up = 1;
    end

    // ports idle while the core is in reset
    if (low_edges > 0 && (tl_dec_ready || tl_fet_ready || l2_rsp_ready || vx_valid || l2_req_valid || tl_done_valid))
      last_busy_edge = low_edges;
    if (low_edges >= READY_SETTLE) begin
      if (tl_dec_ready || tl_fet_ready || l2_rsp_ready)
        fail($sformatf("%0d edges into core reset: tl_dec_ready %b, tl_fet_ready %b, l2_rsp_ready %b", low_edges, tl_dec_ready, tl_fet_ready, l2_rsp_ready));
    end
    if (low_edges >= VALID_SETTLE) begin
      if (vx_valid || l2_req_valid || tl_done_valid)
        fail($sformatf("%0d edges into core reset: vx_valid %b, l2_req_valid %b, tl_done_valid %b", low_edges, vx_valid, l2_req_valid, tl_done_valid));
    end
    if (rst_n && high_edges <= 3 && (tl_dec_ready || tl_fet_ready || l2_rsp_ready))
      fail($sformatf("%0d edges after core reset: tl_dec_ready %b, tl_fet_ready %b, l2_rsp_ready %b", high_edges, tl_dec_ready, tl_fet_ready, l2_rsp_ready));

    // decode command
    if (tl_dec_valid && tl_dec_ready) begin
      board.accepted_decode(tl_dec_addr, int'(tl_dec_slot), now);
      decode_offer_valid = 0;
      decode_gap = rng.chance(decode_gap_pct) ? rng.range(1, 6) : 0;
      if (stop_enforced)
        fail($sformatf("decode command %h accepted while STOP is set", tl_dec_addr));
      if (first_decode_after_release < 0)
        first_decode_after_release = now;
    end

    // fetch request
    if (tl_fet_valid && tl_fet_ready) begin
      board.accepted_fetch(tl_fet_addr, int'(tl_fet_vertex), fetch_offer.expectation, now);
      fetch_offer_valid = 0;
      fetch_gap = rng.chance(fetch_gap_pct) ? rng.range(1, 4) : 0;
      if (first_fetch_after_release < 0)
        first_fetch_after_release = now;
    end

    // vertex out, in request order
    if (vx_valid && vx_ready && powered_up) begin
      if (record_deliveries && board.in_flight.size() > 0) begin
        delivery.address = board.in_flight[0].address;
        delivery.accepted = board.in_flight[0].accepted;
        delivery.miss = vx_miss;
        deliveries.push_back(delivery);
      end
      latency = board.transferred(vx_miss, vx_data, now);
      if (latency > HIT_LATENCY_LIMIT) begin
        $display("[%0.3f ns] ERROR hit latency of %0d edges with vx_ready high", $realtime, latency);
        $display("FIGURE hit_latency_cycles %0d", board.longest_hit);
        $display("BENCH FAIL");
        $error("hit latency %0d exceeds %0d", latency, HIT_LATENCY_LIMIT);
      end
    end
    if (!vx_ready)
      board.ready_low_count++;
    if (vx_ready)
      vx_high_last = now;
    if (board.in_flight.size() > FETCH_LIMIT)
      fail($sformatf("%0d fetches outstanding, at most %0d allowed", board.in_flight.size(), FETCH_LIMIT));

    // a valid vertex holds while it waits
    if (powered_up && low_edges == 0 && high_edges > 1 && previous_vx_valid && !previous_vx_ready)
      if (!vx_valid || vx_data !== previous_vx_data || vx_miss !== previous_vx_miss)
        fail("vx port dropped or changed a vertex under back-pressure");
    previous_vx_valid = vx_valid;
    previous_vx_ready = vx_ready;
    previous_vx_data = vx_data;
    previous_vx_miss = vx_miss;

    // decode done, in command order
    if (tl_done_valid && powered_up && low_edges < VALID_SETTLE) begin
      finished = board.decode_done(int'(tl_done_slot), now);
      if (board.total_done == window_first) begin
        window_first_time = now;
        window_first_transfers = board.transfers;
      end
      if (board.total_done == window_last) begin
        window_last_time = now;
        window_last_transfers = board.transfers;
      end
      if (watch_done_valid && finished == watch_done_address) begin
        request.address = watch_done_address;
        request.vertex = 31;
        request.expectation = EXPECT_HIT;
        board.fetch_queue.push_front(request);
        watch_done_valid = 0;
      end
    end

    // L2 request and return
    if (l2_req_valid && l2_req_ready && powered_up) begin
      if (low_edges > 0)
        fail("L2 request during core reset");
      board.l2_request(l2_req_addr);
      entry.address = l2_req_addr;
      entry.due = now + longint'(rng.range(l2_latency_min, l2_latency_max));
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
    if (low_edges == 0 && high_edges > 1 && previous_l2_valid && !previous_l2_ready)
      if (!l2_req_valid || l2_req_addr !== previous_l2_address)
        fail("L2 request dropped or changed before it was taken");
    previous_l2_valid = l2_req_valid;
    previous_l2_ready = l2_req_ready;
    previous_l2_address = l2_req_addr;

    // the scoreboard forgets the core's state once reset has acted
    if (low_edges == VALID_SETTLE)
      board.drop_core_state();
    if (high_edges == 1 && last_busy_edge >= 0) begin
      $display("core reset: ports last busy at edge %0d after rst_n fell", last_busy_edge);
      last_busy_edge = -1;
    end

    while (board.complaints.size() > 0)
      fail(board.complaints.pop_front());

    // decode driver: a command stays offered until taken
    if (!decode_offer_valid) begin
      if (decode_gap > 0) begin
        decode_gap--;
      end else if (board.decode_queue.size() > 0) begin
        decode_offer_valid = 1;
        tl_dec_addr <= board.decode_queue[0].address;
        tl_dec_slot <= 5'(board.decode_queue[0].slot);
        void'(board.decode_queue.pop_front());
      end
    end
    tl_dec_valid <= decode_offer_valid;

    // fetch driver
    if (!fetch_offer_valid) begin
      if (fetch_gap > 0)
        fetch_gap--;
      else if (board.next_fetch(fetch_offer))
        fetch_offer_valid = 1;
      if (fetch_offer_valid) begin
        tl_fet_addr <= fetch_offer.address;
        tl_fet_vertex <= 5'(fetch_offer.vertex);
      end
    end
    tl_fet_valid <= fetch_offer_valid;

    // vertex sink
    if (vx_hold_low) begin
      vx_ready <= 0;
    end else if (vx_low_left > 0) begin
      vx_low_left--;
      vx_ready <= 0;
    end else if (vx_low_pct > 0 && rng.chance(vx_low_pct)) begin
      vx_low_left = rng.range(0, 3);
      vx_ready <= 0;
    end else begin
      vx_ready <= 1;
    end

    // L2: in-order returns after the latency, at most one a cycle
    l2_req_ready <= !l2_req_blocked && !rng.chance(l2_req_gap_pct);
    if (!l2_presenting && l2_pending.size() > 0 && l2_pending[0].due <= now + 1 && !rng.chance(l2_rsp_gap_pct)) begin
      l2_presenting = 1;
      l2_rsp_valid <= 1;
      l2_rsp_data <= board.memory_line(l2_pending[0].address);
    end else if (!l2_presenting) begin
      l2_rsp_valid <= 0;
      l2_rsp_data <= noise.line();
    end
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    bit foreign;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  logic [31:0] ahb_results[$];
  longint ahb_times[$];
  bit ahb_go = 0;
  int ahb_reset_cycles = 0;
  bit ahb_busy = 0;
  int ahb_next = 0;
  bit ahb_address_valid = 0;
  ahb_op_t ahb_address_op;
  bit ahb_data_valid = 0;
  ahb_op_t ahb_data_op;

  // The master runs in a clocked block beside the design's, so that its outputs change after the edge
  // that samples them. A sequence of transfers runs back to back, and a fabric reset pulse may come
  // first, with the first address phase in the cycle in which hresetn rises.
  always @(posedge hclk) begin
    foreign_ready <= !noise.chance(60);
    if (hresetn && ahb_resp)
      fail("AHB ERROR response");

    if (ahb_go && !ahb_busy) begin
      if (ahb_reset_cycles > 0) begin
        hresetn <= 0;
        ahb_reset_cycles--;
      end else begin
        hresetn <= 1;
        ahb_busy = 1;
        ahb_next = 0;
        ahb_address_valid = 0;
        ahb_data_valid = 0;
        ahb_results.delete();
        ahb_times.delete();
      end
    end

    if (ahb_busy && (ahb_ready || !ahb_address_valid && !ahb_data_valid)) begin
      if (ahb_data_valid) begin
        ahb_results.push_back((ahb_data_op.write || ahb_data_op.foreign) ? 32'd0 : ahb_rdata);
        ahb_times.push_back(cycle);
      end
      ahb_data_valid = ahb_address_valid;
      ahb_data_op = ahb_address_op;
      foreign_phase <= ahb_address_valid && ahb_address_op.foreign;
      ahb_address_valid = ahb_next < ahb_ops.size();
      if (ahb_address_valid) begin
        ahb_address_op = ahb_ops[ahb_next];
        ahb_next++;
        ahb_sel <= !ahb_address_op.foreign;
        ahb_trans <= 2'b10;
        ahb_addr <= ahb_address_op.address;
        ahb_write <= ahb_address_op.write;
        ahb_size <= ahb_address_op.size;
      end else begin
        ahb_sel <= 0;
        ahb_trans <= 2'b00;
        ahb_write <= 0;
      end
      ahb_wdata <= (ahb_data_valid && ahb_data_op.write) ? ahb_data_op.data : noise.next32();
      if (!ahb_address_valid && !ahb_data_valid) begin
        ahb_busy = 0;
        ahb_go = 0;
      end
    end
  end

  task automatic ahb_serve();
    ahb_go = 1;
    wait (!ahb_go);
  endtask

  function automatic void ahb_push(bit write, logic [11:0] address, logic [31:0] data);
    ahb_op_t op;
    if (rng.chance(ahb_foreign_pct)) begin
      op.write = rng.chance(50);
      op.foreign = 1;
      op.address = 12'(rng.next32());
      op.data = rng.next32();
      op.size = 3'd2;
      ahb_ops.push_back(op);
    end
    op.write = write;
    op.foreign = 0;
    op.address = address;
    op.data = data;
    op.size = 3'd2;
    ahb_ops.push_back(op);
  endfunction

  // results of the last run for this slave's transfers, in order
  function automatic void ahb_collect(ref logic [31:0] values[$], ref longint times[$]);
    values.delete();
    times.delete();
    foreach (ahb_ops[i])
      if (!ahb_ops[i].foreign) begin
        values.push_back(ahb_results[i]);
        times.push_back(ahb_times[i]);
      end
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, longint at);
    if (address == REG_CTRL) begin
      ctrl_stop = data[0];
      ctrl_time = at;
    end
  endfunction

  // what a register read may show
  function automatic void note_read(logic [11:0] address, logic [31:0] data, longint at);
    if (address == REG_STATUS) begin
      if (data[STATUS_L2_IDLE] && ctrl_stop) begin
        if (l2_pending.size() != 0 || l2_presenting || l2_req_valid)
          fail($sformatf("STATUS.L2_IDLE read as 1 with %0d L2 reads outstanding", l2_pending.size()));
        if (board.l2_work_left() != 0)
          fail($sformatf("STATUS.L2_IDLE read as 1 while queued blocks still have %0d line reads to issue", board.l2_work_left()));
      end
      if (data[STATUS_L2_IDLE] && !ctrl_stop && at > ctrl_time + STOP_SETTLE)
        fail("STATUS.L2_IDLE read as 1 long after STOP was cleared");
      if (data[31:3] != 0)
        fail($sformatf("STATUS reserved bits read %h", data));
    end
    if (address == REG_CTRL && data != {31'd0, ctrl_stop})
      fail($sformatf("CTRL read %h, last written %0d", data, ctrl_stop));
    if (address == REG_CMD && data != 0)
      fail($sformatf("CMD read %h, expected 0", data));
    if (address == REG_CONFIG && data != 32'h0000_0808)
      fail($sformatf("CONFIG read %h, expected 8 lanes and 8 descriptors", data));
    if (address >= 12'h020 && data != 0)
      fail($sformatf("unmapped address %h read %h", address, data));
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] values[$];
    longint times[$];
    ahb_ops.delete();
    ahb_push(1, address, data);
    ahb_serve();
    ahb_collect(values, times);
    note_write(address, data, times[0]);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] values[$];
    longint times[$];
    ahb_ops.delete();
    ahb_push(0, address, 0);
    ahb_serve();
    ahb_collect(values, times);
    data = values[0];
    note_read(address, data, times[0]);
  endtask

  // Loop counts of the runs grow with +scale for longer runs. Taken at run time, they also keep the
  // simulator from unrolling the test loops.
  function automatic int count_of(int value);
    return value * scale;
  endfunction

  // waits
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Called at a falling clock edge, returns at the first falling edge after rising edge number
  // `rising`. A request queued there is offered by its driver from the next rising edge on, so it
  // is taken at rising + 2 at the earliest, whatever order the processes of one edge run in.
  task automatic offer_after(longint rising);
    while (cycle < rising)
      @(negedge clk);
  endtask

  task automatic wait_decodes(int limit);
    longint start;
    start = cycle;
    while (board.decode_queue.size() > 0 || decode_offer_valid || board.waiting_done.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("decode commands not done after %0d cycles (%0d queued, %0d waiting)", limit, board.decode_queue.size(), board.waiting_done.size()));
        return;
      end
    end
  endtask

  task automatic wait_fetches(int limit);
    longint start;
    start = cycle;
    while (board.fetch_queue.size() > 0 || fetch_offer_valid || board.in_flight.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("fetches not answered after %0d cycles (%0d queued, %0d in flight)", limit, board.fetch_queue.size(), board.in_flight.size()));
        return;
      end
    end
  endtask

  task automatic quiesce();
    board.fetch_mode = AUTO_OFF;
    wait_decodes(20000);
    wait_fetches(5000);
    wait_cycles(20);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS bit %0d not %0d after %0d cycles", bit_index, value, limit));
        return;
      end
      wait_cycles(4);
    end
  endtask

  task automatic flush_store();
    flush_record_t record;
    record.start = cycle;
    record.finish = -1;
    board.flushes.push_back(record);
    reg_write(REG_CMD, 32'h1);
    wait_status(STATUS_FLUSH_BUSY, 0, 2000);
    board.flushes[board.flushes.size() - 1].finish = cycle + FLUSH_MARGIN;
  endtask

  function automatic void calm();
    decode_gap_pct = 0;
    fetch_gap_pct = 0;
    vx_low_pct = 0;
    vx_hold_low = 0;
    l2_req_gap_pct = 0;
    l2_rsp_gap_pct = 0;
    ahb_foreign_pct = 0;
    board.fetch_foreign_pct = 0;
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    quiesce();
    wait_cycles(60);
    reg_read(REG_BLOCKS, data);
    if (data != 32'(board.count_blocks))
      fail($sformatf("BLOCKS reads %0d, %0d decode-done pulses seen", data, board.count_blocks));
    reg_read(REG_HITS, data);
    if (data != 32'(board.count_hits))
      fail($sformatf("HITS reads %0d, %0d hits seen", data, board.count_hits));
    reg_read(REG_MISSES, data);
    if (data != 32'(board.count_misses))
      fail($sformatf("MISSES reads %0d, %0d misses seen", data, board.count_misses));
    reg_read(REG_HDR_ERRORS, data);
    if (data != 32'(board.count_header_errors))
      fail($sformatf("HDR_ERRORS reads %0d, %0d blocks with a header error decoded", data, board.count_header_errors));
    if (board.l2_work_left() != 0 || l2_pending.size() != 0)
      fail($sformatf("L2 reads missing at rest: %0d lines never requested, %0d outstanding", board.l2_work_left(), l2_pending.size()));
  endtask

  // isolated and back-to-back hits with the sink ready
  task automatic probe_latency();
    address_t address;
    calm();
    quiesce();
    address = board.place(SHAPE_SMALL);
    board.decode(address, rng.range(0, 31));
    wait_decodes(4000);
    for (int v = 0; v < count_of(12); v++)
      board.fetch(address, v, EXPECT_HIT);
    wait_fetches(400);
    for (int v = 0; v < count_of(4); v++) begin
      board.fetch(address, 31 - v, EXPECT_HIT);
      wait_fetches(100);
      wait_cycles(3);
    end
  endtask

  task automatic finish_run();
    probe_latency();
    check_counters();
    while (board.complaints.size() > 0)
      fail(board.complaints.pop_front());
    if (board.measured_hits == 0)
      fail("no hit was timed with the vertex port ready");
    $display("summary: %0d core cycles, %0d blocks decoded, %0d hits and %0d misses checked, %0d L2 reads, %0d hits timed, %0d errors",
             cycle, board.total_done, board.checked_hits, board.checked_misses, l2_requests, board.measured_hits, errors);
    $display("FIGURE hit_latency_cycles %0d", board.longest_hit);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic start_up();
    logic [31:0] data;
    rst_n = 0;
    hresetn = 0;
    wait_cycles(12);
    $display("clocks: clk %0.3f ns, hclk 2.501 to 2.509 ns from %0.3f ns", period_ns, hclk_start_ns);
    ahb_ops.delete();
    ahb_reset_cycles = 1;
    ahb_serve();
    wait_cycles(3);
    #0.123;
    rst_n = 1;
    wait_status(STATUS_CORE_RESET, 0, 2000);
    reg_read(REG_CONFIG, data);
    reg_read(REG_CTRL, data);
  endtask

  function automatic real rate(longint count, longint cycles);
    if (cycles <= 0)
      return 0.0;
    return real'(count) / real'(cycles);
  endfunction

  // sustained decode into bank 0, with fetch hits from banks 1 to 3 every cycle
  task automatic run_workload();
    address_t banked[$];
    address_t work[$];
    int blocks_in_run;
    int latency;
    real decode_rate;
    real fetch_rate;
    blocks_in_run = count_of(64);
    latency = 80;
    void'($value$plusargs("l2_latency=%d", latency));
    l2_latency_min = latency;
    l2_latency_max = latency;
    calm();

    for (int slot = 0; slot < count_of(32); slot++)
      if (slot % 4 != 0) begin
        banked.push_back(board.place(SHAPE_SMALL));
        board.decode(banked[banked.size() - 1], slot % 32);
      end
    wait_decodes(8000);

    for (int i = 0; i < blocks_in_run; i++)
      work.push_back(board.place(SHAPE_WORKLOAD));
    foreach (work[i])
      if (board.expected_lines[work[i]] > 32)
        fail("workload block longer than 32 lines");

    window_first = board.total_done + 8;
    window_last = board.total_done + blocks_in_run;
    board.fetch_pool = banked;
    board.sequential_index = 0;
    board.fetch_mode = AUTO_SEQUENTIAL;
    wait_cycles(10);
    foreach (work[i])
      board.decode(work[i], 4 * (i % 8));
    wait_decodes(20000);
    board.fetch_mode = AUTO_OFF;
    wait_fetches(2000);

    decode_rate = rate(32 * (window_last - window_first), window_last_time - window_first_time);
    fetch_rate = rate(window_last_transfers - window_first_transfers, window_last_time - window_first_time);
    $display("workload: %0d blocks of at most 32 lines, L2 latency %0d, steady window of %0d cycles",
             blocks_in_run, latency, window_last_time - window_first_time);
    $display("FIGURE decode_vertices_per_cycle %0.3f", decode_rate);
    $display("FIGURE fetch_vertices_per_cycle %0.3f", fetch_rate);

    // the last block of each bank 0 slot, read back whole
    for (int i = blocks_in_run - 8; i < blocks_in_run; i++)
      board.fetch_block(work[i], EXPECT_HIT);
    wait_fetches(2000);
  endtask

  // 33-line blocks back to back, then mixed shapes
  task automatic run_wide();
    address_t work[$];
    int blocks_in_run;
    real decode_rate;
    blocks_in_run = count_of(24);
    l2_latency_min = 80;
    l2_latency_max = 80;
    calm();
    for (int i = 0; i < blocks_in_run; i++)
      work.push_back(board.place(SHAPE_FULL));
    window_first = board.total_done + 6;
    window_last = board.total_done + blocks_in_run;
    foreach (work[i])
      board.decode(work[i], i % 32);
    wait_decodes(20000);
    decode_rate = rate(32 * (window_last - window_first), window_last_time - window_first_time);
    // Lines staged while the first headers make their trip let the rate run above 32/33 until the staging
    // buffer has drained, which takes about one block for every line held, so the bound is 32/33 to 1.
    $display("33-line blocks: %0.3f decoded vertices per cycle (one L2 line a cycle sustains %0.3f)", decode_rate, 32.0 / 33.0);
    if (decode_rate < 32.0 / 33.0 - 0.01 || decode_rate > 1.005)
      fail($sformatf("33-line decode rate %0.3f is not between 32/33 and 1", decode_rate));

    work.delete();
    for (int i = 0; i < count_of(24); i++) begin
      work.push_back(board.place(board.random_shape()));
      board.decode(work[i], i % 32);
    end
    wait_decodes(20000);
    foreach (work[i])
      board.fetch_block(work[i], EXPECT_HIT);
    wait_fetches(4000);
  endtask

  // every header shape, blocks across the top of the address space, every plane length
  task automatic run_header();
    address_t work[$];
    shape_t shapes[$];
    pbd_block block;
    address_t address;
    calm();
    l2_latency_min = 10;
    l2_latency_max = 30;
    board.next_address = 27'h7FF_FFF0;

    shapes.push_back(SHAPE_FULL);
    shapes.push_back(SHAPE_NO_PLANES);
    shapes.push_back(SHAPE_NO_PLANES);
    shapes.push_back(SHAPE_ZERO_LENGTHS);
    shapes.push_back(SHAPE_ONE_PLANE);
    shapes.push_back(SHAPE_NO_PLANES);
    shapes.push_back(SHAPE_ERROR);
    shapes.push_back(SHAPE_ERROR);
    shapes.push_back(SHAPE_CORNER);
    shapes.push_back(SHAPE_CORNER);
    shapes.push_back(SHAPE_ONE_PLANE);
    shapes.push_back(SHAPE_ONE_PLANE);
    shapes.push_back(SHAPE_SMALL);
    shapes.push_back(SHAPE_WORKLOAD);
    shapes.push_back(SHAPE_ZERO_LENGTHS);
    shapes.push_back(SHAPE_RANDOM);
    for (int round = 0; round < count_of(3); round++) begin
      work.delete();
      foreach (shapes[i]) begin
        work.push_back(board.place(shapes[i]));
        board.decode(work[i], 16 * (round % 2) + i);
      end
      wait_decodes(20000);
      foreach (work[i])
        board.fetch_block(work[i], EXPECT_HIT);
      wait_fetches(4000);
    end

    // one plane at each length
    work.delete();
    for (int length = 1; length <= count_of(32); length++) begin
      block = new;
      block.fill(rng, SHAPE_ONE_PLANE);
      for (int p = 0; p < PLANES; p++)
        if (block.mask[p])
          block.length[p] = 6'((length - 1) % 32 + 1);
      for (int n = 0; n < PLANES * VERTICES; n++)
        block.residual[n / VERTICES][n % VERTICES] = (block.used_length(n / VERTICES) == 0) ? 32'd0 : block.draw_residual(rng, block.used_length(n / VERTICES));
      block.encode(rng);
      address = board.next_address;
      board.store_block(block, address);
      board.next_address = address + 27'(block.lines.size());
      work.push_back(address);
      board.decode(address, (length - 1) % 32);
    end
    wait_decodes(20000);
    foreach (work[i])
      board.fetch_block(work[i], EXPECT_HIT);
    wait_fetches(4000);
  endtask

  // random traffic with gaps on every valid/ready link
  task automatic run_random();
    address_t decoded[$];
    address_t address;
    logic [31:0] data;
    l2_latency_min = rng.range(1, 20);
    l2_latency_max = l2_latency_min + rng.range(0, 60);
    l2_req_gap_pct = rng.range(5, 40);
    l2_rsp_gap_pct = rng.range(5, 40);
    decode_gap_pct = rng.range(10, 60);
    fetch_gap_pct = rng.range(5, 50);
    vx_low_pct = rng.range(5, 40);
    board.fetch_foreign_pct = 10;
    ahb_foreign_pct = 30;
    $display("random: L2 latency %0d to %0d, gaps: L2 request %0d%%, L2 return %0d%%, decode %0d%%, fetch %0d%%, vertex sink %0d%%",
             l2_latency_min, l2_latency_max, l2_req_gap_pct, l2_rsp_gap_pct, decode_gap_pct, fetch_gap_pct, vx_low_pct);

    board.fetch_mode = AUTO_RANDOM;
    for (int step = 0; step < count_of(90); step++) begin
      if (board.decode_queue.size() < 4) begin
        if (decoded.size() > 0 && rng.chance(15))
          address = decoded[rng.range(0, decoded.size() - 1)];
        else
          address = board.place(board.random_shape());
        board.decode(address, rng.range(0, 31));
        decoded.push_back(address);
        if (decoded.size() > 24)
          void'(decoded.pop_front());
        board.fetch_pool = decoded;
      end
      if (rng.chance(20))
        reg_read(12'(4 * rng.range(0, 9)), data);
      wait_cycles(100);
    end
    quiesce();
  endtask

  // interface cases on slots and banks
  task automatic run_slots();
    address_t first;
    address_t second;
    address_t other;
    address_t hog;
    calm();
    l2_latency_min = 20;
    l2_latency_max = 40;

    // two decodes into one slot back to back, fetched every cycle throughout
    for (int round = 0; round < count_of(3); round++) begin
      first = board.place(round == 0 ? SHAPE_NO_PLANES : board.random_shape());
      second = board.place(round == 2 ? SHAPE_SMALL : SHAPE_WORKLOAD);
      board.fetch_pool.delete();
      board.fetch_pool.push_back(first);
      board.fetch_pool.push_back(second);
      board.fetch_mode = AUTO_RANDOM;
      board.decode(first, (5 + round) % 32);
      board.decode(second, (5 + round) % 32);
      wait_decodes(6000);
      wait_cycles(20);
      board.fetch_mode = AUTO_OFF;
      wait_fetches(500);
      board.fetch_block(second, EXPECT_HIT);
      board.fetch_block(first, EXPECT_MISS);
      wait_fetches(1000);
    end

    // fetch before decode-done misses, after it hits
    first = board.place(SHAPE_WORKLOAD);
    board.fetch_pool.delete();
    board.fetch_pool.push_back(first);
    board.fetch_mode = AUTO_RANDOM;
    board.decode(first, 12);
    wait_decodes(6000);
    wait_cycles(20);
    board.fetch_mode = AUTO_OFF;
    wait_fetches(500);

    // one address into two slots: only the later copy stays
    first = board.place(SHAPE_RANDOM);
    other = board.place(SHAPE_SMALL);
    board.decode(first, 20);
    wait_decodes(4000);
    board.fetch_block(first, EXPECT_HIT);
    wait_fetches(500);
    board.fetch_pool.delete();
    board.fetch_pool.push_back(first);
    board.fetch_mode = AUTO_RANDOM;
    board.decode(first, 25);
    wait_decodes(4000);
    wait_cycles(10);
    board.fetch_mode = AUTO_OFF;
    wait_fetches(500);
    board.fetch_block(first, EXPECT_HIT);
    board.decode(other, 25);
    wait_decodes(4000);
    board.fetch_block(first, EXPECT_MISS);
    board.fetch_block(other, EXPECT_HIT);
    wait_fetches(1000);

    // the same back to back, then the earlier slot is reused: the later copy must survive
    second = board.place(SHAPE_ONE_PLANE);
    board.decode(second, 2);
    board.decode(second, 3);
    board.decode(other, 2);
    wait_decodes(4000);
    board.fetch_block(second, EXPECT_HIT);
    board.fetch_block(other, EXPECT_HIT);
    wait_fetches(1000);

    // decode writes against fetch reads on one bank
    hog = board.place(SHAPE_SMALL);
    board.decode(hog, 9);
    wait_decodes(4000);
    for (int round = 0; round < count_of(3); round++) begin
      first = board.place(SHAPE_WORKLOAD);
      board.fetch_pool.delete();
      for (int i = 0; i < 9 - 3 * (round % 3); i++)
        board.fetch_pool.push_back(hog);
      board.fetch_pool.push_back(first);
      board.fetch_mode = AUTO_RANDOM;
      fetch_gap_pct = 5 + 10 * (round % 3);
      board.decode(first, 13 + 4 * (round % 3));
      wait_decodes(8000);
      wait_cycles(20);
      board.fetch_mode = AUTO_OFF;
      fetch_gap_pct = 0;
      wait_fetches(500);
      board.fetch_block(first, EXPECT_HIT);
      wait_fetches(500);
    end
  endtask

  // re-decode of a slot while its old block and its bank are fetched every cycle
  task automatic run_redecode();
    address_t old_block;
    address_t new_block;
    address_t neighbour;
    address_t saved[$];
    int slot;
    int slot_next;
    calm();
    l2_latency_min = 10;
    l2_latency_max = 30;
    for (int round = 0; round < count_of(8); round++) begin
      slot = (round % 4) + 4 * rng.range(0, 3);
      slot_next = (slot + 4 * rng.range(1, 7)) % 32;
      old_block = board.place(board.random_shape());
      neighbour = board.place(SHAPE_SMALL);
      new_block = board.place(round % 2 == 0 ? SHAPE_WORKLOAD : board.random_shape());
      board.decode(old_block, slot);
      board.decode(neighbour, slot_next);
      wait_decodes(4000);

      // the old block alone, the old and new blocks, then with the neighbour slot of the bank
      board.fetch_pool.delete();
      board.fetch_pool.push_back(old_block);
      if (round % 4 != 0)
        board.fetch_pool.push_back(new_block);
      if (round % 8 >= 4)
        for (int i = 0; i < 3; i++)
          board.fetch_pool.push_back(neighbour);
      board.fetch_mode = AUTO_RANDOM;
      watch_done_address = new_block;
      watch_done_valid = 1;
      board.decode(new_block, slot);

      // bursts on the neighbour slot alone hold the block's writes back
      if (round % 8 >= 4)
        for (int burst = 0; burst < 12 && board.waiting_done.size() + board.decode_queue.size() > 0; burst++) begin
          saved = board.fetch_pool;
          board.fetch_pool.delete();
          board.fetch_pool.push_back(neighbour);
          wait_cycles(rng.range(3, 20));
          board.fetch_pool = saved;
          wait_cycles(rng.range(2, 8));
        end
      wait_decodes(8000);
      wait_cycles(30);
      board.fetch_mode = AUTO_OFF;
      wait_fetches(500);
      if (watch_done_valid)
        fail("decode-done of the re-decoded block was not seen");
      board.fetch_block(new_block, EXPECT_HIT);
      board.fetch_block(old_block, EXPECT_MISS);
      board.fetch_block(neighbour, EXPECT_HIT);
      wait_fetches(1000);
    end
  endtask

  // Re-decode of a slot with vx_ready held low from before the first fetch of the old block until
  // after the new block's decode-done. The output queue fills up to about the new block's claim.
  task automatic run_redecode_stalled();
    address_t warm;
    address_t old_block;
    address_t new_block;
    longint span;
    longint accepted;
    longint done;
    longint start;
    longint transfers_before;
    int offsets[$];
    int index;
    int slot;
    int early;
    int hits_before_claim;
    int misses_after_claim;
    int others;
    int last;
    int window_start;
    calm();
    l2_latency_min = 12;
    l2_latency_max = 12;
    hits_before_claim = 0;
    misses_after_claim = 0;
    window_start = rng.range(0, 4);

    // decode time of a workload block with the store idle
    warm = board.place(SHAPE_WORKLOAD);
    board.decode(warm, 0);
    wait_decodes(4000);
    span = board.blocks[board.blocks.size() - 1].done - board.blocks[board.blocks.size() - 1].accepted;

    record_deliveries = 1;
    for (int round = 0; round < count_of(12); round++) begin
      slot = rng.range(1, 31);
      old_block = board.place(round % 2 == 0 ? SHAPE_WORKLOAD : board.random_shape());
      new_block = board.place(SHAPE_WORKLOAD);
      board.decode(old_block, slot);
      wait_decodes(4000);
      wait_fetches(500);
      deliveries.delete();
      transfers_before = board.transfers;

      // the sink stops, then the first fetches of the old block
      vx_hold_low = 1;
      wait_cycles(2);
      early = rng.range(1, 2);
      for (int i = 0; i < early; i++)
        board.fetch(old_block, rng.range(0, 31), EXPECT_HIT);
      start = cycle;
      while (board.in_flight.size() < early && cycle < start + 20)
        @(posedge clk);

      // the re-decode, with the rest of the queue filled up to about its claim
      index = board.blocks.size();
      board.decode(new_block, slot);
      while (board.blocks.size() == index && cycle < start + 40)
        @(posedge clk);
      if (board.blocks.size() == index) begin
        fail("stalled re-decode: the decode command was not accepted");
        break;
      end
      accepted = board.blocks[index].accepted;

      // Offsets count edges from the command's acceptance. The claim lies span - CLAIM_TO_DONE
      // edges after it, as decode-done follows the command by span edges in every round. The last
      // fetch is offered from an edge between four edges before the claim and the claim, in turn
      // over the rounds from a start drawn per run. It is taken at that edge or the next, because
      // with five fetches outstanding tl_fet_ready is high at least at every other edge, so it is
      // taken no later than one edge after the claim. The others are drawn up to its edge, and
      // one planned at or after the edge of the next is moved to the edge before it, from the
      // last down, so that each is taken at its own edge and all before the last.
      others = FETCH_LIMIT - early - 1;
      last = int'(span) - CLAIM_TO_DONE - 4 + (round + window_start) % 5;
      offsets.delete();
      for (int i = 0; i < others; i++)
        offsets.push_back(rng.range(0, last));
      offsets.sort();
      offsets.push_back(last);
      for (int i = others - 1; i >= 0; i--)
        if (offsets[i] >= offsets[i + 1])
          offsets[i] = offsets[i + 1] - 1;
      @(negedge clk);
      foreach (offsets[i]) begin
        offer_after(accepted + offsets[i] - 2);
        if (round % 2 == 1 && i == 0)
          board.fetch(new_block, rng.range(0, 31), EXPECT_MISS);
        else
          board.fetch(old_block, rng.range(0, 31), EXPECT_ANY);
      end

      // these find the queue full and wait for the sink
      board.fetch(new_block, rng.range(0, 31), EXPECT_HIT);
      board.fetch(old_block, rng.range(0, 31), EXPECT_MISS);
      start = cycle;
      while (board.waiting_done.size() > 0 && cycle < start + 4000)
        @(posedge clk);
      if (board.waiting_done.size() > 0) begin
        fail("stalled re-decode: no decode-done for the new block");
        break;
      end
      done = board.blocks[index].done;
      wait_cycles(rng.range(1, 6));

      // the stall has to cover the first fetch and the new block's last store write
      if (board.in_flight.size() != FETCH_LIMIT)
        fail($sformatf("stalled re-decode case not reached: %0d fetches outstanding after decode-done, expected %0d", board.in_flight.size(), FETCH_LIMIT));
      else if (vx_high_last >= board.in_flight[0].accepted)
        fail($sformatf("stalled re-decode: vx_ready high at edge %0d, after the first fetch at edge %0d and before decode-done at edge %0d", vx_high_last, board.in_flight[0].accepted, done));
      else if (board.in_flight[FETCH_LIMIT - 1].accepted >= done - CLAIM_TO_DONE + 2)
        fail($sformatf("stalled re-decode case not reached: output queue full only at edge %0d, decode-done at edge %0d", board.in_flight[FETCH_LIMIT - 1].accepted, done));
      vx_hold_low = 0;
      wait_fetches(500);
      wait_cycles(10);

      // one vertex for each fetch, and the old block's fetches on both sides of the claim
      if (board.transfers - transfers_before != FETCH_LIMIT + 2 || deliveries.size() != FETCH_LIMIT + 2)
        fail($sformatf("stalled re-decode: %0d vertices for %0d fetches", board.transfers - transfers_before, FETCH_LIMIT + 2));
      foreach (deliveries[i])
        if (deliveries[i].address == old_block && deliveries[i].accepted > accepted && deliveries[i].accepted < done) begin
          if (deliveries[i].miss)
            misses_after_claim++;
          else
            hits_before_claim++;
        end

      board.fetch_block(new_block, EXPECT_HIT);
      board.fetch_block(old_block, EXPECT_MISS);
      wait_fetches(1000);
    end
    record_deliveries = 0;
    $display("stalled re-decode: decode took %0d edges, fetches of the old block during the re-decode: %0d hits, %0d misses",
             span, hits_before_claim, misses_after_claim);
    if (hits_before_claim == 0 || misses_after_claim == 0)
      fail("stalled re-decode: the fetches of the old block did not fall on both sides of the claim");
  endtask

  // flush at rest, flush while a block is being written, flushes in traffic
  task automatic run_flush();
    address_t earlier;
    address_t victim;
    address_t hog;
    address_t address;
    logic [31:0] data;
    calm();
    l2_latency_min = 10;
    l2_latency_max = 20;

    earlier = board.place(SHAPE_RANDOM);
    board.decode(earlier, 3);
    wait_decodes(4000);
    board.fetch_block(earlier, EXPECT_HIT);
    wait_fetches(500);
    flush_store();
    reg_read(REG_CMD, data);
    wait_cycles(FLUSH_MARGIN + 2);
    board.fetch_block(earlier, EXPECT_MISS);
    wait_fetches(500);
    address = board.place(SHAPE_SMALL);
    board.decode(address, 3);
    wait_decodes(4000);
    board.fetch_block(address, EXPECT_HIT);
    wait_fetches(500);

    // fetch hits on the victim's bank slow its writes down, so that the flush lands between its first and last
    for (int round = 0; round < count_of(2); round++) begin
      hog = board.place(SHAPE_SMALL);
      board.decode(hog, 6);
      wait_decodes(4000);
      earlier = board.place(SHAPE_WORKLOAD);
      victim = board.place(SHAPE_WORKLOAD);
      board.fetch_pool.delete();
      board.fetch_pool.push_back(hog);
      board.fetch_mode = AUTO_RANDOM;
      fetch_gap_pct = 15;
      board.decode(earlier, 1);
      board.decode(victim, 10);
      while (board.waiting_done.size() + board.decode_queue.size() > 1 || decode_offer_valid)
        @(posedge clk);
      wait_cycles(30 + 20 * (round % 2));
      flush_store();
      board.fetch_mode = AUTO_OFF;
      fetch_gap_pct = 0;
      wait_decodes(4000);
      if (board.blocks[board.blocks.size() - 1].done <= board.flushes[board.flushes.size() - 1].start)
        fail("flush case not reached: the block was complete before the flush was written");
      wait_fetches(500);
      wait_cycles(FLUSH_MARGIN + 2);
      board.fetch_block(victim, EXPECT_MISS);
      board.fetch_block(earlier, EXPECT_MISS);
      board.fetch_block(hog, EXPECT_MISS);
      wait_fetches(1000);
    end

    fetch_gap_pct = 20;
    vx_low_pct = 20;
    board.fetch_pool.delete();
    board.fetch_mode = AUTO_RANDOM;
    for (int step = 0; step < count_of(20); step++) begin
      address = board.place(board.random_shape());
      board.decode(address, rng.range(0, 31));
      board.fetch_pool.push_back(address);
      wait_cycles(rng.range(10, 60));
      if (step % 5 == 4)
        flush_store();
    end
    quiesce();
  endtask

  // core reset alone in traffic, after STOP has drained the L2 link
  task automatic run_core_reset();
    address_t old_blocks[$];
    address_t address;
    address_t late;
    logic [31:0] data;
    calm();
    l2_latency_min = 20;
    l2_latency_max = 50;
    vx_low_pct = 20;
    fetch_gap_pct = 20;

    for (int round = 0; round < count_of(2); round++) begin
      old_blocks.delete();
      for (int i = 0; i < 10; i++) begin
        address = board.place(board.random_shape());
        old_blocks.push_back(address);
        board.decode(address, rng.range(0, 31));
      end
      board.fetch_pool = old_blocks;
      board.fetch_mode = AUTO_RANDOM;
      wait_cycles(150 + 100 * (round % 2));
      reg_write(REG_CTRL, 32'h1);
      wait_status(STATUS_L2_IDLE, 1, 8000);
      wait_cycles(STOP_SETTLE);
      stop_enforced = 1;
      late = board.place(SHAPE_SMALL);
      board.decode(late, 7);
      wait_cycles(100);

      // rst_n falls and rises off the clock edge; the tiler keeps offering a decode and fetches
      wait_cycles(rng.range(0, 7));
      #0.211;
      rst_n = 0;
      wait_cycles(12);
      board.fetch_mode = AUTO_OFF;
      board.fetch_queue.delete();
      for (int i = 0; i < 4; i++)
        board.fetch(old_blocks[i], rng.range(0, 31), EXPECT_MISS);
      wait_cycles(12);
      reg_read(REG_STATUS, data);
      if (!data[STATUS_CORE_RESET])
        fail("STATUS.CORE_RESET reads 0 while the core is held in reset");
      reg_read(REG_CTRL, data);
      #0.317;
      rst_n = 1;
      first_decode_after_release = -1;
      first_fetch_after_release = -1;

      // control comes back with STOP set: fetches open, decodes stay shut
      wait_fetches(2000);
      if (first_fetch_after_release < 0)
        fail("no fetch accepted after core reset");
      wait_cycles(200);
      if (first_decode_after_release >= 0)
        fail("decode accepted after core reset although STOP was set");
      reg_read(REG_CTRL, data);
      wait_status(STATUS_CORE_RESET, 0, 2000);
      reg_read(REG_BLOCKS, data);
      if (data != 0)
        fail($sformatf("BLOCKS reads %0d after core reset", data));

      stop_enforced = 0;
      reg_write(REG_CTRL, 32'h0);
      wait_decodes(4000);
      board.fetch_block(late, EXPECT_HIT);
      board.fetch_block(old_blocks[0], EXPECT_MISS);
      wait_fetches(1000);
    end
    calm();
  endtask

  // fabric reset alone in traffic, with transfers in the first hclk cycle after it
  task automatic run_fabric_reset();
    address_t traffic[$];
    address_t address;
    logic [31:0] values[$];
    longint times[$];
    calm();
    l2_latency_min = 20;
    l2_latency_max = 40;
    fetch_gap_pct = 10;
    vx_low_pct = 10;

    for (int i = 0; i < count_of(8); i++) begin
      address = board.place(board.random_shape());
      traffic.push_back(address);
      board.decode(address, i % 32);
    end
    wait_decodes(6000);
    board.fetch_pool = traffic;
    board.fetch_mode = AUTO_RANDOM;

    // STOP set, then the fabric reset: the core must go back to the default, no STOP
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(STOP_SETTLE);
    stop_enforced = 1;
    for (int i = 0; i < count_of(6); i++) begin
      address = board.place(board.random_shape());
      traffic.push_back(address);
      board.decode(address, (8 + i) % 32);
    end
    wait_cycles(100);
    stop_enforced = 0;
    ctrl_stop = 0;
    ctrl_time = cycle;
    ahb_ops.delete();
    ahb_push(0, REG_CTRL, 0);
    ahb_push(0, REG_STATUS, 0);
    ahb_reset_cycles = 6;
    ahb_serve();
    ahb_collect(values, times);
    note_read(REG_CTRL, values[0], times[0]);
    wait_decodes(6000);
    board.fetch_pool = traffic;

    // a second fabric reset, with a write and a read in its first cycle
    wait_cycles(50);
    ahb_ops.delete();
    ahb_push(1, REG_CTRL, 32'h1);
    ahb_push(0, REG_CTRL, 0);
    ahb_reset_cycles = 4;
    ahb_serve();
    ahb_collect(values, times);
    note_write(REG_CTRL, 32'h1, times[0]);
    if (values[1] != 32'h1)
      fail($sformatf("CTRL read %h right after the first write following fabric reset", values[1]));
    wait_cycles(STOP_SETTLE);
    stop_enforced = 1;
    address = board.place(SHAPE_SMALL);
    board.decode(address, 20);
    wait_cycles(200);
    wait_status(STATUS_L2_IDLE, 1, 6000);
    stop_enforced = 0;
    reg_write(REG_CTRL, 32'h0);
    wait_decodes(6000);
    board.fetch_mode = AUTO_OFF;
    wait_fetches(1000);
    board.fetch_block(address, EXPECT_HIT);
    wait_fetches(500);
    calm();
  endtask

  // registers, and STOP with blocks queued behind a held L2 request port
  task automatic run_stop();
    address_t queued[$];
    address_t address;
    address_t hog;
    logic [31:0] data;
    logic [31:0] values[$];
    longint times[$];
    calm();
    l2_latency_min = 30;
    l2_latency_max = 60;

    reg_read(REG_CONFIG, data);
    reg_read(12'h020, data);
    reg_read(12'h7FC, data);
    reg_read(12'hFFC, data);
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_read(REG_CTRL, data);
    reg_read(REG_CMD, data);
    reg_write(REG_BLOCKS, 32'h1234_5678);
    reg_read(REG_BLOCKS, data);
    if (data != 32'(board.count_blocks))
      fail($sformatf("BLOCKS took a write, reads %h", data));
    ahb_foreign_pct = 50;
    ahb_ops.delete();
    ahb_push(1, REG_CTRL, 32'h1);
    ahb_ops[ahb_ops.size() - 1].size = 3'd0;
    ahb_push(0, REG_CTRL, 0);
    ahb_push(1, REG_CTRL, 32'h0);
    ahb_ops[ahb_ops.size() - 1].size = 3'd1;
    ahb_push(0, REG_CTRL, 0);
    ahb_push(0, REG_CONFIG, 0);
    ahb_serve();
    ahb_collect(values, times);
    if (values[1] != 32'h1 || values[3] != 32'h0 || values[4] != 32'h0808)
      fail($sformatf("byte and halfword writes not taken as word: %h %h %h", values[1], values[3], values[4]));
    ahb_foreign_pct = 20;

    // more commands than descriptors, none of their reads let out yet
    l2_req_blocked = 1;
    for (int i = 0; i < count_of(10); i++) begin
      address = board.place(i == 0 ? SHAPE_FULL : board.random_shape());
      queued.push_back(address);
      board.decode(address, i % 32);
    end
    wait_cycles(60);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < count_of(8); i++)
      reg_read(REG_STATUS, data);
    wait_cycles(STOP_SETTLE);
    stop_enforced = board.decode_queue.size() > 0 || decode_offer_valid;
    if (!stop_enforced)
      fail("STOP case not reached: every command was taken with the L2 port held");
    for (int i = 0; i < count_of(4); i++)
      reg_read(REG_STATUS, data);

    // reads trickle out: L2_IDLE only once every queued line is read
    l2_req_blocked = 0;
    l2_req_gap_pct = 85;
    for (int i = 0; i < count_of(40); i++) begin
      reg_read(REG_STATUS, data);
      if (data[STATUS_L2_IDLE])
        break;
    end
    l2_req_gap_pct = 0;
    wait_status(STATUS_L2_IDLE, 1, 8000);
    wait_cycles(400);

    // STOP cleared and set again back to back: the idle bit seen before must not survive the second write
    stop_enforced = 0;
    ahb_foreign_pct = 0;
    ahb_ops.delete();
    ahb_push(1, REG_CTRL, 32'h0);
    ahb_push(1, REG_CTRL, 32'h1);
    ahb_push(0, REG_STATUS, 0);
    ahb_serve();
    ahb_collect(values, times);
    note_write(REG_CTRL, 32'h1, times[1]);
    if (values[2][STATUS_L2_IDLE])
      fail("STATUS.L2_IDLE read as 1 in the transfer right after STOP was written");
    wait_status(STATUS_L2_IDLE, 1, 8000);
    stop_enforced = 0;
    reg_write(REG_CTRL, 32'h0);
    wait_decodes(8000);
    for (int i = queued.size() - 8; i < queued.size(); i++)
      board.fetch_block(queued[i], EXPECT_HIT);
    wait_fetches(2000);

    // STOP in traffic with a long L2 latency, set and cleared a few times
    l2_latency_min = 60;
    l2_latency_max = 90;
    board.fetch_pool = queued;
    board.fetch_mode = AUTO_RANDOM;
    for (int round = 0; round < count_of(3); round++) begin
      for (int i = 0; i < 6; i++)
        board.decode(board.place(board.random_shape()), rng.range(10, 31));
      wait_cycles(rng.range(20, 200));
      reg_write(REG_CTRL, 32'h1);
      reg_read(REG_STATUS, data);
      if (data[STATUS_L2_IDLE])
        fail("STATUS.L2_IDLE read as 1 right after STOP was written with reads in flight");
      wait_status(STATUS_L2_IDLE, 1, 8000);
      reg_write(REG_CTRL, 32'h0);
      wait_cycles(50);
    end
    quiesce();

    // STOP while the staging buffer is full. Hits on bank 3 in every cycle keep the decode from
    // writing, so the data line requests stop and no read is outstanding while queued blocks
    // still have lines to request.
    l2_latency_min = 10;
    l2_latency_max = 20;
    hog = board.place(SHAPE_SMALL);
    board.decode(hog, 3);
    wait_decodes(4000);
    board.fetch_pool.delete();
    board.fetch_pool.push_back(hog);
    board.fetch_mode = AUTO_RANDOM;
    queued.delete();
    for (int i = 0; i < 10; i++) begin
      address = board.place(SHAPE_WORKLOAD);
      queued.push_back(address);
      board.decode(address, 7 + 4 * (i % 7));
    end
    wait_cycles(400);
    if (board.l2_work_left() == 0 || l2_pending.size() != 0)
      fail($sformatf("full staging case not reached: %0d lines to request, %0d reads outstanding", board.l2_work_left(), l2_pending.size()));
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < count_of(4); i++)
      reg_read(REG_STATUS, data);
    wait_cycles(STOP_SETTLE);
    stop_enforced = board.decode_queue.size() > 0 || decode_offer_valid;
    for (int i = 0; i < count_of(4); i++)
      reg_read(REG_STATUS, data);
    if (board.l2_work_left() == 0)
      fail("full staging case not reached: every line was requested while STATUS was read");

    board.fetch_mode = AUTO_OFF;
    wait_status(STATUS_L2_IDLE, 1, 8000);
    stop_enforced = 0;
    reg_write(REG_CTRL, 32'h0);
    wait_decodes(8000);
    for (int i = queued.size() - 7; i < queued.size(); i++)
      board.fetch_block(queued[i], EXPECT_HIT);
    board.fetch_block(hog, EXPECT_HIT);
    quiesce();
  endtask

  // vertex port back-pressure against timed hits, and heavy gaps on every link
  task automatic run_backpressure();
    address_t ready_blocks[$];
    address_t address;
    calm();
    l2_latency_min = 5;
    l2_latency_max = 100;
    for (int i = 0; i < 8; i++) begin
      ready_blocks.push_back(board.place(board.random_shape()));
      board.decode(ready_blocks[i], 4 * i + (i % 4));
    end
    wait_decodes(6000);

    // vx_ready drops for a cycle or two while hits are in flight
    board.fetch_pool = ready_blocks;
    board.fetch_mode = AUTO_RANDOM;
    for (int round = 0; round < count_of(40); round++) begin
      wait_cycles(rng.range(8, 20));
      vx_hold_low = 1;
      wait_cycles(rng.range(1, 3));
      vx_hold_low = 0;
    end

    // stalls everywhere, decodes running
    l2_req_gap_pct = 50;
    l2_rsp_gap_pct = 50;
    decode_gap_pct = 50;
    fetch_gap_pct = 30;
    vx_low_pct = 50;
    for (int i = 0; i < count_of(20); i++) begin
      address = board.place(board.random_shape());
      board.decode(address, rng.range(0, 31));
      board.fetch_pool.push_back(address);
      wait_cycles(rng.range(30, 120));
    end

    // long sink stalls fill the output queue
    for (int round = 0; round < count_of(10); round++) begin
      vx_hold_low = 1;
      wait_cycles(rng.range(10, 40));
      vx_hold_low = 0;
      wait_cycles(rng.range(5, 30));
    end
    quiesce();
    calm();
  endtask

  // +test takes one test or several separated by commas, run one after another after a single
  // start-up, because the sign-off bench takes at most twelve runs
  function automatic void split_tests(string names, ref string parts[$]);
    int first;
    parts.delete();
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        parts.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    string tests[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scale=%d", scale));
    split_tests(test_name, tests);
    watchdog_cycles = watchdog_cycles * scale;
    rng = new(longint'(seed) * 1000 + longint'(tests[0].len()) * 17 + longint'(tests[0].getc(0)));
    noise = new(longint'(seed) + 77);
    board = new(rng);
    board.next_address = 27'(rng.next32()) & 27'h3FF_FF00;
    $display("run %s, seed %0d", test_name, seed);
    start_up();
    foreach (tests[i])
      case (tests[i])
        "workload": run_workload();
        "wide": run_wide();
        "header": run_header();
        "random": run_random();
        "slots": run_slots();
        "redecode": run_redecode();
        "redecode_stalled": run_redecode_stalled();
        "flush": run_flush();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "stop": run_stop();
        "backpressure": run_backpressure();
        default:
          fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish_run();
  end

  initial begin
    int limit_scale;
    limit_scale = 1;
    void'($value$plusargs("scale=%d", limit_scale));
    #(200000.0 * limit_scale);
    $display("[%0.3f ns] ERROR watchdog: simulation time limit", $realtime);
    $display("FIGURE hit_latency_cycles %0d", board.longest_hit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
