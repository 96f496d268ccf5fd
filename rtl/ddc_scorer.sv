// Scorer: compares the predicted pixel with the measured one and scores the residual,
// score = min(max((a dT^2 + b dR^2 + c dT dR) >> s, 0), 65535) with the flag for score > threshold.
// The coefficient entry of the pixel's region class is read from the table once, with the reflected
// prediction. A pixel whose measured pixel was dropped scores 65535 with the flag set.
module ddc_scorer
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Prediction from the layer-3 requantizer, transmitted then reflected
  input  logic        in_valid,
  input  logic        in_output,
  input  job_t        in_job,
  input  logic [9:0]  prediction,

  // Measured pixel at the head of the delay line
  input  logic [9:0]  meas_trans,
  input  logic [9:0]  meas_refl,
  input  logic [7:0]  meas_class,
  input  logic        meas_drop,
  output logic        meas_pop,

  // Coefficient writes
  input  logic        coef_wr_valid,
  input  logic [7:0]  coef_wr_entry,
  input  logic [63:0] coef_wr_data,
  output logic        coef_wr_done,

  output logic        score_valid,
  output logic [15:0] score_value,
  output logic        score_flag,
  output logic        swath_done,
  output logic        swath_done_copy
);

  localparam int SUM_WIDTH = 38;
  localparam int LIMIT_WIDTH = 48;

  // Radix-4 Booth digit: -2, -1, 0, +1 or +2
  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } booth_t;

  logic                         trans_beat;
  logic                         refl_beat;
  logic                         square_step;
  logic                         square_add_step;
  logic                         product_step;
  logic                         sum_step;
  logic                         final_step;

  logic                         trans_clk;
  logic                         refl_clk;
  logic                         square_clk;
  logic                         square_add_clk;
  logic                         product_clk;
  logic                         sum_clk;

  logic signed [10:0]           delta_trans_q;
  logic signed [10:0]           delta_refl_q;
  logic [1:0][21:0]             square_trans_pair_q;
  logic [1:0][21:0]             square_refl_pair_q;
  logic [1:0][21:0]             cross_pair_q;
  logic [19:0]                  square_trans_q;
  logic [19:0]                  square_refl_q;
  logic [20:0]                  cross_q;
  logic                         drop_q;
  logic                         last_q;
  logic                         copy_q;
  logic [63:0]                  coef_rdata;
  logic [63:0]                  coef_q;
  logic [LIMIT_WIDTH-1:0]       limit_q;
  logic                         limit_off_q;

  logic [13:0]                  coef_a;
  logic [13:0]                  coef_b;
  logic [13:0]                  coef_c;
  logic [4:0]                   coef_shift;
  logic [15:0]                  coef_threshold;

  logic [11:0][21:0]            square_partial_trans;
  logic [11:0][21:0]            square_partial_refl;
  logic [11:0][21:0]            square_partial_cross;
  logic [1:0][21:0]             square_tree_trans;
  logic [1:0][21:0]             square_tree_refl;
  logic [1:0][21:0]             square_tree_cross;
  logic [16:0]                  recode_a;
  logic [16:0]                  recode_b;
  logic [14:0]                  recode_c;
  booth_t [7:0]                 booth_a;
  booth_t [7:0]                 booth_b;
  booth_t [6:0]                 booth_c;
  booth_t [7:0]                 booth_a_q;
  booth_t [7:0]                 booth_b_q;
  booth_t [6:0]                 booth_c_q;
  logic [7:0][SUM_WIDTH-1:0]    partial_a;
  logic [7:0][SUM_WIDTH-1:0]    partial_b;
  logic [7:0][SUM_WIDTH-1:0]    partial_c;
  logic [2:0][SUM_WIDTH-1:0]    tree_sum;
  logic [2:0][SUM_WIDTH-1:0]    tree_carry;
  logic [2:0][SUM_WIDTH-1:0]    term_sum_q;
  logic [2:0][SUM_WIDTH-1:0]    term_carry_q;
  logic [5:0][SUM_WIDTH-1:0]    term;
  logic [SUM_WIDTH-1:0]         final_sum;
  logic [SUM_WIDTH-1:0]         final_carry;
  logic [SUM_WIDTH-1:0]         sum_q;
  logic [SUM_WIDTH-1:0]         shifted;
  logic [15:0]                  score;
  logic                         above;

  logic                         coef_read;
  logic                         coef_write;

  assign trans_beat = in_valid & ~in_output;
  assign refl_beat = in_valid & in_output;

  // Stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      square_step <= 1'b0;
      square_add_step <= 1'b0;
      product_step <= 1'b0;
      sum_step <= 1'b0;
      final_step <= 1'b0;
    end else begin
      square_step <= refl_beat;
      square_add_step <= square_step;
      product_step <= square_add_step;
      sum_step <= product_step;
      final_step <= sum_step;
    end
  end

  // Clock gates of the stages
  ddc_clock_gate u_trans_gate (
    .clk         (clk),
    .enable      (trans_beat | rst),
    .test_enable (scan_en),
    .gated_clk   (trans_clk)
  );

  ddc_clock_gate u_refl_gate (
    .clk         (clk),
    .enable      (refl_beat | rst),
    .test_enable (scan_en),
    .gated_clk   (refl_clk)
  );

  ddc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_step | rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  ddc_clock_gate u_square_add_gate (
    .clk         (clk),
    .enable      (square_add_step | rst),
    .test_enable (scan_en),
    .gated_clk   (square_add_clk)
  );

  ddc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_step | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ddc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_step | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Residuals
  always_ff @(posedge trans_clk) begin
    delta_trans_q <= $signed({1'b0, meas_trans}) - $signed({1'b0, prediction});
  end

  always_ff @(posedge refl_clk) begin
    delta_refl_q <= $signed({1'b0, meas_refl}) - $signed({1'b0, prediction});
    drop_q <= meas_drop;
    last_q <= in_job.score_last;
    copy_q <= in_job.copy;
  end

  assign meas_pop = refl_beat;

  // Squares and cross term as carry-save pairs, then added
  // Each row is a residual times one bit of the other. The sign bit weighs -2^10, so its row is the
  // complement of the shifted residual, and the missing 2^10 comes in a row of its own.
  function automatic logic [11:0][21:0] signed_rows(logic signed [10:0] multiplicand, logic [10:0] multiplier);
    logic [11:0][21:0] rows;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      rows[bit_index] = multiplier[bit_index] ? 22'(multiplicand) << bit_index : '0;
    end
    rows[10] = multiplier[10] ? ~22'(multiplicand) << 10 : '0;
    rows[11] = 22'(multiplier[10]) << 10;
    return rows;
  endfunction

  assign square_partial_trans = signed_rows(delta_trans_q, delta_trans_q);
  assign square_partial_refl = signed_rows(delta_refl_q, delta_refl_q);
  assign square_partial_cross = signed_rows(delta_trans_q, delta_refl_q);

  ddc_csa_tree #(
    .OPERANDS (12),
    .WIDTH    (22)
  ) u_square_trans (
    .operand (square_partial_trans),
    .sum     (square_tree_trans[0]),
    .carry   (square_tree_trans[1])
  );

  ddc_csa_tree #(
    .OPERANDS (12),
    .WIDTH    (22)
  ) u_square_refl (
    .operand (square_partial_refl),
    .sum     (square_tree_refl[0]),
    .carry   (square_tree_refl[1])
  );

  ddc_csa_tree #(
    .OPERANDS (12),
    .WIDTH    (22)
  ) u_square_cross (
    .operand (square_partial_cross),
    .sum     (square_tree_cross[0]),
    .carry   (square_tree_cross[1])
  );

  always_ff @(posedge refl_clk) begin
    square_trans_pair_q <= square_tree_trans;
  end

  always_ff @(posedge square_clk) begin
    square_refl_pair_q <= square_tree_refl;
    cross_pair_q <= square_tree_cross;
    square_trans_q <= 20'(square_trans_pair_q[0] + square_trans_pair_q[1]);
    coef_q <= coef_rdata;
  end

  always_ff @(posedge square_add_clk) begin
    square_refl_q <= 20'(square_refl_pair_q[0] + square_refl_pair_q[1]);
    cross_q <= 21'(cross_pair_q[0] + cross_pair_q[1]);
    limit_q <= LIMIT_WIDTH'(coef_threshold + 17'd1) << coef_shift;
    limit_off_q <= &coef_threshold;
  end

  // Coefficient table: read with the reflected beat, written in any other cycle
  assign coef_read = refl_beat;
  assign coef_write = coef_wr_valid & ~coef_read;
  assign coef_wr_done = coef_write;

  ddc_sram_256x64 u_coef (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (coef_read | coef_write),
    .write   (coef_write),
    .addr    (coef_read ? meas_class : coef_wr_entry),
    .wdata   (coef_wr_data),
    .rdata   (coef_rdata)
  );

  assign coef_a = coef_q[13:0];
  assign coef_b = coef_q[27:14];
  assign coef_c = coef_q[41:28];
  assign coef_shift = coef_q[46:42];
  assign coef_threshold = coef_q[62:47];

  // Weighted terms as carry-save pairs
  // The coefficients are recoded to radix-4 Booth digits a cycle ahead, which halves the rows of each
  // product. A negative digit gives the complement of its row, and its missing +1 goes into the empty low
  // bits of the next row; the sign digit of c has no next row and takes a row of its own.
  function automatic booth_t booth_digit(logic [2:0] bits);
    booth_t digit;
    digit.negative = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  assign recode_a = {2'b00, coef_a, 1'b0};
  assign recode_b = {2'b00, coef_b, 1'b0};
  assign recode_c = {coef_c, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      booth_a[digit] = booth_digit(recode_a[2 * digit +: 3]);
      booth_b[digit] = booth_digit(recode_b[2 * digit +: 3]);
    end
    for (int digit = 0; digit < 7; digit++) begin
      booth_c[digit] = booth_digit(recode_c[2 * digit +: 3]);
    end
  end

  always_ff @(posedge square_add_clk) begin
    booth_a_q <= booth_a;
    booth_b_q <= booth_b;
    booth_c_q <= booth_c;
  end

  function automatic logic [SUM_WIDTH-1:0] booth_row(logic [SUM_WIDTH-1:0] multiplicand, booth_t digit, int position);
    logic [SUM_WIDTH-1:0] magnitude;
    if (digit.one) begin
      magnitude = multiplicand;
    end else if (digit.two) begin
      magnitude = multiplicand << 1;
    end else begin
      magnitude = '0;
    end
    if (digit.negative) begin
      magnitude = ~magnitude;
    end
    return magnitude << (2 * position);
  endfunction

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      partial_a[digit] = booth_row(SUM_WIDTH'(square_trans_q), booth_a_q[digit], digit);
      partial_b[digit] = booth_row(SUM_WIDTH'(square_refl_q), booth_b_q[digit], digit);
      if (digit > 0) begin
        partial_a[digit][2 * digit - 2] = booth_a_q[digit - 1].negative;
        partial_b[digit][2 * digit - 2] = booth_b_q[digit - 1].negative;
      end
    end
    for (int digit = 0; digit < 7; digit++) begin
      partial_c[digit] = booth_row(SUM_WIDTH'($signed(cross_q)), booth_c_q[digit], digit);
      if (digit > 0) begin
        partial_c[digit][2 * digit - 2] = booth_c_q[digit - 1].negative;
      end
    end
    partial_c[7] = SUM_WIDTH'(booth_c_q[6].negative) << 12;
  end

  ddc_csa_tree #(
    .OPERANDS (8),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_a (
    .operand (partial_a),
    .sum     (tree_sum[0]),
    .carry   (tree_carry[0])
  );

  ddc_csa_tree #(
    .OPERANDS (8),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_b (
    .operand (partial_b),
    .sum     (tree_sum[1]),
    .carry   (tree_carry[1])
  );

  ddc_csa_tree #(
    .OPERANDS (8),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_c (
    .operand (partial_c),
    .sum     (tree_sum[2]),
    .carry   (tree_carry[2])
  );

  always_ff @(posedge product_clk) begin
    term_sum_q <= tree_sum;
    term_carry_q <= tree_carry;
  end

  // Sum of the three terms
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      term[2 * index] = term_sum_q[index];
      term[2 * index + 1] = term_carry_q[index];
    end
  end

  ddc_csa_tree #(
    .OPERANDS (6),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_sum (
    .operand (term),
    .sum     (final_sum),
    .carry   (final_carry)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= final_sum + final_carry;
  end

  // Shift, saturation and threshold
  // The flag compares the unshifted sum with (threshold + 1) << s, which gives the same answer as the
  // saturated score against the threshold and keeps the comparator off the shifter's path.
  assign shifted = $signed(sum_q) >>> coef_shift;
  assign above = ~limit_off_q & ($signed((LIMIT_WIDTH + 1)'($signed(sum_q))) >= $signed({1'b0, limit_q}));

  always_comb begin
    if (shifted[SUM_WIDTH-1]) begin
      score = 16'd0;
    end else if (|shifted[SUM_WIDTH-2:16]) begin
      score = 16'hffff;
    end else begin
      score = shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      score_value <= 16'd0;
      score_flag <= 1'b0;
      swath_done <= 1'b0;
      swath_done_copy <= 1'b0;
    end else begin
      score_valid <= final_step;
      score_value <= final_step ? (drop_q ? 16'hffff : score) : 16'd0;
      score_flag <= final_step & (drop_q | above);
      swath_done <= final_step & last_q;
      swath_done_copy <= final_step & copy_q;
    end
  end

endmodule
