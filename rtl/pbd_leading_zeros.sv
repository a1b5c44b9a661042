module pbd_leading_zeros #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LOG = $clog2(WIDTH);

  // node k of level l covers bits [k*2^l +: 2^l], levels stored one after the other
  function automatic int present_offset(int level);
    int offset;
    offset = 0;
    for (int previous = 0; previous < level; previous++) begin
      offset = offset + (WIDTH >> previous);
    end
    return offset;
  endfunction

  function automatic int zeros_offset(int level);
    int offset;
    offset = 0;
    for (int previous = 1; previous < level; previous++) begin
      offset = offset + (WIDTH >> previous) * previous;
    end
    return offset;
  endfunction

  logic [present_offset(LOG)-1:0] present;
  logic [zeros_offset(LOG+1)-1:0] zeros;

  assign present[WIDTH-1:0] = value;

  for (genvar level = 1; level <= LOG; level++) begin : g_level
    localparam int BELOW = present_offset(level - 1);
    localparam int HERE = present_offset(level);
    localparam int ZEROS_BELOW = zeros_offset(level - 1);
    localparam int ZEROS_HERE = zeros_offset(level);

    for (genvar node = 0; node < (WIDTH >> level); node++) begin : g_node
      logic upper;

      assign upper = present[BELOW + 2 * node + 1];

      // the root's presence is not needed, since the value is never zero
      if (level < LOG) begin : g_present
        assign present[HERE + node] = upper | present[BELOW + 2 * node];
      end

      if (level == 1) begin : g_pair
        assign zeros[ZEROS_HERE + node] = ~upper;
      end else begin : g_merge
        assign zeros[ZEROS_HERE + node * level +: level] = {~upper, upper ? zeros[ZEROS_BELOW + (2 * node + 1) * (level - 1) +: level - 1] : zeros[ZEROS_BELOW + 2 * node * (level - 1) +: level - 1]};
      end
    end
  end

  assign count = zeros[zeros_offset(LOG) +: LOG];

endmodule
