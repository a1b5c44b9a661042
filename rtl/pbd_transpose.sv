module pbd_transpose #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  // FP32 beats from prediction
  input  logic                   float_valid,
  input  logic [LANES-1:0]       float_en,
  input  logic [LANES-1:0][2:0]  float_plane,
  input  logic [LANES-1:0][2:0]  float_row,
  input  logic [LANES-1:0][31:0] lane_float,
  input  logic [1:0]             float_group,
  input  logic                   float_group_end,
  input  logic [7:0]             float_active,
  input  logic [4:0]             float_slot,
  input  logic [26:0]            float_addr,
  // buffer credit
  output logic                   transpose_release,
  // vertex write stream
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [255:0]           wr_data,
  output logic [4:0]             wr_slot,
  output logic [4:0]             wr_vertex,
  output logic [26:0]            wr_addr,
  output logic                   wr_first,
  output logic                   wr_last
);

  // Lanes are taken in banks of eight. The lanes of one bank hold consecutive stream positions, so
  // no two of them share a row, and each row needs one selector per bank instead of one per word.
  localparam int BANKS = (LANES + 7) / 8;

  // Four buffers, one per group of a block, keep decode at a vertex a cycle. A credit returns to the
  // unpacker about 29 cycles after it was taken, 24 of them from a group's first beat here to its
  // release, and two buffers would cover only 16 of those cycles.
  // A group goes to buffer group % BUFFERS, the low group bits for BUFFERS of 2 or 4. Every block sends
  // its four groups in order, even those without active planes, so the buffers fill and drain in turn
  // and a two-bit read group counter names both the buffer and the group being read.
  localparam int BUFFERS = 4;
  localparam int BUFFER_BITS = $clog2(BUFFERS);

  // lane targets
  logic [LANES-1:0][7:0] row_hit;
  logic [LANES-1:0][7:0] plane_hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 8; index++) begin
        row_hit[lane][index] = float_en[lane] && float_row[lane] == 3'(index);
        plane_hit[lane][index] = float_plane[lane] == 3'(index);
      end
    end
  end

  // row data and word hits per bank
  logic [BANKS-1:0][7:0][31:0] row_data;
  logic [BANKS-1:0][7:0][7:0]  bank_hit;

  always_comb begin
    row_data = '0;
    bank_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 8; row++) begin
        row_data[lane / 8][row] = row_data[lane / 8][row] | (lane_float[lane] & {32{row_hit[lane][row]}});
        for (int plane = 0; plane < 8; plane++) begin
          bank_hit[lane / 8][row][plane] = bank_hit[lane / 8][row][plane] | (row_hit[lane][row] & plane_hit[lane][plane]);
        end
      end
    end
  end

  // word enables per buffer, data shared by all buffers
  logic [BUFFER_BITS-1:0]       write_buffer;
  logic [BUFFERS-1:0][7:0][7:0] word_write;
  logic [7:0][7:0][31:0]        word_data;
  logic [BUFFERS-1:0]           group_done;

  assign write_buffer = float_group[BUFFER_BITS-1:0];

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      group_done[buffer] = float_valid && float_group_end && write_buffer == BUFFER_BITS'(buffer);
      for (int row = 0; row < 8; row++) begin
        for (int plane = 0; plane < 8; plane++) begin
          word_write[buffer][row][plane] = 1'b0;
          for (int bank = 0; bank < BANKS; bank++) begin
            word_write[buffer][row][plane] = word_write[buffer][row][plane] | bank_hit[bank][row][plane];
          end
          word_write[buffer][row][plane] = word_write[buffer][row][plane] && float_valid && write_buffer == BUFFER_BITS'(buffer);
        end
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_word_data
    for (genvar plane = 0; plane < 8; plane++) begin : g_plane
      if (BANKS == 1) begin : g_one_bank
        assign word_data[row][plane] = row_data[0][row];
      end else begin : g_two_banks
        assign word_data[row][plane] = bank_hit[1][row][plane] ? row_data[1][row] : row_data[0][row];
      end
    end
  end

  // buffers of 8 vertices x 8 planes, each 32-bit word on its own clock gate
  logic [BUFFERS-1:0][7:0][7:0][31:0] stored;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    for (genvar row = 0; row < 8; row++) begin : g_row
      for (genvar plane = 0; plane < 8; plane++) begin : g_plane
        logic        word_clk;
        logic [31:0] word;

        pbd_clock_gate u_clock_gate (
          .clk(clk),
          .enable(word_write[buffer][row][plane]),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= word_data[row][plane];
        end

        assign stored[buffer][row][plane] = word;
      end
    end
  end

  // block tags per buffer
  logic [BUFFERS-1:0][7:0]  active_q;
  logic [BUFFERS-1:0][4:0]  slot_q;
  logic [BUFFERS-1:0][26:0] addr_q;

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (group_done[buffer]) begin
        active_q[buffer] <= float_active;
        slot_q[buffer] <= float_slot;
        addr_q[buffer] <= float_addr;
      end
    end
  end

  // read order
  logic [BUFFERS-1:0]     full;
  logic [1:0]             read_group;
  logic [BUFFER_BITS-1:0] read_buffer;
  logic [2:0]             read_row;
  logic                   read_last;
  logic                   load;

  assign read_buffer = read_group[BUFFER_BITS-1:0];
  assign read_last = read_row == 3'd7;
  assign load = full[read_buffer] && (!wr_valid || wr_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= '0;
      read_group <= '0;
      read_row <= '0;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (group_done[buffer]) begin
          full[buffer] <= 1'b1;
        end else if (load && read_last && read_buffer == BUFFER_BITS'(buffer)) begin
          full[buffer] <= 1'b0;
        end
      end
      if (load) begin
        read_row <= read_row + 3'd1;
      end
      if (load && read_last) begin
        read_group <= read_group + 2'd1;
      end
    end
  end

  // inactive planes read as +0.0
  logic [7:0][31:0] read_data;

  always_comb begin
    for (int plane = 0; plane < 8; plane++) begin
      read_data[plane] = stored[read_buffer][read_row][plane] & {32{active_q[read_buffer][plane]}};
    end
  end

  // vertex output register
  logic output_clk;

  pbd_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_data <= read_data;
    wr_slot <= slot_q[read_buffer];
    wr_vertex <= {read_group, read_row};
    wr_addr <= addr_q[read_buffer];
    wr_first <= read_group == 2'd0 && read_row == 3'd0;
    wr_last <= read_group == 2'd3 && read_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      transpose_release <= 1'b0;
    end else begin
      wr_valid <= load || (wr_valid && !wr_ready);
      transpose_release <= wr_valid && wr_ready && wr_vertex[2:0] == 3'd7;
    end
  end

  // lane order check
  logic collision;

  always_comb begin
    collision = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        collision = collision | (lane / 8 == other / 8 && (row_hit[lane] & row_hit[other]) != '0);
      end
    end
  end

  // A group enters a buffer only against an unpacker credit, so a write into a buffer that still
  // holds unread vertices means that the credits are out of step with the buffers.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      assert (reset !== 1'b0 || !full[buffer] || !(group_done[buffer] || word_write[buffer] != '0))
        else $error("transpose buffer %0d written before all its vertices were read", buffer);
    end
    assert (reset !== 1'b0 || !float_valid || !collision)
      else $error("two lanes of one bank target the same transpose row");
  end

endmodule
