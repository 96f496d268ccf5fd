// Layer 3: the 1x1 convolution from the eight layer-2 channels to the transmitted and reflected outputs.
// Channels arrive one a cycle from the layer-2 requantizer, whose tag of the next channel selects the two
// weights a cycle ahead. Both products are formed as carry-save pairs and added into the two accumulators
// in the next cycle. The finished sums go to the layer-3 requantizer, transmitted first and reflected a
// cycle later.
module ddc_layer3
  import ddc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // One layer-2 channel
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  job_t            in_job,
  input  logic [7:0]      feature,
  input  logic [2:0]      next_channel,
  input  logic            next_copy,

  input  model_params_t   work_params0,
  input  model_params_t   work_params1,

  // Toward the layer-3 requantizer
  output logic            out_valid,
  output logic            out_output,
  output job_t            out_job,
  output logic [19:0]     out_acc,
  output scale_digits_t   out_scale,
  output logic [4:0]      out_shift
);

  // Takes back the 2^7 that each of the eight product rows carries in its inverted sign bit
  localparam logic [19:0] ROW_OFFSET = 20'(-((1 << 7) * ((1 << 8) - 1)));

  logic [1:0][7:0]       weight_q;
  logic [1:0][8:0][19:0] partial;
  logic [1:0][19:0]      tree_sum;
  logic [1:0][19:0]      tree_carry;
  logic [1:0][19:0]      product_sum_q;
  logic [1:0][19:0]      product_carry_q;
  logic [1:0][19:0]      acc_next;
  logic [1:0][19:0]      acc_q;

  logic                  valid_p;
  logic                  first_p;
  logic                  last_p;
  logic                  done;
  logic                  trans_pending;
  logic                  refl_pending;
  job_t                  job_p;
  job_t                  job_q;
  job_t                  job_next;
  requant_t              setting_next;
  scale_digits_t         scale_q;
  logic [4:0]            shift_q;

  // Weights of the next channel
  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      weight_q[output_index] <= next_copy ? work_params1.l3_weight[8 * output_index + int'(next_channel)]
                                          : work_params0.l3_weight[8 * output_index + int'(next_channel)];
    end
  end

  // Products: signed weight times unsigned layer-2 channel
  // Each row is the weight or zero with its sign bit inverted, which adds 2^7 at its place, and the last
  // row takes those back, so no row is sign-extended.
  always_comb begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        partial[output_index][bit_index] =
            20'({~(feature[bit_index] & weight_q[output_index][7]),
                 weight_q[output_index][6:0] & {7{feature[bit_index]}}}) << bit_index;
      end
      partial[output_index][8] = ROW_OFFSET;
    end
  end

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_output
    ddc_csa_tree #(
      .OPERANDS (9),
      .WIDTH    (20)
    ) u_tree (
      .operand (partial[output_index]),
      .result  ({tree_carry[output_index], tree_sum[output_index]})
    );
  end

  always_ff @(posedge clk) begin
    product_sum_q <= tree_sum;
    product_carry_q <= tree_carry;
    job_p <= in_job;
  end

  // Accumulate; the first channel starts from zero
  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_acc
    ddc_csa_tree #(
      .OPERANDS (3),
      .RESULTS  (1),
      .WIDTH    (20)
    ) u_adder (
      .operand ({product_carry_q[output_index], product_sum_q[output_index],
                 first_p ? 20'd0 : acc_q[output_index]}),
      .result  (acc_next[output_index])
    );
  end

  always_ff @(posedge clk) begin
    if (valid_p) begin
      acc_q <= acc_next;
    end
  end

  // Hand-off: the transmitted sum as it completes, the reflected sum one cycle later
  // Both go through one output register, so the requantizer starts from a register and no multiplexer.
  assign done = valid_p & last_p;
  assign job_next = done ? job_p : job_q;

  assign setting_next = job_next.copy ? work_params1.l3_requant[trans_pending]
                                      : work_params0.l3_requant[trans_pending];

  always_ff @(posedge clk) begin
    if (done | trans_pending) begin
      out_acc <= done ? acc_next[0] : acc_q[1];
      scale_q <= recode_scale(setting_next.scale);
      shift_q <= setting_next.shift;
      job_q <= job_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
      first_p <= 1'b0;
      last_p <= 1'b0;
      trans_pending <= 1'b0;
      refl_pending <= 1'b0;
    end else begin
      valid_p <= in_valid;
      first_p <= in_first;
      last_p <= in_last;
      trans_pending <= done;
      refl_pending <= trans_pending;
    end
  end

  assign out_valid = trans_pending | refl_pending;
  assign out_output = refl_pending;
  assign out_job = job_q;
  assign out_scale = scale_q;
  assign out_shift = shift_q;

endmodule
