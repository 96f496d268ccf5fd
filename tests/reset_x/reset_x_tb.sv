`timescale 1ns/1ps

// Idle run through both resets from an unknown state
module reset_x_tb;
  localparam real CLK_HALF = 0.34;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int SETTLE_CYCLES = 2;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic render_ready, score_valid, score_flag, bus_out_valid;
  logic ahb_hreadyout, ahb_hresp;
  logic [15:0] score_value, scan_out;
  logic [31:0] ahb_hrdata;
  logic [255:0] bus_out_data;

  int core_cycles = -1;
  int fabric_cycles = -1;
  int checks = 0;
  int unknown [string];
  realtime first_unknown [string];

  always #(CLK_HALF) clk = ~clk;
  initial #0.3 forever #(HCLK_HALF) hclk = ~hclk;

  caiman_ddc dut (
    .clk, .hclk, .rst_n, .hresetn,
    .render_valid(1'b0), .render_ready, .render_coverage('0), .render_class('0),
    .meas_valid(1'b0), .meas_trans('0), .meas_refl('0),
    .score_valid, .score_value, .score_flag,
    .bus_in_valid(1'b0), .bus_in_data('0), .bus_out_valid, .bus_out_data,
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata('0), .ahb_hready(1'b1), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out
  );

  function automatic void check(string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) first_unknown[name] = $realtime;
      unknown[name]++;
    end
  endfunction

  // Control outputs must be known from the third cycle after the first release
  // on, later resets of one domain included. They are sampled mid-cycle.
  always @(posedge clk) if (core_cycles >= 0) core_cycles++;
  always @(posedge hclk) if (fabric_cycles >= 0) fabric_cycles++;

  // scan_out is left out: in use it shows the last flip-flop of each chain,
  // which needs no reset, so it is a test output and carries no control.
  always @(negedge clk) begin
    if (core_cycles >= SETTLE_CYCLES) begin
      check("render_ready", render_ready);
      check("score_valid", score_valid);
      check("score_flag", score_flag);
      check("score_value", score_value);
      check("bus_out_valid", bus_out_valid);
    end
  end

  always @(negedge hclk) begin
    if (fabric_cycles >= SETTLE_CYCLES) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  // Each reset is asserted asynchronously and released between edges
  task automatic pulse_core(int cycles);
    #0.1 rst_n = 0;
    repeat (cycles) @(posedge clk);
    @(negedge clk) rst_n = 1;
    if (core_cycles < 0) core_cycles = 0;
  endtask

  task automatic pulse_fabric(int cycles);
    #0.2 hresetn = 0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk) hresetn = 1;
    if (fabric_cycles < 0) fabric_cycles = 0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    fork
      pulse_core(RESET_CYCLES);
      pulse_fabric(RESET_CYCLES);
    join
    repeat (IDLE_CYCLES) @(posedge hclk);

    // Each reset alone, the other domain running
    pulse_core(RESET_CYCLES / 2);
    repeat (IDLE_CYCLES / 3) @(posedge hclk);
    pulse_fabric(RESET_CYCLES / 2);
    repeat (IDLE_CYCLES / 3) @(posedge hclk);

    foreach (unknown[name])
      $display("FAIL %s unknown in %0d cycles, first at %0t", name, unknown[name], first_unknown[name]);
    if (checks == 0 || unknown.num()) begin
      $error("reset_x: %0d of 9 control outputs unknown after reset, %0d samples", unknown.num(), checks);
    end else begin
      $display("PASS reset_x: control outputs known in %0d samples", checks);
    end
    $finish;
  end
endmodule
