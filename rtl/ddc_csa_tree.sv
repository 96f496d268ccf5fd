// Carry-save adder tree: reduces a set of operands to RESULTS vectors with full adders only.
// Each level adds the operands in groups of three and passes the rest on, so the depth is about
// log1.5 of the operand count over RESULTS. The results add to the sum of the operands modulo 2^WIDTH.
// With RESULTS = 1 the last two vectors are added by a Kogge-Stone adder, whose depth grows with
// log2(WIDTH) only; the synthesis adders met the clock with less margin on these paths. Its last step
// is also given apart (result = half ^ carry), for a consumer that takes that XOR into its own stage.
module ddc_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int RESULTS = 2,
  parameter int WIDTH = 32
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [RESULTS-1:0][WIDTH-1:0]  result,
  output logic [WIDTH-1:0]               half,
  output logic [WIDTH-1:0]               carry
);

  localparam int VECTORS = (RESULTS < 2) ? 2 : RESULTS;
  localparam int SPANS = $clog2(WIDTH);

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
    while (count > VECTORS) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][OPERANDS-1:0][WIDTH-1:0] row;
  logic [VECTORS-1:0][WIDTH-1:0]            vector;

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

  for (genvar index = 0; index < VECTORS; index++) begin : g_vector
    if (index < count_at(LEVELS)) begin : g_used
      assign vector[index] = row[LEVELS][index];
    end else begin : g_empty
      assign vector[index] = '0;
    end
  end

  if (RESULTS == 1) begin : g_adder
    // Generate and propagate over spans of 1, 2, 4 .. bits ending at each bit
    logic [SPANS:0][WIDTH-1:0] span_generate;
    logic [SPANS:0][WIDTH-1:0] span_propagate;

    assign span_generate[0] = vector[0] & vector[1];
    assign span_propagate[0] = vector[0] ^ vector[1];

    for (genvar span = 0; span < SPANS; span++) begin : g_span
      localparam int DISTANCE = 1 << span;
      for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        if (index >= DISTANCE) begin : g_join
          assign span_generate[span + 1][index] =
              span_generate[span][index]
              | (span_propagate[span][index] & span_generate[span][index - DISTANCE]);
          assign span_propagate[span + 1][index] =
              span_propagate[span][index] & span_propagate[span][index - DISTANCE];
        end else begin : g_pass
          assign span_generate[span + 1][index] = span_generate[span][index];
          assign span_propagate[span + 1][index] = span_propagate[span][index];
        end
      end
    end

    assign half = span_propagate[0];
    assign carry = {span_generate[SPANS][WIDTH-2:0], 1'b0};
    assign result[0] = half ^ carry;
  end else begin : g_vectors
    assign half = '0;
    assign carry = '0;
    assign result = vector;
  end

endmodule
