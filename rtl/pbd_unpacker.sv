module pbd_unpacker #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [3:0]                  allocate_pointer,
  input  logic [7:0]                  entry_ready,
  input  logic [7:0][26:0]            entry_addr,
  input  logic [7:0][4:0]             entry_slot,
  input  logic [7:0][127:0]           entry_line,
  input  logic [7:0][7:0][7:0]        entry_exponent,
  input  logic [7:0][7:0]             entry_active,
  input  logic [7:0][7:0][5:0]        entry_segment_length,
  input  logic [7:0][7:0][2:0]        entry_segment_plane,
  input  logic [7:0][3:0]             entry_plane_count,
  input  logic [7:0][5:0]             entry_data_lines,
  input  logic [7:0]                  entry_wide,
  output logic                        block_taken,

  input  logic                        line_ready,
  output logic                        read,
  input  logic [255:0]                read_data,
  input  logic                        read_data_valid,

  input  logic                        transpose_release,

  output logic                        lane_valid,
  output logic [LANES-1:0]            lane_en,
  output logic [LANES-1:0][2:0]       lane_plane,
  output logic [LANES-1:0][4:0]       lane_vertex,
  output logic [LANES-1:0][31:0]      lane_residual,
  output logic [1:0]                  beat_group,
  output logic                        beat_group_end,
  output logic                        beat_block_start,
  output logic                        beat_block_end,
  output logic [7:0]                  block_active,
  output logic [7:0][7:0]             block_exponent,
  output logic [4:0]                  block_slot,
  output logic [26:0]                 block_addr
);

  // one credit per transpose buffer, so the count must match the transpose
  localparam int TRANSPOSE_BUFFERS = 4;
  localparam int CREDIT_BITS = $clog2(TRANSPOSE_BUFFERS + 1);

  logic                        plan_valid;
  logic [LANES-1:0]            plan_lane_en;
  logic [LANES-1:0][8:0]       plan_lane_offset;
  logic [LANES-1:0][5:0]       plan_lane_length;
  logic [LANES-1:0][2:0]       plan_lane_plane;
  logic [LANES-1:0][4:0]       plan_lane_vertex;
  logic [8:0]                  plan_bits;
  logic [1:0]                  plan_group;
  logic                        plan_group_start;
  logic                        plan_group_end;
  logic                        plan_block_start;
  logic                        plan_block_end;
  logic [5:0]                  plan_data_lines;
  logic [2:0]                  plan_entry;

  logic [7:0]                  pointer;
  logic [5:0]                  lines_ahead;
  logic [1:0]                  lines_held;
  logic [CREDIT_BITS-1:0]      buffers_free;
  logic [8:0]                  beat_start;
  logic [8:0]                  beat_finish;
  logic                        crosses;
  logic                        need_next;
  logic                        issue;
  logic                        advance;

  logic                        issued_valid;
  logic [7:0]                  issued_start;
  logic                        issued_crosses;
  logic [1:0]                  issued_group;
  logic                        issued_group_end;
  logic                        issued_block_start;
  logic                        issued_block_end;
  logic [2:0]                  issued_entry;
  logic [LANES-1:0]            issued_lane_en;
  logic [LANES-1:0][8:0]       issued_lane_offset;
  logic [LANES-1:0][5:0]       issued_lane_length;
  logic [LANES-1:0][2:0]       issued_lane_plane;
  logic [LANES-1:0][4:0]       issued_lane_vertex;
  logic [LANES-1:0][8:0]       lane_position;
  logic [LANES-1:0][5:0]       lane_sign_position;

  logic                        located_valid;
  logic                        located_crosses;
  logic [1:0]                  located_group;
  logic                        located_group_end;
  logic                        located_block_start;
  logic                        located_block_end;
  logic [2:0]                  located_entry;
  logic [LANES-1:0]            located_lane_en;
  logic [LANES-1:0][3:0]       located_word;
  logic [LANES-1:0][4:0]       located_shift;
  logic [LANES-1:0][5:0]       located_length;
  logic [LANES-1:0][5:0]       located_sign_position;
  logic [LANES-1:0][2:0]       located_lane_plane;
  logic [LANES-1:0][4:0]       located_lane_vertex;

  logic [255:0]                low_line;
  logic [255:0]                next_line;
  logic [255:0]                ahead_line;
  logic                        next_valid;
  logic                        ahead_valid;
  logic                        window_pop;
  logic                        window_start;
  logic                        kept_next;
  logic                        kept_ahead;
  logic                        fill_next;
  logic                        fill_ahead;
  logic [15:0][31:0]           window_word;

  logic                        selected_valid;
  logic [1:0]                  selected_group;
  logic                        selected_group_end;
  logic                        selected_block_start;
  logic                        selected_block_end;
  logic [2:0]                  selected_entry;
  logic [LANES-1:0]            selected_lane_en;
  logic [LANES-1:0][63:0]      selected_chunk;
  logic [LANES-1:0][4:0]       selected_shift;
  logic [LANES-1:0][5:0]       selected_length;
  logic [LANES-1:0][5:0]       selected_sign_position;
  logic [LANES-1:0][2:0]       selected_lane_plane;
  logic [LANES-1:0][4:0]       selected_lane_vertex;
  logic [LANES-1:0][31:0]      residual;

  logic                        block_clock;
  logic [1:0]                  low_clock;
  logic                        next_clock;
  logic                        ahead_clock;
  logic                        chunk_clock;
  logic                        residual_clock;

  pbd_beat_planner #(
    .LANES (LANES)
  ) u_planner (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .advance              (advance),
    .allocate_pointer     (allocate_pointer),
    .entry_ready          (entry_ready),
    .entry_segment_length (entry_segment_length),
    .entry_segment_plane  (entry_segment_plane),
    .entry_plane_count    (entry_plane_count),
    .entry_data_lines     (entry_data_lines),
    .entry_wide           (entry_wide),
    .plan_valid           (plan_valid),
    .plan_lane_en         (plan_lane_en),
    .plan_lane_offset     (plan_lane_offset),
    .plan_lane_length     (plan_lane_length),
    .plan_lane_plane      (plan_lane_plane),
    .plan_lane_vertex     (plan_lane_vertex),
    .plan_bits            (plan_bits),
    .plan_group           (plan_group),
    .plan_group_start     (plan_group_start),
    .plan_group_end       (plan_group_end),
    .plan_block_start     (plan_block_start),
    .plan_block_end       (plan_block_end),
    .plan_data_lines      (plan_data_lines),
    .plan_entry           (plan_entry)
  );

  // The pointer is the bit where the pending beat starts in its current line, and a block starts at bit 128
  // of line 0. lines_held counts lines read for the window beyond the current line that no issued beat has
  // passed yet. A beat that may reach into the next line waits for one, and the first beat of a group waits
  // for a free transpose buffer. Nothing after the issue stalls.
  assign beat_start = plan_block_start ? 9'd128 : {1'b0, pointer};
  assign beat_finish = beat_start + plan_bits;
  assign crosses = beat_finish[8] & (~plan_block_end | (beat_finish[7:0] != 8'd0));
  assign need_next = plan_block_start ? (plan_data_lines != 6'd0) : (lines_ahead != 6'd0);
  assign issue = ~reset & plan_valid & (~need_next | (lines_held != 2'd0)) & (~plan_group_start | (buffers_free != '0));
  assign advance = ~plan_valid | issue;

  // A read lands in the window two edges after its request and a beat uses the window two edges after its
  // issue, so a line counted in lines_held is present in time. Two held lines fill the window.
  assign read = ~reset & line_ready & (lines_held != 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 8'd0;
      lines_ahead <= 6'd0;
      lines_held <= 2'd0;
      buffers_free <= CREDIT_BITS'(TRANSPOSE_BUFFERS);
    end else begin
      if (issue) begin
        pointer <= beat_finish[7:0];
        lines_ahead <= (plan_block_start ? plan_data_lines : lines_ahead) - {5'd0, crosses};
      end
      lines_held <= lines_held + {1'b0, read} - {1'b0, issue & crosses};
      buffers_free <= buffers_free - CREDIT_BITS'(issue & plan_group_start) + CREDIT_BITS'(transpose_release);
    end
  end

  // issued beat
  always_ff @(posedge clk) begin
    issued_valid <= issue;
    issued_crosses <= issue & crosses;
    issued_group_end <= issue & plan_group_end;
    issued_block_start <= issue & plan_block_start;
    issued_block_end <= issue & plan_block_end;
    issued_lane_en <= plan_lane_en & {LANES{issue}};
    issued_start <= beat_start[7:0];
    issued_group <= plan_group;
    issued_entry <= plan_entry;
    issued_lane_offset <= plan_lane_offset;
    issued_lane_plane <= plan_lane_plane;
    issued_lane_vertex <= plan_lane_vertex;
    for (int i = 0; i < LANES; i++) begin
      issued_lane_length[i] <= plan_lane_length[i] & {6{issue}};
    end
  end

  // window positions
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_position[i] = {1'b0, issued_start} + issued_lane_offset[i];
      lane_sign_position[i] = {1'b0, lane_position[i][4:0]} + issued_lane_length[i] - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    located_valid <= issued_valid;
    located_crosses <= issued_crosses;
    located_group_end <= issued_group_end;
    located_block_start <= issued_block_start;
    located_block_end <= issued_block_end;
    located_lane_en <= issued_lane_en;
    located_group <= issued_group;
    located_entry <= issued_entry;
    located_length <= issued_lane_length;
    located_lane_plane <= issued_lane_plane;
    located_lane_vertex <= issued_lane_vertex;
    for (int i = 0; i < LANES; i++) begin
      located_word[i] <= lane_position[i][8:5];
      located_shift[i] <= lane_position[i][4:0];
      located_sign_position[i] <= lane_sign_position[i];
    end
  end

  // window lines, current, next and read-ahead
  assign window_pop = located_crosses;
  assign window_start = issued_block_start;
  assign kept_next = window_pop ? ahead_valid : next_valid;
  assign kept_ahead = ~window_pop & ahead_valid;
  assign fill_next = read_data_valid & ~kept_next;
  assign fill_ahead = read_data_valid & kept_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      next_valid <= kept_next | read_data_valid;
      ahead_valid <= kept_ahead | fill_ahead;
    end
  end

  pbd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (window_pop),
    .test_enable (scan_en),
    .gated_clk   (low_clock[0])
  );

  pbd_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (window_start | window_pop),
    .test_enable (scan_en),
    .gated_clk   (low_clock[1])
  );

  pbd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fill_next | window_pop),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  pbd_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (fill_ahead),
    .test_enable (scan_en),
    .gated_clk   (ahead_clock)
  );

  always_ff @(posedge low_clock[0]) begin
    low_line[127:0] <= next_line[127:0];
  end

  always_ff @(posedge low_clock[1]) begin
    low_line[255:128] <= window_start ? entry_line[issued_entry] : next_line[255:128];
  end

  always_ff @(posedge next_clock) begin
    next_line <= fill_next ? read_data : ahead_line;
  end

  always_ff @(posedge ahead_clock) begin
    ahead_line <= read_data;
  end

  // coarse select of two words per lane (no field starts above word 14)
  assign window_word = {next_line, low_line};

  always_ff @(posedge clk) begin
    selected_valid <= located_valid;
    selected_group_end <= located_group_end;
    selected_block_start <= located_block_start;
    selected_block_end <= located_block_end;
    selected_lane_en <= located_lane_en;
    selected_group <= located_group;
    selected_entry <= located_entry;
    selected_shift <= located_shift;
    selected_length <= located_length;
    selected_sign_position <= located_sign_position;
    selected_lane_plane <= located_lane_plane;
    selected_lane_vertex <= located_lane_vertex;
  end

  // The chunks and the residuals are read only with a valid beat, so they load only with one.
  pbd_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (located_valid),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    for (int i = 0; i < LANES; i++) begin
      selected_chunk[i] <= {window_word[located_word[i] + 4'd1], window_word[located_word[i]]};
    end
  end

  // fine shift and sign extension
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [63:0] field;
      logic        sign;
      field = selected_chunk[i] >> selected_shift[i];
      sign = selected_lane_en[i] & selected_chunk[i][selected_sign_position[i]];
      for (int b = 0; b < 32; b++) begin
        residual[i][b] = (6'(b) < selected_length[i]) ? field[b] : sign;
      end
    end
  end

  // lane stream
  always_ff @(posedge clk) begin
    lane_valid <= selected_valid;
    lane_en <= selected_lane_en;
    beat_group_end <= selected_group_end;
    beat_block_start <= selected_block_start;
    beat_block_end <= selected_block_end;
    beat_group <= selected_group;
    lane_plane <= selected_lane_plane;
    lane_vertex <= selected_lane_vertex;
  end

  pbd_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (selected_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    lane_residual <= residual;
  end

  // block fields, taken from the descriptor with the first beat of the block
  assign block_taken = selected_block_start;

  pbd_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (selected_block_start | reset),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (reset) begin
      block_active <= 8'd0;
      block_exponent <= '0;
      block_slot <= 5'd0;
      block_addr <= 27'd0;
    end else begin
      block_active <= entry_active[selected_entry];
      block_exponent <= entry_exponent[selected_entry];
      block_slot <= entry_slot[selected_entry];
      block_addr <= entry_addr[selected_entry];
    end
  end

endmodule
