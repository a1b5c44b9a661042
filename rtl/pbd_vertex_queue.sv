module pbd_vertex_queue #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_miss,
  input  logic [255:0] in_data,
  output logic         vx_valid,
  input  logic         vx_ready,
  output logic [255:0] vx_data,
  output logic         vx_miss,
  output logic         transfer
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0]        entry_miss;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     count;
  logic                      stored;
  logic                      output_free;
  logic                      load;
  logic [ENTRIES-1:0]        entry_clock;

  assign stored = count != '0;
  assign output_free = ~vx_valid | vx_ready;
  assign load = output_free & (stored | in_valid);
  assign transfer = vx_valid & vx_ready;

  // entries behind the output register
  // Every arriving vertex is written at the tail, so the write side never depends on
  // vx_ready. One that goes straight to the output register is dropped again at once by
  // advancing the read pointer with it.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    pbd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & (int'(write_pointer) == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry_data[i] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_miss[write_pointer] <= in_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= (int'(write_pointer) == ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (int'(read_pointer) == ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(load);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      vx_valid <= 1'b0;
      vx_miss <= 1'b0;
    end else if (output_free) begin
      vx_valid <= stored | in_valid;
      if (load) begin
        vx_miss <= stored ? entry_miss[read_pointer] : in_miss;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      vx_data <= stored ? entry_data[read_pointer] : in_data;
    end
  end

endmodule
