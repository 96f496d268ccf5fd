// Slot schedule of the specification, the SRAM accesses that each slot plans, and the final report
module slot_schedule
  import sram_enables_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic [15:0] req_lines,
  input logic        slot_start,
  input logic        slot_pixel,
  input logic        slot_render,
  input logic        render_valid,
  input logic        ready
);

  // Cycles of a slot, from cycle 0 at its start
  localparam int COV_WRITE = 1;
  localparam int COV_READ = 2;
  localparam int MEAS_READ = 2;
  localparam int MEAS_WRITE = 3;
  localparam int BANK_READ = 5;
  localparam int FEAT_READ = 12;
  localparam int FEAT_WRITE = 14;
  localparam int COEF_READ = 32;

  localparam string SLOTS = "slots";
  localparam access_t ACCESSES[2] = '{READ, WRITE};

  int swath = -1;
  int height;
  int x;
  int y;
  bit end1;
  bit end2;
  int end_line;
  bit transfer_before = 0;

  int swath_lines[$];
  bit swath_cut[$];
  bit swath_finished[$];
  int swath_alone[$];
  longint swath_last[$];

  initial
    for (int index = 0; index < 15; index++) begin
      reads[macro_list(index)] = 0;
      writes[macro_list(index)] = 0;
    end

  always @(negedge clk)
    clk_cycle++;

  function automatic void open_swath(longint cycle);
    if (swath >= 0 && !swath_finished[swath])
      mismatch(SLOTS, $sformatf("swath %0d started before swath %0d finished", swath + 1, swath));
    swath = swath_lines.size();
    height = int'(req_lines);
    swath_lines.push_back(height);
    swath_cut.push_back(0);
    swath_finished.push_back(0);
    swath_alone.push_back(0);
    swath_last.push_back(cycle);
    x = 0;
    y = 0;
    end1 = 0;
    end2 = 0;
  endfunction

  function automatic void plan_slot(longint cycle);
    bit carry1;
    bit carry2;
    bit feature = 0;
    bit score = 0;
    int feature_x;
    int feature_y;

    if (swath < 0 || swath_finished[swath]) begin
      mismatch(SLOTS, "slot with no swath running");
      return;
    end

    // Line-end jobs: pixel 0 takes the first waiting one, pixel 1 takes E2, a slot alone the next
    if (slot_pixel) begin
      if (slot_render !== (y < height))
        mismatch(SLOTS, $sformatf("pixel (%0d, %0d) of %0d lines with render %b", x, y, height, slot_render));
      carry1 = x == 0 && end1;
      carry2 = (x == 0 && !end1 && end2) || (x == 1 && end2);
    end else begin
      carry1 = end1;
      carry2 = !end1 && end2;
      if (!carry1 && !carry2)
        mismatch(SLOTS, "line-end slot with no line-end job waiting");
      swath_alone[swath]++;
    end

    // E1 of line L is feature (511, L-1) and score (510, L-2), E2 is score (511, L-2)
    if (carry1) begin
      feature = 1;
      feature_x = 511;
      feature_y = end_line - 1;
      score = end_line >= 2;
      end1 = 0;
    end
    if (carry2) begin
      score = 1;
      end2 = 0;
    end

    // Own work of pixel (x, y): feature (x-1, y-1) and score (x-2, y-2)
    if (slot_pixel) begin
      if (x >= 1 && y >= 1) begin
        feature = 1;
        feature_x = x - 1;
        feature_y = y - 1;
      end
      if (x >= 2 && y >= 2)
        score = 1;
      if (x % 2 == 1) begin
        plan("u_cov_buf/u_ram", cycle + COV_WRITE, WRITE, swath);
        plan("u_cov_buf/u_ram", cycle + COV_READ, READ, swath);
        if (y >= 2 && y <= height + 1)
          plan($sformatf("u_meas_delay/u_ram%0d", y % 2), cycle + MEAS_READ, READ, swath);
        if (y < height)
          plan($sformatf("u_meas_delay/u_ram%0d", y % 2), cycle + MEAS_WRITE, WRITE, swath);
      end
    end

    for (int beat = 0; beat < 8; beat++)
      for (int bank = 0; bank < 9; bank++)
        plan($sformatf("u_weights/u_bank%0d", bank), cycle + BANK_READ + beat, READ, swath);

    if (feature && feature_x % 2 == 1) begin
      plan("u_feat_buf/u_ram0", cycle + FEAT_READ, READ, swath);
      plan("u_feat_buf/u_ram1", cycle + FEAT_READ, READ, swath);
      plan($sformatf("u_feat_buf/u_ram%0d", feature_y % 2), cycle + FEAT_WRITE, WRITE, swath);
    end

    if (score)
      plan(COEF, cycle + COEF_READ, READ, swath);

    swath_last[swath] = cycle + COEF_READ;

    // Raster order through the swath and its flush (rows H, H+1 and pixels 0 and 1 of row H+2)
    if (slot_pixel) begin
      if (x == 511) begin
        end_line = y;
        end1 = y >= 1;
        end2 = y >= 2;
        x = 0;
        y++;
      end else begin
        x++;
      end
      if (y == height + 2 && x == 2)
        swath_finished[swath] = 1;
    end
  endfunction

  always @(posedge clk) begin
    automatic longint cycle = clk_cycle;
    if (rst === 1'b1) begin
      if (clk_armed == NEVER)
        clk_armed = cycle;
      drop_plans(cycle);
      foreach (swath_lines[index])
        if (!swath_finished[index] || swath_last[index] > cycle)
          swath_cut[index] = 1;
      swath = -1;
      transfer_before = 0;
    end else if (clk_armed != NEVER) begin
      if (slot_render !== transfer_before)
        mismatch(SLOTS, $sformatf("render slot %b after a transfer %b", slot_render, transfer_before));
      if (start === 1'b1)
        open_swath(cycle);
      if (slot_start === 1'b1)
        plan_slot(cycle);
      transfer_before = render_valid & ready;
    end
  end

  // Enabled cycles per swath of H lines as the specification states them; A is the
  // number of line-end slots that ran alone
  function automatic int stated(string macro, access_t access, int lines, int alone);
    case (macro)
      "u_cov_buf/u_ram":     return 256 * (lines + 2) + 1;
      "u_feat_buf/u_ram0":   return (access == READ) ? 256 * (lines + 1) : 256 * (lines / 2 + 1);
      "u_feat_buf/u_ram1":   return (access == READ) ? 256 * (lines + 1) : 256 * ((lines + 1) / 2);
      "u_meas_delay/u_ram0": return 256 * ((lines + 1) / 2);
      "u_meas_delay/u_ram1": return 256 * (lines / 2);
      COEF:                  return (access == READ) ? 512 * lines : 0;
      default:               return (access == READ) ? 8 * (512 * lines + 1026 + alone) : 0;
    endcase
  endfunction

  function automatic int seen(int swath_index, string macro, access_t access);
    if (access == READ)
      return (swath_reads.exists(swath_index) && swath_reads[swath_index].exists(macro))
             ? swath_reads[swath_index][macro] : 0;
    return (swath_writes.exists(swath_index) && swath_writes[swath_index].exists(macro))
           ? swath_writes[swath_index][macro] : 0;
  endfunction

  final begin
    int failed;
    int complete;
    int alone_total;
    int count_errors;
    string first_count;
    string heights;

    failed = 0;
    complete = 0;
    alone_total = 0;
    count_errors = 0;

    // Each macro: every enabled cycle planned, every planned cycle enabled
    for (int index = 0; index < 15; index++) begin
      automatic string macro = macro_list(index);
      automatic string port = (macro.substr(0, 8) == "u_weights") ? "hclk " : "";
      automatic string gated = (port == "") ? "clock" : "write clock";
      if (errors.exists(macro)) begin
        failed++;
        $display("FAIL %s: %0d cycles off the statement, first at %s", macro, errors[macro], notes[macro][0]);
        for (int note = 1; note < notes[macro].size(); note++)
          $display("  then at %s", notes[macro][note]);
      end else if (reads[macro] == 0 || writes[macro] == 0) begin
        failed++;
        $display("FAIL %s: not exercised (%0d reads, %0d %swrites)", macro, reads[macro], writes[macro], port);
      end else begin
        $display("PASS %s: %0d reads and %0d %swrites, each in a stated cycle, %s edges only there",
                 macro, reads[macro], writes[macro], port, gated);
      end
    end

    // Enabled cycles per swath against the figures of the statement
    foreach (swath_lines[index]) begin
      if (swath_cut[index])
        continue;
      if (!swath_finished[index] || swath_last[index] >= clk_cycle) begin
        count_errors++;
        if (first_count == "")
          first_count = $sformatf("swath %0d did not finish", index);
        continue;
      end
      complete++;
      alone_total += swath_alone[index];
      heights = {heights, (heights == "") ? "" : ", ", $sformatf("%0d", swath_lines[index])};
      for (int macro_index = 0; macro_index < 15; macro_index++) begin
        automatic string macro = macro_list(macro_index);
        foreach (ACCESSES[kind]) begin
          automatic int want = stated(macro, ACCESSES[kind], swath_lines[index], swath_alone[index]);
          automatic int got = seen(index, macro, ACCESSES[kind]);
          if (got != want) begin
            count_errors++;
            if (first_count == "")
              first_count = $sformatf("swath %0d (H = %0d): %s %0d %ss, stated %0d", index,
                                      swath_lines[index], macro, got, ACCESSES[kind].name(), want);
          end
        end
      end
    end
    if (errors.exists(SLOTS)) begin
      failed++;
      $display("FAIL slots: %0d slots off the schedule, first at %s", errors[SLOTS], notes[SLOTS][0]);
    end else if (complete == 0) begin
      failed++;
      $display("FAIL counts: no swath ran to the end of its flush");
    end else if (count_errors > 0) begin
      failed++;
      $display("FAIL counts: %0d figures off the statement, first: %s", count_errors, first_count);
    end else begin
      $display("PASS counts: enabled cycles as stated in the swaths of %s lines (%0d line-end slots alone), %0d bank writes and %0d coefficient entries answered OKAY",
               heights, alone_total, bank_writes_answered, entries_answered);
    end

    if (failed > 0)
      $error("sram_enables: %0d checks failed", failed);
  end

endmodule
