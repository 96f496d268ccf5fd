// Scorer: compares the predicted pixel with the measured one and scores the residual,
// score = min(max((a dT^2 + b dR^2 + c dT dR) >> s, 0), 65535) with the flag for score > threshold.
// The transmitted prediction arrives a cycle ahead of the reflected one, so the coefficient entry of the
// pixel's region class is read with it, and the a dT^2 term is formed a cycle ahead of the other two.
// Every product is a radix-4 Booth array whose digits were recoded in the stage before.
// A pixel whose measured pixel was dropped scores 65535 with the flag set.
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
  localparam int SQUARE_WIDTH = 22;
  localparam int RESIDUAL_DIGITS = 6;
  localparam int COEF_DIGITS = 8;

  // Offsets that take back the inverted sign bits of the Booth rows: 2^11 at each of the six residual
  // rows, and 2^21 at each of the eight rows of a and of b and the seven rows of c
  function automatic longint sign_sum(int rows, int sign_place);
    longint sum;
    sum = 0;
    for (int row = 0; row < rows; row++) begin
      sum += longint'(1) << (sign_place + 2 * row);
    end
    return sum;
  endfunction

  localparam logic [SQUARE_WIDTH-1:0] RESIDUAL_OFFSET = SQUARE_WIDTH'(-sign_sum(RESIDUAL_DIGITS, 11));
  localparam logic [SUM_WIDTH-1:0] TERM_OFFSET =
      SUM_WIDTH'(-(2 * sign_sum(COEF_DIGITS, 21) + sign_sum(COEF_DIGITS - 1, 21)));

  logic                                      trans_beat;
  logic                                      refl_beat;
  logic                                      square_step;
  logic                                      square_add_step;
  logic                                      product_step;
  logic                                      sum_step;
  logic                                      final_step;

  logic                                      trans_clk;
  logic                                      refl_clk;
  logic                                      square_clk;
  logic                                      square_add_clk;
  logic                                      product_clk;
  logic                                      sum_clk;

  logic [9:0]                                head_trans_q;
  logic [9:0]                                head_refl_q;
  logic [7:0]                                head_class_q;
  logic                                      head_drop_q;

  logic signed [10:0]                        delta_trans;
  logic signed [10:0]                        delta_refl;
  logic [12:0]                               recode_trans;
  logic [12:0]                               recode_refl;
  logic signed [10:0]                        delta_trans_q;
  logic signed [10:0]                        delta_refl_q;
  booth_t [RESIDUAL_DIGITS-1:0]              booth_trans_q;
  booth_t [RESIDUAL_DIGITS-1:0]              booth_refl_q;
  logic [RESIDUAL_DIGITS:0][SQUARE_WIDTH-1:0] square_rows_trans;
  logic [RESIDUAL_DIGITS:0][SQUARE_WIDTH-1:0] square_rows_refl;
  logic [RESIDUAL_DIGITS:0][SQUARE_WIDTH-1:0] square_rows_cross;
  logic [1:0][SQUARE_WIDTH-1:0]              square_tree_trans;
  logic [1:0][SQUARE_WIDTH-1:0]              square_tree_refl;
  logic [1:0][SQUARE_WIDTH-1:0]              square_tree_cross;
  logic [1:0][SQUARE_WIDTH-1:0]              square_trans_pair_q;
  logic [1:0][SQUARE_WIDTH-1:0]              square_refl_pair_q;
  logic [1:0][SQUARE_WIDTH-1:0]              cross_pair_q;
  logic [SQUARE_WIDTH-1:0]                   square_trans;
  logic [SQUARE_WIDTH-1:0]                   square_refl;
  logic [SQUARE_WIDTH-1:0]                   cross_sum;
  logic [19:0]                               square_trans_q;
  logic [19:0]                               square_refl_q;
  logic [20:0]                               cross_q;
  logic                                      drop_q;
  logic                                      last_q;
  logic                                      copy_q;
  logic [63:0]                               coef_rdata;
  logic [63:0]                               coef_q;
  logic [LIMIT_WIDTH-1:0]                    limit_q;
  logic                                      limit_off_q;

  logic [13:0]                               coef_a;
  logic [13:0]                               coef_b;
  logic [13:0]                               coef_c;
  logic [4:0]                                coef_shift;
  logic [15:0]                               coef_threshold;

  logic [16:0]                               recode_a;
  logic [16:0]                               recode_b;
  logic [14:0]                               recode_c;
  booth_t [COEF_DIGITS-1:0]                  booth_a_q;
  booth_t [COEF_DIGITS-1:0]                  booth_b_q;
  booth_t [COEF_DIGITS-2:0]                  booth_c_q;
  logic [COEF_DIGITS-1:0][SUM_WIDTH-1:0]     partial_a;
  logic [COEF_DIGITS-1:0][SUM_WIDTH-1:0]     partial_b;
  logic [COEF_DIGITS-1:0][SUM_WIDTH-1:0]     partial_c;
  logic [1:0][SUM_WIDTH-1:0]                 term_a_tree;
  logic [1:0][SUM_WIDTH-1:0]                 term_a_q;
  logic [2*COEF_DIGITS+1:0][SUM_WIDTH-1:0]   term_rows;
  logic [3:0][SUM_WIDTH-1:0]                 term_tree;
  logic [3:0][SUM_WIDTH-1:0]                 term_q;
  logic [SUM_WIDTH-1:0]                      sum;
  logic [SUM_WIDTH-1:0]                      sum_q;
  logic [SUM_WIDTH-1:0]                      shifted;
  logic [15:0]                               score;
  logic                                      above;

  logic                                      coef_read;
  logic                                      coef_write;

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

  // Head of the delay line
  // A pixel's entry reaches the head slots before its beats and stays until the pop, so a registered
  // copy serves the beats and keeps the queue's read multiplexer off the residuals' path.
  always_ff @(posedge clk) begin
    head_trans_q <= meas_trans;
    head_refl_q <= meas_refl;
    head_class_q <= meas_class;
    head_drop_q <= meas_drop;
  end

  // Residuals and their Booth digits
  assign delta_trans = $signed({1'b0, head_trans_q}) - $signed({1'b0, prediction});
  assign delta_refl = $signed({1'b0, head_refl_q}) - $signed({1'b0, prediction});

  assign recode_trans = {delta_trans[10], delta_trans, 1'b0};
  assign recode_refl = {delta_refl[10], delta_refl, 1'b0};

  always_ff @(posedge trans_clk) begin
    delta_trans_q <= delta_trans;
    for (int digit = 0; digit < RESIDUAL_DIGITS; digit++) begin
      booth_trans_q[digit] <= booth_digit(recode_trans[2 * digit +: 3]);
    end
  end

  always_ff @(posedge refl_clk) begin
    delta_refl_q <= delta_refl;
    for (int digit = 0; digit < RESIDUAL_DIGITS; digit++) begin
      booth_refl_q[digit] <= booth_digit(recode_refl[2 * digit +: 3]);
    end
    drop_q <= head_drop_q;
    last_q <= in_job.score_last;
    copy_q <= in_job.copy;
  end

  assign meas_pop = refl_beat;

  // Squares and cross term as carry-save pairs, then added
  // Each row is a 12-bit signed value whose sign bit is inverted, which adds 2^11 at its place, so no row
  // is sign-extended; the offset row takes those back. A negative digit's +1 goes into an empty low bit of
  // the next row, and the top digit's into the offset row.
  function automatic logic [RESIDUAL_DIGITS:0][SQUARE_WIDTH-1:0] residual_rows(
      logic signed [10:0] multiplicand, booth_t [RESIDUAL_DIGITS-1:0] digits);
    logic [RESIDUAL_DIGITS:0][SQUARE_WIDTH-1:0] rows;
    logic [11:0]                                value;
    for (int digit = 0; digit < RESIDUAL_DIGITS; digit++) begin
      if (digits[digit].one) begin
        value = 12'(multiplicand);
      end else if (digits[digit].two) begin
        value = 12'(multiplicand) << 1;
      end else begin
        value = '0;
      end
      if (digits[digit].negative) begin
        value = ~value;
      end
      rows[digit] = SQUARE_WIDTH'({~value[11], value[10:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = digits[digit - 1].negative;
      end
    end
    rows[RESIDUAL_DIGITS] = RESIDUAL_OFFSET;
    rows[RESIDUAL_DIGITS][2 * RESIDUAL_DIGITS - 2] = digits[RESIDUAL_DIGITS-1].negative;
    return rows;
  endfunction

  assign square_rows_trans = residual_rows(delta_trans_q, booth_trans_q);
  assign square_rows_refl = residual_rows(delta_refl_q, booth_refl_q);
  assign square_rows_cross = residual_rows(delta_refl_q, booth_trans_q);

  ddc_csa_tree #(
    .OPERANDS (RESIDUAL_DIGITS + 1),
    .WIDTH    (SQUARE_WIDTH)
  ) u_square_trans (
    .operand (square_rows_trans),
    .result  (square_tree_trans)
  );

  ddc_csa_tree #(
    .OPERANDS (RESIDUAL_DIGITS + 1),
    .WIDTH    (SQUARE_WIDTH)
  ) u_square_refl (
    .operand (square_rows_refl),
    .result  (square_tree_refl)
  );

  ddc_csa_tree #(
    .OPERANDS (RESIDUAL_DIGITS + 1),
    .WIDTH    (SQUARE_WIDTH)
  ) u_square_cross (
    .operand (square_rows_cross),
    .result  (square_tree_cross)
  );

  always_ff @(posedge refl_clk) begin
    square_trans_pair_q <= square_tree_trans;
    coef_q <= coef_rdata;
  end

  ddc_csa_tree #(
    .OPERANDS (2),
    .RESULTS  (1),
    .WIDTH    (SQUARE_WIDTH)
  ) u_add_trans (
    .operand (square_trans_pair_q),
    .result  (square_trans)
  );

  always_ff @(posedge square_clk) begin
    square_refl_pair_q <= square_tree_refl;
    cross_pair_q <= square_tree_cross;
    square_trans_q <= square_trans[19:0];
  end

  ddc_csa_tree #(
    .OPERANDS (2),
    .RESULTS  (1),
    .WIDTH    (SQUARE_WIDTH)
  ) u_add_refl (
    .operand (square_refl_pair_q),
    .result  (square_refl)
  );

  ddc_csa_tree #(
    .OPERANDS (2),
    .RESULTS  (1),
    .WIDTH    (SQUARE_WIDTH)
  ) u_add_cross (
    .operand (cross_pair_q),
    .result  (cross_sum)
  );

  always_ff @(posedge square_add_clk) begin
    square_refl_q <= square_refl[19:0];
    cross_q <= cross_sum[20:0];
  end

  // Coefficient table: read with the transmitted beat, written in any other cycle
  assign coef_read = trans_beat;
  assign coef_write = coef_wr_valid & ~coef_read;
  assign coef_wr_done = coef_write;

  ddc_sram_256x64 u_coef (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (coef_read | coef_write),
    .write   (coef_write),
    .addr    (coef_read ? head_class_q : coef_wr_entry),
    .wdata   (coef_wr_data),
    .rdata   (coef_rdata)
  );

  assign coef_a = coef_q[13:0];
  assign coef_b = coef_q[27:14];
  assign coef_c = coef_q[41:28];
  assign coef_shift = coef_q[46:42];
  assign coef_threshold = coef_q[62:47];

  // Coefficient digits and the flag's limit, a cycle ahead of the products
  assign recode_a = {2'b00, coef_a, 1'b0};
  assign recode_b = {2'b00, coef_b, 1'b0};
  assign recode_c = {coef_c, 1'b0};

  always_ff @(posedge square_clk) begin
    for (int digit = 0; digit < COEF_DIGITS; digit++) begin
      booth_a_q[digit] <= booth_digit(recode_a[2 * digit +: 3]);
      booth_b_q[digit] <= booth_digit(recode_b[2 * digit +: 3]);
    end
    for (int digit = 0; digit < COEF_DIGITS - 1; digit++) begin
      booth_c_q[digit] <= booth_digit(recode_c[2 * digit +: 3]);
    end
    limit_q <= LIMIT_WIDTH'(coef_threshold + 17'd1) << coef_shift;
    limit_off_q <= &coef_threshold;
  end

  // Weighted terms
  // The rows are 22-bit signed values with the sign bit inverted, as above, and one offset row for all
  // three terms takes back the 2^21 at each row's place. A negative coefficient digit's +1 goes into an
  // empty low bit of the next row; the sign digit of c has no next row, and its +1 goes into the offset.
  function automatic logic [SUM_WIDTH-1:0] booth_row(logic [21:0] multiplicand, booth_t digit, int position);
    logic [21:0] value;
    if (digit.one) begin
      value = multiplicand;
    end else if (digit.two) begin
      value = multiplicand << 1;
    end else begin
      value = '0;
    end
    if (digit.negative) begin
      value = ~value;
    end
    return SUM_WIDTH'({~value[21], value[20:0]}) << (2 * position);
  endfunction

  always_comb begin
    for (int digit = 0; digit < COEF_DIGITS; digit++) begin
      partial_a[digit] = booth_row(22'(square_trans_q), booth_a_q[digit], digit);
      partial_b[digit] = booth_row(22'(square_refl_q), booth_b_q[digit], digit);
      if (digit > 0) begin
        partial_a[digit][2 * digit - 2] = booth_a_q[digit - 1].negative;
        partial_b[digit][2 * digit - 2] = booth_b_q[digit - 1].negative;
      end
    end
    for (int digit = 0; digit < COEF_DIGITS - 1; digit++) begin
      partial_c[digit] = booth_row(22'($signed(cross_q)), booth_c_q[digit], digit);
      if (digit > 0) begin
        partial_c[digit][2 * digit - 2] = booth_c_q[digit - 1].negative;
      end
    end
    partial_c[COEF_DIGITS-1] = TERM_OFFSET;
    partial_c[COEF_DIGITS-1][2 * COEF_DIGITS - 4] = booth_c_q[COEF_DIGITS-2].negative;
  end

  // a dT^2 in the cycle that the other squares are added
  ddc_csa_tree #(
    .OPERANDS (COEF_DIGITS),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_a (
    .operand (partial_a),
    .result  (term_a_tree)
  );

  always_ff @(posedge square_add_clk) begin
    term_a_q <= term_a_tree;
  end

  // b dR^2 and c dT dR with the pair of a dT^2, to four vectors
  assign term_rows = {term_a_q, partial_c, partial_b};

  ddc_csa_tree #(
    .OPERANDS (2 * COEF_DIGITS + 2),
    .RESULTS  (4),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_terms (
    .operand (term_rows),
    .result  (term_tree)
  );

  always_ff @(posedge product_clk) begin
    term_q <= term_tree;
  end

  // Sum of the terms
  ddc_csa_tree #(
    .OPERANDS (4),
    .RESULTS  (1),
    .WIDTH    (SUM_WIDTH)
  ) u_tree_sum (
    .operand (term_q),
    .result  (sum)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum;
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
