// Layer 1: the eight feature channels of one pixel from the 3x3 coverage window, one channel a cycle.
// The weights of the next channel are selected a cycle ahead, so the nine products are formed while the
// window still holds. Taps outside the swath are forced to zero at the multiplier inputs.
module ddc_layer1
  import ddc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic [8:0][7:0] window,

  // Beat of the slot: channel and job, and the channel and copy of the next cycle's beat
  input  logic            beat_valid,
  input  logic [2:0]      beat_channel,
  input  job_t            beat_job,
  input  logic [8:0]      beat_taps,
  input  logic [2:0]      next_channel,
  input  logic            next_copy,

  input  model_params_t   work_params0,
  input  model_params_t   work_params1,

  // Toward the layer-1 requantizer
  output logic            out_valid,
  output logic [2:0]      out_channel,
  output job_t            out_job,
  output logic [19:0]     out_acc,
  output logic [15:0]     out_scale,
  output logic [4:0]      out_shift
);

  logic [8:0][7:0]   weight_q;
  logic [8:0][7:0]   tap;
  logic [8:0][15:0]  product_q;
  logic [8:0][19:0]  operand;
  logic [19:0]       tree_sum;
  logic [19:0]       tree_carry;
  logic              valid_p;
  logic [2:0]        channel_p;
  job_t              job_p;
  requant_t          setting;

  // Weight select for the next beat
  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      weight_q[index] <= next_copy ? work_params1.l1_weight[9 * next_channel + index]
                                   : work_params0.l1_weight[9 * next_channel + index];
    end
  end

  // Padding and products
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      tap[index] = beat_taps[index] ? window[index] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      product_q[index] <= 16'($signed(weight_q[index]) * $signed({1'b0, tap[index]}));
    end
    channel_p <= beat_channel;
    job_p <= beat_job;
  end

  // Sum of the nine products
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      operand[index] = 20'($signed(product_q[index]));
    end
  end

  ddc_csa_tree #(
    .OPERANDS (9),
    .WIDTH    (20)
  ) u_tree (
    .operand (operand),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  assign setting = job_p.copy ? work_params1.l1_requant[channel_p] : work_params0.l1_requant[channel_p];

  always_ff @(posedge clk) begin
    out_acc <= tree_sum + tree_carry;
    out_scale <= setting.scale;
    out_shift <= setting.shift;
    out_channel <= channel_p;
    out_job <= job_p;
  end

  // Valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_p <= beat_valid;
      out_valid <= valid_p;
    end
  end

endmodule
