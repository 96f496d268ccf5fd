// Read enable and the gated write clock of one weight bank
module bank_probe
  import sram_enables_pkg::*;
(
  input logic        rclk,
  input logic        ren,
  input logic [5:0]  raddr,
  input logic        wclk,
  input logic        wen,
  input logic [5:0]  waddr,
  input logic [63:0] wmask,
  input logic        write_clk
);

  string macro;
  logic write_enabled;
  bit checking = 0;
  int rises = 0;

  initial
    macro = macro_name($sformatf("%m"));

  always @(posedge rclk)
    check_core(macro, ren, 1'b0, 8'(raddr));

  always @(posedge write_clk)
    rises++;

  always @(posedge wclk) begin
    check_bank_write(macro, wen, waddr, wmask);
    write_enabled = wen;
    checking = hclk_cycle > hclk_armed;
  end

  always @(negedge wclk) begin
    if (checking && (rises != 0) != (write_enabled === 1'b1))
      mismatch(macro, $sformatf("%0d write clock edges with write enable %b", rises, write_enabled));
    rises = 0;
  end

endmodule
