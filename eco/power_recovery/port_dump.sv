// Port waveforms of the design for the power estimates, beside the bench
module ddc_port_dump;
  string file_name;

  initial begin
    if (!$value$plusargs("dump=%s", file_name)) file_name = "ports.vcd";
    $dumpfile(file_name);
    $dumpvars(1, caiman_ddc_tb.dut);
  end
endmodule

bind caiman_ddc_tb ddc_port_dump port_dump ();
