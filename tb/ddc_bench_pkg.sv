`timescale 1ns/1ps

// Transaction and bookkeeping classes of the CAIMAN-DDC testbench
package ddc_bench_pkg;
  import ddc_model_pkg::*;

  localparam real NEVER = 1.0e30;

  // Register map
  localparam logic [15:0] HSTATUS = 16'h0000;
  localparam logic [15:0] SWATH_LINES = 16'h0100;
  localparam logic [15:0] SWATH_REQUEST = 16'h0104;
  localparam logic [15:0] CORE_STATUS = 16'h0108;
  localparam logic [15:0] ERROR_STATUS = 16'h010C;
  localparam logic [15:0] SETS_IN_USE = 16'h0110;
  localparam logic [15:0] L1_WEIGHT = 16'h0200;
  localparam logic [15:0] L3_WEIGHT = 16'h0280;
  localparam logic [15:0] L1_REQUANT = 16'h0300;
  localparam logic [15:0] L2_REQUANT = 16'h0320;
  localparam logic [15:0] L3_REQUANT = 16'h0340;
  localparam logic [15:0] COEF = 16'h2000;
  localparam logic [15:0] BANK = 16'h4000;

  // Schedule and checking limits
  localparam int SLOT = 8;
  localparam int FLUSH_SLOTS = 1026;
  localparam int LATENCY_BOUND = 8258;
  localparam int COMPLETION_SLACK = 50;
  localparam int READ_WINDOW = 60;
  localparam int RELEASE_MARGIN = 200;
  localparam int STALL_LIMIT = 12000;
  localparam int IDLE_MARGIN = 6;
  localparam int SCORE_DRAIN = SLOT + COMPLETION_SLACK + 6;

  // Coverage styles
  localparam int COV_MIX = 0;
  localparam int COV_EDGES = 1;
  localparam int COV_FULL = 2;
  localparam int COV_EXTREME = 3;

  // Measured styles
  localparam int MEAS_NEAR = 0;
  localparam int MEAS_WILD = 1;
  localparam int MEAS_CORNER = 2;

  // Busy-mask knowledge on the hclk side
  localparam int MASK_INVALID = 0;
  localparam int MASK_UNKNOWN = 1;
  localparam int MASK_VALID = 2;

  // Failures
  int bench_errors = 0;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // Expected AHB answers
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // One AHB transfer, with its outcome
  class ahb_op;
    bit sel;
    bit write;
    logic [15:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    bit done;
    bit aborted;
    bit resp;
    logic [31:0] rdata;
    int waits;
    int addr_edge;
    real t_addr;
    real t_first_wait;
    real t_done;

    function new(bit write, logic [15:0] addr, logic [31:0] wdata = 0);
      this.sel = 1;
      this.write = write;
      this.addr = addr;
      this.size = 3'd2;
      this.trans = 2'b10;
      this.wdata = wdata;
      done = 0;
      aborted = 0;
      resp = 0;
      rdata = '0;
      waits = 0;
      addr_edge = 0;
      t_addr = 0.0;
      t_first_wait = NEVER;
      t_done = 0.0;
    endfunction
  endclass

  // A requested swath: model, stimulus and what was seen of it
  class bench_swath extends ddc_swath;
    int set;
    int epoch;
    int number;
    int unsigned base;
    int region_class[];
    int noise;
    int meas_style;
    longint transfer_edge[];
    longint present_edge[];
    int transferred;
    int scored;
    bit aborted;
    real t_request;
    real t_last_transfer;
    real hold_certain_until;
    real hold_maybe_until;

    function new(int lines, ddc_params params, int set);
      super.new(lines, params);
      this.set = set;
      region_class = new[lines * LINE_PIXELS];
      transfer_edge = new[lines * LINE_PIXELS];
      present_edge = new[lines * LINE_PIXELS];
      foreach (region_class[i]) begin
        region_class[i] = 0;
        transfer_edge[i] = 0;
        present_edge[i] = 0;
      end
      noise = 2;
      meas_style = 0;
      transferred = 0;
      scored = 0;
      aborted = 0;
      t_last_transfer = 0.0;
      hold_certain_until = NEVER;
      hold_maybe_until = NEVER;
    endfunction

    function int pixels();
      return lines * LINE_PIXELS;
    endfunction
  endclass

  // One change of a coefficient entry; t_sure is NEVER while the outcome is open
  class coef_change;
    logic [63:0] entry;
    real t_maybe;
    real t_sure;
    real t_settle;

    function new(logic [63:0] entry, real t_maybe, real t_sure, real t_settle);
      this.entry = entry;
      this.t_maybe = t_maybe;
      this.t_sure = t_sure;
      this.t_settle = t_settle;
    endfunction
  endclass

  // History of one coefficient entry
  class coef_history;
    coef_change changes[$];

    function void add(logic [63:0] entry, real t_maybe, real t_sure, real t_settle);
      coef_change change = new(entry, t_maybe, t_sure, t_settle);
      changes.push_back(change);
    endfunction

    function bit known();
      return changes.size() > 0;
    endfunction

    // Entries that a score leaving at t_score may have read in [t_score - window, t_score]
    function void candidates(real t_score, real window, ref int index[$]);
      real start, stop;
      index.delete();
      for (int k = 0; k < changes.size(); k++) begin
        start = (k == 0) ? -NEVER : changes[k].t_maybe;
        stop = (k == changes.size() - 1) ? NEVER : changes[k + 1].t_sure;
        if (start <= t_score && stop >= t_score - window)
          index.push_back(k);
      end
    endfunction

    // An open change is settled by the first score that tells old from new
    function void settle(int matched_old, int matched_new, int k, real t_score, real window);
      if (k < 1 || k >= changes.size())
        return;
      if (changes[k].t_sure < NEVER || t_score - window < changes[k].t_settle)
        return;
      if (matched_new && !matched_old)
        changes[k].t_sure = t_score;
      else if (matched_old && !matched_new)
        changes.delete(k);
    endfunction
  endclass

  // Stimulus, register images and answer checks, compiled once rather than at every call
  class bench_lib;

    static function ahb_op mk_op(bit write, logic [15:0] addr, logic [31:0] wdata = 0);
      ahb_op op = new(write, addr, wdata);
      return op;
    endfunction

    // Every staging register, in map order
    static function void staging_addresses(ref logic [15:0] addresses[$]);
      addresses.delete();
      addresses.push_back(SWATH_LINES);
      for (int n = 0; n < 18; n++) addresses.push_back(L1_WEIGHT + 16'(4 * n));
      for (int n = 0; n < 4; n++) addresses.push_back(L3_WEIGHT + 16'(4 * n));
      for (int n = 0; n < 18; n++) addresses.push_back(L1_REQUANT + 16'(4 * n));
    endfunction

    static function void params_write_ops(ddc_params p, ref ahb_op ops[$]);
      logic [15:0] addresses[$];
      staging_addresses(addresses);
      ops.delete();
      foreach (addresses[k])
        ops.push_back(mk_op(1, addresses[k], staging_value(p, addresses[k])));
    endfunction

    static function void params_read_ops(ref ahb_op ops[$]);
      logic [15:0] addresses[$];
      staging_addresses(addresses);
      ops.delete();
      foreach (addresses[k])
        ops.push_back(mk_op(0, addresses[k]));
    endfunction

    static function void apply_staging_writes(ahb_op ops[$], ddc_params staging, int answer, string what);
      foreach (ops[k]) begin
        check_resp(ops[k], answer, what);
        if (!ops[k].resp && !ops[k].aborted)
          staging_apply(staging, ops[k].addr, ops[k].wdata);
      end
    endfunction

    static function void check_staging_reads(ahb_op ops[$], ddc_params staging, string what);
      foreach (ops[k]) begin
        check_resp(ops[k], EXPECT_OKAY, what);
        if (ops[k].rdata !== staging_value(staging, ops[k].addr))
          fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, ops[k].addr,
                         ops[k].rdata, staging_value(staging, ops[k].addr)));
      end
    endfunction

    // Both halves of every bank word of one model set
    static function void bank_ops(int set, logic [575:0] words[$], ref ahb_op ops[$]);
      ops.delete();
      for (int channel = 0; channel < 8; channel++)
        for (int bank = 0; bank < 9; bank++)
          for (int half = 0; half < 2; half++)
            ops.push_back(mk_op(1, bank_addr(set, channel, bank, half), words[channel][64 * bank + 32 * half +: 32]));
    endfunction

    static function string resp_name(bit resp);
      return resp ? "ERROR" : "OKAY";
    endfunction


    static function void check_resp(ahb_op op, int answer, string what);
      if (op.aborted) begin
        fail($sformatf("%s: transfer aborted", what));
        return;
      end
      if (answer == EXPECT_OKAY && op.resp)
        fail($sformatf("%s (0x%04h): ERROR, expected OKAY", what, op.addr));
      if (answer == EXPECT_ERROR && !op.resp)
        fail($sformatf("%s (0x%04h): OKAY, expected ERROR", what, op.addr));
    endfunction


    // Staging registers
    static function bit is_staging(logic [15:0] addr);
      return addr == SWATH_LINES ||
             (addr >= L1_WEIGHT && addr < L1_WEIGHT + 72 && addr[1:0] == 0) ||
             (addr >= L3_WEIGHT && addr < L3_WEIGHT + 16 && addr[1:0] == 0) ||
             (addr >= L1_REQUANT && addr < L3_REQUANT + 8 && addr[1:0] == 0);
    endfunction


    static function void staging_apply(ddc_params p, logic [15:0] addr, logic [31:0] data);
      int n;
      if (addr == SWATH_LINES) begin
        p.swath_lines = data[15:0];
      end else if (addr >= L1_WEIGHT && addr < L1_WEIGHT + 72) begin
        n = (addr - L1_WEIGHT) / 4;
        for (int b = 0; b < 4; b++) p.l1_weight[4 * n + b] = byte'(data[8 * b +: 8]);
      end else if (addr >= L3_WEIGHT && addr < L3_WEIGHT + 16) begin
        n = (addr - L3_WEIGHT) / 4;
        for (int b = 0; b < 4; b++) p.l3_weight[4 * n + b] = byte'(data[8 * b +: 8]);
      end else if (addr >= L1_REQUANT && addr < L2_REQUANT) begin
        n = (addr - L1_REQUANT) / 4;
        p.l1_scale[n] = data[15:0];
        p.l1_shift[n] = data[20:16];
      end else if (addr >= L2_REQUANT && addr < L3_REQUANT) begin
        n = (addr - L2_REQUANT) / 4;
        p.l2_scale[n] = data[15:0];
        p.l2_shift[n] = data[20:16];
      end else if (addr >= L3_REQUANT && addr < L3_REQUANT + 8) begin
        n = (addr - L3_REQUANT) / 4;
        p.l3_scale[n] = data[15:0];
        p.l3_shift[n] = data[20:16];
      end
    endfunction


    static function logic [31:0] staging_value(ddc_params p, logic [15:0] addr);
      logic [31:0] value;
      int n;
      value = '0;
      if (addr == SWATH_LINES) begin
        value[15:0] = 16'(p.swath_lines);
      end else if (addr >= L1_WEIGHT && addr < L1_WEIGHT + 72) begin
        n = (addr - L1_WEIGHT) / 4;
        for (int b = 0; b < 4; b++) value[8 * b +: 8] = p.l1_weight[4 * n + b];
      end else if (addr >= L3_WEIGHT && addr < L3_WEIGHT + 16) begin
        n = (addr - L3_WEIGHT) / 4;
        for (int b = 0; b < 4; b++) value[8 * b +: 8] = p.l3_weight[4 * n + b];
      end else if (addr >= L1_REQUANT && addr < L2_REQUANT) begin
        n = (addr - L1_REQUANT) / 4;
        value = {11'd0, 5'(p.l1_shift[n]), 16'(p.l1_scale[n])};
      end else if (addr >= L2_REQUANT && addr < L3_REQUANT) begin
        n = (addr - L2_REQUANT) / 4;
        value = {11'd0, 5'(p.l2_shift[n]), 16'(p.l2_scale[n])};
      end else if (addr >= L3_REQUANT && addr < L3_REQUANT + 8) begin
        n = (addr - L3_REQUANT) / 4;
        value = {11'd0, 5'(p.l3_shift[n]), 16'(p.l3_scale[n])};
      end
      return value;
    endfunction


    static function logic [15:0] bank_addr(int set, int channel, int bank, int half);
      return BANK + 16'(16'h200 * bank + 8 * (8 * set + channel) + 4 * half);
    endfunction


    static function logic [575:0] random_word();
      logic [575:0] word;
      for (int k = 0; k < 18; k++)
        word[32 * k +: 32] = $urandom;
      return word;
    endfunction


    static function logic [63:0] make_coef(int a, int b, int c, int shift, int threshold);
      logic [63:0] entry;
      entry = '0;
      entry[13:0] = 14'(a);
      entry[27:14] = 14'(b);
      entry[41:28] = 14'(c);
      entry[46:42] = 5'(shift);
      entry[62:47] = 16'(threshold);
      return entry;
    endfunction


    static function int floor_log2(longint value);
      int bits;
      bits = 0;
      while (value > 1) begin
        value = value >> 1;
        bits++;
      end
      return bits;
    endfunction


    static function int clamp_shift(int value);
      return (value < 0) ? 0 : ((value > 31) ? 31 : value);
    endfunction


    static function logic [63:0] random_coef(int noise);
      int a, b, c, spread, shift, threshold;
      a = int'($urandom_range(16383, 0));
      b = int'($urandom_range(16383, 0));
      c = int'($urandom_range(16383, 0)) - 8192;
      spread = (noise < 1) ? 1 : noise;
      shift = clamp_shift(floor_log2(longint'(a + b + (c < 0 ? -c : c) + 1) * spread * spread) - 14 +
                          int'($urandom_range(4, 0)) - 2);
      threshold = int'($urandom_range(65535, 0)) >> $urandom_range(8, 0);
      return make_coef(a, b, c, shift, threshold);
    endfunction


    static function ddc_params random_params(int lines);
      ddc_params p = new();
      p.swath_lines = lines;
      foreach (p.l1_weight[k]) p.l1_weight[k] = byte'($urandom);
      // layer 3 leans positive so that most predictions are neither 0 nor saturated
      foreach (p.l3_weight[k]) p.l3_weight[k] = byte'(int'($urandom_range(127, 0)) - ($urandom_range(4, 0) == 0 ? 128 : 16));
      for (int k = 0; k < 8; k++) begin
        p.l1_scale[k] = $urandom_range(65535, 1);
        p.l1_shift[k] = clamp_shift(floor_log2(p.l1_scale[k]) + 8 + int'($urandom_range(4, 0)) - 2);
        p.l2_scale[k] = $urandom_range(65535, 1);
        p.l2_shift[k] = clamp_shift(floor_log2(p.l2_scale[k]) + 9 + int'($urandom_range(4, 0)) - 2);
      end
      for (int o = 0; o < 2; o++) begin
        p.l3_scale[o] = $urandom_range(65535, 1);
        p.l3_shift[o] = clamp_shift(floor_log2(p.l3_scale[o]) + 5 + int'($urandom_range(4, 0)) - 2);
      end
      return p;
    endfunction


    static function int coverage_value(int style, int line_style, int lines, int x, int y, ref int block);
      if (style == COV_FULL)
        return 255;
      if (style == COV_EDGES && (y < 2 || y >= lines - 2 || x < 2 || x >= LINE_PIXELS - 2))
        return 255;
      case (line_style)
        0: return int'($urandom_range(255, 0));
        1: begin
          if (x % 16 == 0)
            block = int'($urandom_range(255, 0));
          return block;
        end
        2: return ($urandom_range(9, 0) == 0) ? 255 : 0;
        3: return 255;
        4: return (x / 2 + 17 * y) % 256;
        default: return 0;
      endcase
    endfunction


    static function void prediction_stats(bench_swath sw);
      int zero_t, top_t, zero_r, top_r, n;
      n = sw.pixels();
      zero_t = 0;
      top_t = 0;
      zero_r = 0;
      top_r = 0;
      for (int i = 0; i < n; i++) begin
        zero_t += (sw.pred_t[i] == 0);
        top_t += (sw.pred_t[i] == PREDICTION_TOP);
        zero_r += (sw.pred_r[i] == 0);
        top_r += (sw.pred_r[i] == PREDICTION_TOP);
      end
      $display("swath on set %0d, %0d lines: prediction T %0d%% zero %0d%% at 1023, R %0d%% zero %0d%% at 1023",
               sw.set, sw.lines, 100 * zero_t / n, 100 * top_t / n, 100 * zero_r / n, 100 * top_r / n);
    endfunction


    // Shift that maps the 90th percentile of the positive sums (times the scale) to about target
    static function int fitted_shift(longint sums[], int first, int count, int unsigned scale, int target);
      longint positive[$];
      longint level;
      for (int k = first; k < first + count; k++)
        if (sums[k] > 0)
          positive.push_back(sums[k]);
      if (positive.size() == 0)
        return int'($urandom_range(8, 0));
      positive.sort();
      level = positive[positive.size() * 9 / 10] * longint'(scale);
      return clamp_shift(floor_log2(level / target + 1) + int'($urandom_range(1, 0)));
    endfunction


    // Stimulus and model words of a swath, before its prediction
    static function bench_swath build_swath(int set, ddc_params params, int style, int classes[$], int noise,
                                               int meas_style);
      bench_swath sw;
      int line_style, block, run_class, run_left;
      sw = new(int'(params.swath_lines), params, set);
      block = 0;
      run_left = 0;
      run_class = classes[0];
      for (int y = 0; y < sw.lines; y++) begin
        line_style = (style == COV_EXTREME) ? (y % 2 == 0 ? 3 : 2) : int'($urandom_range(4, 0));
        for (int x = 0; x < LINE_PIXELS; x++) begin
          sw.coverage[y * LINE_PIXELS + x] = coverage_value(style, line_style, sw.lines, x, y, block);
          if (run_left == 0) begin
            run_class = classes[$urandom_range(classes.size() - 1, 0)];
            run_left = int'($urandom_range(12, 1));
          end
          run_left--;
          sw.region_class[y * LINE_PIXELS + x] = run_class;
        end
      end
      sw.noise = noise;
      sw.meas_style = meas_style;
      return sw;
    endfunction
  endclass

endpackage
