// One layer-2 MAC column: accumulates one output channel over the eight input channels of a slot.
// Each cycle it registers the nine-tap window and the nine weights of one input channel, forms the nine
// products, and adds them into an accumulator kept as a carry-save pair, so the loop has no carry
// propagation. After the last channel the pair is added once into the holding register, and the holding
// registers of the array then shift toward column 0, which feeds the requantizer.
module ddc_mac_column (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [71:0] window,
  input  logic [71:0] weight,
  input  logic        drain,
  input  logic [31:0] hold_in,
  output logic [31:0] hold
);

  logic              pipe_clk;
  logic              hold_clk;

  logic              valid_w;
  logic              first_w;
  logic              last_w;
  logic              valid_p;
  logic              first_p;
  logic              last_p;
  logic              last_a;

  logic [8:0][7:0]   win_q;
  logic [8:0][7:0]   weight_q;
  logic [8:0][15:0]  product_q;
  logic [10:0][31:0] operand;
  logic [31:0]       tree_sum;
  logic [31:0]       tree_carry;
  logic [31:0]       acc_sum_q;
  logic [31:0]       acc_carry_q;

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
  always_ff @(posedge pipe_clk) begin
    win_q <= window;
    weight_q <= weight;
  end

  // Products: signed weight times unsigned activation
  always_ff @(posedge pipe_clk) begin
    for (int tap = 0; tap < 9; tap++) begin
      product_q[tap] <= 16'($signed(weight_q[tap]) * $signed({1'b0, win_q[tap]}));
    end
  end

  // Carry-save accumulate; the first channel of a slot starts from zero
  always_comb begin
    for (int tap = 0; tap < 9; tap++) begin
      operand[tap] = 32'($signed(product_q[tap]));
    end
    operand[9] = first_p ? '0 : acc_sum_q;
    operand[10] = first_p ? '0 : acc_carry_q;
  end

  ddc_csa_tree #(
    .OPERANDS (11),
    .WIDTH    (32)
  ) u_tree (
    .operand (operand),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  always_ff @(posedge pipe_clk) begin
    acc_sum_q <= tree_sum;
    acc_carry_q <= tree_carry;
  end

  // Holding register: loads the channel sum, or takes the next column's while the array drains
  always_ff @(posedge hold_clk) begin
    if (last_a) begin
      hold <= acc_sum_q + acc_carry_q;
    end else begin
      hold <= hold_in;
    end
  end

endmodule
