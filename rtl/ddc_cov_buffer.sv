// Coverage line buffer and the 3x3 coverage window of layer 1.
// The RAM holds lines y-2 and y-1, two pixels a word. After the odd pixel of a pair the word is
// rewritten one line on, and the next pair is read ahead into a register. At a slot start the window
// shifts by one column, taking a pixel's column, or a zero column for line-end job E1 alone.
module ddc_cov_buffer (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Slot start (cycle 0)
  input  logic            slot_start,
  input  logic            slot_shift,
  input  logic            slot_pixel,
  input  logic            slot_render,
  input  logic            slot_odd,
  input  logic [1:0]      slot_upper_rows,
  input  logic [7:0]      slot_coverage,

  // Pixel of the running slot (from cycle 1)
  input  logic            pixel_valid,
  input  logic [8:0]      pixel_x,

  // Taps 3 * row + column, rows y-2 to y, columns x-2 to x
  output logic [8:0][7:0] window
);

  logic            window_clk;
  logic            ahead_clk;
  logic [2:0][7:0] column_in;
  logic            start_d1;
  logic            start_d2;
  logic            start_d3;
  logic            pair_done;
  logic            ram_write;
  logic            ram_read;
  logic            ahead_load;
  logic [7:0]      ram_addr;
  logic [31:0]     ram_wdata;
  logic [31:0]     ram_rdata;
  logic [31:0]     ahead_q;

  // Window
  // Word layout: [7:0] line y-2 even pixel, [15:8] line y-2 odd, [23:16] line y-1 even, [31:24] line y-1 odd
  always_comb begin
    column_in[0] = slot_odd ? ahead_q[15:8] : ahead_q[7:0];
    column_in[1] = slot_odd ? ahead_q[31:24] : ahead_q[23:16];
    column_in[2] = slot_render ? slot_coverage : 8'd0;
    for (int row = 0; row < 2; row++) begin
      if (!slot_upper_rows[row]) begin
        column_in[row] = '0;
      end
    end
    if (!slot_pixel) begin
      column_in = '0;
    end
  end

  ddc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int row = 0; row < 3; row++) begin
      window[3 * row] <= window[3 * row + 1];
      window[3 * row + 1] <= window[3 * row + 2];
      window[3 * row + 2] <= column_in[row];
    end
  end

  // Line buffer: the finished pair moves up one line at cycle 1, and the next pair is read at cycle 2
  always_ff @(posedge clk) begin
    if (rst) begin
      start_d1 <= 1'b0;
      start_d2 <= 1'b0;
      start_d3 <= 1'b0;
    end else begin
      start_d1 <= slot_start;
      start_d2 <= start_d1;
      start_d3 <= start_d2;
    end
  end

  assign pair_done = pixel_valid & pixel_x[0];
  assign ram_write = start_d1 & pair_done;
  assign ram_read = start_d2 & pair_done;
  assign ahead_load = start_d3 & pair_done;
  assign ram_addr = ram_read ? pixel_x[8:1] + 8'd1 : pixel_x[8:1];
  assign ram_wdata = {window[8], window[7], window[5], window[4]};

  ddc_sram_256x32 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_write | ram_read),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  ddc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (ahead_load | rst),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_q <= ram_rdata;
  end

endmodule
