// Carry-save adder tree: reduces a set of operands to a sum and a carry vector with full adders only.
// Each level adds the operands in groups of three and passes the rest on, so the depth is about
// log1.5 of the operand count. The two outputs add to the sum of the operands modulo 2^WIDTH.
module ddc_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 32
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  function automatic int reduced(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = OPERANDS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = OPERANDS;
    levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][OPERANDS-1:0][WIDTH-1:0] row;

  assign row[0] = operand;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = count_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int REST = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = row[level][3 * group];
      assign b = row[level][3 * group + 1];
      assign c = row[level][3 * group + 2];
      assign row[level + 1][2 * group] = a ^ b ^ c;
      assign row[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign row[level + 1][2 * GROUPS + rest] = row[level][3 * GROUPS + rest];
    end

    for (genvar unused = 2 * GROUPS + REST; unused < OPERANDS; unused++) begin : g_unused
      assign row[level + 1][unused] = '0;
    end
  end

  assign sum = row[LEVELS][0];

  if (count_at(LEVELS) > 1) begin : g_carry
    assign carry = row[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
