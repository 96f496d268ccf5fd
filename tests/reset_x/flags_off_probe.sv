// FLAGS_OFF must be known from the third core cycle after each reset on
module flags_off_probe;
  int samples = 0;
  int unknown = 0;

  always @(negedge reset_x_tb.clk) begin
    if (reset_x_tb.core_cycles >= reset_x_tb.SETTLE_CYCLES) begin
      samples++;
      if ($isunknown(FLAGS_OFF_BIT)) unknown++;
    end
  end

  final begin
    if (samples == 0 || unknown != 0)
      $display("FAIL flags_off unknown in %0d of %0d samples", unknown, samples);
    else
      $display("PASS flags_off known in %0d samples", samples);
  end
endmodule

bind reset_x_tb flags_off_probe probe ();
