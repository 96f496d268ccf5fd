// Layer-2 MAC array: eight columns, column c computing output channel c of the slot's score.
// Every column takes the same window of one input channel a cycle and its own 72 weight bits of the
// bank word. When the last channel is in, the holding registers shift toward column 0, which hands the
// layer-2 requantizer one output channel a cycle; that channel's scale and shift are selected a cycle ahead.
// The sums are kept in 23 bits, which hold the largest layer-2 sum of either sign (72 x 255 x 128).
module ddc_mac_array
  import ddc_pkg::*;
#(
  parameter int ACC_WIDTH = 23
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Window of one input channel
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  job_t                 in_job,
  input  logic [71:0]          window,

  // Bank word of that channel
  input  logic [575:0]         weight,

  input  model_params_t        work_params0,
  input  model_params_t        work_params1,

  // One output channel a cycle toward the requantizer
  output logic                 out_valid,
  output logic [2:0]           out_channel,
  output logic                 out_first,
  output logic                 out_last,
  output job_t                 out_job,
  output logic [ACC_WIDTH-1:0] out_acc,
  output scale_digits_t        out_scale,
  output logic [4:0]           out_shift
);

  logic [COLUMNS-1:0][ACC_WIDTH-1:0] hold;

  logic                     last_w;
  logic                     last_p;
  logic                     last_a;
  job_t                     slot_job;
  job_t                     drain_job;
  logic                     drain_active;
  logic [2:0]               drain_channel;
  requant_t                 setting_next;
  scale_digits_t            scale_q;
  logic [4:0]               shift_q;

  // Columns
  for (genvar column = 0; column < COLUMNS; column++) begin : g_col
    ddc_mac_column #(
      .ACC_WIDTH (ACC_WIDTH)
    ) u_col (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .in_first (in_first),
      .in_last  (in_last),
      .window   (window),
      .weight   (weight[72 * column +: 72]),
      .drain    (drain_active),
      .hold_in  (hold[(column + 1) % COLUMNS]),
      .hold     (hold[column])
    );
  end

  // Job of the slot, taken with its last channel and kept until the holding registers load
  always_ff @(posedge clk) begin
    if (in_valid & in_last) begin
      slot_job <= in_job;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_w <= 1'b0;
      last_p <= 1'b0;
      last_a <= 1'b0;
    end else begin
      last_w <= in_valid & in_last;
      last_p <= last_w;
      last_a <= last_p;
    end
  end

  // Drain of the holding registers, one channel a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_channel <= 3'd0;
    end else if (last_a) begin
      drain_active <= 1'b1;
      drain_channel <= 3'd0;
    end else if (drain_active) begin
      drain_active <= drain_channel != 3'd7;
      drain_channel <= drain_channel + 3'd1;
    end
  end

  always_comb begin
    if (last_a) begin
      setting_next = slot_job.copy ? work_params1.l2_requant[0] : work_params0.l2_requant[0];
    end else begin
      setting_next = drain_job.copy ? work_params1.l2_requant[drain_channel + 3'd1]
                                    : work_params0.l2_requant[drain_channel + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (last_a) begin
      drain_job <= slot_job;
    end
    if (last_a | drain_active) begin
      scale_q <= recode_scale(setting_next.scale);
      shift_q <= setting_next.shift;
    end
  end

  assign out_valid = drain_active & drain_job.score;
  assign out_channel = drain_channel;
  assign out_first = drain_channel == 3'd0;
  assign out_last = drain_channel == 3'd7;
  assign out_job = drain_job;
  assign out_acc = hold[0];
  assign out_scale = scale_q;
  assign out_shift = shift_q;

endmodule
