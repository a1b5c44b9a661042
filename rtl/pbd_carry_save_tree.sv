module pbd_carry_save_tree #(
  parameter int OPERANDS = 8,
  parameter int WIDTH = 32
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:1]               carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  // every level's rows sit one after the other in one array
  function automatic int first_row(int level);
    int first;
    first = 0;
    for (int previous = 0; previous < level; previous++) begin
      first = first + rows_after(previous);
    end
    return first;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = first_row(LEVELS);

  // two operands take a half adder
  if (LEVELS == 0) begin : g_half
    assign sum = operand[0] ^ operand[1];
    assign carry = operand[0][WIDTH-2:0] & operand[1][WIDTH-2:0];
  end else begin : g_tree
    logic [LAST-1:0][WIDTH-1:0] row;

    assign row[OPERANDS-1:0] = operand;

    // The last level always holds three rows, and its full adder drives the outputs. Its carry has
    // no bit 0, which is always zero.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int FROM = first_row(level);
      localparam int TO = first_row(level + 1);
      localparam int ROWS = rows_after(level);
      localparam int GROUPS = ROWS / 3;

      // The counter outputs are kept, or synthesis turns the tree into a chain of adders where the
      // cycle has room. A level lists its carry rows first, then its sums, then the rows passed on,
      // and counter k takes rows k, k + GROUPS and k + 2 * GROUPS. The carry rows, whose bit 0 is
      // zero, are so spread over the counters that no output carry bit is constant (checked for 3 to
      // 12 operands), which would cost a register that holds zero.
      for (genvar group = 0; group < GROUPS; group++) begin : g_counter
        logic [WIDTH-1:0]            a;
        logic [WIDTH-1:0]            b;
        logic [WIDTH-1:0]            c;
        (* keep *) logic [WIDTH-1:0] partial_sum;
        (* keep *) logic [WIDTH-1:1] majority;

        assign a = row[FROM + group];
        assign b = row[FROM + GROUPS + group];
        assign c = row[FROM + 2 * GROUPS + group];
        assign partial_sum = a ^ b ^ c;
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        if (level == LEVELS - 1) begin : g_out
          assign sum = partial_sum;
          assign carry = majority;
        end else begin : g_next
          assign row[TO + group] = {majority, 1'b0};
          assign row[TO + GROUPS + group] = partial_sum;
        end
      end

      for (genvar rest = 0; rest < ROWS - 3 * GROUPS; rest++) begin : g_pass
        assign row[TO + 2 * GROUPS + rest] = row[FROM + 3 * GROUPS + rest];
      end
    end
  end

endmodule
