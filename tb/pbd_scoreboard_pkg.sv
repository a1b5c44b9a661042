package pbd_scoreboard_pkg;
  import pbd_model_pkg::*;

  // A claim lies at least 34 edges before the decode-done of its block as this bench samples it
  // (two edges before the first of 32 store writes, and decode-done one edge after the last), and
  // a fetch taken at the claim's edge or later is compared after it. A fetch taken CLAIM_LEAD
  // edges or fewer before a later block's decode-done therefore misses the earlier block of its
  // slot or address (doc/interface.rst, Requests that meet).
  localparam int CLAIM_LEAD = 34;

  // fetch generator modes
  localparam int AUTO_OFF = 0;
  localparam int AUTO_RANDOM = 1;
  localparam int AUTO_SEQUENTIAL = 2;

  // expectation of one fetch beyond the scoreboard
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_MISS = 1;
  localparam int EXPECT_HIT = 2;

  typedef struct {
    address_t address;
    int slot;
    longint accepted;
    longint done;
  } decode_record_t;

  typedef struct {
    longint start;
    longint finish;
  } flush_record_t;

  typedef struct {
    address_t address;
    int vertex;
    int expectation;
    longint accepted;
    bit pressured;
    longint low_count;
  } fetch_record_t;

  typedef struct {
    address_t address;
    int slot;
  } decode_request_t;

  typedef struct {
    address_t address;
    int vertex;
    int expectation;
  } fetch_request_t;

  // L2 memory, expected decode, tiler queues and the store's expected tags, all since the last core reset
  class pbd_scoreboard;
    pbd_random rng;
    string complaints[$];

    // memory and expected vertices
    line_t memory [address_t];
    vertex_t expected [logic [31:0]];
    int expected_lines [address_t];
    bit expected_error [address_t];
    address_t next_address;

    // what the store should hold
    decode_record_t blocks[$];
    int waiting_done[$];
    flush_record_t flushes[$];
    fetch_record_t in_flight[$];

    // L2 request order
    int line0_next;
    int data_block;
    int data_line;

    // tiler queues
    decode_request_t decode_queue[$];
    fetch_request_t fetch_queue[$];
    int fetch_mode;
    address_t fetch_pool[$];
    int fetch_foreign_pct;
    int sequential_index;

    // counts
    longint count_blocks;
    longint count_hits;
    longint count_misses;
    longint count_header_errors;
    longint total_done;
    longint transfers;
    longint ready_low_count;
    longint measured_hits;
    longint checked_hits;
    longint checked_misses;
    int longest_hit;

    function new(pbd_random generator);
      rng = generator;
      next_address = '0;
      fetch_mode = AUTO_OFF;
      fetch_foreign_pct = 0;
      sequential_index = 0;
      total_done = 0;
      transfers = 0;
      ready_low_count = 0;
      measured_hits = 0;
      checked_hits = 0;
      checked_misses = 0;
      longest_hit = 0;
      drop_core_state();
    endfunction

    function void complain(string message);
      complaints.push_back(message);
    endfunction

    function line_t memory_line(address_t address);
      line_t value;
      logic [63:0] hash;
      if (memory.exists(address))
        return memory[address];
      hash = ({37'd0, address} + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      for (int w = 0; w < 4; w++) begin
        hash = hash ^ (hash >> 29);
        hash = hash * 64'hBF58_476D_1CE4_E5B9;
        value[64*w +: 64] = hash;
      end
      return value;
    endfunction

    function void learn_block(address_t address);
      line_t lines[$];
      vertex_t vertices [VERTICES];
      logic [127:0] header;
      int count;
      if (expected_lines.exists(address))
        return;
      header = memory_line(address)[127:0];
      count = block_lines(header);
      for (int i = 0; i < count; i++)
        lines.push_back(memory_line(address + 27'(i)));
      pbd_codec::decode_block(lines, vertices);
      for (int v = 0; v < VERTICES; v++)
        expected[{address, 5'(v)}] = vertices[v];
      expected_lines[address] = count;
      expected_error[address] = header_error(header);
    endfunction

    function void store_block(pbd_block block, address_t address);
      foreach (block.lines[i])
        memory[address + 27'(i)] = block.lines[i];
      learn_block(address);
    endfunction

    // a new block in memory after the last one; the encoder's own integers check the decode
    function address_t place(shape_t shape);
      pbd_block block;
      address_t address;
      bit mismatch;
      block = new;
      block.fill(rng, shape);
      address = next_address;
      store_block(block, address);
      next_address = address + 27'(block.lines.size() + rng.range(0, 2));
      mismatch = 0;
      for (int v = 0; v < VERTICES; v++)
        if (expected[{address, 5'(v)}] !== block.expected_vertex(v))
          mismatch = 1;
      if (mismatch)
        complain($sformatf("model: block at %h decodes unlike its encoder", address));
      return address;
    endfunction

    function shape_t random_shape();
      int pick;
      pick = rng.range(0, 99);
      if (pick < 30)
        return SHAPE_RANDOM;
      if (pick < 42)
        return SHAPE_WORKLOAD;
      if (pick < 52)
        return SHAPE_FULL;
      if (pick < 62)
        return SHAPE_ONE_PLANE;
      if (pick < 70)
        return SHAPE_NO_PLANES;
      if (pick < 76)
        return SHAPE_ZERO_LENGTHS;
      if (pick < 84)
        return SHAPE_ERROR;
      if (pick < 92)
        return SHAPE_CORNER;
      return SHAPE_SMALL;
    endfunction

    function void drop_core_state();
      blocks.delete();
      waiting_done.delete();
      flushes.delete();
      in_flight.delete();
      line0_next = 0;
      data_block = 0;
      data_line = 1;
      count_blocks = 0;
      count_hits = 0;
      count_misses = 0;
      count_header_errors = 0;
    endfunction

    // tiler requests
    function void decode(address_t address, int slot);
      decode_request_t request;
      request.address = address;
      request.slot = slot;
      decode_queue.push_back(request);
    endfunction

    function void fetch(address_t address, int vertex, int expectation);
      fetch_request_t request;
      request.address = address;
      request.vertex = vertex;
      request.expectation = expectation;
      fetch_queue.push_back(request);
    endfunction

    function void fetch_block(address_t address, int expectation);
      for (int v = 0; v < VERTICES; v++)
        fetch(address, v, expectation);
    endfunction

    function fetch_request_t auto_fetch();
      fetch_request_t request;
      request.expectation = EXPECT_ANY;
      request.vertex = rng.range(0, 31);
      if (fetch_pool.size() == 0 || rng.chance(fetch_foreign_pct)) begin
        request.address = 27'h500_0000 + 27'(rng.range(0, 4095));
        return request;
      end
      if (fetch_mode == AUTO_SEQUENTIAL) begin
        request.address = fetch_pool[(sequential_index / VERTICES) % fetch_pool.size()];
        request.vertex = sequential_index % VERTICES;
        sequential_index++;
        return request;
      end
      request.address = fetch_pool[rng.range(0, fetch_pool.size() - 1)];
      return request;
    endfunction

    function bit next_fetch(output fetch_request_t request);
      if (fetch_queue.size() > 0) begin
        request = fetch_queue.pop_front();
        return 1;
      end
      if (fetch_mode != AUTO_OFF) begin
        request = auto_fetch();
        return 1;
      end
      return 0;
    endfunction

    // decode command taken at an edge
    function void accepted_decode(address_t address, int slot, longint now);
      decode_record_t block;
      block.address = address;
      block.slot = slot;
      block.accepted = now;
      block.done = -1;
      blocks.push_back(block);
      waiting_done.push_back(blocks.size() - 1);
      learn_block(address);
      if (expected_error[address])
        count_header_errors++;
    endfunction

    // decode done: returns the block's address, complains on order
    function address_t decode_done(int slot, longint now);
      int index;
      if (waiting_done.size() == 0) begin
        complain($sformatf("decode done for slot %0d with no command outstanding", slot));
        return '0;
      end
      index = waiting_done.pop_front();
      if (blocks[index].slot != slot)
        complain($sformatf("decode done for slot %0d, expected slot %0d", slot, blocks[index].slot));
      blocks[index].done = now;
      count_blocks++;
      total_done++;
      return blocks[index].address;
    endfunction

    function void accepted_fetch(address_t address, int vertex, int expectation, longint now);
      fetch_record_t record;
      record.address = address;
      record.vertex = vertex;
      record.expectation = expectation;
      record.accepted = now;
      record.low_count = ready_low_count;
      record.pressured = 0;
      if (in_flight.size() > 0)
        record.pressured = in_flight[in_flight.size() - 1].pressured || in_flight[in_flight.size() - 1].low_count != ready_low_count;
      in_flight.push_back(record);
    endfunction

    // the tag rules: a later claim of the slot or the address, or a flush, ends a block
    function bit surely_dead(int i, longint at);
      for (int j = i + 1; j < blocks.size(); j++)
        if ((blocks[j].slot == blocks[i].slot || blocks[j].address == blocks[i].address) && blocks[j].done >= 0 && at >= blocks[j].done - CLAIM_LEAD)
          return 1;
      foreach (flushes[f])
        if (flushes[f].finish >= 0 && at >= flushes[f].finish && blocks[i].done <= flushes[f].start + 30)
          return 1;
      return 0;
    endfunction

    function bit surely_alive(int i, longint at);
      for (int j = i + 1; j < blocks.size(); j++)
        if ((blocks[j].slot == blocks[i].slot || blocks[j].address == blocks[i].address) && blocks[j].accepted < at)
          return 0;
      foreach (flushes[f])
        if (flushes[f].start < at && (flushes[f].finish < 0 || blocks[i].accepted <= flushes[f].finish))
          return 0;
      return 1;
    endfunction

    // may: some block of the address could be ready for a fetch accepted at that edge; must: one surely is
    function void judge(address_t address, longint at, output bit may, output bit must);
      may = 0;
      must = 0;
      foreach (blocks[i]) begin
        if (blocks[i].address != address || blocks[i].done < 0)
          continue;
        if (at >= blocks[i].done - 1 && !surely_dead(i, at))
          may = 1;
        if (at >= blocks[i].done + 1 && surely_alive(i, at))
          must = 1;
      end
    endfunction

    function longint last_done_of(address_t address);
      longint found;
      found = -1;
      foreach (blocks[i])
        if (blocks[i].address == address)
          found = blocks[i].done;
      return found;
    endfunction

    // a vertex left the port: check it against the oldest fetch; returns the hit latency, or -1 when not timed
    function int transferred(logic miss, vertex_t data, longint now);
      fetch_record_t f;
      bit may;
      bit must;
      int latency;
      transfers++;
      if (in_flight.size() == 0) begin
        complain("vertex transferred with no fetch outstanding");
        return -1;
      end
      f = in_flight.pop_front();
      judge(f.address, f.accepted, may, must);
      if (miss) begin
        count_misses++;
        checked_misses++;
        if (data != '0)
          complain($sformatf("miss for %h vertex %0d carries nonzero data", f.address, f.vertex));
        if (must || f.expectation == EXPECT_HIT)
          complain($sformatf("fetch %h vertex %0d accepted at edge %0d missed, but its block was ready (done at edge %0d)",
                             f.address, f.vertex, f.accepted, last_done_of(f.address)));
        return -1;
      end

      count_hits++;
      checked_hits++;
      if (!may || f.expectation == EXPECT_MISS)
        complain($sformatf("fetch %h vertex %0d accepted at edge %0d hit, but no ready block holds that address then (last done at edge %0d)",
                           f.address, f.vertex, f.accepted, last_done_of(f.address)));
      if (!expected.exists({f.address, 5'(f.vertex)}))
        complain($sformatf("hit on %h, which was never decoded", f.address));
      else if (data !== expected[{f.address, 5'(f.vertex)}])
        complain($sformatf("fetch %h vertex %0d accepted at edge %0d: data %h, expected %h",
                           f.address, f.vertex, f.accepted, data, expected[{f.address, 5'(f.vertex)}]));

      latency = int'(now - f.accepted);
      if (f.pressured || f.low_count != ready_low_count)
        return -1;
      measured_hits++;
      if (latency > longest_hit)
        longest_hit = latency;
      return latency;
    endfunction

    // L2 order: line 0 of each command in order, data lines of each block in block order
    function void l2_request(address_t address);
      while (data_block < line0_next && data_line >= expected_lines[blocks[data_block].address]) begin
        data_block++;
        data_line = 1;
      end
      if (line0_next < blocks.size() && address == blocks[line0_next].address)
        line0_next++;
      else if (data_block < line0_next && address == blocks[data_block].address + 27'(data_line))
        data_line++;
      else
        complain($sformatf("unexpected L2 request for %h", address));
    endfunction

    function int l2_work_left();
      int left;
      left = blocks.size() - line0_next;
      for (int b = data_block; b < line0_next; b++)
        left += expected_lines[blocks[b].address] - ((b == data_block) ? data_line : 1);
      return left;
    endfunction
  endclass

endpackage
