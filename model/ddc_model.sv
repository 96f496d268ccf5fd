`timescale 1ns/1ps

// Bit-exact reference model of the CAIMAN-DDC network and scorer
package ddc_model_pkg;

  localparam int LINE_PIXELS = 512;
  localparam int SCORE_MAX = 65535;
  localparam int FEATURE_TOP = 255;
  localparam int PREDICTION_TOP = 1023;

  // Requantizer: scale, round half up, shift, ReLU, saturate
  function automatic int requant(longint acc, int unsigned scale, int unsigned shift, int top);
    longint product;
    product = acc * longint'(scale);
    if (shift > 0)
      product = product + (longint'(1) << (shift - 1));
    product = product >>> shift;
    if (product < 0)
      return 0;
    if (product > longint'(top))
      return top;
    return int'(product);
  endfunction

  // Scorer on one pixel with one coefficient entry
  function automatic void score_pixel(int meas_t, int meas_r, int pred_t, int pred_r,
                                      logic [63:0] entry, output int value, output bit flag);
    longint a, b, c, dt, dr, sum, q;
    int shift, threshold;
    a = longint'(entry[13:0]);
    b = longint'(entry[27:14]);
    c = longint'($signed(entry[41:28]));
    shift = int'(entry[46:42]);
    threshold = int'(entry[62:47]);
    dt = longint'(meas_t - pred_t);
    dr = longint'(meas_r - pred_r);
    sum = a * dt * dt + b * dr * dr + c * dt * dr;
    q = sum >>> shift;
    if (q < 0)
      value = 0;
    else if (q > SCORE_MAX)
      value = SCORE_MAX;
    else
      value = int'(q);
    flag = value > threshold;
  endfunction

  // One set of model parameters, as staged or as a working copy
  class ddc_params;
    int unsigned swath_lines;
    byte l1_weight[72];
    byte l3_weight[16];
    int unsigned l1_scale[8];
    int unsigned l1_shift[8];
    int unsigned l2_scale[8];
    int unsigned l2_shift[8];
    int unsigned l3_scale[2];
    int unsigned l3_shift[2];

    function new();
      clear();
    endfunction

    function void clear();
      swath_lines = 3;
      foreach (l1_weight[i]) l1_weight[i] = 0;
      foreach (l3_weight[i]) l3_weight[i] = 0;
      for (int k = 0; k < 8; k++) begin
        l1_scale[k] = 0;
        l1_shift[k] = 0;
        l2_scale[k] = 0;
        l2_shift[k] = 0;
      end
      for (int o = 0; o < 2; o++) begin
        l3_scale[o] = 0;
        l3_shift[o] = 0;
      end
    endfunction

    function ddc_params copy();
      ddc_params other = new();
      other.swath_lines = swath_lines;
      other.l1_weight = l1_weight;
      other.l3_weight = l3_weight;
      other.l1_scale = l1_scale;
      other.l1_shift = l1_shift;
      other.l2_scale = l2_scale;
      other.l2_shift = l2_shift;
      other.l3_scale = l3_scale;
      other.l3_shift = l3_shift;
      return other;
    endfunction
  endclass

  // One swath: its model, its coverage and the prediction of every pixel
  class ddc_swath;
    int lines;
    ddc_params params;
    logic [575:0] bank_word[8];
    int w2[8][8][9];
    int coverage[];
    int pred_t[];
    int pred_r[];
    int feature[];

    // accumulator sums of each layer, kept on request for choosing requantizer shifts
    bit keep_sums;
    longint sum1[];
    longint sum2[];
    longint sum3[];

    function new(int lines, ddc_params params);
      this.lines = lines;
      this.params = params.copy();
      coverage = new[lines * LINE_PIXELS];
      pred_t = new[lines * LINE_PIXELS];
      pred_r = new[lines * LINE_PIXELS];
      foreach (coverage[i]) begin
        coverage[i] = 0;
        pred_t[i] = 0;
        pred_r[i] = 0;
      end
      foreach (bank_word[i]) bank_word[i] = '0;
      keep_sums = 0;
    endfunction

    // Layer-2 weight of output c, input channel i, tap t
    function void set_bank_word(int channel, logic [575:0] word);
      bank_word[channel] = word;
      for (int c = 0; c < 8; c++)
        for (int t = 0; t < 9; t++)
          w2[c][channel][t] = int'($signed(word[72 * c + 8 * t +: 8]));
    endfunction

    function int cov_at(int y, int x);
      if (y < 0 || y >= lines || x < 0 || x >= LINE_PIXELS)
        return 0;
      return coverage[y * LINE_PIXELS + x];
    endfunction

    function int feature_at(int k, int y, int x);
      if (y < 0 || y >= lines || x < 0 || x >= LINE_PIXELS)
        return 0;
      return feature[(k * lines + y) * LINE_PIXELS + x];
    endfunction

    function void predict();
      int f2[8];
      longint acc;
      feature = new[8 * lines * LINE_PIXELS];
      if (keep_sums) begin
        sum1 = new[8 * lines * LINE_PIXELS];
        sum2 = new[8 * lines * LINE_PIXELS];
        sum3 = new[2 * lines * LINE_PIXELS];
      end

      // layer 1
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < LINE_PIXELS; x++)
          for (int k = 0; k < 8; k++) begin
            acc = 0;
            for (int t = 0; t < 9; t++)
              acc += longint'(params.l1_weight[9 * k + t]) * cov_at(y + t / 3 - 1, x + t % 3 - 1);
            feature[(k * lines + y) * LINE_PIXELS + x] =
                requant(acc, params.l1_scale[k], params.l1_shift[k], FEATURE_TOP);
            if (keep_sums)
              sum1[(k * lines + y) * LINE_PIXELS + x] = acc;
          end

      // layers 2 and 3
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          for (int c = 0; c < 8; c++) begin
            acc = 0;
            for (int i = 0; i < 8; i++)
              for (int t = 0; t < 9; t++)
                acc += longint'(w2[c][i][t]) * feature_at(i, y + t / 3 - 1, x + t % 3 - 1);
            f2[c] = requant(acc, params.l2_scale[c], params.l2_shift[c], FEATURE_TOP);
            if (keep_sums)
              sum2[(c * lines + y) * LINE_PIXELS + x] = acc;
          end
          for (int o = 0; o < 2; o++) begin
            acc = 0;
            for (int c = 0; c < 8; c++)
              acc += longint'(params.l3_weight[8 * o + c]) * f2[c];
            if (keep_sums)
              sum3[(o * lines + y) * LINE_PIXELS + x] = acc;
            if (o == 0)
              pred_t[y * LINE_PIXELS + x] = requant(acc, params.l3_scale[0], params.l3_shift[0], PREDICTION_TOP);
            else
              pred_r[y * LINE_PIXELS + x] = requant(acc, params.l3_scale[1], params.l3_shift[1], PREDICTION_TOP);
          end
        end
    endfunction
  endclass

endpackage
