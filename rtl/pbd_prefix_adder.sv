module pbd_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // carries into bits 1 to WIDTH-1, the carry out is not needed
  localparam int NODES = WIDTH - 1;
  localparam int LEVELS = $clog2(NODES);

  // A later level reads the propagate of level l only at positions 2^l and up, so only those are
  // held, one level after the other.
  function automatic int propagate_offset(int level);
    int offset;
    offset = 0;
    for (int previous = 0; previous < level; previous++) begin
      offset = offset + NODES - (1 << previous);
    end
    return offset;
  endfunction

  // The half sum is kept, or synthesis joins it to the last XOR in a full adder cell, which is too
  // weak for the loads of a sum bit.
  (* keep *) logic [WIDTH-1:0]         half_sum;
  logic [LEVELS:0][NODES-1:0]          carry_generate;
  logic [propagate_offset(LEVELS)-1:0] carry_propagate;

  assign half_sum = a ^ b;
  assign carry_generate[0] = (a[NODES-1:0] & b[NODES-1:0]) | {{(NODES - 1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[NODES-2:0] = half_sum[NODES-1:1];

  // Sklansky levels, the upper half of each block of 2^level bits takes the carry of the lower half.
  // Synthesis folds a written-out carry network back into a ripple chain wherever the cycle has
  // room, so every node is kept.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    localparam int BELOW = propagate_offset(level - 1) - SPAN;
    localparam int HERE = propagate_offset(level) - 2 * SPAN;

    for (genvar position = 0; position < NODES; position++) begin : g_position
      localparam int LOWER = (position / SPAN) * SPAN - 1;
      localparam bit HELD = level < LEVELS && position >= 2 * SPAN;

      if ((position / SPAN) % 2 == 1) begin : g_merge
        (* keep *) logic node_generate;

        assign node_generate = carry_generate[level-1][position] | (carry_propagate[BELOW + position] & carry_generate[level-1][LOWER]);
        assign carry_generate[level][position] = node_generate;

        if (HELD) begin : g_propagate
          (* keep *) logic node_propagate;

          assign node_propagate = carry_propagate[BELOW + position] & carry_propagate[BELOW + LOWER];
          assign carry_propagate[HERE + position] = node_propagate;
        end
      end else begin : g_pass
        assign carry_generate[level][position] = carry_generate[level-1][position];

        if (HELD) begin : g_propagate
          assign carry_propagate[HERE + position] = carry_propagate[BELOW + position];
        end
      end
    end
  end

  // sum bits
  assign sum = half_sum ^ {carry_generate[LEVELS], carry_in};

endmodule
