module pbd_fetcher (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  stop,
  input  logic                  ports_open,
  output logic                  l2_idle,
  output logic                  header_error,

  input  logic                  tl_dec_valid,
  output logic                  tl_dec_ready,
  input  logic [26:0]           tl_dec_addr,
  input  logic [4:0]            tl_dec_slot,

  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [26:0]           l2_req_addr,
  input  logic                  l2_rsp_valid,
  output logic                  l2_rsp_ready,
  input  logic [255:0]          l2_rsp_data,

  output logic                  header_valid,
  output logic [127:0]          header,
  input  logic [7:0]            parsed_active,
  input  logic [7:0][5:0]       parsed_segment_length,
  input  logic [7:0][2:0]       parsed_segment_plane,
  input  logic [3:0]            parsed_plane_count,
  input  logic [5:0]            parsed_data_lines,
  input  logic                  parsed_wide,
  input  logic                  parsed_error,

  output logic                  line_valid,
  output logic [255:0]          line_data,
  input  logic                  line_free,

  output logic [3:0]            allocate_pointer,
  output logic [7:0]            entry_ready,
  output logic [7:0][26:0]      entry_addr,
  output logic [7:0][4:0]       entry_slot,
  output logic [7:0][127:0]     entry_line,
  output logic [7:0][7:0][7:0]  entry_exponent,
  output logic [7:0][7:0]       entry_active,
  output logic [7:0][7:0][5:0]  entry_segment_length,
  output logic [7:0][7:0][2:0]  entry_segment_plane,
  output logic [7:0][3:0]       entry_plane_count,
  output logic [7:0][5:0]       entry_data_lines,
  output logic [7:0]            entry_wide,
  input  logic                  block_taken
);

  logic         command_valid;
  logic [26:0]  command_addr;
  logic [4:0]   command_slot;

  logic [3:0]   head;
  logic [3:0]   request_pointer;
  logic [3:0]   return_pointer;
  logic [3:0]   data_pointer;
  logic [3:0]   taken_pointer;
  logic [3:0]   occupancy;
  logic [3:0]   committed;
  logic         release_head;

  logic         header_pending;
  logic [26:0]  header_addr;

  logic         data_loaded;
  logic [5:0]   data_remaining;
  logic [26:0]  data_addr;
  logic [26:0]  data_line_addr;
  logic [3:0]   data_following;
  logic         current_ready;
  logic         following_ready;
  logic         data_finish;
  logic [7:0]   free_lines;

  logic         push_ready;
  logic         header_push;
  logic         data_push;
  logic         push_valid;
  logic [26:0]  push_addr;
  logic         skid_valid;
  logic [26:0]  skid_addr;
  logic         request_move;

  logic [7:0]       request_count;
  logic [7:0]       return_count;
  logic [7:0][7:0]  tag_position;

  logic         response_valid;
  logic [255:0] response_data;
  logic         header_return;
  logic [7:0]   allocate_select;
  logic [7:0]   header_select;
  logic [7:0]   parsed_select;

  // command register
  always_ff @(posedge clk) begin
    command_valid <= ~reset & tl_dec_valid & tl_dec_ready;
    command_addr <= tl_dec_addr;
    command_slot <= tl_dec_slot;
  end

  // descriptor queue occupancy
  assign occupancy = allocate_pointer - head;
  assign committed = occupancy + {3'd0, command_valid} + {3'd0, tl_dec_ready};
  assign release_head = (head != taken_pointer) & (head != data_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      tl_dec_ready <= 1'b0;
      allocate_pointer <= 4'd0;
      head <= 4'd0;
      taken_pointer <= 4'd0;
    end else begin
      tl_dec_ready <= ports_open & ~stop & (committed < 4'd8);
      allocate_pointer <= allocate_pointer + {3'd0, command_valid};
      head <= head + {3'd0, release_head};
      taken_pointer <= taken_pointer + {3'd0, block_taken};
    end
  end

  // line 0 requests in allocation order
  assign header_pending = request_pointer != allocate_pointer;
  assign header_addr = entry_addr[request_pointer[2:0]];

  // Data line requests, one block after another. data_addr holds the line before the next request.
  assign data_following = data_pointer + 4'd1;
  assign current_ready = (data_pointer != allocate_pointer) & entry_ready[data_pointer[2:0]];
  assign following_ready = (data_following != allocate_pointer) & entry_ready[data_following[2:0]];

  assign push_ready = ~skid_valid;
  assign header_push = push_ready & header_pending;
  assign data_push = push_ready & ~header_pending & data_loaded & (data_remaining != 6'd0) & (free_lines != 8'd0);
  assign data_finish = data_loaded & ((data_remaining == 6'd0) | (data_push & (data_remaining == 6'd1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      data_loaded <= 1'b0;
      data_pointer <= 4'd0;
      data_remaining <= 6'd0;
    end else if (data_finish) begin
      data_loaded <= following_ready;
      data_pointer <= data_following;
      data_remaining <= entry_data_lines[data_following[2:0]];
    end else if (!data_loaded) begin
      data_loaded <= current_ready;
      data_remaining <= entry_data_lines[data_pointer[2:0]];
    end else if (data_push) begin
      data_remaining <= data_remaining - 6'd1;
    end
  end

  assign data_line_addr = data_addr + 27'd1;

  always_ff @(posedge clk) begin
    if (data_finish) begin
      data_addr <= entry_addr[data_following[2:0]];
    end else if (!data_loaded) begin
      data_addr <= entry_addr[data_pointer[2:0]];
    end else if (data_push) begin
      data_addr <= data_line_addr;
    end
  end

  // staging credits
  always_ff @(posedge clk) begin
    if (reset) begin
      free_lines <= 8'd128;
    end else begin
      free_lines <= free_lines - {7'd0, data_push} + {7'd0, line_free};
    end
  end

  // request skid and output register
  assign push_valid = header_push | data_push;
  assign push_addr = header_pending ? header_addr : data_line_addr;
  assign request_move = ~l2_req_valid | l2_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (request_move) begin
      l2_req_valid <= skid_valid | push_valid;
      skid_valid <= 1'b0;
    end else if (push_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_move) begin
      l2_req_addr <= skid_valid ? skid_addr : push_addr;
    end
    if (push_valid) begin
      skid_addr <= push_addr;
    end
  end

  // request tags with the stream position of each line 0 request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pointer <= 4'd0;
      request_count <= 8'd0;
    end else begin
      request_pointer <= request_pointer + {3'd0, header_push};
      request_count <= request_count + {7'd0, push_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      tag_position[request_pointer[2:0]] <= request_count;
    end
  end

  // return register
  always_ff @(posedge clk) begin
    response_valid <= ~reset & l2_rsp_valid & l2_rsp_ready;
    response_data <= l2_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_rsp_ready <= 1'b0;
      return_pointer <= 4'd0;
      return_count <= 8'd0;
      header_error <= 1'b0;
    end else begin
      l2_rsp_ready <= ports_open;
      return_pointer <= return_pointer + {3'd0, header_return};
      return_count <= return_count + {7'd0, response_valid};
      header_error <= (parsed_select != 8'd0) & parsed_error;
    end
  end

  assign header_return = response_valid & (return_pointer != request_pointer) & (tag_position[return_pointer[2:0]] == return_count);
  assign header_valid = header_return;
  assign header = response_data[127:0];
  assign line_valid = response_valid & ~header_return;
  assign line_data = response_data;

  // Descriptor entries take the address and slot on allocation and line 0 on its return. The parsed fields
  // follow one edge later.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      allocate_select[e] = command_valid & (allocate_pointer[2:0] == 3'(e));
      header_select[e] = header_return & (return_pointer[2:0] == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parsed_select <= 8'd0;
      entry_ready <= 8'd0;
    end else begin
      parsed_select <= header_select;
      entry_ready <= (entry_ready & ~allocate_select) | parsed_select;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic              allocate_clock;
    logic              header_clock;
    logic              parsed_clock;
    logic [26:0]       addr;
    logic [4:0]        slot;
    logic [127:0]      line;
    logic [7:0][7:0]   exponent;
    logic [7:0]        active;
    logic [7:0][5:0]   segment_length;
    logic [7:0][2:0]   segment_plane;
    logic [3:0]        plane_count;
    logic [5:0]        data_lines;
    logic              wide;

    pbd_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocate_select[e]),
      .test_enable (scan_en),
      .gated_clk   (allocate_clock)
    );

    pbd_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_select[e]),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    pbd_clock_gate u_parsed_gate (
      .clk         (clk),
      .enable      (parsed_select[e]),
      .test_enable (scan_en),
      .gated_clk   (parsed_clock)
    );

    always_ff @(posedge allocate_clock) begin
      addr <= command_addr;
      slot <= command_slot;
    end

    always_ff @(posedge header_clock) begin
      line <= response_data[255:128];
      exponent <= response_data[119:56];
    end

    always_ff @(posedge parsed_clock) begin
      active <= parsed_active;
      segment_length <= parsed_segment_length;
      segment_plane <= parsed_segment_plane;
      plane_count <= parsed_plane_count;
      data_lines <= parsed_data_lines;
      wide <= parsed_wide;
    end

    assign entry_addr[e] = addr;
    assign entry_slot[e] = slot;
    assign entry_line[e] = line;
    assign entry_exponent[e] = exponent;
    assign entry_active[e] = active;
    assign entry_segment_length[e] = segment_length;
    assign entry_segment_plane[e] = segment_plane;
    assign entry_plane_count[e] = plane_count;
    assign entry_data_lines[e] = data_lines;
    assign entry_wide[e] = wide;
  end

  // link idle for a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_idle <= 1'b0;
    end else begin
      l2_idle <= stop & ~tl_dec_ready & ~command_valid & (allocate_pointer == head) & (request_count == return_count);
    end
  end

endmodule
