// Measured delay line: keeps each render pixel's measured values, region class and drop mark until its score.
// The RAMs hold two lines by position, line parity selecting the RAM and two pixels a word. After the odd
// pixel of a pair, the pair of line y-2 in that word is read into a short register queue and the new pair
// is written in its place. The scorer takes the queue's head with each score, in raster order.
module ddc_meas_delay (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Render transfer (cycle 0 of its slot)
  input  logic       push,
  input  logic       push_drop,
  input  logic [9:0] push_trans,
  input  logic [9:0] push_refl,
  input  logic [7:0] push_class,

  // Pixel of the running slot (from cycle 1)
  input  logic       slot_start,
  input  logic       pixel_valid,
  input  logic       pixel_render,
  input  logic [8:0] pixel_x,
  input  logic       pixel_row_odd,
  input  logic       pixel_read,

  // Head of the queue
  output logic [9:0] head_trans,
  output logic [9:0] head_refl,
  output logic [7:0] head_class,
  output logic       head_drop,
  input  logic       pop
);

  localparam int ENTRY = 29;
  localparam int PAIRS = 4;

  logic                        entry_clk;
  logic                        even_clk;
  logic                        queue_clk;
  logic [ENTRY-1:0]            entry_q;
  logic [ENTRY-1:0]            even_q;
  logic                        start_d1;
  logic                        start_d2;
  logic                        pair_done;
  logic                        read_next;
  logic                        write_next;
  logic                        ram_read;
  logic                        ram_write;
  logic [1:0]                  ram_enable;
  logic                        queue_push;
  logic [1:0][63:0]            ram_rdata;
  logic [63:0]                 read_word;
  logic [63:0]                 write_word;

  logic [PAIRS-1:0][2*ENTRY-1:0] queue_q;
  logic [1:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [2*ENTRY-1:0]          head_pair;
  logic [ENTRY-1:0]            head;

  // Entry of the transfer: {drop, class, reflected, transmitted}
  ddc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= {push_drop, push_class, push_refl, push_trans};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_d1 <= 1'b0;
      start_d2 <= 1'b0;
    end else begin
      start_d1 <= slot_start;
      start_d2 <= start_d1;
    end
  end

  ddc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((start_d1 & pixel_render & ~pixel_x[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= entry_q;
  end

  // RAM schedule: read line y-2 at cycle 2, write line y in the same word at cycle 3
  // The RAMs stand far from the slot logic, so their enables are decided a cycle ahead and come
  // straight from registers.
  assign pair_done = pixel_valid & pixel_x[0];
  assign read_next = start_d1 & pair_done & pixel_read;
  assign write_next = start_d2 & pair_done & pixel_render;
  assign write_word = {6'd0, entry_q, even_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_read <= 1'b0;
      ram_write <= 1'b0;
      ram_enable <= 2'b00;
    end else begin
      ram_read <= read_next;
      ram_write <= write_next;
      ram_enable <= {read_next | write_next, read_next | write_next} & {pixel_row_odd, ~pixel_row_odd};
    end
  end

  ddc_sram_256x64 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable[0]),
    .write   (ram_write),
    .addr    (pixel_x[8:1]),
    .wdata   (write_word),
    .rdata   (ram_rdata[0])
  );

  ddc_sram_256x64 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable[1]),
    .write   (ram_write),
    .addr    (pixel_x[8:1]),
    .wdata   (write_word),
    .rdata   (ram_rdata[1])
  );

  // Queue of pairs read from the RAMs
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= ram_read;
    end
  end

  assign read_word = ram_rdata[pixel_row_odd];

  ddc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_q[write_pointer] <= read_word[2*ENTRY-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 3'd0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign head_pair = queue_q[read_pointer[2:1]];
  assign head = read_pointer[0] ? head_pair[2*ENTRY-1:ENTRY] : head_pair[ENTRY-1:0];
  assign head_trans = head[9:0];
  assign head_refl = head[19:10];
  assign head_class = head[27:20];
  assign head_drop = head[28];

endmodule
