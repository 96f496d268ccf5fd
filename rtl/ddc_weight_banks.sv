// Layer-2 weight banks: nine 64x64 register files read on clk, written on hclk.
// Word {set, channel} of bank j holds bits [64j +: 64] of the 576-bit weight word. The read address of
// each beat is delayed so that the data reaches the MAC columns with that channel's window.
module ddc_weight_banks (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Beat of the slot
  input  logic         beat_valid,
  input  logic [2:0]   beat_set,
  input  logic [2:0]   beat_channel,
  output logic [575:0] rdata,

  // Write port on hclk
  input  logic         hclk,
  input  logic [8:0]   bank_wen,
  input  logic [5:0]   bank_waddr,
  input  logic [63:0]  bank_wdata,
  input  logic [63:0]  bank_wmask
);

  localparam int DELAY = 4;

  logic [DELAY-1:0]      valid_d;
  logic [DELAY-1:0][5:0] addr_d;
  logic                  read_valid;
  logic [5:0]            read_addr;

  // Read address delay
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
    end else begin
      valid_d <= {valid_d[DELAY-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    addr_d <= {addr_d[DELAY-2:0], beat_set, beat_channel};
  end

  assign read_valid = valid_d[DELAY-1];
  assign read_addr = addr_d[DELAY-1];

  // Banks
  ddc_regfile_2clk u_bank0 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[63:0]),
    .wclk    (hclk),
    .wen     (bank_wen[0]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank1 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[127:64]),
    .wclk    (hclk),
    .wen     (bank_wen[1]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank2 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[191:128]),
    .wclk    (hclk),
    .wen     (bank_wen[2]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank3 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[255:192]),
    .wclk    (hclk),
    .wen     (bank_wen[3]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank4 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[319:256]),
    .wclk    (hclk),
    .wen     (bank_wen[4]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank5 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[383:320]),
    .wclk    (hclk),
    .wen     (bank_wen[5]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank6 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[447:384]),
    .wclk    (hclk),
    .wen     (bank_wen[6]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank7 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[511:448]),
    .wclk    (hclk),
    .wen     (bank_wen[7]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

  ddc_regfile_2clk u_bank8 (
    .rclk    (clk),
    .ren     (read_valid),
    .raddr   (read_addr),
    .rdata   (rdata[575:512]),
    .wclk    (hclk),
    .wen     (bank_wen[8]),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .wmask   (bank_wmask),
    .scan_en (scan_en)
  );

endmodule
