// Enable, write pin and gated clock of one single-port RAM, cycle by cycle
module ram_probe
  import sram_enables_pkg::*;
(
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] addr,
  input logic       macro_clk
);

  string macro;
  logic enabled;
  bit checking = 0;
  int rises = 0;

  initial
    macro = macro_name($sformatf("%m"));

  always @(posedge macro_clk)
    rises++;

  always @(posedge clk) begin
    check_core(macro, enable, write, addr);
    enabled = enable;
    checking = clk_cycle > clk_armed;
  end

  always @(negedge clk) begin
    if (checking && (rises != 0) != (enabled === 1'b1))
      mismatch(macro, $sformatf("%0d clock edges with enable %b", rises, enabled));
    rises = 0;
  end

endmodule
