// Layer 1: the eight feature channels of one pixel from the 3x3 coverage window, one channel a cycle.
// The weights of the next channel are selected a cycle ahead, so the nine products are formed while the
// window still holds. Taps in the columns outside the swath get weight zero in that select, and the rows
// outside it are already zero in the window.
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
  input  logic [8:0]      next_taps,
  input  logic [2:0]      next_channel,
  input  logic            next_copy,

  input  model_params_t   work_params0,
  input  model_params_t   work_params1,

  // Toward the layer-1 requantizer
  output logic            out_valid,
  output logic [2:0]      out_channel,
  output job_t            out_job,
  output logic [19:0]     out_acc,
  output scale_digits_t   out_scale,
  output logic [4:0]      out_shift
);

  logic [8:0][7:0]   weight_q;
  logic [8:0]        weight_mask;
  logic [8:0][15:0]  product_q;
  logic [8:0][19:0]  operand;
  logic [19:0]       tree_sum;
  logic              valid_p;
  logic [2:0]        channel_p;
  job_t              job_p;
  requant_t          setting;

  // Weight select for the next beat
  // A tap in column -1 or 512 gets weight 0, because the window still holds a pixel of the neighbouring line
  // there. The first beat's weights load at the slot start, with the mask of the slot that starts.
  assign weight_mask = (next_channel == 3'd0) ? next_taps : beat_taps;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      weight_q[index] <= ~weight_mask[index] ? 8'd0
                         : next_copy ? work_params1.l1_weight[9 * next_channel + index]
                                     : work_params0.l1_weight[9 * next_channel + index];
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      product_q[index] <= 16'($signed(weight_q[index]) * $signed({1'b0, window[index]}));
    end
    channel_p <= beat_channel;
    job_p <= beat_job;
  end

  // Sum of the nine products
  // Products 1 to 8 enter with their sign bit inverted, which adds 2^15 each, and product 0 sign-extended
  // with those 8 x 2^15 taken off its top bits, so no operand carries a long sign extension.
  always_comb begin
    operand[0] = {1'b1, ~product_q[0][15], {2{product_q[0][15]}}, product_q[0]};
    for (int index = 1; index < 9; index++) begin
      operand[index] = {4'd0, ~product_q[index][15], product_q[index][14:0]};
    end
  end

  ddc_csa_tree #(
    .OPERANDS (9),
    .RESULTS  (1),
    .WIDTH    (20)
  ) u_tree (
    .operand (operand),
    .result  (tree_sum)
  );

  assign setting = job_p.copy ? work_params1.l1_requant[channel_p] : work_params0.l1_requant[channel_p];

  always_ff @(posedge clk) begin
    out_acc <= tree_sum;
    out_scale <= recode_scale(setting.scale);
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
