// Requantizer: out = min(max(round(acc * scale / 2^shift), 0), 2^OUT_WIDTH - 1), rounding half up.
// Three stages: the partial products and the rounding constant reduced to four carry-save vectors, then
// their sum, then the arithmetic shift, ReLU and saturation. A tag travels beside each value.
module ddc_requant #(
  parameter int ACC_WIDTH = 32,
  parameter int OUT_WIDTH = 8,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [ACC_WIDTH-1:0] acc,
  input  logic [15:0]          scale,
  input  logic [4:0]           shift,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [OUT_WIDTH-1:0] value
);

  // The product needs ACC_WIDTH + 16 bits, and the rounding constant (at most 2^30) one more
  localparam int WIDTH = (ACC_WIDTH + 17 > 33) ? ACC_WIDTH + 17 : 33;

  logic [16:0][WIDTH-1:0] partial;
  logic [3:0][WIDTH-1:0]  reduced;
  logic [3:0][WIDTH-1:0]  reduced_s1;
  logic [WIDTH-1:0]       final_sum;
  logic [WIDTH-1:0]       final_carry;
  logic [WIDTH-1:0]       shifted;
  logic                   overflow;

  logic                   valid_s1;
  logic                   valid_s2;
  logic [TAG_WIDTH-1:0]   tag_s1;
  logic [TAG_WIDTH-1:0]   tag_s2;
  logic [4:0]             shift_s1;
  logic [4:0]             shift_s2;
  logic [WIDTH-1:0]       product_s2;

  // Stage 1: partial products of the signed accumulator and the unsigned scale, and half an output step
  // The rows go into two trees of four levels each, so the stage ends at four vectors.
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      partial[bit_index] = scale[bit_index] ? WIDTH'($signed(acc)) << bit_index : '0;
    end
    partial[16] = (shift == 5'd0) ? '0 : WIDTH'(1) << (shift - 5'd1);
  end

  ddc_csa_tree #(
    .OPERANDS (9),
    .WIDTH    (WIDTH)
  ) u_tree_low (
    .operand (partial[8:0]),
    .sum     (reduced[0]),
    .carry   (reduced[1])
  );

  ddc_csa_tree #(
    .OPERANDS (8),
    .WIDTH    (WIDTH)
  ) u_tree_high (
    .operand (partial[16:9]),
    .sum     (reduced[2]),
    .carry   (reduced[3])
  );

  always_ff @(posedge clk) begin
    reduced_s1 <= reduced;
    shift_s1 <= shift;
    tag_s1 <= in_tag;
  end

  // Stage 2: sum of the four vectors
  ddc_csa_tree #(
    .OPERANDS (4),
    .WIDTH    (WIDTH)
  ) u_tree_final (
    .operand (reduced_s1),
    .sum     (final_sum),
    .carry   (final_carry)
  );

  always_ff @(posedge clk) begin
    product_s2 <= final_sum + final_carry;
    shift_s2 <= shift_s1;
    tag_s2 <= tag_s1;
  end

  // Stage 3: floor division by 2^shift, ReLU and saturation
  assign shifted = $signed(product_s2) >>> shift_s2;
  assign overflow = |shifted[WIDTH-2:OUT_WIDTH];

  always_ff @(posedge clk) begin
    if (shifted[WIDTH-1]) begin
      value <= '0;
    end else if (overflow) begin
      value <= '1;
    end else begin
      value <= shifted[OUT_WIDTH-1:0];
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
