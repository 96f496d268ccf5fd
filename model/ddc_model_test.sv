`timescale 1ns/1ps

// Hand-worked cases for the reference model
module ddc_model_test;
  import ddc_model_pkg::*;

  int failures = 0;

  task automatic expect_int(string what, longint got, longint expected);
    if (got != expected) begin
      $display("MODEL MISMATCH %s: got %0d, expected %0d", what, got, expected);
      failures++;
    end
  endtask

  function automatic logic [63:0] coef_entry(int a, int b, int c, int shift, int threshold);
    logic [63:0] entry = '0;
    entry[13:0] = 14'(a);
    entry[27:14] = 14'(b);
    entry[41:28] = 14'(c);
    entry[46:42] = 5'(shift);
    entry[62:47] = 16'(threshold);
    return entry;
  endfunction

  initial begin
    ddc_params params;
    ddc_swath swath;
    logic [575:0] word;
    int value;
    bit flag;

    // requantizer rounding, from the arithmetic section and by hand
    expect_int("rq -5*3>>2", requant(-5, 3, 2, 255), 0);
    expect_int("rq 5*3>>2", requant(5, 3, 2, 255), 4);
    expect_int("rq 7>>1 half up", requant(7, 1, 1, 255), 4);
    expect_int("rq 5>>1 half up", requant(5, 1, 1, 255), 3);
    expect_int("rq 6>>2", requant(6, 1, 2, 255), 2);
    expect_int("rq 5>>2", requant(5, 1, 2, 255), 1);
    expect_int("rq -7>>1", requant(-7, 1, 1, 255), 0);
    expect_int("rq shift 0", requant(200, 1, 0, 255), 200);
    expect_int("rq shift 0 saturate", requant(256, 1, 0, 255), 255);
    expect_int("rq layer-3 ceiling", requant(5000, 1, 0, 1023), 1023);
    expect_int("rq 2^30 >> 31 rounds up", requant(longint'(1) << 30, 1, 31, 255), 1);
    expect_int("rq 2^30-1 >> 31", requant((longint'(1) << 30) - 1, 1, 31, 255), 0);
    expect_int("rq largest layer-2 sum", requant(2350080, 65535, 31, 255), 72);
    expect_int("rq most negative layer-2 sum", requant(-2350080, 65535, 0, 255), 0);
    expect_int("rq scale 0", requant(12345, 0, 3, 255), 0);

    // scorer
    score_pixel(1023, 0, 0, 1023, coef_entry(16383, 16383, -8192, 31, 18), value, flag);
    expect_int("largest sum >> 31", value, 19);
    expect_int("largest sum flag", flag, 1);
    score_pixel(1023, 0, 0, 1023, coef_entry(16383, 16383, -8192, 0, 0), value, flag);
    expect_int("largest sum saturates", value, 65535);
    score_pixel(1023, 0, 0, 1023, coef_entry(16383, 16383, -8192, 20, 0), value, flag);
    expect_int("largest sum >> 20", value, 40878);
    score_pixel(10, 10, 5, 13, coef_entry(0, 0, 100, 2, 0), value, flag);
    expect_int("negative sum", value, 0);
    expect_int("negative sum flag", flag, 0);
    score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 0, 36), value, flag);
    expect_int("small sum", value, 36);
    expect_int("equal to threshold", flag, 0);
    score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 0, 35), value, flag);
    expect_int("above threshold", flag, 1);
    score_pixel(12, 7, 10, 10, coef_entry(3, 2, -1, 3, 0), value, flag);
    expect_int("sum 36 >> 3", value, 4);

    // padding at the corners of a three-line swath:
    // layer 1 reads tap 0 (up left), layer 2 tap 8 (down right), layer 3 doubles
    params = new();
    params.swath_lines = 3;
    for (int k = 0; k < 8; k++) begin
      params.l1_weight[9 * k] = 1;
      params.l1_scale[k] = 1;
      params.l2_scale[k] = 1;
    end
    params.l3_weight[0] = 2;
    params.l3_weight[8 + 0] = -1;
    params.l3_weight[8 + 1] = 3;
    params.l3_scale[0] = 1;
    params.l3_scale[1] = 1;
    swath = new(3, params);
    for (int i = 0; i < 8; i++) begin
      word = '0;
      if (i == 0) begin
        word[72 * 0 + 8 * 8 +: 8] = 8'd1;
        word[72 * 1 + 8 * 8 +: 8] = 8'd1;
      end
      swath.set_bank_word(i, word);
    end
    swath.coverage[0 * 512 + 0] = 255;
    swath.coverage[2 * 512 + 511] = 255;
    swath.coverage[1 * 512 + 300] = 100;
    swath.predict();
    // f1 at (x, y) is coverage at (x-1, y-1); f2 at (x, y) is f1 at (x+1, y+1)
    expect_int("feature (1,1)", swath.feature_at(0, 1, 1), 255);
    expect_int("feature (0,0) padded", swath.feature_at(0, 0, 0), 0);
    expect_int("feature (301,2)", swath.feature_at(3, 2, 301), 100);
    expect_int("prediction T (0,0)", swath.pred_t[0], 510);
    expect_int("prediction R (0,0)", swath.pred_r[0], 255 * 3 - 255);
    expect_int("prediction T (1,1)", swath.pred_t[512 + 1], 0);
    expect_int("prediction T (300,1)", swath.pred_t[512 + 300], 200);
    expect_int("prediction T (511,2) padded", swath.pred_t[2 * 512 + 511], 0);
    expect_int("prediction T (510,1) needs (512,3)", swath.pred_t[512 + 510], 0);
    for (int i = 0; i < 3 * 512; i++)
      if (i != 0 && i != 512 + 300)
        expect_int($sformatf("prediction T pixel %0d zero", i), swath.pred_t[i], 0);

    // largest layer-2 sum reaches saturation, most negative gives 0
    params = new();
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < 9; t++)
        params.l1_weight[9 * k + t] = 127;
      params.l1_scale[k] = 1;
      params.l2_scale[k] = 65535;
      params.l2_shift[k] = 31;
    end
    params.l3_weight[0] = 127;
    params.l3_weight[8 + 1] = 1;
    params.l3_scale[0] = 1;
    params.l3_scale[1] = 1;
    swath = new(3, params);
    for (int i = 0; i < 8; i++) begin
      word = '0;
      for (int t = 0; t < 9; t++) begin
        word[72 * 0 + 8 * t +: 8] = 8'h80;
        word[72 * 1 + 8 * t +: 8] = 8'h7f;
      end
      swath.set_bank_word(i, word);
    end
    foreach (swath.coverage[i]) swath.coverage[i] = 255;
    swath.predict();
    // channel 1 at the centre: 72 x 255 x 127 = 2331720, x 65535 >> 31 rounds to 71
    expect_int("largest positive layer-2 T", swath.pred_t[512 + 100], 0);
    expect_int("largest positive layer-2 R", swath.pred_r[512 + 100], 71);
    expect_int("corner R", swath.pred_r[0], 32);

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL (%0d mismatches)", failures);
    end
    $finish;
  end

endmodule
