// AHB-Lite slave of the slice (hclk)
// HSTATUS, bank writes and the low half of a coefficient entry answer with no wait state. clk registers and
// whole coefficient entries go through the configuration bridge with wait states, and the slave also starts
// the SETS_IN_USE reads that load the busy mask, which keeps bank writes out of the model sets in use.
// Every output comes from a register, and the core reset is seen only through its synchronizer.
module ddc_ahb_slave
  import ddc_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Bank write port
  output logic [8:0]  bank_wen,
  output logic [5:0]  bank_waddr,
  output logic [63:0] bank_wdata,
  output logic [63:0] bank_wmask,

  // Bridge
  output logic        fabric_op_start,
  output bridge_op_t  fabric_op_kind,
  output logic [15:2] fabric_op_addr,
  output logic [63:0] fabric_op_data,
  input  logic        fabric_op_ready,
  input  logic        fabric_op_done,
  input  logic        fabric_op_error,
  input  logic [31:0] fabric_op_rdata,
  input  logic        core_reset_sync,
  input  logic        release_sync,
  input  logic        overrun_sync,
  input  logic        core_idle_sync
);

  localparam logic [15:2] SWATH_REQUEST_WORD = 14'h0041;

  logic        take;
  logic        word_ok;
  logic        hit_status;
  logic        hit_register;
  logic        hit_coef;
  logic        hit_bank;
  logic        status_read;
  logic        bank_write;
  logic        coef_low;
  logic        coef_high;
  logic        to_bridge;
  logic        refused;
  logic [31:0] status_word;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [15:2] data_addr;
  logic        data_write;
  logic        data_bank;
  logic        data_coef_low;
  logic        data_bridge;
  logic        coef_low_valid;
  logic [7:0]  coef_low_entry;
  logic [31:0] coef_low_data;
  logic [7:0]  mask;
  logic        mask_valid;
  logic        need_read;
  logic        sets_read_busy;
  logic        bank_half;
  logic [31:0] bank_word;

  logic        want_sets_read;
  logic        start_sets_read;
  logic        start_host;
  logic        host_finish;
  logic        host_error;
  logic        sets_done;

  // Address phase decode
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign hit_status = ahb_haddr[15:2] == 14'd0;
  assign hit_register = (ahb_haddr[15:10] == 6'd0) & (ahb_haddr[9:8] != 2'b00);
  assign hit_coef = ahb_haddr[15:11] == 5'b00100;
  assign hit_bank = (ahb_haddr[15:13] == 3'b010) & (~ahb_haddr[12] | (ahb_haddr[11:9] == 3'b000));

  // Accepted transfers
  // A bank write checks the word's model set against the mask as it stands at this edge. The bit of a
  // request is set one edge before its OKAY is seen, so a write held behind the request sees it.
  assign status_read = word_ok & hit_status & ~ahb_hwrite;
  assign bank_write = word_ok & hit_bank & ahb_hwrite & mask_valid & ~mask[ahb_haddr[8:6]];
  assign coef_low = word_ok & hit_coef & ahb_hwrite & ~ahb_haddr[2] & ~core_reset_sync;
  assign coef_high = word_ok & hit_coef & ahb_hwrite & ahb_haddr[2] & ~core_reset_sync & coef_low_valid
                   & (coef_low_entry == ahb_haddr[10:3]);
  assign to_bridge = (word_ok & hit_register & ~core_reset_sync) | coef_high;
  assign refused = ~(status_read | bank_write | coef_low | to_bridge);

  assign status_word = {20'd0, overrun_sync, core_idle_sync, core_reset_sync, mask_valid, mask};

  // Bridge operations
  // The SETS_IN_USE read goes first when both wait for a free bridge.
  assign want_sets_read = (need_read | release_sync) & ~core_reset_sync;
  assign start_sets_read = fabric_op_ready & want_sets_read;
  assign start_host = fabric_op_ready & ~want_sets_read & data_bridge & ~core_reset_sync;
  assign fabric_op_start = start_sets_read | start_host;

  always_comb begin
    if (start_sets_read) begin
      fabric_op_kind = OP_SETS_READ;
    end else if (data_addr[13]) begin
      fabric_op_kind = OP_COEF;
    end else if (data_write) begin
      fabric_op_kind = OP_WRITE;
    end else begin
      fabric_op_kind = OP_READ;
    end
  end

  assign fabric_op_addr = data_addr;
  assign fabric_op_data = {ahb_hwdata, data_addr[13] ? coef_low_data : ahb_hwdata};

  // A host transfer that waits for the bridge ends with an error as soon as the core is seen in reset,
  // whether or not its operation has started.
  assign host_finish = data_bridge & (core_reset_sync | (fabric_op_done & ~sets_read_busy));
  assign host_error = core_reset_sync | fabric_op_error;
  assign sets_done = fabric_op_done & sets_read_busy;

  // Response
  always_ff @(posedge hclk) begin
    if (hrst) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (~hreadyout_q & hresp_q) begin
      hreadyout_q <= 1'b1;
    end else if (data_bridge) begin
      if (host_finish) begin
        hreadyout_q <= ~host_error;
        hresp_q <= host_error;
      end
    end else if (take) begin
      hreadyout_q <= ~(refused | to_bridge);
      hresp_q <= refused;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // Read data
  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hrdata <= 32'd0;
    end else if (take & status_read) begin
      ahb_hrdata <= status_word;
    end else if (host_finish & ~host_error & ~data_write) begin
      ahb_hrdata <= fabric_op_rdata;
    end
  end

  // Data phase
  always_ff @(posedge hclk) begin
    if (hrst) begin
      data_addr <= 14'd0;
      data_write <= 1'b0;
      data_bank <= 1'b0;
      data_coef_low <= 1'b0;
      data_bridge <= 1'b0;
    end else begin
      if (take) begin
        data_addr <= ahb_haddr[15:2];
        data_write <= ahb_hwrite;
      end
      data_bank <= take & bank_write;
      data_coef_low <= take & coef_low;
      if (take & to_bridge) begin
        data_bridge <= 1'b1;
      end else if (host_finish) begin
        data_bridge <= 1'b0;
      end
    end
  end

  // Coefficient low half
  // The entry number is taken at the address phase, so that a high half right behind it finds it.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      coef_low_valid <= 1'b0;
      coef_low_entry <= 8'd0;
      coef_low_data <= 32'd0;
    end else begin
      if (take & coef_low) begin
        coef_low_valid <= 1'b1;
        coef_low_entry <= ahb_haddr[10:3];
      end else if (take & coef_high) begin
        coef_low_valid <= 1'b0;
      end
      if (data_coef_low) begin
        coef_low_data <= ahb_hwdata;
      end
    end
  end

  // Busy mask
  // A request that ends in an error because of a core reset may still have reached the core, so its set
  // is marked busy as well. The SETS_IN_USE read that follows every core reset frees it again if need be.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      mask <= 8'hff;
      mask_valid <= 1'b0;
      need_read <= 1'b1;
      sets_read_busy <= 1'b0;
    end else begin
      if (start_sets_read) begin
        sets_read_busy <= 1'b1;
      end else if (fabric_op_done) begin
        sets_read_busy <= 1'b0;
      end
      if (core_reset_sync) begin
        need_read <= 1'b1;
      end else if (sets_done & ~fabric_op_error) begin
        need_read <= 1'b0;
      end
      if (sets_done & ~fabric_op_error) begin
        mask <= fabric_op_rdata[7:0];
        mask_valid <= 1'b1;
      end else if (host_finish & (core_reset_sync | ~fabric_op_error) & data_write
                   & (data_addr == SWATH_REQUEST_WORD)) begin
        mask[ahb_hwdata[2:0]] <= 1'b1;
      end
    end
  end

  // Bank write port
  always_ff @(posedge hclk) begin
    if (hrst) begin
      bank_wen <= 9'd0;
      bank_waddr <= 6'd0;
      bank_half <= 1'b0;
      bank_word <= 32'd0;
    end else begin
      bank_wen <= 9'd0;
      if (data_bank) begin
        bank_wen[data_addr[12:9]] <= 1'b1;
        bank_waddr <= data_addr[8:3];
        bank_half <= data_addr[2];
        bank_word <= ahb_hwdata;
      end
    end
  end

  assign bank_wdata = {bank_word, bank_word};
  assign bank_wmask = bank_half ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};

endmodule
