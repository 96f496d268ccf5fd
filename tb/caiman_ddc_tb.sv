`timescale 1ns/1ps

// Self-checking testbench of the CAIMAN-DDC slice; +test=NAME selects the run
module caiman_ddc_tb;
  import ddc_model_pkg::*;
  import ddc_bench_pkg::*;

  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 0.680;
  real hclk_period = 2.5;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", clk_period));
    half = clk_period / 2.0;
    forever #(half) clk = ~clk;
  end

  initial begin
    #(0.9);
    forever #(1.25) hclk = ~hclk;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic render_valid = 1'b0;
  logic render_ready;
  logic [7:0] render_coverage = '0;
  logic [7:0] render_class = '0;
  logic meas_valid = 1'b0;
  logic [9:0] meas_trans = '0;
  logic [9:0] meas_refl = '0;
  logic score_valid;
  logic [15:0] score_value;
  logic score_flag;
  logic bus_in_valid = 1'b1;
  logic [255:0] bus_in_data = '0;
  logic bus_out_valid;
  logic [255:0] bus_out_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  caiman_ddc dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .render_valid(render_valid), .render_ready(render_ready),
    .render_coverage(render_coverage), .render_class(render_class),
    .meas_valid(meas_valid), .meas_trans(meas_trans), .meas_refl(meas_refl),
    .score_valid(score_valid), .score_value(score_value), .score_flag(score_flag),
    .bus_in_valid(bus_in_valid), .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid), .bus_out_data(bus_out_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Render driver settings
  bit render_enable = 1'b0;
  bit render_pause = 1'b0;
  bit render_workload = 1'b0;

  // Core-side state seen by the bench

  typedef enum int {CORE_RESET, CORE_RELEASING, CORE_LIVE} core_state_t;
  core_state_t core_state = CORE_RESET;
  int core_epoch = 0;
  longint cyc = 0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  int release_edge = 0;
  bit outputs_armed = 1'b0;
  real t_core_fall = 0.0;
  real t_core_rise = NEVER;

  // Release window: what was offered in each edge after rst_n rose
  bit release_meas_valid[16];
  int release_meas_t[16];
  int release_meas_r[16];
  bit release_bus_valid[16];
  logic [255:0] release_bus_data[16];

  // Pairing of measured and render pixels
  int unsigned meas_count = 0;
  int unsigned render_count = 0;
  int skid[$];
  int meas_t[$];
  int meas_r[$];
  bit meas_drop[$];
  int drop_count = 0;
  int drops_total = 0;
  bit overrun_flag = 1'b0;
  longint last_transfer_edge = -1000;
  longint last_progress_edge = 0;

  // Swaths in request order
  bench_swath all_swaths[$];
  int mon_swath = 0;
  int mon_pixel = 0;
  int score_swath = 0;
  int score_index = 0;
  int epoch_next_base = 0;
  bit request_in_flight = 1'b0;

  // Presentation tracking
  int render_tag = 0;
  int seen_tag = -1;
  longint present_edge_now = 0;

  // Through bus history: [0] two edges back, [1] one edge back
  bit bus_hist_valid[2];
  logic [255:0] bus_hist_data[2];
  bit bus_hold_known = 1'b0;
  logic [255:0] bus_prev_out = '0;

  // Figures
  longint max_latency = 0;
  longint max_latency_presented = 0;
  string worst_presented = "";
  longint scores_seen = 0;
  longint window_scores = 0;
  longint transfers_seen = 0;

  // Host shadows
  ddc_params staging = new();
  logic [575:0] bank_shadow[8][8];
  bit [17:0] bank_written[8][8];
  coef_history coef_hist[256];
  bit coef_low_valid = 1'b0;
  int coef_low_index = 0;
  logic [31:0] coef_low_data = '0;
  int mask_state = MASK_INVALID;
  real t_fabric_rise = NEVER;
  real t_fabric_fall = 0.0;

  initial begin
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++) begin
        bank_shadow[s][c] = '0;
        bank_written[s][c] = '0;
      end
    for (int r = 0; r < 256; r++)
      coef_hist[r] = new();
    for (int k = 0; k < 16; k++) begin
      release_meas_valid[k] = 0;
      release_meas_t[k] = 0;
      release_meas_r[k] = 0;
      release_bus_valid[k] = 0;
      release_bus_data[k] = '0;
    end
    bus_hist_valid[0] = 0;
    bus_hist_valid[1] = 0;
    bus_hist_data[0] = '0;
    bus_hist_data[1] = '0;
  end

  function automatic int skip_aborted(int index);
    while (index < all_swaths.size()) begin
      if (!all_swaths[index].aborted)
        break;
      index++;
    end
    return index;
  endfunction

  function automatic bench_swath swath_of_index(int g);
    foreach (all_swaths[k])
      if (!all_swaths[k].aborted && all_swaths[k].epoch == core_epoch &&
          g >= int'(all_swaths[k].base) && g < int'(all_swaths[k].base) + all_swaths[k].pixels())
        return all_swaths[k];
    return null;
  endfunction

  // Core reset edges

  always @(negedge rst_n) begin
    real now;
    now = $realtime;
    core_state = CORE_RESET;
    edges_since_fall = 0;
    core_epoch++;
    t_core_fall = now;
    t_core_rise = NEVER;
    foreach (all_swaths[k])
      if (!all_swaths[k].aborted && all_swaths[k].scored < all_swaths[k].pixels()) begin
        all_swaths[k].aborted = 1;
        if (all_swaths[k].hold_certain_until > now)
          all_swaths[k].hold_certain_until = NEVER;
        all_swaths[k].hold_maybe_until = NEVER;
      end
    epoch_next_base = 0;
    staging.clear();
    if (outputs_armed)
      fork
        begin
          #(0.001);
          if (render_ready !== 1'b0)
            fail("render_ready did not fall in the same instant as rst_n");
        end
      join_none
  end

  always @(posedge rst_n) begin
    t_core_rise = $realtime;
    foreach (all_swaths[k])
      if (all_swaths[k].aborted && all_swaths[k].hold_maybe_until == NEVER) begin
        if (all_swaths[k].hold_certain_until == NEVER)
          all_swaths[k].hold_certain_until = t_core_rise;
        all_swaths[k].hold_maybe_until = t_core_rise + RELEASE_MARGIN * hclk_period;
      end
  end

  // Core monitor: pairing, transfers, scores, through bus

  function automatic void count_arrival(int value_t, int value_r);
    meas_t.push_back(value_t);
    meas_r.push_back(value_r);
    if (skid.size() < 2) begin
      skid.push_back(int'(meas_count));
      meas_drop.push_back(1'b0);
    end else begin
      meas_drop.push_back(1'b1);
      drop_count = (drop_count < 65535) ? drop_count + 1 : 65535;
      drops_total++;
      overrun_flag = 1'b1;
    end
    meas_count++;
  endfunction

  function automatic void count_transfer(int coverage, int region);
    int g;
    bench_swath sw;
    bench_swath previous;
    g = int'(render_count);
    transfers_seen++;
    if (int'(meas_count) <= g)
      fail($sformatf("render pixel %0d taken before its measured pixel arrived (%0d counted)", g, meas_count));
    if (cyc - last_transfer_edge < SLOT)
      fail($sformatf("render transfers %0d cycles apart", cyc - last_transfer_edge));
    if (skid.size() > 0 && skid[0] == g)
      void'(skid.pop_front());
    else if (g < meas_drop.size() && !meas_drop[g])
      fail($sformatf("measured pixel %0d neither waiting nor dropped at its render transfer", g));

    if (skip_aborted(mon_swath) != mon_swath) begin
      mon_swath = skip_aborted(mon_swath);
      mon_pixel = 0;
    end
    if (mon_swath >= all_swaths.size()) begin
      fail($sformatf("render pixel %0d taken with no swath requested", g));
    end else begin
      sw = all_swaths[mon_swath];
      if (coverage != sw.coverage[mon_pixel] || region != sw.region_class[mon_pixel])
        fail("render stream and monitor disagree on the pixel in transfer");
      if (mon_pixel == 0) begin
        if (render_workload && mon_swath > 0) begin
          previous = all_swaths[mon_swath - 1];
          if (cyc != previous.transfer_edge[previous.pixels() - 1] + SLOT * (FLUSH_SLOTS + 1))
            fail($sformatf("swath %0d took its first pixel %0d cycles after the previous swath, not after 1027 slots",
                           sw.number, cyc - previous.transfer_edge[previous.pixels() - 1]));
        end
        if (int'(sw.base) != g)
          fail($sformatf("swath %0d starts at pixel %0d, expected %0d", sw.number, g, sw.base));
        if (mon_swath > 0) begin
          previous = all_swaths[mon_swath - 1];
          if (!previous.aborted && previous.epoch == sw.epoch &&
              cyc < previous.transfer_edge[previous.pixels() - 1] + SLOT * (FLUSH_SLOTS + 1))
            fail($sformatf("swath %0d took its first pixel %0d cycles after the last of swath %0d, inside the flush",
                           sw.number, cyc - previous.transfer_edge[previous.pixels() - 1], previous.number));
        end
      end
      sw.transfer_edge[mon_pixel] = cyc;
      sw.present_edge[mon_pixel] = present_edge_now;
      sw.transferred++;
      mon_pixel++;
      if (mon_pixel == sw.pixels()) begin
        sw.t_last_transfer = $realtime;
        sw.hold_certain_until = $realtime + SLOT * FLUSH_SLOTS * clk_period;
        mon_swath++;
        mon_pixel = 0;
      end
    end
    render_count++;
    last_transfer_edge = cyc;
    last_progress_edge = cyc;
  endfunction

  function automatic void check_score(int value, bit flag);
    bench_swath sw;
    int i, x, y, n, anchor, g, region;
    longint completion, out_edge, latency;
    int index[$];
    bit matched[$];
    int expected_value;
    bit expected_flag;
    coef_history history;
    int any_match;

    if (skip_aborted(score_swath) != score_swath) begin
      score_swath = skip_aborted(score_swath);
      score_index = 0;
    end
    if (score_swath >= all_swaths.size()) begin
      fail($sformatf("score %0d/%0d with no swath outstanding", value, flag));
      return;
    end
    sw = all_swaths[score_swath];
    i = score_index;
    x = i % LINE_PIXELS;
    y = i / LINE_PIXELS;
    n = sw.pixels();
    scores_seen++;
    last_progress_edge = cyc;

    // completion slot and latency
    anchor = (x <= LINE_PIXELS - 3) ? i + 1026 : ((x == LINE_PIXELS - 2) ? i + 1025 : i + 1024);
    if (anchor > n - 1)
      anchor = n - 1;
    out_edge = cyc - 1;
    if (sw.transferred <= anchor) begin
      fail($sformatf("swath %0d score (%0d,%0d) left before render pixel %0d was taken", sw.number, x, y, anchor));
    end else begin
      completion = sw.transfer_edge[anchor] + SLOT * (i + 1026 - anchor);
      if (out_edge > completion + COMPLETION_SLACK)
        fail($sformatf("swath %0d score (%0d,%0d) late: %0d cycles after its completing slot (bound %0d)",
                       sw.number, x, y, out_edge - completion, COMPLETION_SLACK));
      latency = out_edge - sw.transfer_edge[i];
      if (latency > max_latency)
        max_latency = latency;
      if (out_edge - sw.present_edge[i] > max_latency_presented) begin
        max_latency_presented = out_edge - sw.present_edge[i];
        worst_presented = $sformatf("swath %0d pixel (%0d,%0d), presented %0d cycles before its transfer",
                                    sw.number, x, y, sw.transfer_edge[i] - sw.present_edge[i]);
      end
    end

    // expected value
    g = int'(sw.base) + i;
    if (g >= meas_drop.size()) begin
      fail($sformatf("swath %0d score (%0d,%0d) for measured pixel %0d that never arrived", sw.number, x, y, g));
    end else if (meas_drop[g]) begin
      if (value != SCORE_MAX || flag != 1'b1)
        fail($sformatf("swath %0d score (%0d,%0d) of dropped measured pixel %0d: got %0d/%0d, expected 65535/1",
                       sw.number, x, y, g, value, flag));
    end else begin
      region = sw.region_class[i];
      history = coef_hist[region];
      if (!history.known()) begin
        fail($sformatf("bench left coefficient entry %0d unwritten", region));
      end else begin
        history.candidates($realtime, READ_WINDOW * clk_period, index);
        any_match = 0;
        foreach (index[k]) begin
          score_pixel(meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i], history.changes[index[k]].entry,
                      expected_value, expected_flag);
          matched.push_back(expected_value == value && expected_flag == flag);
          if (expected_value == value && expected_flag == flag)
            any_match = 1;
        end
        if (!any_match) begin
          score_pixel(meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i],
                      history.changes[index[index.size() - 1]].entry, expected_value, expected_flag);
          fail($sformatf("swath %0d score (%0d,%0d) class %0d: got %0d/%0d, expected %0d/%0d (T %0d R %0d, prediction %0d %0d)",
                         sw.number, x, y, region, value, flag, expected_value, expected_flag,
                         meas_t[g], meas_r[g], sw.pred_t[i], sw.pred_r[i]));
        end else if (index.size() > 1) begin
          window_scores++;
          for (int k = index.size() - 1; k >= 1; k--)
            if (index[k] == index[k - 1] + 1)
              history.settle(matched[k - 1], matched[k], index[k], $realtime, READ_WINDOW * clk_period);
        end
      end
    end

    sw.scored++;
    score_index++;
    if (score_index == n) begin
      sw.hold_maybe_until = $realtime + RELEASE_MARGIN * hclk_period;
      score_swath++;
      score_index = 0;
    end
  endfunction

  function automatic void resolve_release(int edge_now, logic [255:0] out_data);
    int first;
    first = edge_now - 2;
    if (first < 1 || !release_bus_valid[first] || out_data !== release_bus_data[first])
      fail("first through-bus word after the core reset is not one that was offered");
    if (first < 2 || first > 4)
      fail($sformatf("core took its first input %0d edges after rst_n rose (expected 2 to 4)", first));
    release_edge = first;
    note($sformatf("core takes inputs from edge %0d after rst_n rose", first));
    meas_count = 0;
    render_count = 0;
    skid.delete();
    meas_t.delete();
    meas_r.delete();
    meas_drop.delete();
    drop_count = 0;
    overrun_flag = 1'b0;
    for (int k = first; k <= edge_now && k < 16; k++)
      if (release_meas_valid[k])
        count_arrival(release_meas_t[k], release_meas_r[k]);
    bus_hist_valid[0] = release_bus_valid[edge_now - 1];
    bus_hist_data[0] = release_bus_data[edge_now - 1];
    bus_hist_valid[1] = release_bus_valid[edge_now];
    bus_hist_data[1] = release_bus_data[edge_now];
    bus_prev_out = out_data;
    bus_hold_known = 1'b1;
    core_state = CORE_LIVE;
  endfunction

  function automatic bit flush_running();
    bench_swath previous;
    if (mon_pixel != 0 || mon_swath == 0 || mon_swath > all_swaths.size())
      return 0;
    previous = all_swaths[mon_swath - 1];
    if (previous.aborted || previous.epoch != core_epoch || previous.transferred < previous.pixels())
      return 0;
    return cyc < previous.transfer_edge[previous.pixels() - 1] + SLOT * (FLUSH_SLOTS + 1);
  endfunction

  always @(posedge clk) begin : core_monitor
    bit rv, rr, mv, sv, sf, biv, bov, unknown;
    int cov, cls, mt, mr, sval, tag;
    logic [255:0] bid, bod;

    cyc++;
    rv = render_valid === 1'b1;
    rr = render_ready === 1'b1;
    cov = int'(render_coverage);
    cls = int'(render_class);
    tag = render_tag;
    mv = meas_valid === 1'b1;
    mt = int'(meas_trans);
    mr = int'(meas_refl);
    sv = score_valid === 1'b1;
    sval = int'(score_value);
    sf = score_flag === 1'b1;
    biv = bus_in_valid === 1'b1;
    bid = bus_in_data;
    bov = bus_out_valid === 1'b1;
    bod = bus_out_data;
    unknown = $isunknown(score_valid) || $isunknown(score_value) || $isunknown(score_flag) ||
              $isunknown(render_ready) || $isunknown(bus_out_valid);

    if (rst_n !== 1'b1) begin
      edges_since_fall++;
      if (edges_since_fall >= 2 && render_ready !== 1'b0)
        fail("render_ready high during core reset");
      // the reset synchronizer may need one edge to clear itself when rst_n starts low
      if (edges_since_fall >= 4) begin
        outputs_armed = 1'b1;
        if (unknown || sv || sval != 0 || sf || bov)
          fail("score or through-bus output active during core reset");
      end
      bus_hold_known = 1'b0;
    end else if (core_state != CORE_LIVE) begin
      if (core_state == CORE_RESET) begin
        core_state = CORE_RELEASING;
        edges_since_rise = 0;
      end
      edges_since_rise++;
      if (edges_since_rise < 16) begin
        release_meas_valid[edges_since_rise] = mv;
        release_meas_t[edges_since_rise] = mt;
        release_meas_r[edges_since_rise] = mr;
        release_bus_valid[edges_since_rise] = biv;
        release_bus_data[edges_since_rise] = bid;
      end
      if (outputs_armed && (edges_since_fall >= 4 || edges_since_rise >= 3) && (unknown || rr || sv || sval != 0 || sf))
        fail("render port open or score output active while the core leaves reset");
      // after a reset too short to clear the bus stages, their old words may still leave
      if (bov && edges_since_rise <= 2 && edges_since_fall >= 4)
        fail("through-bus output valid right after a core reset");
      if (bov && edges_since_rise > 2) begin
        resolve_release(edges_since_rise, bod);
      end else if (edges_since_rise >= 12) begin
        fail("through bus silent 12 cycles after the core reset");
        resolve_release(edges_since_rise, bod);
      end
    end else begin
      if (outputs_armed && unknown)
        fail($sformatf("unknown value on a core output: score %b/%b/%b, render_ready %b, bus_out_valid %b",
                       score_valid, score_value, score_flag, render_ready, bus_out_valid));

      // through bus, exactly two cycles
      if (bus_hist_valid[0]) begin
        if (!bov || bod !== bus_hist_data[0])
          fail("through-bus word not delivered exactly two cycles later");
      end else begin
        if (bov)
          fail("through-bus output valid with no word two cycles earlier");
        else if (bus_hold_known && bod !== bus_prev_out)
          fail("bus_out_data changed while bus_out_valid is low");
      end
      bus_prev_out = bod;
      bus_hold_known = 1'b1;
      bus_hist_valid[0] = bus_hist_valid[1];
      bus_hist_data[0] = bus_hist_data[1];
      bus_hist_valid[1] = biv;
      bus_hist_data[1] = bid;

      // render port
      if (rv && tag != seen_tag) begin
        seen_tag = tag;
        present_edge_now = cyc;
      end
      if (rr) begin
        if (cyc - last_transfer_edge < SLOT)
          fail("render_ready high within eight cycles of a render transfer");
        if (int'(meas_count) <= int'(render_count))
          fail($sformatf("render_ready high before measured pixel %0d arrived", render_count));
        if (!request_in_flight && mon_swath >= all_swaths.size())
          fail("render_ready high with no swath requested");
        if (flush_running())
          fail("render_ready high during the flush");
      end
      if (rv && rr)
        count_transfer(cov, cls);
      if (mv)
        count_arrival(mt, mr);

      // score output
      if (sv)
        check_score(sval, sf);
      else if (sval != 0 || sf)
        fail($sformatf("score_value %0d / score_flag %0d while score_valid is low", sval, sf));
    end
  end

  // Render stream

  int render_gap_pct = 0;
  int render_gap_max = 1;
  int render_withdraw_pct = 0;
  int render_line_pause = 0;
  int rd_swath = 0;
  int rd_pixel = 0;
  int rd_wait = 0;
  int rd_epoch = 0;
  bit rd_presenting = 1'b0;
  int render_tag_next = 1;

  always @(posedge clk) begin : render_driver
    bit transfer;
    bench_swath sw;
    transfer = render_valid === 1'b1 && render_ready === 1'b1;
    if (rd_epoch != core_epoch) begin
      rd_epoch = core_epoch;
      rd_presenting = 0;
      rd_pixel = 0;
      rd_wait = 0;
    end
    if (transfer && rd_presenting) begin
      sw = all_swaths[rd_swath];
      rd_presenting = 0;
      rd_pixel++;
      render_tag_next++;
      rd_wait = 0;
      if (render_gap_pct > 0 && $urandom_range(99, 0) < render_gap_pct)
        rd_wait = $urandom_range(render_gap_max, 1);
      if (rd_pixel % LINE_PIXELS == 0)
        rd_wait += render_line_pause;
      if (rd_pixel == sw.pixels()) begin
        rd_swath++;
        rd_pixel = 0;
        if (render_workload)
          rd_wait = SLOT * FLUSH_SLOTS + 1;
      end
    end
    if (skip_aborted(rd_swath) != rd_swath) begin
      rd_swath = skip_aborted(rd_swath);
      rd_pixel = 0;
    end
    if (rd_presenting && !transfer &&
        (render_pause || (render_withdraw_pct > 0 && $urandom_range(99, 0) < render_withdraw_pct))) begin
      rd_presenting = 0;
      rd_wait = $urandom_range(3, 1);
    end
    if (!rd_presenting) begin
      if (rd_wait > 0)
        rd_wait--;
      if (rd_wait == 0 && render_enable && !render_pause && rst_n === 1'b1 && rd_swath < all_swaths.size())
        rd_presenting = 1;
    end
    if (rd_presenting) begin
      sw = all_swaths[rd_swath];
      render_valid <= 1'b1;
      render_coverage <= 8'(sw.coverage[rd_pixel]);
      render_class <= 8'(sw.region_class[rd_pixel]);
      render_tag <= render_tag_next;
    end else begin
      render_valid <= 1'b0;
      render_coverage <= 8'($urandom);
      render_class <= 8'($urandom);
    end
  end

  // Measured stream

  bit sensor_enable = 1'b0;
  bit sensor_workload = 1'b0;
  int sensor_interval = SLOT;
  int sensor_jitter_low = 0;
  int sensor_jitter_high = 0;
  int sensor_pause_pm = 0;
  int sensor_pause_max = 1;
  int sensor_line_pause = 0;
  int sensor_bypass_pm = 0;
  bit sensor_release_probe = 1'b1;
  bit sensor_reset_noise = 1'b1;
  int burst_at[$];
  int burst_lengths[$];
  int sn_next = 0;
  int sn_seen = 0;
  int sn_wait = 0;
  int sn_epoch = 0;
  int sn_release_edges = 0;
  int sn_burst_left = 0;
  int sn_flush_for = -1;
  bit sn_live = 1'b0;

  function automatic int clamp_meas(int value);
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
  endfunction

  function automatic void meas_values(int g, output int value_t, output int value_r);
    bench_swath sw;
    int i, n;
    sw = swath_of_index(g);
    value_t = int'($urandom_range(1023, 0));
    value_r = int'($urandom_range(1023, 0));
    if (sw == null)
      return;
    i = g - int'(sw.base);
    n = sw.noise;
    case (sw.meas_style)
      MEAS_NEAR: begin
        value_t = clamp_meas(sw.pred_t[i] + int'($urandom_range(2 * n, 0)) - n);
        value_r = clamp_meas(sw.pred_r[i] + int'($urandom_range(2 * n, 0)) - n);
      end
      MEAS_CORNER: begin
        if ($urandom_range(3, 0) != 0) begin
          value_t = 1023;
          value_r = 0;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin : sensor_driver
    bit transfer, drive, allowed, flush_pace, line_end;
    int value_t, value_r, outstanding;
    bench_swath sw;
    transfer = render_valid === 1'b1 && render_ready === 1'b1;
    drive = 0;
    value_t = int'($urandom_range(1023, 0));
    value_r = int'($urandom_range(1023, 0));
    if (sn_epoch != core_epoch) begin
      sn_epoch = core_epoch;
      sn_live = 0;
      sn_next = 0;
      sn_seen = 0;
      sn_wait = 0;
      sn_burst_left = 0;
      sn_flush_for = -1;
      sn_release_edges = 0;
    end
    if (transfer)
      sn_seen++;
    if (rst_n !== 1'b1) begin
      sn_release_edges = 0;
      if (sensor_reset_noise && $urandom_range(3, 0) == 0)
        drive = 1;
    end else if (!sn_live) begin
      sn_release_edges++;
      if (sensor_release_probe && sn_release_edges <= 3 && edges_since_rise < 8)
        drive = 1;
      if (core_state == CORE_LIVE) begin
        sn_live = 1;
        drive = 0;
        sn_next = int'(meas_count);
        sn_seen = int'(render_count);
        sn_wait = 1;
      end
    end else if (sensor_enable) begin
      if (sn_wait > 0)
        sn_wait--;
      if (sn_wait == 0 && sn_next < epoch_next_base) begin
        sw = swath_of_index(sn_next);
        flush_pace = 0;
        if (sw != null)
          flush_pace = sensor_workload && sn_next == int'(sw.base) && sw.base != 0 && sn_flush_for != sw.number;
        if (flush_pace) begin
          // the first pixel of a following swath arrives one slot before the flush ends, so only the flush
          // decides when it is taken
          if (sn_seen == sn_next) begin
            sn_wait = SLOT * FLUSH_SLOTS - 2;
            sn_flush_for = sw.number;
          end
        end else begin
          outstanding = sn_next - sn_seen;
          // an overrun burst starts right after a render transfer, so no slot can drain it
          if (sn_burst_left == 0 && burst_at.size() > 0 && burst_at[0] == sn_next) begin
            if (outstanding == 0 && transfer) begin
              void'(burst_at.pop_front());
              sn_burst_left = burst_lengths.pop_front();
            end
          end
          allowed = (outstanding <= 1 && !(burst_at.size() > 0 && burst_at[0] == sn_next)) || sn_burst_left > 0 ||
                    (sensor_bypass_pm > 0 && $urandom_range(999, 0) < sensor_bypass_pm);
          if (allowed) begin
            drive = 1;
            meas_values(sn_next, value_t, value_r);
            sn_next++;
            if (sn_burst_left > 0)
              sn_burst_left--;
            if (sn_burst_left > 0) begin
              sn_wait = 1;
            end else begin
              sn_wait = sensor_interval + int'($urandom_range(sensor_jitter_high - sensor_jitter_low, 0)) + sensor_jitter_low;
              if (sn_wait < 1)
                sn_wait = 1;
              if (sensor_pause_pm > 0 && $urandom_range(999, 0) < sensor_pause_pm)
                sn_wait += int'($urandom_range(sensor_pause_max, 1));
              line_end = 0;
              if (sw != null)
                line_end = (sn_next - int'(sw.base)) % LINE_PIXELS == 0;
              if (line_end)
                sn_wait += sensor_line_pause;
            end
          end
        end
      end
    end
    meas_valid <= drive;
    meas_trans <= 10'(value_t);
    meas_refl <= 10'(value_r);
  end

  // Through bus: random words, every one offered while the core leaves reset

  always @(posedge clk) begin : bus_driver
    bit force_valid;
    force_valid = rst_n !== 1'b1 || core_state != CORE_LIVE;
    bus_in_valid <= force_valid || $urandom_range(1, 0) == 1;
    for (int w = 0; w < 8; w++)
      bus_in_data[32 * w +: 32] <= $urandom;
  end

  // AHB-Lite master, a second slave for hsel low, protocol checks

  ahb_op ahb_queue[$];
  ahb_op address_op = null;
  ahb_op data_op = null;
  logic data_is_other = 1'b0;
  logic other_ready = 1'b1;
  int other_waits = 0;
  int hclk_edge = 0;
  int fabric_rise_edge = -100;
  logic prev_readyout = 1'b1;
  logic prev_resp = 1'b0;
  bit ahb_armed = 1'b0;
  bit ahb_manual = 1'b0;
  int hresetn_low_edges = 0;

  assign ahb_hready = data_is_other ? other_ready : ahb_hreadyout;

  always @(negedge hresetn) begin
    t_fabric_fall = $realtime;
    t_fabric_rise = NEVER;
    mask_state = MASK_INVALID;
    coef_low_valid = 1'b0;
  end

  always @(posedge hresetn) begin
    t_fabric_rise = $realtime;
    fabric_rise_edge = hclk_edge;
    #(2.0 * hclk_period);
    if (hresetn === 1'b1 && mask_state == MASK_INVALID)
      mask_state = MASK_UNKNOWN;
  end

  function automatic void drive_address(ahb_op op);
    if (op == null) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'($urandom);
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'd2;
    end else begin
      ahb_hsel <= op.sel;
      ahb_htrans <= op.trans;
      ahb_haddr <= op.addr;
      ahb_hwrite <= op.write;
      ahb_hsize <= op.size;
      op.addr_edge = hclk_edge + 1;
      op.t_addr = $realtime;
    end
  endfunction

  function automatic void abort_op(ahb_op op);
    if (op == null)
      return;
    if (!op.done) begin
      op.aborted = 1;
      op.done = 1;
      op.t_done = $realtime;
    end
  endfunction

  always @(posedge hclk) begin : ahb_master
    logic ready_seen, readyout_seen, resp_seen;
    logic [31:0] rdata_seen;
    hclk_edge++;
    ready_seen = ahb_hready;
    readyout_seen = ahb_hreadyout;
    resp_seen = ahb_hresp;
    rdata_seen = ahb_hrdata;

    if (hresetn !== 1'b1) begin
      hresetn_low_edges++;
      // the synchronized reset acts on the second edge after the port falls
      if (ahb_armed && hresetn_low_edges >= 3 && (readyout_seen !== 1'b1 || resp_seen !== 1'b0))
        fail("AHB answer not ready and OKAY during the fabric reset");
      abort_op(address_op);
      abort_op(data_op);
      foreach (ahb_queue[k])
        abort_op(ahb_queue[k]);
      ahb_queue.delete();
      address_op = null;
      data_op = null;
      data_is_other <= 1'b0;
      other_ready <= 1'b1;
      if (!ahb_manual)
        drive_address(null);
    end else begin
      hresetn_low_edges = 0;

      // two-cycle ERROR, and OKAY with no transfer in the data phase
      if (ahb_armed) begin
        if ($isunknown(readyout_seen) || $isunknown(resp_seen))
          fail("unknown AHB answer");
        if (prev_resp === 1'b1 && prev_readyout === 1'b0 && !(resp_seen === 1'b1 && readyout_seen === 1'b1))
          fail("ERROR answer not completed in its second cycle");
        if (resp_seen === 1'b1 && readyout_seen === 1'b1 && !(prev_resp === 1'b1 && prev_readyout === 1'b0))
          fail("ERROR answer without its first cycle");
        if ((data_op == null || data_is_other) && (readyout_seen !== 1'b1 || resp_seen !== 1'b0))
          fail("AHB slave answers with no transfer of its own in the data phase");
      end

      if (ready_seen === 1'b1) begin
        if (data_op != null) begin
          if (!data_is_other) begin
            data_op.resp = resp_seen;
            data_op.rdata = rdata_seen;
            // hclk registers and bank writes answer at once, an ERROR in its two cycles
            if (ahb_armed && data_op.size == 3'd2 && data_op.addr[1:0] == 2'b00 &&
                ((data_op.addr == HSTATUS && !data_op.write) ||
                 (data_op.addr >= BANK && data_op.addr < BANK + 16'h1200 && data_op.write)) &&
                data_op.waits != int'(resp_seen === 1'b1))
              fail($sformatf("transfer to hclk address 0x%04h took %0d wait states", data_op.addr, data_op.waits));
          end
          data_op.done = 1;
          data_op.t_done = $realtime;
        end
        if (address_op != null) begin
          if (!address_op.trans[1]) begin
            address_op.done = 1;
            address_op.t_done = $realtime;
            address_op = null;
          end
        end
        data_op = address_op;
        if (data_op != null) begin
          ahb_hwdata <= data_op.wdata;
          data_is_other <= !data_op.sel;
          if (!data_op.sel) begin
            other_waits = $urandom_range(3, 0);
            other_ready <= (other_waits == 0);
          end
        end else begin
          ahb_hwdata <= $urandom;
          data_is_other <= 1'b0;
        end
        address_op = (ahb_queue.size() > 0) ? ahb_queue.pop_front() : null;
        drive_address(address_op);
      end else begin
        if (data_op != null) begin
          if (data_op.waits == 0)
            data_op.t_first_wait = $realtime;
          data_op.waits++;
          if (data_op.waits == 3000) begin
            fail($sformatf("AHB transfer to 0x%04h still waiting after 3000 cycles", data_op.addr));
            abort_op(data_op);
          end
        end
        if (data_is_other) begin
          other_waits--;
          if (other_waits <= 0)
            other_ready <= 1'b1;
        end
      end
    end
    prev_readyout = readyout_seen;
    prev_resp = resp_seen;
  end

  // AHB answers come only from hclk registers
  real t_hclk_edge = -1.0;
  always @(posedge hclk) t_hclk_edge = $realtime;
  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (ahb_armed && $realtime != t_hclk_edge && $realtime != t_fabric_fall)
      fail("AHB answer changed between hclk edges");

  // Host: AHB transfers and shadows

  task automatic ahb_do(ahb_op op);
    ahb_queue.push_back(op);
    while (!op.done)
      @(posedge hclk);
  endtask

  task automatic ahb_run(ahb_op ops[$]);
    foreach (ops[k])
      ahb_queue.push_back(ops[k]);
    foreach (ops[k])
      while (!ops[k].done)
        @(posedge hclk);
  endtask

  function automatic ahb_op mk_op(bit write, logic [15:0] addr, logic [31:0] wdata = 0);
    ahb_op op = new(write, addr, wdata);
    return op;
  endfunction







  // Holding of a model set: 0 free, 1 open, 2 held
  function automatic int set_hold(int set, real t);
    int hold;
    hold = 0;
    foreach (all_swaths[k])
      if (all_swaths[k].set == set) begin
        if (t < all_swaths[k].hold_certain_until)
          return 2;
        if (t < all_swaths[k].hold_maybe_until)
          hold = 1;
      end
    return hold;
  endfunction

  function automatic int bank_expect(int set, real t);
    int hold;
    if (mask_state == MASK_INVALID)
      return EXPECT_ERROR;
    hold = set_hold(set, t);
    if (hold == 2)
      return EXPECT_ERROR;
    if (hold == 1 || mask_state == MASK_UNKNOWN)
      return EXPECT_EITHER;
    return EXPECT_OKAY;
  endfunction

  function automatic void bank_apply(logic [15:0] addr, logic [31:0] data);
    int offset, bank, word, half, set, channel;
    offset = addr - BANK;
    bank = offset / 16'h200;
    word = (offset % 16'h200) / 8;
    half = (offset / 4) % 2;
    set = word / 8;
    channel = word % 8;
    bank_shadow[set][channel][64 * bank + 32 * half +: 32] = data;
    bank_written[set][channel][2 * bank + half] = 1'b1;
  endfunction

  // Bank writes: each answer against the mask, taken into the shadow when OKAY
  task automatic bank_writes(ahb_op ops[$], string what);
    int offset, set, answer;
    ahb_run(ops);
    foreach (ops[k]) begin
      offset = ops[k].addr - BANK;
      set = ((offset % 16'h200) / 8) / 8;
      answer = bank_expect(set, ops[k].t_addr);
      bench_lib::check_resp(ops[k], answer, $sformatf("%s, set %0d", what, set));
      if (!ops[k].resp && !ops[k].aborted)
        bank_apply(ops[k].addr, ops[k].wdata);
    end
  endtask


  task automatic load_bank_set(int set);
    logic [575:0] words[$];
    for (int channel = 0; channel < 8; channel++)
      words.push_back(bench_lib::random_word());
    load_bank_words(set, words);
  endtask

  task automatic load_bank_array(int set, logic [575:0] image[8]);
    logic [575:0] words[$];
    for (int channel = 0; channel < 8; channel++)
      words.push_back(image[channel]);
    load_bank_words(set, words);
  endtask

  task automatic load_bank_words(int set, logic [575:0] words[$]);
    ahb_op ops[$];
    bench_lib::bank_ops(set, words, ops);
    bank_writes(ops, "bank load");
  endtask

  // Register transfers with an expected answer
  task automatic write_expect(logic [15:0] addr, logic [31:0] data, int answer, string what);
    ahb_op op = new(1, addr, data);
    ahb_do(op);
    bench_lib::check_resp(op, answer, what);
    if (!op.resp && !op.aborted && bench_lib::is_staging(addr))
      bench_lib::staging_apply(staging, addr, data);
  endtask

  task automatic read_expect(logic [15:0] addr, int answer, string what, output logic [31:0] data);
    ahb_op op = new(0, addr);
    ahb_do(op);
    bench_lib::check_resp(op, answer, what);
    data = op.rdata;
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    read_expect(addr, EXPECT_OKAY, "register read", data);
  endtask

  task automatic write_params(ddc_params p);
    ahb_op ops[$];
    bench_lib::params_write_ops(p, ops);
    ahb_run(ops);
    bench_lib::apply_staging_writes(ops, staging, EXPECT_OKAY, "staging write");
  endtask

  task automatic verify_staging(string what);
    ahb_op ops[$];
    bench_lib::params_read_ops(ops);
    ahb_run(ops);
    bench_lib::check_staging_reads(ops, staging, what);
  endtask

  // Coefficient entries
  task automatic write_coef(int region, logic [63:0] entry, int answer_high = EXPECT_OKAY);
    ahb_op low = new(1, COEF + 16'(8 * region), entry[31:0]);
    ahb_op high = new(1, COEF + 16'(8 * region + 4), entry[63:32]);
    ahb_do(low);
    bench_lib::check_resp(low, EXPECT_OKAY, "coefficient low half");
    if (!low.resp && !low.aborted) begin
      coef_low_valid = 1'b1;
      coef_low_index = region;
      coef_low_data = entry[31:0];
    end
    coef_high_issue(high, region);
    while (!high.done)
      @(posedge hclk);
    coef_high_outcome(high, region, answer_high, "coefficient high half");
  endtask

  // The entry may be in use from the high half's address phase on, before the host sees OKAY
  function automatic void coef_high_issue(ahb_op high, int region);
    coef_hist[region].add({high.wdata, coef_low_data}, $realtime, NEVER, NEVER);
    ahb_queue.push_back(high);
  endfunction

  function automatic void coef_high_outcome(ahb_op high, int region, int answer, string what);
    coef_change change;
    bench_lib::check_resp(high, answer, what);
    change = coef_hist[region].changes[coef_hist[region].changes.size() - 1];
    if (!high.resp && !high.aborted) begin
      if (!coef_low_valid || coef_low_index != region)
        fail($sformatf("%s of entry %0d taken with no waiting low half", what, region));
      change.t_maybe = high.t_addr;
      change.t_sure = high.t_done;
      change.t_settle = high.t_done;
      coef_low_valid = 1'b0;
    end else begin
      void'(coef_hist[region].changes.pop_back());
    end
  endfunction





  task automatic setup_coefs(int classes[$], int noise);
    foreach (classes[k])
      write_coef(classes[k], bench_lib::random_coef(noise));
  endtask

  // Core idle as HSTATUS may show it at time t: 0 running, 1 either, 2 idle
  function automatic int idle_expect(real t);
    real margin, t_end;
    int state;
    margin = IDLE_MARGIN * hclk_period;
    if (rst_n !== 1'b1 || hresetn !== 1'b1 || t - t_core_rise < margin || t - t_fabric_rise < margin)
      return 1;
    state = request_in_flight ? 1 : 2;
    foreach (all_swaths[k])
      if (!all_swaths[k].aborted && all_swaths[k].epoch == core_epoch) begin
        t_end = (all_swaths[k].transferred < all_swaths[k].pixels()) ? NEVER :
                all_swaths[k].t_last_transfer + SLOT * FLUSH_SLOTS * clk_period;
        if (t >= all_swaths[k].t_request + margin && t < t_end)
          return 0;
        if (t < t_end + margin + SCORE_DRAIN * clk_period)
          state = 1;
      end
    return state;
  endfunction

  // Status registers
  int idle_checks[3] = '{0, 0, 0};

  task automatic check_hstatus(string what, output logic [31:0] value);
    real t;
    int hold, idle;
    read_reg(HSTATUS, value);
    t = $realtime - hclk_period;
    if (value[31:12] != 0)
      fail($sformatf("%s: HSTATUS unused bits set (0x%08h)", what, value));
    if (value[8]) begin
      if (mask_state == MASK_INVALID)
        fail($sformatf("%s: busy mask valid too early after the fabric reset", what));
      mask_state = MASK_VALID;
      for (int s = 0; s < 8; s++) begin
        hold = set_hold(s, t);
        if (hold == 2 && !value[s])
          fail($sformatf("%s: model set %0d shown free while a swath holds it", what, s));
        if (hold == 0 && value[s] && set_hold(s, t - RELEASE_MARGIN * hclk_period) == 0)
          fail($sformatf("%s: model set %0d shown busy with no swath holding it", what, s));
      end
    end else begin
      if (mask_state == MASK_VALID)
        fail($sformatf("%s: busy mask became not valid with no fabric reset", what));
      if (value[7:0] != 8'hff)
        fail($sformatf("%s: busy mask 0x%02h while not valid, expected all busy", what, value[7:0]));
    end
    if (rst_n !== 1'b1 && t - t_core_fall > 5 * hclk_period && !value[9])
      fail($sformatf("%s: core-in-reset bit low during the core reset", what));
    if (rst_n === 1'b1 && t_core_rise < NEVER && t - t_core_rise > 12 * hclk_period && value[9])
      fail($sformatf("%s: core-in-reset bit still high after the core reset", what));
    idle = idle_expect(t);
    idle_checks[idle]++;
    case (idle)
      0: if (value[10])
        fail($sformatf("%s: core-idle bit high while a swath runs", what));
      2: if (!value[10])
        fail($sformatf("%s: core-idle bit low with no swath", what));
      default: ;
    endcase
  endtask

  task automatic check_error_status(string what);
    logic [31:0] value;
    read_reg(ERROR_STATUS, value);
    if (value[0] != overrun_flag || value[31:16] != 16'(drop_count) || value[15:1] != 0)
      fail($sformatf("%s: ERROR_STATUS 0x%08h, expected overrun %0d and %0d drops", what, value, overrun_flag, drop_count));
  endtask

  task automatic wait_mask_valid(string what);
    logic [31:0] value;
    for (int k = 0; k < 400; k++) begin
      check_hstatus(what, value);
      if (value[8] && !value[9])
        return;
    end
    fail($sformatf("%s: busy mask never became valid", what));
  endtask

  task automatic wait_set_free(int set, string what);
    logic [31:0] value;
    for (int k = 0; k < 400; k++) begin
      check_hstatus(what, value);
      if (value[8] && !value[set])
        return;
      repeat (4) @(posedge hclk);
    end
    fail($sformatf("%s: model set %0d never freed", what, set));
  endtask

  // Stimulus




  // A swath from the staging registers and the bank shadow, with its stimulus and prediction
  function automatic void set_bank_words(bench_swath sw);
    for (int channel = 0; channel < 8; channel++) begin
      if (bank_written[sw.set][channel] != 18'h3ffff)
        fail($sformatf("bench requests model set %0d before loading it", sw.set));
      sw.set_bank_word(channel, bank_shadow[sw.set][channel]);
    end
  endfunction

  function automatic bench_swath make_swath(int set, int style, int classes[$], int noise, int meas_style = MEAS_NEAR);
    bench_swath sw;
    sw = bench_lib::build_swath(set, staging, style, classes, noise, meas_style);
    set_bank_words(sw);
    sw.predict();
    bench_lib::prediction_stats(sw);
    return sw;
  endfunction



  // Random model whose requantizers are fitted to the swath's own sums, layer by layer
  task automatic random_swath(int set, int lines, int classes[$], int noise, int meas_style, output bench_swath sw);
    ddc_params p;
    int n;
    p = bench_lib::random_params(lines);
    sw = bench_lib::build_swath(set, p, COV_MIX, classes, noise, meas_style);
    set_bank_words(sw);
    n = sw.pixels();
    sw.keep_sums = 1;
    sw.predict();
    for (int k = 0; k < 8; k++)
      sw.params.l1_shift[k] = bench_lib::fitted_shift(sw.sum1, k * n, n, sw.params.l1_scale[k], 160);
    sw.predict();
    for (int c = 0; c < 8; c++)
      sw.params.l2_shift[c] = bench_lib::fitted_shift(sw.sum2, c * n, n, sw.params.l2_scale[c], 160);
    sw.predict();
    for (int o = 0; o < 2; o++)
      sw.params.l3_shift[o] = bench_lib::fitted_shift(sw.sum3, o * n, n, sw.params.l3_scale[o], 700);
    sw.keep_sums = 0;
    write_params(sw.params);
    sw.params = staging.copy();
    sw.predict();
    bench_lib::prediction_stats(sw);
  endtask

  // Swath request; the swath joins the stream when the request is answered OKAY
  task automatic request_swath(int set, bench_swath sw, int answer, output bit accepted);
    ahb_op op = new(1, SWATH_REQUEST, 32'(set));
    request_in_flight = 1'b1;
    ahb_do(op);
    bench_lib::check_resp(op, answer, "swath request");
    accepted = !op.resp && !op.aborted;
    if (accepted) begin
      sw.set = set;
      sw.epoch = core_epoch;
      sw.base = epoch_next_base;
      epoch_next_base += sw.pixels();
      sw.number = all_swaths.size();
      sw.t_request = op.t_done;
      all_swaths.push_back(sw);
      last_progress_edge = cyc;
    end
    request_in_flight = 1'b0;
  endtask

  task automatic request(int set, bench_swath sw);
    bit accepted;
    request_swath(set, sw, EXPECT_OKAY, accepted);
  endtask

  // True while a requested swath has not started
  function automatic bit request_pending();
    int open;
    real t;
    t = $realtime;
    open = 0;
    foreach (all_swaths[k])
      if (!all_swaths[k].aborted && all_swaths[k].epoch == core_epoch) begin
        if (all_swaths[k].transferred < all_swaths[k].pixels() ||
            t < all_swaths[k].t_last_transfer + SLOT * (FLUSH_SLOTS + 4) * clk_period)
          open++;
      end
    return open >= 2;
  endfunction

  task automatic wait_request_free();
    while (request_pending())
      @(posedge hclk);
  endtask

  task automatic wait_transferred(bench_swath sw, int count);
    while (sw.transferred < count && !sw.aborted) begin
      @(posedge clk);
      if (cyc - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("swath %0d stalled at %0d render pixels", sw.number, sw.transferred));
        return;
      end
    end
  endtask

  task automatic wait_scored(bench_swath sw, int count);
    while (sw.scored < count && !sw.aborted) begin
      @(posedge clk);
      if (cyc - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("swath %0d stalled at %0d scores", sw.number, sw.scored));
        return;
      end
    end
  endtask

  task automatic set_stream_random();
    render_workload = 0;
    sensor_workload = 0;
    render_gap_pct = 8;
    render_gap_max = 10;
    render_withdraw_pct = 4;
    sensor_interval = SLOT;
    sensor_jitter_low = -2;
    sensor_jitter_high = 4;
    sensor_pause_pm = 8;
    sensor_pause_max = 120;
    sensor_bypass_pm = 1;
  endtask

  task automatic set_stream_steady();
    render_workload = 0;
    sensor_workload = 0;
    render_gap_pct = 0;
    render_withdraw_pct = 0;
    sensor_interval = SLOT;
    sensor_jitter_low = 0;
    sensor_jitter_high = 0;
    sensor_pause_pm = 0;
    sensor_bypass_pm = 0;
  endtask

  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (core_state != CORE_LIVE)
      @(posedge clk);
    repeat (4) @(posedge hclk);
    ahb_armed = 1'b1;
    wait_mask_valid("power-on");
  endtask

  // Core reset, released between clk edges
  task automatic core_reset_pulse(real low_ns);
    assert_core_reset();
    #(low_ns);
    release_core_reset();
  endtask

  // Core reset edges fall between clk edges, so the bench and the slice see them at the same edge
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_live();
    while (core_state != CORE_LIVE)
      @(posedge clk);
  endtask

  // Runs

  int workload_lines = 6;
  int pool8[$] = '{0, 1, 2, 3, 4, 5, 6, 7};

  task automatic test_workload();
    bench_swath first, second;
    render_workload = 1;
    sensor_workload = 1;
    load_bank_set(0);
    load_bank_set(1);
    setup_coefs(pool8, 2);
    random_swath(0, workload_lines, pool8, 2, MEAS_NEAR, first);
    request(0, first);
    random_swath(1, workload_lines, pool8, 2, MEAS_NEAR, second);
    request(1, second);
    render_enable = 1;
    sensor_enable = 1;
  endtask

  task automatic test_random();
    int sets[$];
    int classes[$];
    int set, noise, style;
    bench_swath sw;
    ddc_params scratch;
    set_stream_random();
    while (sets.size() < 3) begin
      set = int'($urandom_range(7, 0));
      if (!(set inside {sets}))
        sets.push_back(set);
    end
    foreach (sets[k])
      load_bank_set(sets[k]);
    if (seed % 2 == 0) begin
      for (int r = 0; r < 256; r++)
        classes.push_back(r);
    end else begin
      while (classes.size() < 12)
        classes.push_back(int'($urandom_range(255, 0)));
    end
    setup_coefs(classes, 2);
    render_enable = 1;
    sensor_enable = 1;
    for (int s = 0; s < 3; s++) begin
      noise = (s == 1) ? 8 : int'($urandom_range(3, 0));
      random_swath(sets[$urandom_range(2, 0)], int'($urandom_range(5, 3)), classes, noise,
                   (s == 2) ? MEAS_WILD : MEAS_NEAR, sw);
      wait_request_free();
      if (s > 0 && $urandom_range(1, 0) == 1)
        wait_scored(all_swaths[all_swaths.size() - 1], all_swaths[all_swaths.size() - 1].pixels());
      request(sw.set, sw);
      // staging written after a request must not reach that swath
      scratch = bench_lib::random_params(int'($urandom_range(5, 3)));
      write_params(scratch);
      if (s == 0) begin
        wait_transferred(sw, 600);
        write_coef(classes[0], bench_lib::random_coef(2));
        write_coef(classes[1], bench_lib::random_coef(2));
      end
    end
  endtask

  task automatic test_switch();
    bench_swath first, second, third;
    logic [31:0] value;
    int set_a = 2, set_b = 5, set_c = 6;
    ahb_op ops[$];
    set_stream_random();
    render_gap_pct = 2;
    sensor_pause_pm = 0;
    sensor_bypass_pm = 0;
    load_bank_set(set_a);
    load_bank_set(set_b);
    setup_coefs(pool8, 2);
    random_swath(set_a, 4, pool8, 2, MEAS_NEAR, first);
    request(set_a, first);
    render_enable = 1;
    sensor_enable = 1;

    // pending request, then new staging that must not reach it
    wait_transferred(first, 2 * LINE_PIXELS);
    write_params(bench_lib::random_params(3));
    second = make_swath(set_b, COV_EDGES, pool8, 2);
    request(set_b, second);
    write_params(bench_lib::random_params(3));
    check_hstatus("switch, pending", value);
    if (value[8] && (!value[set_a] || !value[set_b] || value[set_c]))
      fail($sformatf("busy mask 0x%02h with sets %0d and %0d held", value[7:0], set_a, set_b));
    read_reg(SETS_IN_USE, value);
    if (value[7:0] != (8'(1) << set_a | 8'(1) << set_b))
      fail($sformatf("SETS_IN_USE 0x%02h, expected sets %0d and %0d", value[7:0], set_a, set_b));

    // during the flush: active and requested sets refused, idle set loaded
    wait_transferred(first, first.pixels());
    repeat (100) @(posedge hclk);
    read_reg(CORE_STATUS, value);
    if (value[2:0] != 3'(set_a) || !value[3] || value[6:4] != 3'(set_b) || !value[7] || value[8] || !value[9])
      fail($sformatf("CORE_STATUS 0x%08h in the flush, expected active %0d, pending %0d, flush", value, set_a, set_b));
    ops.push_back(mk_op(1, bench_lib::bank_addr(set_a, 3, 4, 0), $urandom));
    ops.push_back(mk_op(1, bench_lib::bank_addr(set_b, 0, 0, 1), $urandom));
    bank_writes(ops, "bank write during the switch");
    if (ops[0].resp !== 1'b1 || ops[1].resp !== 1'b1)
      fail("bank write to the active or requested set not refused");
    load_bank_set(set_c);

    // third swath as soon as the second starts, on the set loaded in the switch
    wait_transferred(second, 1);
    third = make_swath(set_c, COV_MIX, pool8, 2);
    begin
      ahb_op op = new(1, SWATH_REQUEST, 32'(set_c));
      request_in_flight = 1'b1;
      ahb_do(op);
      bench_lib::check_resp(op, EXPECT_OKAY, "request right after a swath start");
      note($sformatf("request right after a swath start waited %0d hclk cycles", op.waits));
      third.epoch = core_epoch;
      third.base = epoch_next_base;
      epoch_next_base += third.pixels();
      third.number = all_swaths.size();
      all_swaths.push_back(third);
      last_progress_edge = cyc;
      request_in_flight = 1'b0;
    end
    write_params(bench_lib::random_params(5));

    // the first set frees after its last score
    wait_scored(first, first.pixels());
    wait_set_free(set_a, "switch, release");
    ops.delete();
    ops.push_back(mk_op(1, bench_lib::bank_addr(set_a, 0, 0, 0), $urandom));
    bank_writes(ops, "bank write after release");
  endtask

  task automatic test_core_reset();
    bench_swath first, second, third;
    logic [31:0] value;
    ahb_op op, ops[$];
    int rise_edge;
    int upper_classes[$] = '{4, 5, 6, 7};
    set_stream_random();
    render_gap_pct = 2;
    sensor_pause_pm = 0;
    sensor_bypass_pm = 0;
    load_bank_set(0);
    load_bank_set(3);
    setup_coefs(pool8, 2);
    random_swath(0, 4, pool8, 2, MEAS_NEAR, first);
    request(0, first);
    render_enable = 1;
    sensor_enable = 1;

    // reset in mid-traffic, while a bridge read waits
    wait_transferred(first, 2 * LINE_PIXELS + 100);
    op = new(0, CORE_STATUS);
    ahb_queue.push_back(op);
    while (op.waits < 2 && !op.done)
      @(posedge hclk);
    assert_core_reset();
    while (!op.done)
      @(posedge hclk);
    note($sformatf("bridge read in flight at the core reset answered %s", bench_lib::resp_name(op.resp)));
    repeat (6) @(posedge hclk);
    read_expect(CORE_STATUS, EXPECT_ERROR, "clk register during core reset", value);
    write_expect(L1_WEIGHT, 32'h01020304, EXPECT_ERROR, "staging write during core reset");
    ops.push_back(mk_op(1, bench_lib::bank_addr(0, 1, 2, 0), $urandom));
    ops.push_back(mk_op(1, bench_lib::bank_addr(3, 1, 2, 0), $urandom));
    bank_writes(ops, "bank write during core reset");
    check_hstatus("core reset", value);
    if (!value[9] || !value[0])
      fail($sformatf("HSTATUS 0x%08h during core reset, expected core in reset and set 0 busy", value));

    // release between edges; clk registers answer ERROR for at most three hclk cycles
    release_core_reset();
    @(posedge hclk);
    rise_edge = hclk_edge;
    ops.delete();
    for (int k = 0; k < 6; k++)
      ops.push_back(mk_op(0, CORE_STATUS));
    ahb_run(ops);
    foreach (ops[k]) begin
      if (ops[k].resp && ops[k].addr_edge - rise_edge > 4)
        fail($sformatf("clk register refused %0d hclk cycles after the core reset", ops[k].addr_edge - rise_edge));
      if (!ops[k].resp && (ops[k].rdata[3] || ops[k].rdata[7] || !ops[k].rdata[8]))
        fail($sformatf("CORE_STATUS 0x%08h after the core reset, expected idle with no swath", ops[k].rdata));
    end
    wait_core_live();
    verify_staging("staging after core reset");
    wait_set_free(0, "after core reset");

    // low half before a core reset, high half after: the whole new entry
    write_coef(5, bench_lib::random_coef(2));
    begin
      logic [63:0] entry;
      ahb_op low, high;
      entry = bench_lib::random_coef(2);
      low = new(1, COEF + 16'(8 * 6), entry[31:0]);
      ahb_do(low);
      bench_lib::check_resp(low, EXPECT_OKAY, "coefficient low half");
      coef_low_valid = 1'b1;
      coef_low_index = 6;
      coef_low_data = entry[31:0];
      core_reset_pulse(25.0);
      wait_core_live();
      repeat (8) @(posedge hclk);
      high = new(1, COEF + 16'(8 * 6 + 4), entry[63:32]);
      coef_high_issue(high, 6);
      while (!high.done)
        @(posedge hclk);
      coef_high_outcome(high, 6, EXPECT_OKAY, "coefficient high half after a core reset");

      // core reset while the high half waits: old or new entry, whole
      entry = bench_lib::random_coef(2);
      low = new(1, COEF + 16'(8 * 7), entry[31:0]);
      ahb_do(low);
      coef_low_valid = 1'b1;
      coef_low_index = 7;
      coef_low_data = entry[31:0];
      high = new(1, COEF + 16'(8 * 7 + 4), entry[63:32]);
      coef_high_issue(high, 7);
      while (high.waits < 1 && !high.done)
        @(posedge hclk);
      assert_core_reset();
      while (!high.done)
        @(posedge hclk);
      note($sformatf("coefficient high half in flight at the core reset answered %s", bench_lib::resp_name(high.resp)));
      if (!high.resp) begin
        coef_high_outcome(high, 7, EXPECT_OKAY, "coefficient high half in flight at a core reset");
      end else begin
        // refused by the reset: old or new entry, settled by the first score that tells them apart
        coef_hist[7].changes[coef_hist[7].changes.size() - 1].t_maybe = high.t_addr;
        coef_hist[7].changes[coef_hist[7].changes.size() - 1].t_settle = $realtime + 100.0;
      end
      coef_low_valid = 1'b0;
      #(20.0);
      release_core_reset();
      wait_core_live();
    end

    // request in flight at a core reset is lost with the core state
    repeat (8) @(posedge hclk);
    write_params(bench_lib::random_params(3));
    op = new(1, SWATH_REQUEST, 3);
    ahb_queue.push_back(op);
    while (op.waits < 1 && !op.done)
      @(posedge hclk);
    assert_core_reset();
    while (!op.done)
      @(posedge hclk);
    note($sformatf("swath request in flight at the core reset answered %s", bench_lib::resp_name(op.resp)));
    second = make_swath(3, COV_MIX, pool8, 2);
    second.epoch = core_epoch - 1;
    second.aborted = 1;
    second.hold_certain_until = op.resp ? 0.0 : NEVER;
    all_swaths.push_back(second);
    #(15.0);
    release_core_reset();
    wait_core_live();
    repeat (6) @(posedge hclk);
    read_reg(CORE_STATUS, value);
    if (value[3] || value[7])
      fail($sformatf("CORE_STATUS 0x%08h: a swath survived the core reset", value));
    wait_set_free(3, "request lost in core reset");

    // core reset while a free set is loaded: every write lands, and the later swath reads it whole
    fork
      load_bank_set(6);
      begin
        repeat (50) @(posedge hclk);
        assert_core_reset();
        #(30.0);
        release_core_reset();
      end
    join
    wait_core_live();

    // shortest core reset: a glitch between clk edges
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    #(0.15);
    rst_n = 1'b1;
    wait_core_live();
    repeat (8) @(posedge hclk);

    // new swath after the resets, using the entries written around them
    random_swath(6, 3, upper_classes, 2, MEAS_NEAR, third);
    request(6, third);
  endtask

  task automatic test_fabric_reset();
    bench_swath first, second;
    logic [31:0] value, old_value, new_value;
    ahb_op op, ops[$];
    int first_error;
    set_stream_random();
    render_gap_pct = 2;
    sensor_pause_pm = 0;
    sensor_bypass_pm = 0;
    load_bank_set(1);
    load_bank_set(4);
    setup_coefs(pool8, 2);
    random_swath(1, 5, pool8, 2, MEAS_NEAR, first);
    request(1, first);
    render_enable = 1;
    sensor_enable = 1;

    // fabric reset while a staging write waits in the bridge
    wait_transferred(first, LINE_PIXELS + 300);
    old_value = bench_lib::staging_value(staging, L2_REQUANT + 8);
    new_value = {11'd0, 5'(~old_value[20:16]), 16'(~old_value[15:0])};
    op = new(1, L2_REQUANT + 8, new_value);
    ahb_queue.push_back(op);
    while (op.waits < 2 && !op.done)
      @(posedge hclk);
    #(0.6);
    hresetn = 1'b0;

    // a request offered during the fabric reset is ignored
    ahb_manual = 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= SWATH_REQUEST;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    ahb_hwdata <= 32'd4;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    ahb_manual = 1'b0;
    repeat (2) @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;

    // bank writes to the active set from the first cycle: ignored until release, then refused
    ops.delete();
    for (int k = 0; k < 6; k++)
      ops.push_back(mk_op(1, bench_lib::bank_addr(1, k, 0, 0), $urandom));
    ahb_run(ops);
    first_error = -1;
    foreach (ops[k]) begin
      if (ops[k].aborted)
        fail("bank write aborted after the fabric reset");
      if (ops[k].resp && first_error < 0)
        first_error = ops[k].addr_edge - fabric_rise_edge;
      if (!ops[k].resp && first_error >= 0)
        fail("bank write taken after a refused one while the mask is not valid");
    end
    note($sformatf("first AHB transfer taken after the fabric reset: address phase at edge %0d", first_error));
    if (first_error < 0 || first_error > 4)
      fail($sformatf("first AHB transfer after the fabric reset not taken in time (edge %0d)", first_error));
    check_hstatus("fabric reset", value);
    wait_mask_valid("after fabric reset");
    check_hstatus("after fabric reset", value);
    if (!value[1] || value[4])
      fail($sformatf("busy mask 0x%02h after the fabric reset, expected set 1 busy, set 4 free", value[7:0]));
    ops.delete();
    ops.push_back(mk_op(1, bench_lib::bank_addr(1, 2, 3, 1), $urandom));
    bank_writes(ops, "active set after fabric reset");
    if (ops[0].resp !== 1'b1)
      fail("write to the active set taken after the fabric reset");
    load_bank_set(4);

    // the staging write in flight landed whole or not at all
    read_reg(L2_REQUANT + 8, value);
    if (value == new_value)
      bench_lib::staging_apply(staging, L2_REQUANT + 8, new_value);
    else if (value != old_value)
      fail($sformatf("staging write torn by the fabric reset: 0x%08h (old 0x%08h, new 0x%08h)", value, old_value, new_value));
    read_reg(CORE_STATUS, value);
    if (value[7] || !value[3] || value[2:0] != 3'd1)
      fail($sformatf("CORE_STATUS 0x%08h after the fabric reset, expected set 1 running, none pending", value));

    // a low half is lost with the fabric reset
    begin
      logic [63:0] entry;
      ahb_op low, high;
      entry = bench_lib::random_coef(2);
      low = new(1, COEF + 16'(8 * 3), entry[31:0]);
      ahb_do(low);
      bench_lib::check_resp(low, EXPECT_OKAY, "coefficient low half");
      @(posedge hclk);
      #(1.0);
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #(0.4);
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);
      high = new(1, COEF + 16'(8 * 3 + 4), entry[63:32]);
      ahb_do(high);
      bench_lib::check_resp(high, EXPECT_ERROR, "high half after the fabric reset lost its low half");
      wait_mask_valid("second fabric reset");
    end

    // back-to-back swath on the set written after the fabric reset
    random_swath(4, 3, pool8, 2, MEAS_NEAR, second);
    request(4, second);
  endtask

  task automatic test_ahb();
    bench_swath first, second, refused;
    logic [31:0] value;
    ahb_op op, ops[$];
    bit accepted;
    ddc_params p;
    logic [15:0] bad[$];
    int other_classes[$] = '{0, 1, 3, 4, 5, 6, 7};
    set_stream_steady();

    // IDLE and BUSY: zero-wait OKAY
    op = new(0, CORE_STATUS);
    op.trans = 2'b00;
    ops.push_back(op);
    op = new(1, SWATH_REQUEST, 1);
    op.trans = 2'b01;
    ops.push_back(op);
    ops.push_back(mk_op(0, HSTATUS));
    ahb_run(ops);

    // sizes and alignment
    ops.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        op = new(1, SWATH_LINES, 5);
        op.size = 3'(size);
        ops.push_back(op);
        op = new(0, HSTATUS);
        op.size = 3'(size);
        ops.push_back(op);
        op = new(1, bench_lib::bank_addr(0, 0, 0, 0), 0);
        op.size = 3'(size);
        ops.push_back(op);
      end
    ops.push_back(mk_op(1, SWATH_LINES + 2, 5));
    ops.push_back(mk_op(0, L1_WEIGHT + 1));
    ops.push_back(mk_op(1, BANK + 1, 0));
    ops.push_back(mk_op(1, COEF + 2, 0));
    ahb_run(ops);
    foreach (ops[k])
      bench_lib::check_resp(ops[k], EXPECT_ERROR, "bad size or alignment");

    // unmapped, write-only, read-only
    bad = '{16'h0004, 16'h00fc, 16'h0114, 16'h01fc, 16'h0248, 16'h027c, 16'h0290, 16'h02fc, 16'h0348,
            16'h1000, 16'h1ffc, 16'h2800, 16'h3ffc, 16'h5200, 16'h8000, 16'hfffc};
    ops.delete();
    foreach (bad[k]) begin
      ops.push_back(mk_op(0, bad[k]));
      ops.push_back(mk_op(1, bad[k], $urandom));
    end
    ops.push_back(mk_op(0, COEF));
    ops.push_back(mk_op(0, COEF + 16'h7fc));
    ops.push_back(mk_op(0, BANK));
    ops.push_back(mk_op(0, BANK + 16'h11fc));
    ops.push_back(mk_op(1, HSTATUS, 0));
    ops.push_back(mk_op(1, CORE_STATUS, 0));
    ops.push_back(mk_op(1, SETS_IN_USE, 0));
    ahb_run(ops);
    foreach (ops[k])
      bench_lib::check_resp(ops[k], EXPECT_ERROR, "unmapped or wrong direction");

    // SWATH_LINES under 3 refused and unchanged
    write_expect(SWATH_LINES, 7, EXPECT_OKAY, "SWATH_LINES 7");
    write_expect(SWATH_LINES, 2, EXPECT_ERROR, "SWATH_LINES 2");
    write_expect(SWATH_LINES, 0, EXPECT_ERROR, "SWATH_LINES 0");
    write_expect(SWATH_LINES, 32'hffff_0001, EXPECT_ERROR, "SWATH_LINES 1");
    read_reg(SWATH_LINES, value);
    if (value != 7)
      fail($sformatf("SWATH_LINES reads %0d after refused writes, expected 7", value));

    // readback with every bit written
    ops.delete();
    for (int n = 0; n < 18; n++)
      ops.push_back(mk_op(1, L1_WEIGHT + 16'(4 * n), $urandom));
    for (int n = 0; n < 4; n++)
      ops.push_back(mk_op(1, L3_WEIGHT + 16'(4 * n), $urandom));
    for (int n = 0; n < 18; n++)
      ops.push_back(mk_op(1, L1_REQUANT + 16'(4 * n), $urandom | 32'hffe0_0000));
    ops.push_back(mk_op(1, SWATH_LINES, 32'hffff_0000 | 16'($urandom_range(65535, 3))));
    ahb_run(ops);
    foreach (ops[k]) begin
      bench_lib::check_resp(ops[k], EXPECT_OKAY, "staging write");
      bench_lib::staging_apply(staging, ops[k].addr, ops[k].wdata);
    end
    verify_staging("staging readback");

    // coefficient halves
    write_expect(COEF + 16'(8 * 9 + 4), 0, EXPECT_ERROR, "high half with no low half");
    write_expect(COEF + 16'(8 * 9), 0, EXPECT_OKAY, "low half of entry 9");
    write_expect(COEF + 16'(8 * 10 + 4), 0, EXPECT_ERROR, "high half of another entry");
    begin
      logic [63:0] entry;
      entry = bench_lib::random_coef(2);
      write_expect(COEF + 16'(8 * 2), ~entry[31:0], EXPECT_OKAY, "first low half of entry 2");
      coef_low_valid = 1'b1;
      coef_low_index = 2;
      coef_low_data = entry[31:0];
      write_coef(2, entry);
    end

    // pipelined mix of bridge, register and bank transfers, with another slave's transfers between
    load_bank_set(0);
    load_bank_set(1);
    load_bank_set(5);
    setup_coefs(other_classes, 2);
    p = bench_lib::random_params(3);
    ops.delete();
    for (int n = 0; n < 18; n++) begin
      ops.push_back(mk_op(1, L1_REQUANT + 16'(4 * n), bench_lib::staging_value(p, L1_REQUANT + 16'(4 * n))));
      op = new(1, SWATH_REQUEST, 1);
      op.sel = 0;
      ops.push_back(op);
      ops.push_back(mk_op(1, bench_lib::bank_addr(5, n % 8, n % 9, n % 2), $urandom));
      ops.push_back(mk_op(0, HSTATUS));
      ops.push_back(mk_op(0, L1_REQUANT + 16'(4 * n)));
    end
    ahb_run(ops);
    foreach (ops[k]) begin
      if (!ops[k].sel)
        continue;
      if (ops[k].addr >= BANK) begin
        bench_lib::check_resp(ops[k], EXPECT_OKAY, "pipelined bank write");
        bank_apply(ops[k].addr, ops[k].wdata);
      end else begin
        bench_lib::check_resp(ops[k], EXPECT_OKAY, "pipelined transfer");
        if (ops[k].write)
          bench_lib::staging_apply(staging, ops[k].addr, ops[k].wdata);
        else if (ops[k].addr != HSTATUS && ops[k].rdata !== bench_lib::staging_value(staging, ops[k].addr))
          fail($sformatf("pipelined read of 0x%04h gave 0x%08h, expected 0x%08h", ops[k].addr, ops[k].rdata,
                         bench_lib::staging_value(staging, ops[k].addr)));
      end
    end
    read_reg(CORE_STATUS, value);
    if (value[3] || value[7] || !value[8] || value[9])
      fail($sformatf("CORE_STATUS 0x%08h before any request (or after transfers to another slave)", value));

    // requests: running, pending, refused
    random_swath(0, 3, pool8, 2, MEAS_NEAR, first);
    request(0, first);
    random_swath(5, 3, pool8, 2, MEAS_NEAR, second);
    request(5, second);
    refused = make_swath(1, COV_MIX, pool8, 2);
    request_swath(1, refused, EXPECT_ERROR, accepted);
    read_reg(SWATH_REQUEST, value);
    if (value[2:0] != 3'd5 || !value[8] || value[31:9] != 0 || value[7:3] != 0)
      fail($sformatf("SWATH_REQUEST reads 0x%08h, expected set 5 pending", value));
    read_reg(CORE_STATUS, value);
    if (value[2:0] != 3'd0 || !value[3] || value[6:4] != 3'd5 || !value[7] || value[8] || value[9])
      fail($sformatf("CORE_STATUS 0x%08h, expected set 0 active and set 5 pending", value));
    read_reg(SETS_IN_USE, value);
    if (value != 32'h21)
      fail($sformatf("SETS_IN_USE 0x%08h, expected 0x21", value));
    check_hstatus("running and pending", value);
    ops.delete();
    ops.push_back(mk_op(1, bench_lib::bank_addr(0, 7, 8, 1), $urandom));
    ops.push_back(mk_op(1, bench_lib::bank_addr(5, 0, 0, 0), $urandom));
    ops.push_back(mk_op(1, bench_lib::bank_addr(1, 0, 0, 0), $urandom));
    bank_writes(ops, "bank write with sets held");
    if (ops[2].resp)
      fail("bank write to the set of the refused request not taken");
    check_error_status("before streaming");

    // stream, stop in line 1 and read the line of the last render pixel
    render_enable = 1;
    sensor_enable = 1;
    wait_transferred(first, LINE_PIXELS + 40);
    render_pause = 1;
    repeat (40) @(posedge clk);
    read_reg(CORE_STATUS, value);
    if (value[31:16] != 16'd1)
      fail($sformatf("CORE_STATUS line %0d, expected 1", value[31:16]));
    render_pause = 0;
    wait_transferred(first, first.pixels());
    repeat (200) @(posedge hclk);
    read_reg(CORE_STATUS, value);
    if (!value[9] || value[31:16] != 16'(first.lines - 1))
      fail($sformatf("CORE_STATUS 0x%08h during the flush", value));
    wait_scored(second, second.pixels());
    repeat (300) @(posedge hclk);
    read_reg(CORE_STATUS, value);
    if (value[3] || value[7] || !value[8] || value[9])
      fail($sformatf("CORE_STATUS 0x%08h after the last swath, expected idle", value));
    check_hstatus("idle", value);
    if (!value[10] || value[11] != overrun_flag)
      fail($sformatf("HSTATUS 0x%08h after the last swath, expected idle and overrun %0d", value, overrun_flag));
    write_expect(ERROR_STATUS, 1, EXPECT_OKAY, "ERROR_STATUS clear");
    drop_count = 0;
    overrun_flag = 0;
    check_error_status("after clear");
  endtask

  task automatic test_extremes();
    ddc_params p;
    bench_swath first, second, third;
    logic [575:0] words[8];
    set_stream_steady();

    // requantizer corners, one per layer-1 channel
    p = new();
    p.swath_lines = 3;
    for (int t = 0; t < 9; t++) begin
      p.l1_weight[9 * 0 + t] = 127;
      p.l1_weight[9 * 2 + t] = -128;
      p.l1_weight[9 * 3 + t] = byte'($urandom);
      p.l1_weight[9 * 4 + t] = 127;
      p.l1_weight[9 * 5 + t] = byte'($urandom);
      p.l1_weight[9 * 7 + t] = byte'($urandom);
    end
    p.l1_weight[9 * 1 + 4] = 1;
    p.l1_weight[9 * 6 + 0] = 1;
    p.l1_scale = '{65535, 1, 65535, 65535, 1, 0, 3, 40000};
    p.l1_shift = '{0, 0, 31, 31, 31, 0, 2, 24};
    for (int c = 0; c < 8; c++) begin
      p.l2_scale[c] = (c % 2 == 0) ? 65535 : int'($urandom_range(65535, 1));
      p.l2_shift[c] = (c < 2) ? 0 : ((c < 4) ? 31 : bench_lib::clamp_shift(bench_lib::floor_log2(p.l2_scale[c]) + 9));
    end
    for (int k = 0; k < 16; k++)
      p.l3_weight[k] = byte'($urandom);
    p.l3_scale = '{65535, 1};
    p.l3_shift = '{21, 0};
    write_params(p);
    for (int i = 0; i < 8; i++) begin
      words[i] = bench_lib::random_word();
      for (int t = 0; t < 9; t++) begin
        words[i][72 * 0 + 8 * t +: 8] = 8'h7f;
        words[i][72 * 1 + 8 * t +: 8] = 8'h80;
      end
    end
    load_bank_array(2, words);

    // largest sums: every layer-1 channel saturates, layer 2 at +127 and -128
    for (int i = 0; i < 8; i++)
      for (int c = 0; c < 8; c++)
        for (int t = 0; t < 9; t++)
          words[i][72 * c + 8 * t +: 8] = (c % 2 == 0) ? 8'h7f : 8'h80;
    load_bank_array(7, words);

    write_coef(0, bench_lib::make_coef(16383, 16383, -8192, 0, 65535));
    write_coef(1, bench_lib::make_coef(16383, 16383, -8192, 31, 18));
    write_coef(2, bench_lib::make_coef(16383, 16383, -8192, 20, 40878));
    write_coef(3, bench_lib::make_coef(0, 0, 8191, 0, 0));
    write_coef(4, bench_lib::make_coef(1, 0, 0, 0, 100));
    write_coef(5, bench_lib::make_coef(16383, 0, 0, 15, 1000));
    write_coef(6, bench_lib::make_coef(0, 16383, -8192, 10, 0));
    write_coef(7, bench_lib::make_coef(16383, 16383, 8191, 31, 65535));
    first = make_swath(2, COV_EXTREME, pool8, 0, MEAS_WILD);
    request(2, first);

    p = new();
    p.swath_lines = 3;
    for (int k = 0; k < 72; k++)
      p.l1_weight[k] = 127;
    for (int k = 0; k < 8; k++) begin
      p.l1_scale[k] = 1;
      p.l1_shift[k] = 0;
      p.l2_scale[k] = 65535;
      p.l2_shift[k] = 0;
      p.l3_weight[k] = -128;
      p.l3_weight[8 + k] = 127;
    end
    p.l3_scale = '{65535, 65535};
    p.l3_shift = '{0, 0};
    write_params(p);
    second = make_swath(7, COV_FULL, pool8, 0, MEAS_CORNER);
    request(7, second);
    render_enable = 1;
    sensor_enable = 1;

    // odd shifts below the ceilings, and exact layer-2 sums with negative odd weights
    mid_range_params(p, words);
    write_params(p);
    load_bank_array(5, words);
    wait_request_free();
    third = make_swath(5, COV_MIX, '{4, 6}, 1, MEAS_NEAR);
    check_mid_range(third);
    request(5, third);
  endtask

  // Layer-1 channels 0 to 6 reach 223 to 254 with odd shifts, channel 7 stays at 0 to 16. Layer-2 channel 0
  // (shift 0) and channels 1 and 3 (shifts 1 and 2) have scale 1 and never exceed 255, channel 2 has shift 5.
  // T adds channels 0, 1 and 3 exactly, R reaches 1023 only when three features are near their tops.
  function automatic void mid_range_params(output ddc_params p, output logic [575:0] words[8]);
    int centre[8] = '{1, 3, 2, 5, 1, 7, 127, 1};
    int shift1[8] = '{7, 9, 5, 11, 3, 13, 15, 4};
    int scale1[8] = '{127, 170, 15, 408, 7, 1165, 257, 1};
    int shift2[8] = '{0, 1, 5, 2, 0, 0, 0, 0};
    int scale2[8] = '{1, 1, 10, 1, 0, 0, 0, 0};
    p = new();
    p.swath_lines = 4;
    for (int k = 0; k < 8; k++) begin
      p.l1_weight[9 * k + 4] = byte'(centre[k]);
      p.l1_shift[k] = shift1[k];
      p.l1_scale[k] = scale1[k];
      p.l2_shift[k] = shift2[k];
      p.l2_scale[k] = scale2[k];
    end
    p.l3_weight[0] = 1;
    p.l3_weight[1] = 1;
    p.l3_weight[3] = 1;
    p.l3_weight[8 + 0] = 1;
    p.l3_weight[8 + 1] = 2;
    p.l3_weight[8 + 2] = 2;
    p.l3_scale = '{1, 7};
    p.l3_shift = '{0, 3};

    // bank words: input channel i, output channel c, tap t at [72c + 8t]
    for (int i = 0; i < 8; i++)
      words[i] = '0;
    words[0][72 * 0 + 8 * 4 +: 8] = 8'sd1;
    words[7][72 * 0 + 8 * 3 +: 8] = -8'sd1;
    words[7][72 * 0 + 8 * 5 +: 8] = -8'sd3;
    words[7][72 * 0 + 8 * 1 +: 8] = -8'sd5;
    words[7][72 * 0 + 8 * 7 +: 8] = -8'sd7;
    words[1][72 * 1 + 8 * 4 +: 8] = 8'sd1;
    words[2][72 * 1 + 8 * 4 +: 8] = 8'sd1;
    words[7][72 * 1 + 8 * 0 +: 8] = -8'sd1;
    words[7][72 * 1 + 8 * 8 +: 8] = -8'sd9;
    words[3][72 * 2 + 8 * 4 +: 8] = 8'sd1;
    words[5][72 * 2 + 8 * 4 +: 8] = 8'sd1;
    words[6][72 * 2 + 8 * 4 +: 8] = 8'sd1;
    words[4][72 * 3 + 8 * 4 +: 8] = 8'sd2;
    words[5][72 * 3 + 8 * 4 +: 8] = 8'sd2;
    words[7][72 * 3 + 8 * 2 +: 8] = -8'sd1;
    words[7][72 * 3 + 8 * 6 +: 8] = -8'sd11;
  endfunction

  // The swath must put enough values in the upper half of every ceiling without saturating them
  function automatic void check_mid_range(bench_swath sw);
    int n, value, feature_mid, feature_top, sum_exact, layer2_mid, layer2_top, pred_mid, pred_top;
    n = sw.pixels();
    sw.keep_sums = 1;
    sw.predict();
    feature_mid = 0;
    feature_top = 0;
    for (int k = 0; k < 7 * n; k++) begin
      feature_mid += (sw.feature[k] >= 128 && sw.feature[k] < FEATURE_TOP);
      feature_top += (sw.feature[k] == FEATURE_TOP);
    end
    sum_exact = 0;
    layer2_mid = 0;
    layer2_top = 0;
    pred_mid = 0;
    pred_top = 0;
    for (int i = 0; i < n; i++) begin
      sum_exact += (sw.sum2[i] > 0 && sw.sum2[i] < FEATURE_TOP && sw.sum2[i] != sw.feature[i]);
      for (int c = 1; c < 4; c++) begin
        value = requant(sw.sum2[c * n + i], sw.params.l2_scale[c], sw.params.l2_shift[c], FEATURE_TOP);
        layer2_mid += (value >= 128 && value < FEATURE_TOP);
        layer2_top += (value == FEATURE_TOP);
      end
      pred_mid += (sw.pred_r[i] >= 512 && sw.pred_r[i] < PREDICTION_TOP);
      pred_top += (sw.pred_r[i] == PREDICTION_TOP) + (sw.pred_t[i] == PREDICTION_TOP);
    end
    sw.keep_sums = 0;
    $display("mid-range swath: %0d features at 128 to 254, %0d exact layer-2 sums, %0d layer-2 outputs at 128 to 254, %0d predictions at 512 to 1022, saturated %0d, %0d, %0d",
             feature_mid, sum_exact, layer2_mid, pred_mid, feature_top, layer2_top, pred_top);
    if (feature_mid < 2000 || sum_exact < 300 || layer2_mid < 300 || pred_mid < 100 || feature_top != 0 ||
        layer2_top != 0 || pred_top > n / 50)
      fail("mid-range swath does not exercise the requantizers as intended");
  endfunction

  task automatic test_edges();
    ddc_params p;
    bench_swath first, second;
    logic [575:0] words[8];
    int taps[8] = '{0, 1, 2, 3, 5, 6, 7, 8};
    set_stream_steady();
    sensor_jitter_high = 2;

    // channel k sees only edge tap taps[k]
    p = new();
    for (int k = 0; k < 8; k++) begin
      p.l1_weight[9 * k + taps[k]] = 100;
      p.l1_scale[k] = 1;
      p.l1_shift[k] = 7;
      p.l2_scale[k] = 1;
      p.l2_shift[k] = 2;
      p.l3_weight[k] = (k < 4) ? 1 : 0;
      p.l3_weight[8 + k] = (k < 4) ? 0 : 1;
    end
    p.l3_scale = '{1, 1};
    p.l3_shift = '{0, 0};
    for (int i = 0; i < 8; i++) begin
      words[i] = '0;
      for (int c = 0; c < 8; c++)
        words[i][72 * c + 8 * taps[(c + i) % 8] +: 8] = 8'(1 + (c + i) % 3);
    end
    load_bank_array(4, words);
    setup_coefs(pool8, 2);
    p.swath_lines = 3;
    write_params(p);
    first = make_swath(4, COV_EDGES, pool8, 2);
    request(4, first);

    // random weights on edge taps only
    p = bench_lib::random_params(4);
    for (int k = 0; k < 8; k++)
      p.l1_weight[9 * k + 4] = 0;
    write_params(p);
    for (int i = 0; i < 8; i++) begin
      words[i] = bench_lib::random_word();
      for (int c = 0; c < 8; c++)
        words[i][72 * c + 8 * 4 +: 8] = 8'h00;
    end
    load_bank_array(6, words);
    second = make_swath(6, COV_EDGES, pool8, 2);
    request(6, second);
    render_enable = 1;
    sensor_enable = 1;
  endtask

  task automatic test_overrun();
    bench_swath first, second;
    logic [31:0] value;
    real rise;
    set_stream_steady();
    load_bank_set(3);
    setup_coefs(pool8, 2);
    random_swath(3, 3, pool8, 2, MEAS_NEAR, first);
    request(3, first);
    random_swath(3, 3, pool8, 2, MEAS_NEAR, second);
    request(3, second);

    // dropped pixels: interior, column 510, first of a line, a run of three, the last of the swath
    burst_at = '{298, 508, 1022, 1300, 1533};
    burst_lengths = '{3, 3, 3, 5, 3};
    render_enable = 1;
    sensor_enable = 1;
    wait_transferred(first, first.pixels());
    repeat (50) @(posedge hclk);
    if (drops_total < 7)
      fail($sformatf("overrun run dropped %0d measured pixels, expected at least 7", drops_total));
    check_error_status("after the overrun");
    check_hstatus("overrun", value);
    if (!value[11])
      fail("HSTATUS overrun bit low after a drop");
    write_expect(ERROR_STATUS, 1, EXPECT_OKAY, "ERROR_STATUS clear");
    drop_count = 0;
    overrun_flag = 0;
    check_error_status("after clear");
    repeat (20) @(posedge hclk);
    check_hstatus("overrun cleared", value);
    if (value[11])
      fail("HSTATUS overrun bit still high after clear");

    // core-idle bit across the end of the last flush
    wait_transferred(second, second.pixels());
    while ($realtime < second.t_last_transfer + SLOT * FLUSH_SLOTS * clk_period - 20 * hclk_period)
      @(posedge hclk);
    rise = NEVER;
    for (int k = 0; k < 60 && rise == NEVER; k++) begin
      check_hstatus("end of the flush", value);
      if (value[10])
        rise = $realtime;
    end
    if (rise == NEVER)
      fail("core-idle bit never rose after the last flush");
    else
      $display("core-idle bit rose %0.1f ns after the end of the flush",
               rise - second.t_last_transfer - SLOT * FLUSH_SLOTS * clk_period);
    wait_scored(second, second.pixels());
    check_error_status("after a clean swath");
  endtask

  task automatic test_coef_rewrite();
    bench_swath first;
    int classes[$] = '{0, 1, 2, 3};
    logic [63:0] entry, previous;
    set_stream_steady();
    load_bank_set(1);
    setup_coefs(classes, 2);
    random_swath(1, 4, classes, 2, MEAS_NEAR, first);
    request(1, first);
    render_enable = 1;
    sensor_enable = 1;
    wait_scored(first, 400);

    // each rewrite changes both halves, so a torn entry cannot match either side
    for (int k = 0; k < 40; k++) begin
      int region;
      region = k % 4;
      previous = coef_hist[region].changes[coef_hist[region].changes.size() - 1].entry;
      do
        entry = bench_lib::random_coef(2);
      while (entry[13:0] == previous[13:0] || entry[46:42] == previous[46:42]);
      write_coef(region, entry);
      repeat ($urandom_range(60, 5)) @(posedge hclk);
    end
  endtask

  task automatic test_line_pause();
    bench_swath first, second;
    set_stream_steady();
    render_line_pause = 1000;
    sensor_line_pause = 1000;
    load_bank_set(5);
    setup_coefs(pool8, 2);
    random_swath(5, 4, pool8, 2, MEAS_NEAR, first);
    request(5, first);
    render_enable = 1;
    sensor_enable = 1;
    wait_transferred(first, first.pixels());

    // then late measured pixels and render stalls
    render_line_pause = 0;
    sensor_line_pause = 0;
    render_gap_pct = 3;
    render_gap_max = 30;
    sensor_jitter_high = 20;
    sensor_jitter_low = 0;
    random_swath(5, 3, pool8, 2, MEAS_NEAR, second);
    request(5, second);
  endtask

  // End of run

  task automatic finish_run();
    bit open;
    real cycles_per_pixel, worst;
    bench_swath sw;
    forever begin
      open = 0;
      foreach (all_swaths[k])
        if (!all_swaths[k].aborted && all_swaths[k].scored < all_swaths[k].pixels())
          open = 1;
      if (!open)
        break;
      if (cyc - last_progress_edge > STALL_LIMIT) begin
        foreach (all_swaths[k])
          if (!all_swaths[k].aborted && all_swaths[k].scored < all_swaths[k].pixels())
            fail($sformatf("swath %0d stalled: %0d of %0d pixels taken, %0d scores", k,
                           all_swaths[k].transferred, all_swaths[k].pixels(), all_swaths[k].scored));
        break;
      end
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    worst = 0.0;
    foreach (all_swaths[k]) begin
      sw = all_swaths[k];
      if (!sw.aborted && sw.transferred == sw.pixels()) begin
        cycles_per_pixel = real'(sw.transfer_edge[sw.pixels() - 1] - sw.transfer_edge[0]) / real'(sw.pixels() - 1);
        if (cycles_per_pixel > worst)
          worst = cycles_per_pixel;
      end
    end
    $display("run %s: %0d swaths, %0d render pixels, %0d scores (%0d with two coefficient entries possible), %0d dropped measured pixels, %0d cycles",
             test_name, all_swaths.size(), transfers_seen, scores_seen, window_scores, drops_total, cyc);
    $display("FIGURE cycles %0d", cyc);
    if (test_name == "workload") begin
      $display("FIGURE cycles_per_pixel %0.3f", worst);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE latency_presented_cycles %0d", max_latency_presented);
      $display("most latency from presentation: %s", worst_presented);
      if (worst > 8.0)
        fail($sformatf("sustained stream takes %0.3f cycles a pixel", worst));
      if (max_latency > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles from transfer, bound %0d", max_latency, LATENCY_BOUND));
      if (max_latency_presented > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles from presentation, bound %0d", max_latency_presented, LATENCY_BOUND));
    end else begin
      $display("latency from transfer, most: %0d cycles", max_latency);
    end
    if (scores_seen == 0)
      fail("no score checked");
    $display("core-idle bit checked low %0d times, high %0d times", idle_checks[0], idle_checks[2]);
    if (test_name inside {"switch", "ahb", "overrun"} && (idle_checks[0] == 0 || idle_checks[2] == 0))
      fail("core-idle bit not checked both while running and idle");
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Each run in its own process keeps every compiled coroutine small
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("workload_lines=%d", workload_lines));
    void'($urandom(seed));
    if (!(test_name inside {"workload", "random", "switch", "core_reset", "fabric_reset", "ahb", "extremes",
                            "edges", "overrun", "coef_rewrite", "line_pause"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL (unknown test)");
      $finish;
    end
    power_on();
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "switch") begin
      test_switch();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "extremes") begin
      test_extremes();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "edges") begin
      test_edges();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "overrun") begin
      test_overrun();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "coef_rewrite") begin
      test_coef_rewrite();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "line_pause") begin
      test_line_pause();
      finish_run();
    end
  end

endmodule
