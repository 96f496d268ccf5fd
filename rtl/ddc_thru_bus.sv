// Through bus: two register stages from the west edge to the east edge
module ddc_thru_bus (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bus_in_valid,
  input  logic [255:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [255:0] bus_out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data_n;
  logic         stage1_clk;
  logic         stage2_clk;

  // Valid stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= bus_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Data stages load only with a valid word. Stage 2 also stays shut in reset, because its valid falls at
  // that edge and the output must hold while not valid.
  ddc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (bus_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  ddc_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid & ~rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= bus_in_data;
  end

  // Stage 2 holds the data inverted, because the kit's flip-flops have only an inverted output. The bus then
  // passes both stages with no inverter.
  always_ff @(posedge stage2_clk) begin
    stage2_data_n <= ~stage1_data;
  end

  assign bus_out_valid = stage2_valid;
  assign bus_out_data = ~stage2_data_n;

endmodule
