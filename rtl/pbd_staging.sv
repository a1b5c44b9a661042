module pbd_staging (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          line_valid,
  input  logic [255:0]  line_data,
  output logic          line_free,

  output logic          line_ready,
  input  logic          read,
  output logic [255:0]  read_data,
  output logic          read_data_valid
);

  logic [7:0]    write_index;
  logic [7:0]    read_index;
  logic          read_pending;
  logic [6:0]    read_address;
  logic          read_select;

  logic          buffer_valid;
  logic          buffer_clock;
  logic [6:0]    buffer_index;
  logic [255:0]  buffer_data;

  logic          read_even;
  logic          read_odd;
  logic          incoming_blocked;
  logic          incoming_write;
  logic          incoming_hold;
  logic [7:0]    read_index_next;

  logic          even_ce;
  logic          even_we;
  logic [5:0]    even_addr;
  logic [255:0]  even_wd;
  logic [255:0]  even_rd;
  logic          odd_ce;
  logic          odd_we;
  logic [5:0]    odd_addr;
  logic [255:0]  odd_wd;
  logic [255:0]  odd_rd;

  // A read owns its macro for the cycle, and a return line for that macro waits in the buffer. Reads go in
  // line order, so the next read is on the other macro and the buffer is written in the following cycle.
  assign read_even = read_pending & ~read_address[0];
  assign read_odd = read_pending & read_address[0];
  assign incoming_blocked = write_index[0] ? read_odd : read_even;
  assign incoming_write = line_valid & ~incoming_blocked;
  assign incoming_hold = line_valid & incoming_blocked;

  // macro pins
  assign even_ce = read_even | (buffer_valid & ~buffer_index[0]) | (incoming_write & ~write_index[0]);
  assign even_we = (buffer_valid & ~buffer_index[0]) | (incoming_write & ~write_index[0]);
  assign even_addr = read_even ? read_address[6:1] : (buffer_valid & ~buffer_index[0]) ? buffer_index[6:1] : write_index[6:1];
  assign even_wd = (buffer_valid & ~buffer_index[0]) ? buffer_data : line_data;

  assign odd_ce = read_odd | (buffer_valid & buffer_index[0]) | (incoming_write & write_index[0]);
  assign odd_we = (buffer_valid & buffer_index[0]) | (incoming_write & write_index[0]);
  assign odd_addr = read_odd ? read_address[6:1] : (buffer_valid & buffer_index[0]) ? buffer_index[6:1] : write_index[6:1];
  assign odd_wd = (buffer_valid & buffer_index[0]) ? buffer_data : line_data;

  pbd_stage_ram u_stage_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_addr),
    .wd_in   (even_wd),
    .rd_out  (even_rd)
  );

  pbd_stage_ram u_stage_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_addr),
    .wd_in   (odd_wd),
    .rd_out  (odd_rd)
  );

  // write buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      write_index <= 8'd0;
    end else begin
      buffer_valid <= incoming_hold;
      write_index <= write_index + {7'd0, line_valid};
    end
  end

  pbd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (incoming_hold),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_index <= write_index[6:0];
    buffer_data <= line_data;
  end

  // A line is readable from the cycle after it is accepted, and its read reaches the macro two edges later,
  // after the buffer has drained. Using the index before this cycle's write keeps the return steering off this path.
  assign read_index_next = read_index + {7'd0, read};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= 8'd0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
      line_ready <= 1'b0;
      line_free <= 1'b0;
    end else begin
      read_index <= read_index_next;
      read_pending <= read;
      read_data_valid <= read_pending;
      line_ready <= write_index != read_index_next;
      line_free <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_address <= read_index[6:0];
    end
    if (read_pending) begin
      read_select <= read_address[0];
    end
  end

  // macro output is used only in the cycle after its read edge
  assign read_data = read_select ? odd_rd : even_rd;

endmodule
