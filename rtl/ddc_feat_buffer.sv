// Feature line buffers and the 3x3x8 feature window of layer 2.
// Each RAM holds one feature row, two pixels of eight channels a word; feature row fy goes into the RAM
// of its parity, in the place of row fy-2. Each cycle one input channel of the window is selected,
// with the new feature of that channel as its bottom-right tap, and handed to the MAC columns. The
// window then shifts that channel by one column, so the shift follows the channels through the slot.
module ddc_feat_buffer
  import ddc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // One channel of the new feature, from the layer-1 requantizer
  input  logic            in_valid,
  input  logic [2:0]      in_channel,
  input  job_t            in_job,
  input  logic [7:0]      feature,

  // Window of that channel toward the MAC columns
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output job_t            out_job,
  output logic [8:0][7:0] window
);

  // Rows of a window column: 0 is fy-2, 1 is fy-1, 2 is fy (the new feature)
  logic [7:0][2:0][7:0]  left;
  logic [7:0][2:0][7:0]  center;
  logic [1:0][127:0]     ahead_q;
  logic [1:0][127:0]     ram_rdata;
  logic [7:0]            channel_clk;
  logic                  ahead_clk;

  logic                  shift;
  logic [1:0][7:0]       ahead_pixel_byte;
  logic [7:0]            right_top;
  logic [7:0]            right_mid;
  logic [8:0][7:0]       tap;

  logic                  read_now;
  logic                  read_d1;
  logic                  write_now;
  logic                  write_ram;
  logic [7:0]            write_addr;
  logic [7:0]            ram_addr;
  logic [127:0]          write_data;

  // Window select
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      ahead_pixel_byte[ram] = ahead_q[ram][64 * in_job.feature_x[0] + 8 * in_channel +: 8];
    end
  end

  assign right_top = ahead_pixel_byte[in_job.feature_row_odd];
  assign right_mid = ahead_pixel_byte[~in_job.feature_row_odd];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      tap[3 * row] = left[in_channel][row];
      tap[3 * row + 1] = center[in_channel][row];
    end
    tap[2] = right_top;
    tap[5] = right_mid;
    tap[6] = left[in_channel][2];
    tap[7] = center[in_channel][2];
    tap[8] = feature;
  end

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      if ((index < 3 && in_job.score_edge.top) || (index > 5 && in_job.score_edge.bottom)
          || (index % 3 == 0 && in_job.score_edge.left) || (index % 3 == 2 && in_job.score_edge.right)) begin
        window[index] = 8'd0;
      end else begin
        window[index] = tap[index];
      end
    end
  end

  assign out_valid = in_valid;
  assign out_first = in_channel == 3'd0;
  assign out_last = in_channel == 3'd7;
  assign out_job = in_job;

  // Window shift, one channel a cycle
  // A slot with no layer-1 feature still shifts when it has a score, so that the line-end score
  // (511, sy) finds columns 510 and 511 in place; the column it shifts in is never used unmasked.
  assign shift = in_valid & (in_job.feature | in_job.score);

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic [2:0][7:0] left_q;
    logic [2:0][7:0] center_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((shift & (in_channel == 3'(channel))) | rst),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[channel])
    );

    always_ff @(posedge channel_clk[channel]) begin
      left_q <= center_q;
      center_q <= {feature, right_mid, right_top};
    end

    assign left[channel] = left_q;
    assign center[channel] = center_q;
  end

  // Line buffers
  // After the odd pixel of a pair: both RAMs are read for the next pair at channel 6, the read data is
  // kept at channel 7, and the finished pair of row fy is written the cycle after.
  assign read_now = in_valid & in_job.feature & in_job.feature_x[0] & (in_channel == 3'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      write_now <= 1'b0;
    end else begin
      read_d1 <= read_now;
      write_now <= in_valid & in_job.feature & in_job.feature_x[0] & (in_channel == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & (in_channel == 3'd7)) begin
      write_ram <= in_job.feature_row_odd;
      write_addr <= in_job.feature_x[8:1];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      write_data[8 * channel +: 8] = left[channel][2];
      write_data[64 + 8 * channel +: 8] = center[channel][2];
    end
  end

  assign ram_addr = read_now ? in_job.feature_x[8:1] + 8'd1 : write_addr;

  ddc_sram_256x128 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_now | (write_now & ~write_ram)),
    .write   (write_now),
    .addr    (ram_addr),
    .wdata   (write_data),
    .rdata   (ram_rdata[0])
  );

  ddc_sram_256x128 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_now | (write_now & write_ram)),
    .write   (write_now),
    .addr    (ram_addr),
    .wdata   (write_data),
    .rdata   (ram_rdata[1])
  );

  ddc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (read_d1 | rst),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_q <= ram_rdata;
  end

endmodule
