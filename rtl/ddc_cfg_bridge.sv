// Configuration bridge between the AHB side (hclk) and the core (clk)
// The fabric side holds one operation with req high, and the core side takes it once the synchronized
// request rises, passes it to the configuration registers and holds their answer with ack high (four-phase).
// After a reset each side waits until the other's handshake signal is seen low, so a reset on either side
// repeats or drops an operation but never tears one. The status levels of the core cross here too.
module ddc_cfg_bridge
  import ddc_pkg::*;
(
  // Fabric side
  input  logic        hclk,
  input  logic        hrst,
  input  logic        fabric_op_start,
  input  bridge_op_t  fabric_op_kind,
  input  logic [15:2] fabric_op_addr,
  input  logic [63:0] fabric_op_data,
  output logic        fabric_op_ready,
  output logic        fabric_op_done,
  output logic        fabric_op_error,
  output logic [31:0] fabric_op_rdata,
  output logic        core_reset_sync,
  output logic        release_sync,
  output logic        overrun_sync,
  output logic        core_idle_sync,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        op_valid,
  output bridge_op_t  op_kind,
  output logic [15:0] op_addr,
  output logic [63:0] op_data,
  input  logic        op_done,
  input  logic [31:0] op_rdata,
  input  logic        op_error,
  input  logic        release_level,
  input  logic        overrun_level,
  input  logic        core_idle_level
);

  logic        req;
  logic        ack;
  logic        req_sync;
  logic        ack_sync;
  logic [1:0]  fabric_settle;
  bridge_op_t  held_kind;
  logic [15:2] held_addr;
  logic [63:0] held_data;
  logic [1:0]  core_settle;
  logic        draining;
  logic        busy;
  logic        dropped;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic [4:0]  reset_history;
  logic        core_reset_level;

  // Synchronizers toward hclk
  ddc_sync u_sync_ack (
    .clk (hclk),
    .rst (hrst),
    .d   (ack),
    .q   (ack_sync)
  );

  ddc_sync u_sync_core_reset (
    .clk (hclk),
    .rst (hrst),
    .d   (core_reset_level),
    .q   (core_reset_sync)
  );

  ddc_sync u_sync_release (
    .clk (hclk),
    .rst (hrst),
    .d   (release_level),
    .q   (release_sync)
  );

  ddc_sync u_sync_overrun (
    .clk (hclk),
    .rst (hrst),
    .d   (overrun_level),
    .q   (overrun_sync)
  );

  ddc_sync u_sync_core_idle (
    .clk (hclk),
    .rst (hrst),
    .d   (core_idle_level),
    .q   (core_idle_sync)
  );

  // Synchronizer toward clk
  ddc_sync u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  // Fabric handshake
  // The synchronizers read 0 for two cycles after hrst, so no operation starts before they have settled.
  // A core reset seen on hclk ends the operation at once with an error.
  assign fabric_op_ready = fabric_settle[1] & ~req & ~ack_sync;
  assign fabric_op_done = req & (ack_sync | core_reset_sync);
  assign fabric_op_error = core_reset_sync | answer_error;
  assign fabric_op_rdata = answer_rdata;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      fabric_settle <= 2'b00;
      req <= 1'b0;
    end else begin
      fabric_settle <= {fabric_settle[0], 1'b1};
      if (fabric_op_start) begin
        req <= 1'b1;
      end else if (fabric_op_done) begin
        req <= 1'b0;
      end
    end
  end

  // Held operation
  // No reset here, because the core samples these fields only while req is high.
  always_ff @(posedge hclk) begin
    if (fabric_op_start) begin
      held_kind <= fabric_op_kind;
      held_addr <= fabric_op_addr;
      held_data <= fabric_op_data;
    end
  end

  assign op_kind = held_kind;
  assign op_addr = {held_addr, 2'b00};
  assign op_data = held_data;

  // Core handshake
  // An operation whose request falls before it is done (a fabric reset) is finished without ack.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_settle <= 2'b00;
      draining <= 1'b1;
      busy <= 1'b0;
      dropped <= 1'b0;
      ack <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      op_valid <= 1'b0;
      if (draining) begin
        if (core_settle[1] & ~req_sync) begin
          draining <= 1'b0;
        end
      end else if (busy) begin
        if (~req_sync) begin
          dropped <= 1'b1;
        end
        if (op_done) begin
          busy <= 1'b0;
          ack <= req_sync & ~dropped;
        end
      end else if (ack) begin
        if (~req_sync) begin
          ack <= 1'b0;
        end
      end else if (req_sync) begin
        busy <= 1'b1;
        dropped <= 1'b0;
        op_valid <= 1'b1;
      end
    end
  end

  // Held answer
  // No reset here either, so that a core reset never changes an answer that hclk may still be taking.
  always_ff @(posedge clk) begin
    if (busy & op_done) begin
      answer_rdata <= op_rdata;
      answer_error <= op_error;
    end
  end

  // Stretched core reset
  // The level is high during the reset and for five cycles after each rising edge of the reset, so that hclk
  // samples even a two-cycle reset, while the end of a longer reset passes with no delay. The history flops
  // shift the reset itself and need no reset of their own.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[3:0], rst};
    core_reset_level <= rst | (|(reset_history[3:0] & ~reset_history[4:1]));
  end

endmodule
