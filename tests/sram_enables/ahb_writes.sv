// Bank writes and coefficient entries as the AHB port answers them
module ahb_writes
  import sram_enables_pkg::*;
(
  input logic        hclk,
  input logic        hrst,
  input logic        ahb_hsel,
  input logic [15:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp
);

  localparam int BANK_BASE = 16'h4000;
  localparam int BANK_LAST = 16'h51fc;
  localparam int COEF_BASE = 16'h2000;
  localparam int COEF_LAST = 16'h27fc;

  // Transfer in its data phase
  bit data_valid = 0;
  bit data_bank;
  bit data_entry;
  bit data_waited;
  int data_addr;

  always @(negedge hclk)
    hclk_cycle++;

  always @(posedge hclk) begin
    automatic longint cycle = hclk_cycle;
    automatic bit word;
    automatic int addr;

    if (hrst === 1'b1) begin
      if (hclk_armed == NEVER)
        hclk_armed = cycle;
      if (data_valid && data_entry)
        entry_cut();
      data_valid = 0;
    end else if (hclk_armed != NEVER) begin

      // End of the data phase: OKAY, or the second cycle of an ERROR
      if (data_valid) begin
        if (ahb_hreadyout === 1'b1) begin
          if (data_bank && ahb_hresp === 1'b0) begin
            addr = data_addr - BANK_BASE;
            bank_writes_answered++;
            plan_write($sformatf("u_weights/u_bank%0d", addr / 'h200), cycle + 1, (addr % 'h200) / 8, (addr / 4) % 2);
          end
          if (data_entry)
            entry_answered(ahb_hresp === 1'b0, data_waited);
          data_valid = 0;
        end else if (ahb_hresp === 1'b0) begin
          data_waited = 1;
        end
      end

      // Address phase
      if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
        addr = int'(ahb_haddr);
        word = ahb_hsize == 3'd2 && addr % 4 == 0 && ahb_hwrite === 1'b1;
        data_valid = 1;
        data_addr = addr;
        data_bank = word && addr >= BANK_BASE && addr <= BANK_LAST;
        data_entry = word && addr >= COEF_BASE && addr <= COEF_LAST && addr % 8 == 4;
        data_waited = 0;
        if (data_entry)
          entry_sent((addr - COEF_BASE) / 8);
      end
    end
  end

endmodule
