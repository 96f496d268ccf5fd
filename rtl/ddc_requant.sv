// Requantizer: out = min(max(round(acc * scale / 2^shift), 0), 2^OUT_WIDTH - 1), rounding half up.
// A negative accumulator gives 0 whatever the scale, because the product plus half a step stays below one
// step, so only the magnitude bits are multiplied and the sign travels as a flag. The scale arrives as
// radix-4 Booth digits, recoded by the producer. Three stages: the nine digit rows, their offset and the
// rounding step reduced to four carry-save vectors, then their sum, whose last XOR is left to the
// third stage, then the shift and saturation. A tag travels beside each value.
module ddc_requant
  import ddc_pkg::*;
#(
  parameter int ACC_WIDTH = 32,
  parameter int OUT_WIDTH = 8,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [ACC_WIDTH-1:0] acc,
  input  scale_digits_t        scale,
  input  logic [4:0]           shift,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [OUT_WIDTH-1:0] value,
  output logic [TAG_WIDTH-1:0] next_tag
);

  // The product of the magnitude bits needs ACC_WIDTH + 15 bits, and the rounding step (at most 2^30)
  // one more
  localparam int WIDTH = (ACC_WIDTH + 16 > 32) ? ACC_WIDTH + 16 : 32;
  localparam int DIGITS = 9;

  // Each of the eight rows that can be negative is an (ACC_WIDTH + 1)-bit signed value whose sign bit is
  // inverted, which adds 2^ACC_WIDTH at its place; the offset row takes those back.
  function automatic logic [WIDTH-1:0] row_offset();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      sum += WIDTH'(1) << (ACC_WIDTH + 2 * digit);
    end
    return -sum;
  endfunction

  localparam logic [WIDTH-1:0] ROW_OFFSET = row_offset();

  logic [ACC_WIDTH-2:0]     magnitude;
  logic [DIGITS+1:0][WIDTH-1:0] partial;
  logic [3:0][WIDTH-1:0]    reduced;
  logic [3:0][WIDTH-1:0]    reduced_s1;
  logic [WIDTH-1:0]         product_half;
  logic [WIDTH-1:0]         product_carry;
  logic [WIDTH-1:0]         half_s2;
  logic [WIDTH-1:0]         carry_s2;
  logic [WIDTH-1:0]         high_mask;
  logic                     overflow;
  logic [OUT_WIDTH-1:0]     shifted;

  logic                     valid_s1;
  logic                     valid_s2;
  logic [TAG_WIDTH-1:0]     tag_s1;
  logic [TAG_WIDTH-1:0]     tag_s2;
  logic [4:0]               shift_s1;
  logic [4:0]               shift_s2;
  logic                     negative_s1;
  logic                     negative_s2;

  // Stage 1: one row per scale digit times the magnitude, the offset, and half an output step
  // A negative digit's +1 goes into an empty low bit of the next row; the top digit is never negative.
  // The rounding row comes last, so that it joins the tree a level late.
  assign magnitude = acc[ACC_WIDTH-2:0];

  function automatic logic [ACC_WIDTH:0] booth_row(logic [ACC_WIDTH-2:0] multiplicand, booth_t digit);
    logic [ACC_WIDTH-1:0] multiple;
    if (digit.one) begin
      multiple = {1'b0, multiplicand};
    end else if (digit.two) begin
      multiple = {multiplicand, 1'b0};
    end else begin
      multiple = '0;
    end
    return digit.negative ? {1'b0, ~multiple} : {1'b1, multiple};
  endfunction

  always_comb begin
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      partial[digit] = WIDTH'(booth_row(magnitude, scale[digit])) << (2 * digit);
      if (digit > 0) begin
        partial[digit][2 * digit - 2] = scale[digit - 1].negative;
      end
    end
    partial[DIGITS-1] = scale[DIGITS-1].one ? WIDTH'(magnitude) << (2 * DIGITS - 2) : '0;
    partial[DIGITS-1][2 * DIGITS - 4] = scale[DIGITS-2].negative;
    partial[DIGITS] = ROW_OFFSET;
    partial[DIGITS+1] = (shift == 5'd0) ? '0 : WIDTH'(1) << (shift - 5'd1);
  end

  ddc_csa_tree #(
    .OPERANDS (DIGITS + 2),
    .RESULTS  (4),
    .WIDTH    (WIDTH)
  ) u_tree_partial (
    .operand (partial),
    .result  (reduced)
  );

  always_ff @(posedge clk) begin
    reduced_s1 <= reduced;
    shift_s1 <= shift;
    negative_s1 <= acc[ACC_WIDTH-1];
    tag_s1 <= in_tag;
  end

  // Stage 2: sum of the four vectors, kept as half sums and carries
  ddc_csa_tree #(
    .OPERANDS (4),
    .RESULTS  (1),
    .WIDTH    (WIDTH)
  ) u_tree_final (
    .operand (reduced_s1),
    .half    (product_half),
    .carry   (product_carry)
  );

  always_ff @(posedge clk) begin
    half_s2 <= product_half;
    carry_s2 <= product_carry;
    shift_s2 <= shift_s1;
    negative_s2 <= negative_s1;
    tag_s2 <= tag_s1;
  end

  // The tag of the value that leaves in the next cycle, for consumers that select ahead
  assign next_tag = tag_s2;

  // Stage 3: floor division by 2^shift, ReLU and saturation
  // A product bit at shift + OUT_WIDTH or above saturates; the mask of those places comes from the shift
  // alone, so it is ready while the product bits fan out. Shifting commutes with the adder's last XOR.
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      high_mask[bit_index] = bit_index >= int'(shift_s2) + OUT_WIDTH;
    end
  end

  assign overflow = |((half_s2 ^ carry_s2) & high_mask);
  assign shifted = OUT_WIDTH'(half_s2 >> shift_s2) ^ OUT_WIDTH'(carry_s2 >> shift_s2);

  always_ff @(posedge clk) begin
    if (negative_s2) begin
      value <= '0;
    end else if (overflow) begin
      value <= '1;
    end else begin
      value <= shifted;
    end
    out_tag <= tag_s2;
  end

  // Valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      valid_s2 <= valid_s1;
      out_valid <= valid_s2;
    end
  end

endmodule
