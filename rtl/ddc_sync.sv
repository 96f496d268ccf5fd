// Two-flop synchronizer for a single-bit level
module ddc_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= d;
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
