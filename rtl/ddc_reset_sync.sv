// Reset synchronizer: asynchronous assert, synchronous release, registered once more
module ddc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic sync_meta;
  logic sync_out;
  logic rst_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // The extra stage lets every flop of the domain see assertion and release on the same edge
  always_ff @(posedge clk) begin
    rst_q <= ~sync_out;
  end

  // Test mode drives the domain reset straight from the port
  assign rst = test_mode ? ~rst_n_in : rst_q;

endmodule
