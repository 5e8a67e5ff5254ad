// Reset synchronizer

module jre_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic synced;

  // Sample the pin without a clear, so that assertion and release are both
  // timed to clk and every flop behind takes reset as a synchronous input.
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    synced <= meta;
  end

  // Bypass the flops in test mode
  assign rst_n = test_mode ? rst_n_pin : synced;

endmodule
