// One layer-2 MAC column: accumulates one output channel over the eight input channels of a slot.
// Each cycle it registers the nine-tap window and the nine weights of one input channel, the weights
// recoded to radix-4 Booth digits. The 36 digit rows go through one carry-save tree to eight vectors,
// which are added into an accumulator kept in carry-save form, so neither stage propagates a carry.
// After the last channel the accumulator is added once into the holding register, and the holding
// registers of the array then shift toward column 0, which feeds the requantizer.
module ddc_mac_column
  import ddc_pkg::*;
#(
  parameter int ACC_WIDTH = 23
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [71:0]          window,
  input  logic [71:0]          weight,
  input  logic                 drain,
  input  logic [ACC_WIDTH-1:0] hold_in,
  output logic [ACC_WIDTH-1:0] hold
);

  localparam int TAPS = 9;
  localparam int DIGITS = 4;
  localparam int ROWS = TAPS * DIGITS + 1;
  localparam int VECTORS = 8;
  localparam int ACC_VECTORS = 3;
  // Sum of the 2^9 that the rows of all taps carry in their inverted sign bits
  localparam int ROW_OFFSET = TAPS * ((1 << 9) + (1 << 11) + (1 << 13) + (1 << 15));

  logic                                          pipe_clk;
  logic                                          hold_clk;

  logic                                          valid_w;
  logic                                          first_w;
  logic                                          last_w;
  logic                                          valid_p;
  logic                                          first_p;
  logic                                          last_p;
  logic                                          last_a;

  logic [TAPS-1:0][7:0]                          win_q;
  booth_t [TAPS-1:0][DIGITS-1:0]                 weight_digit_q;
  logic [3:0]                                    top_negatives;
  logic [ACC_WIDTH-1:0]                          offset_q;
  logic [ROWS-1:0][ACC_WIDTH-1:0]                row;
  logic [VECTORS-1:0][ACC_WIDTH-1:0]             product_tree;
  logic [VECTORS-1:0][ACC_WIDTH-1:0]             product_q;
  logic [VECTORS+ACC_VECTORS-1:0][ACC_WIDTH-1:0] operand;
  logic [ACC_VECTORS-1:0][ACC_WIDTH-1:0]         acc_tree;
  logic [ACC_VECTORS-1:0][ACC_WIDTH-1:0]         acc_q;
  logic [ACC_WIDTH-1:0]                          hold_sum;

  // Stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_w <= 1'b0;
      first_w <= 1'b0;
      last_w <= 1'b0;
      valid_p <= 1'b0;
      first_p <= 1'b0;
      last_p <= 1'b0;
      last_a <= 1'b0;
    end else begin
      valid_w <= in_valid;
      first_w <= in_valid & in_first;
      last_w <= in_valid & in_last;
      valid_p <= valid_w;
      first_p <= first_w;
      last_p <= last_w;
      last_a <= last_p;
    end
  end

  // Clock gates
  ddc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | valid_w | valid_p | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  ddc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (last_a | drain | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Window and weight registers
  // The bank read leaves most of the cycle free, so the weights are recoded here, together with the
  // offset row of the products below: the rows' constant and the +1 of each negative top digit, which
  // has no free place in the rows (64 each).
  always_comb begin
    top_negatives = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      top_negatives += 4'(weight[8 * tap + 7]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    win_q <= window;
    for (int tap = 0; tap < TAPS; tap++) begin
      weight_digit_q[tap][0] <= booth_digit({weight[8 * tap +: 2], 1'b0});
      for (int digit = 1; digit < DIGITS; digit++) begin
        weight_digit_q[tap][digit] <= booth_digit(weight[8 * tap + 2 * digit - 1 +: 3]);
      end
    end
    offset_q <= (ACC_WIDTH'(top_negatives) << (2 * DIGITS - 2)) - ACC_WIDTH'(ROW_OFFSET);
  end

  // Products: one row per digit, signed weight digit times unsigned activation
  // Each row is a 10-bit signed value whose sign bit is inverted, which adds 2^9 at its place; the offset
  // row takes those back, so no row is sign-extended. A negative digit's +1 goes into an empty low bit
  // of the next digit's row.
  function automatic logic [9:0] booth_row(logic [7:0] activation, booth_t digit);
    logic [8:0] magnitude;
    if (digit.one) begin
      magnitude = {1'b0, activation};
    end else if (digit.two) begin
      magnitude = {activation, 1'b0};
    end else begin
      magnitude = '0;
    end
    return digit.negative ? {1'b0, ~magnitude} : {1'b1, magnitude};
  endfunction

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        row[DIGITS * tap + digit] = ACC_WIDTH'(booth_row(win_q[tap], weight_digit_q[tap][digit]))
                                    << (2 * digit);
        if (digit > 0) begin
          row[DIGITS * tap + digit][2 * digit - 2] = weight_digit_q[tap][digit - 1].negative;
        end
      end
    end
    row[ROWS-1] = offset_q;
  end

  ddc_csa_tree #(
    .OPERANDS (ROWS),
    .RESULTS  (VECTORS),
    .WIDTH    (ACC_WIDTH)
  ) u_product_tree (
    .operand (row),
    .result  (product_tree)
  );

  always_ff @(posedge pipe_clk) begin
    product_q <= product_tree;
  end

  // Carry-save accumulate; the first channel of a slot starts from zero
  // The accumulator is kept as three vectors, which saves the loop a level of adders; the holding
  // register's stage has room for the one more that it then needs.
  always_comb begin
    operand[VECTORS-1:0] = product_q;
    operand[VECTORS+ACC_VECTORS-1:VECTORS] = first_p ? '0 : acc_q;
  end

  ddc_csa_tree #(
    .OPERANDS (VECTORS + ACC_VECTORS),
    .RESULTS  (ACC_VECTORS),
    .WIDTH    (ACC_WIDTH)
  ) u_acc_tree (
    .operand (operand),
    .result  (acc_tree)
  );

  always_ff @(posedge pipe_clk) begin
    acc_q <= acc_tree;
  end

  // Holding register: loads the channel sum, or takes the next column's while the array drains
  ddc_csa_tree #(
    .OPERANDS (ACC_VECTORS),
    .RESULTS  (1),
    .WIDTH    (ACC_WIDTH)
  ) u_hold_adder (
    .operand (acc_q),
    .result  (hold_sum)
  );

  always_ff @(posedge hold_clk) begin
    if (last_a) begin
      hold <= hold_sum;
    end else begin
      hold <= hold_in;
    end
  end

endmodule
