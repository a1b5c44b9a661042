module pbd_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ports_open,
  input  logic         flush,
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
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [4:0]   wr_slot,
  input  logic [4:0]   wr_vertex,
  input  logic [26:0]  wr_addr,
  input  logic         wr_first,
  input  logic         wr_last,
  output logic         fetch_hit,
  output logic         fetch_miss
);

  localparam int DEPTH = 6;

  logic                 claim;
  logic                 accept_valid;
  logic [255:0]         accept_data;
  logic [4:0]           accept_slot;
  logic [4:0]           accept_vertex;
  logic                 accept_last;
  logic                 write_valid;
  logic [255:0]         write_data;
  logic [4:0]           write_slot;
  logic [4:0]           write_vertex;
  logic                 write_last;
  logic                 write_stale;
  logic                 write_done;
  logic                 write_free;
  logic [26:0]          lookup_addr;
  logic                 lookup_hit;
  logic [4:0]           lookup_slot;
  logic                 read_valid;
  logic [1:0]           read_bank;
  logic [7:0]           read_word;
  logic [1:0]           macro_bank;
  logic                 macro_hit;
  logic [1:0]           pair_clock;
  logic                 accept_clock;
  logic                 write_clock;
  logic                 select_valid;
  logic                 select_miss;
  logic [1:0]           select_bank;
  logic [255:0]         select_data;
  logic                 transfer;
  logic [3:0]           bank_read;
  logic [3:0]           bank_write;
  logic [3:0]           bank_enable;
  logic [3:0][7:0]      bank_address;
  logic [3:0][255:0]    bank_read_data;
  logic [1:0][255:0]    pair_data;

  // fetch request, compare and pipeline control
  pbd_fetch #(
    .DEPTH (DEPTH)
  ) u_fetch (
    .clk           (clk),
    .reset         (reset),
    .ports_open    (ports_open),
    .tl_fet_valid  (tl_fet_valid),
    .tl_fet_ready  (tl_fet_ready),
    .tl_fet_addr   (tl_fet_addr),
    .tl_fet_vertex (tl_fet_vertex),
    .lookup_addr   (lookup_addr),
    .lookup_hit    (lookup_hit),
    .lookup_slot   (lookup_slot),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_word     (read_word),
    .macro_bank    (macro_bank),
    .macro_hit     (macro_hit),
    .select_valid  (select_valid),
    .select_miss   (select_miss),
    .select_bank   (select_bank),
    .transfer      (transfer),
    .fetch_miss    (fetch_miss)
  );

  assign fetch_hit = read_valid;

  pbd_tag_array u_tags (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .claim         (claim),
    .claim_slot    (wr_slot),
    .claim_addr    (wr_addr),
    .complete      (write_done & ~write_stale),
    .complete_slot (write_slot),
    .lookup_addr   (lookup_addr),
    .lookup_hit    (lookup_hit),
    .lookup_slot   (lookup_slot)
  );

  // decode write buffer
  // The slot is claimed as its first vertex enters the accept register, two edges before
  // that vertex can reach the macros. A later claim of the same slot marks an older vertex
  // still waiting in the write register as stale, so its block never becomes ready.
  assign write_done = |bank_write & write_last;
  assign write_free = ~write_valid | (|bank_write);
  assign wr_ready = ~accept_valid | write_free;
  assign claim = wr_valid & wr_ready & wr_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (wr_ready) begin
        accept_valid <= wr_valid;
      end
      if (write_free) begin
        write_valid <= accept_valid;
      end
    end
  end

  // The data words load only with a vertex, since a register of the pair is read only while valid.
  pbd_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (wr_ready & wr_valid),
    .test_enable (scan_en),
    .gated_clk   (accept_clock)
  );

  pbd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_free & accept_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge accept_clock) begin
    accept_data <= wr_data;
  end

  always_ff @(posedge write_clock) begin
    write_data <= accept_data;
  end

  always_ff @(posedge clk) begin
    if (wr_ready) begin
      accept_slot <= wr_slot;
      accept_vertex <= wr_vertex;
      accept_last <= wr_last;
    end
    if (write_free) begin
      write_slot <= accept_slot;
      write_vertex <= accept_vertex;
      write_last <= accept_last;
      write_stale <= claim & (accept_slot == wr_slot);
    end else begin
      write_stale <= write_stale | (claim & (write_slot == wr_slot));
    end
  end

  // decode done
  always_ff @(posedge clk) begin
    if (reset) begin
      tl_done_valid <= 1'b0;
      tl_done_slot <= '0;
    end else begin
      tl_done_valid <= write_done;
      if (write_done) begin
        tl_done_slot <= write_slot;
      end
    end
  end

  // bank ports, a fetch read taking the bank from a write
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = read_valid & (read_bank == 2'(b));
      bank_write[b] = write_valid & (write_slot[1:0] == 2'(b)) & ~bank_read[b];
      bank_enable[b] = bank_read[b] | bank_write[b];
      bank_address[b] = bank_read[b] ? read_word : {write_slot[4:2], write_vertex};
    end
  end

  pbd_store_ram u_store_b0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (write_data[127:0]),
    .rd_out  (bank_read_data[0][127:0])
  );

  pbd_store_ram u_store_b0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[0]),
    .wd_in   (write_data[255:128]),
    .rd_out  (bank_read_data[0][255:128])
  );

  pbd_store_ram u_store_b1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (write_data[127:0]),
    .rd_out  (bank_read_data[1][127:0])
  );

  pbd_store_ram u_store_b1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[1]),
    .wd_in   (write_data[255:128]),
    .rd_out  (bank_read_data[1][255:128])
  );

  pbd_store_ram u_store_b2_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_address[2]),
    .wd_in   (write_data[127:0]),
    .rd_out  (bank_read_data[2][127:0])
  );

  pbd_store_ram u_store_b2_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_address[2]),
    .wd_in   (write_data[255:128]),
    .rd_out  (bank_read_data[2][255:128])
  );

  pbd_store_ram u_store_b3_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_address[3]),
    .wd_in   (write_data[127:0]),
    .rd_out  (bank_read_data[3][127:0])
  );

  pbd_store_ram u_store_b3_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (bank_enable[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_address[3]),
    .wd_in   (write_data[255:128]),
    .rd_out  (bank_read_data[3][255:128])
  );

  // bank output registers
  // Each register takes one of two banks that stand on one side of the vertex queue: the west
  // register banks 0 and 1, the east register banks 2 and 3, so that one 256-bit bus, not two,
  // has to cross each inner pair's macros on its way to the queue.
  // macro_bank is the bank read in this cycle.
  // A side register loads only on a hit in its banks, since a miss or an idle stage never selects it.
  for (genvar side = 0; side < 2; side++) begin : g_pair
    pbd_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (macro_hit & (macro_bank[1] == 1'(side))),
      .test_enable (scan_en),
      .gated_clk   (pair_clock[side])
    );

    always_ff @(posedge pair_clock[side]) begin
      pair_data[side] <= macro_bank[0] ? bank_read_data[2 * side + 1] : bank_read_data[2 * side];
    end
  end

  // side select; a miss selects no bank and so returns zero data
  assign select_data = select_miss ? '0 : pair_data[select_bank[1]];

  pbd_vertex_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (select_valid),
    .in_miss  (select_miss),
    .in_data  (select_data),
    .vx_valid (vx_valid),
    .vx_ready (vx_ready),
    .vx_data  (vx_data),
    .vx_miss  (vx_miss),
    .transfer (transfer)
  );

endmodule
