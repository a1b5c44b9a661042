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

    // The nodes are kept, or synthesis flattens the tree into a chain where the cycle has room.
    for (genvar node = 0; node < (WIDTH >> level); node++) begin : g_node
      logic                        upper;
      (* keep *) logic [level-1:0] node_zeros;

      assign upper = present[BELOW + 2 * node + 1];

      // Only the upper half's presence chooses, and the lowest node's presence only feeds the root's,
      // which is not needed, since the value is never zero.
      if (level < LOG && node != 0) begin : g_present
        (* keep *) logic node_present;

        assign node_present = upper | present[BELOW + 2 * node];
        assign present[HERE + node] = node_present;
      end else if (level < LOG) begin : g_unread
        assign present[HERE + node] = 1'b0;
      end

      if (level == 1) begin : g_pair
        assign node_zeros = ~upper;
      end else begin : g_merge
        assign node_zeros = {~upper, upper ? zeros[ZEROS_BELOW + (2 * node + 1) * (level - 1) +: level - 1] : zeros[ZEROS_BELOW + 2 * node * (level - 1) +: level - 1]};
      end

      assign zeros[ZEROS_HERE + node * level +: level] = node_zeros;
    end
  end

  assign count = zeros[zeros_offset(LOG) +: LOG];

endmodule
