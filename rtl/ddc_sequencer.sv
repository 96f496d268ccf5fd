// Sequencer: render and measured handshakes, swath and line counters, and the slot schedule.
// A slot starts at a render transfer, at a flush slot, or for a waiting line-end job when no transfer
// takes place; slots are at least eight cycles apart. At its start the slot's job (which feature,
// which score, which model) is fixed and then handed down the pipeline with each of its eight channels.
// Measured pixels wait in a two-entry skid buffer with their indices until their render pixel is taken.
// Both ports are registered before any logic, so everything here runs one cycle behind them. Only
// render_ready is computed a cycle ahead, and the two valid inputs also enter its register directly.
module ddc_sequencer
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Render and measured inputs
  input  logic        render_valid,
  output logic        ready,
  input  logic [7:0]  render_coverage,
  input  logic [7:0]  render_class,
  input  logic        meas_valid,
  input  logic [9:0]  meas_trans,
  input  logic [9:0]  meas_refl,

  // Configuration
  input  logic        req_pending,
  input  logic [2:0]  req_set,
  input  logic        req_copy,
  input  logic [15:0] req_lines,
  output logic        req_take,
  output logic        active_valid,
  output logic [2:0]  active_set,
  output logic        core_idle,
  output logic        flushing,
  output logic [15:0] render_line,
  output logic        drop_event,

  // Slot start (cycle 0)
  output logic        slot_start,
  output logic        slot_shift,
  output logic        slot_pixel,
  output logic        slot_render,
  output logic        slot_odd,
  output logic [1:0]  slot_upper_rows,
  output logic [7:0]  slot_coverage,
  output logic        push_drop,
  output logic [7:0]  push_class,
  output logic [9:0]  push_trans,
  output logic [9:0]  push_refl,

  // Pixel of the running slot (from cycle 1)
  output logic        pixel_valid,
  output logic        pixel_render,
  output logic [8:0]  pixel_x,
  output logic        pixel_row_odd,
  output logic        pixel_read,

  // Beats: channel t of a slot in its cycle t + 1
  output logic        beat_valid,
  output logic [2:0]  beat_channel,
  output job_t        beat_job,
  output logic [8:0]  beat_taps,
  output logic [8:0]  next_taps,
  output logic [2:0]  next_channel,
  output logic        next_copy
);

  typedef enum logic [1:0] {
    MODE_IDLE  = 2'd0,
    MODE_RUN   = 2'd1,
    MODE_FLUSH = 2'd2
  } mode_t;

  // Cycles since the last slot start, saturating
  localparam logic [5:0] SINCE_MAX = 6'd63;
  // The score of a slot leaves in its cycle 39
  localparam logic [5:0] SCORES_DONE = 6'd40;
  // The last bank read of a slot is in its cycle 12
  localparam logic [3:0] READS_DONE = 4'd12;

  mode_t       mode_q;
  mode_t       mode_next;
  logic [15:0] lines_q;
  logic [2:0]  set_q;
  logic        copy_q;
  logic [8:0]  x_q;
  logic [16:0] y_q;
  logic        end1_q;
  logic        end2_q;
  logic [5:0]  since_q;
  logic [5:0]  since_next;
  logic [3:0]  flush_since_q;
  logic        handover_q;
  logic        active_q;
  logic [2:0]  active_set_q;
  logic        ready_n_q;
  logic        ready_next;
  logic        end1_next;
  logic        end2_next;

  logic        transfer_q;
  logic        meas_valid_q;
  logic [9:0]  meas_trans_q;
  logic [9:0]  meas_refl_q;
  logic [7:0]  coverage_q;
  logic [7:0]  class_q;

  logic        can_start;
  logic        transfer;
  logic        flush_slot;
  logic        alone;
  logic        start;
  logic        carries_end1;
  logic        carries_end2;
  logic        swath_end;
  logic        flush_end;
  job_t        job_next;
  logic        feature_left;
  logic        feature_right;
  logic [8:0]  feature_taps;

  logic [16:0] height;
  logic        y_is_1;
  logic        y_is_2;
  logic        y_is_3;
  logic        y_at_least_1;
  logic        y_at_least_2;
  logic        y_at_least_3;
  logic        y_is_last;
  logic        y_is_h;
  logic        y_is_h_plus_1;
  logic        y_is_h_plus_2;
  logic        y_scored;

  logic [1:0]  skid_count_q;
  logic [1:0][31:0] skid_index_q;
  logic [1:0][9:0]  skid_trans_q;
  logic [1:0][9:0]  skid_refl_q;
  logic [31:0] render_count_q;
  logic [31:0] meas_count_q;
  logic [31:0] waiting_q;
  logic        head_match;
  logic        pop;
  logic [1:0]  count_after_pop;
  logic        drop;
  logic        store;
  logic        waiting_next_nonzero;

  // Port registers
  // A render transfer is the port's handshake, render_valid with render_ready, and reaches the slot
  // logic a cycle later, as a measured arrival does. The coverage and class are taken every cycle, so
  // they hold the transferred pixel in the cycle of its slot start.
  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_q <= 1'b0;
      meas_valid_q <= 1'b0;
    end else begin
      transfer_q <= render_valid & ready;
      meas_valid_q <= meas_valid;
    end
  end

  always_ff @(posedge clk) begin
    coverage_q <= render_coverage;
    class_q <= render_class;
    meas_trans_q <= meas_trans;
    meas_refl_q <= meas_refl;
  end

  assign slot_coverage = coverage_q;
  assign push_class = class_q;

  // Line flags, a cycle behind the line counter
  // No slot starts in the cycle after a line ends, because a line ends with a slot. A swath start sets
  // the flags of line 0 directly, since its first slot may follow at once.
  assign height = {1'b0, lines_q};

  always_ff @(posedge clk) begin
    if (start) begin
      y_is_1 <= 1'b0;
      y_is_2 <= 1'b0;
      y_is_3 <= 1'b0;
      y_at_least_1 <= 1'b0;
      y_at_least_2 <= 1'b0;
      y_at_least_3 <= 1'b0;
      y_is_last <= 1'b0;
      y_is_h <= 1'b0;
      y_is_h_plus_1 <= 1'b0;
      y_is_h_plus_2 <= 1'b0;
      y_scored <= 1'b0;
    end else begin
      y_is_1 <= y_q == 17'd1;
      y_is_2 <= y_q == 17'd2;
      y_is_3 <= y_q == 17'd3;
      y_at_least_1 <= y_q != 17'd0;
      y_at_least_2 <= y_q >= 17'd2;
      y_at_least_3 <= y_q >= 17'd3;
      y_is_last <= y_q == height - 17'd1;
      y_is_h <= y_q == height;
      y_is_h_plus_1 <= y_q == height + 17'd1;
      y_is_h_plus_2 <= y_q == height + 17'd2;
      y_scored <= (y_q >= 17'd2) & (y_q <= height + 17'd1);
    end
  end

  // Slot start
  assign can_start = since_q >= 6'd8;
  assign transfer = transfer_q;
  assign flush_slot = (mode_q == MODE_FLUSH) & can_start;
  assign alone = (mode_q == MODE_RUN) & can_start & (end1_q | end2_q) & ~transfer;
  assign slot_pixel = transfer | flush_slot;
  assign slot_render = transfer;
  assign slot_start = slot_pixel | alone;
  // The coverage window moves on for a pixel and for E1 alone, but not for E2 alone, which has no
  // layer-1 work and may come after pixel 0 has already shifted its column in.
  assign slot_shift = slot_pixel | (alone & end1_q);
  assign slot_odd = x_q[0];

  // Pixel 0 takes the first waiting line-end job, pixel 1 takes E2 if it still waits
  assign carries_end1 = end1_q & ((slot_pixel & (x_q == 9'd0)) | alone);
  assign carries_end2 = end2_q & ((slot_pixel & (((x_q == 9'd0) & ~end1_q) | (x_q == 9'd1))) | (alone & ~end1_q));

  // Swath start and hand-over
  // A pending swath starts as soon as the last flush slot has had its eight cycles, so its first pixel
  // is taken like any other. The request is taken over from the configuration only after the last bank
  // read of the old swath, and the old set stays in active_set until then; in between, the new set is
  // still shown as pending.
  assign start = req_pending & (mode_q == MODE_IDLE) & (since_q >= 6'd7);
  assign req_take = handover_q & (flush_since_q >= READS_DONE);
  assign swath_end = slot_pixel & (mode_q == MODE_RUN) & (x_q == 9'd511) & y_is_last;
  assign flush_end = slot_pixel & (mode_q == MODE_FLUSH) & (x_q == 9'd1) & y_is_h_plus_2;

  // Job of the slot
  always_comb begin
    job_next = '0;
    job_next.copy = copy_q;
    job_next.set = set_q;

    if (carries_end1) begin
      job_next.feature = 1'b1;
      job_next.feature_x = 9'd511;
      job_next.feature_row_odd = y_q[0];
    end else if (slot_pixel & (x_q != 9'd0)) begin
      job_next.feature = y_at_least_1;
      job_next.feature_x = x_q - 9'd1;
      job_next.feature_row_odd = ~y_q[0];
    end

    if (carries_end1) begin
      job_next.score = y_at_least_3;
      job_next.score_edge = '{top: y_is_3, bottom: y_is_h_plus_2, left: 1'b0, right: 1'b0};
    end else if (carries_end2) begin
      job_next.score = 1'b1;
      job_next.score_edge = '{top: y_is_3, bottom: y_is_h_plus_2, left: 1'b0, right: 1'b1};
      job_next.score_last = y_is_h_plus_2;
    end else if (slot_pixel & (x_q >= 9'd2)) begin
      job_next.score = y_at_least_2;
      job_next.score_edge = '{top: y_is_2, bottom: y_is_h_plus_1, left: x_q == 9'd2, right: 1'b0};
    end
  end

  // Coverage rows of the slot's column inside the swath
  // Lines y-2 and y-1 of the column come from the line buffer, which holds stale or never-written words
  // above and below the swath, so the window load zeroes them here. Line y is zero in every flush slot.
  assign slot_upper_rows[0] = y_scored;
  assign slot_upper_rows[1] = y_at_least_1 & ~y_is_h_plus_1 & ~y_is_h_plus_2;

  // Coverage columns inside the swath, as a mask for the layer-1 weights
  // Only pixel 0 or a line-end job alone can carry E1, and both find x at 0, so the padding of the next
  // slot's feature follows from registered state alone and is ready a slot ahead. The left and right
  // columns hold real pixels of the neighbouring line, so they are masked in the weights rather than
  // at the window load. Where the slot has no feature the mask is not used.
  assign feature_left = x_q == 9'd1;
  assign feature_right = x_q == 9'd0;

  always_comb begin
    for (int tap = 0; tap < 9; tap++) begin
      feature_taps[tap] = ~((tap % 3 == 0 && feature_left) || (tap % 3 == 2 && feature_right));
    end
  end

  always_ff @(posedge clk) begin
    next_taps <= feature_taps;
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      beat_job <= job_next;
      beat_taps <= feature_taps;
      pixel_render <= slot_render;
      pixel_x <= x_q;
      pixel_row_odd <= y_q[0];
      pixel_read <= y_scored;
    end
  end

  // Swath, line and slot state
  always_comb begin
    mode_next = mode_q;
    if (start) begin
      mode_next = MODE_RUN;
    end else if (swath_end) begin
      mode_next = MODE_FLUSH;
    end else if (flush_end) begin
      mode_next = MODE_IDLE;
    end
  end

  // Line-end jobs: both wait after the last pixel of a line, and leave with the slot that carries them
  always_comb begin
    end1_next = end1_q & ~carries_end1;
    end2_next = end2_q & ~carries_end2;
    if (start) begin
      end1_next = 1'b0;
      end2_next = 1'b0;
    end else if (slot_pixel & (x_q == 9'd511)) begin
      end1_next = y_at_least_1;
      end2_next = y_at_least_2;
    end
  end

  assign since_next = slot_start ? 6'd1 : (since_q == SINCE_MAX) ? SINCE_MAX : since_q + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= MODE_IDLE;
      lines_q <= 16'd3;
      set_q <= 3'd0;
      copy_q <= 1'b0;
      x_q <= 9'd0;
      y_q <= 17'd0;
      end1_q <= 1'b0;
      end2_q <= 1'b0;
      since_q <= SINCE_MAX;
      flush_since_q <= 4'd15;
      handover_q <= 1'b0;
      active_q <= 1'b0;
      active_set_q <= 3'd0;
      pixel_valid <= 1'b0;
      render_line <= 16'd0;
    end else begin
      mode_q <= mode_next;
      since_q <= since_next;
      if (slot_start) begin
        pixel_valid <= slot_pixel;
      end
      if (transfer) begin
        render_line <= y_q[15:0];
      end

      if (flush_end) begin
        flush_since_q <= 4'd1;
      end else if (flush_since_q != 4'd15) begin
        flush_since_q <= flush_since_q + 4'd1;
      end

      if (start) begin
        handover_q <= 1'b1;
      end else if (req_take) begin
        handover_q <= 1'b0;
      end

      if (req_take) begin
        active_q <= 1'b1;
        active_set_q <= set_q;
      end else if ((mode_q == MODE_IDLE) & (flush_since_q >= READS_DONE)) begin
        active_q <= 1'b0;
      end

      if (start) begin
        lines_q <= req_lines;
        set_q <= req_set;
        copy_q <= req_copy;
        x_q <= 9'd0;
        y_q <= 17'd0;
        end1_q <= 1'b0;
        end2_q <= 1'b0;
      end else begin
        if (slot_pixel) begin
          if (x_q == 9'd511) begin
            x_q <= 9'd0;
            y_q <= y_q + 17'd1;
          end else begin
            x_q <= x_q + 9'd1;
          end
        end
        end1_q <= end1_next;
        end2_q <= end2_next;
      end
    end
  end

  assign active_valid = active_q;
  assign active_set = active_set_q;
  assign flushing = mode_q == MODE_FLUSH;
  assign core_idle = (mode_q == MODE_IDLE) & (since_q >= SCORES_DONE);

  // Beats
  assign beat_valid = (since_q >= 6'd1) & (since_q <= 6'd8);
  assign beat_channel = 3'(since_q - 6'd1);
  assign next_channel = ((since_q >= 6'd1) & (since_q <= 6'd7)) ? since_q[2:0] : 3'd0;
  assign next_copy = copy_q;

  // Measured skid buffer
  // An arrival finds room after the transfer of the same cycle has taken its entry.
  assign head_match = (skid_count_q != 2'd0) & (skid_index_q[0] == render_count_q);
  assign pop = transfer & head_match;
  assign count_after_pop = skid_count_q - 2'(pop);
  assign drop = meas_valid_q & (count_after_pop == 2'd2);
  assign store = meas_valid_q & ~drop;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_index_q[0] <= skid_index_q[1];
      skid_trans_q[0] <= skid_trans_q[1];
      skid_refl_q[0] <= skid_refl_q[1];
    end
    if (store) begin
      skid_index_q[count_after_pop[0]] <= meas_count_q;
      skid_trans_q[count_after_pop[0]] <= meas_trans_q;
      skid_refl_q[count_after_pop[0]] <= meas_refl_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      render_count_q <= 32'd0;
      meas_count_q <= 32'd0;
      waiting_q <= 32'd0;
      drop_event <= 1'b0;
    end else begin
      skid_count_q <= count_after_pop + 2'(store);
      if (transfer) begin
        render_count_q <= render_count_q + 32'd1;
      end
      if (meas_valid_q) begin
        meas_count_q <= meas_count_q + 32'd1;
      end
      if (meas_valid_q & ~transfer) begin
        waiting_q <= waiting_q + 32'd1;
      end else if (transfer & ~meas_valid_q) begin
        waiting_q <= waiting_q - 32'd1;
      end
      drop_event <= drop;
    end
  end

  assign push_drop = ~head_match;
  assign push_trans = head_match ? skid_trans_q[0] : 10'd0;
  assign push_refl = head_match ? skid_refl_q[0] : 10'd0;

  // Render ready, a cycle ahead
  // The next state is what the sequencer will hold while this cycle's port transfer reaches it, so ready
  // follows from it as the state after would be with no transfer: shut for a line-end job that would
  // start alone, open once a pending swath would start. A transfer in this cycle shuts the port for its
  // slot. A measured arrival in this cycle counts at once, so that a sensor just in time does not hold
  // the port back a cycle.
  always_comb begin
    if (meas_valid_q & ~transfer) begin
      waiting_next_nonzero = 1'b1;
    end else if (meas_valid_q == transfer) begin
      waiting_next_nonzero = waiting_q != 32'd0;
    end else begin
      waiting_next_nonzero = |waiting_q[31:1];
    end
  end

  assign ready_next = (since_next >= 6'd7)
                    & (((mode_next == MODE_RUN) & ~((since_next >= 6'd8) & (end1_next | end2_next)))
                       | ((mode_next == MODE_IDLE) & req_pending));

  // The register holds ready inverted, because the kit's flip-flops have only an inverted output: the
  // port then needs no inverter before its gate with rst_n.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_n_q <= 1'b1;
    end else begin
      ready_n_q <= ~(ready_next & (waiting_next_nonzero | meas_valid) & ~(render_valid & ready));
    end
  end

  assign ready = ~ready_n_q;

endmodule
