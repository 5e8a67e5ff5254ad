// Reset synchronizer with an optional distribution stage

module jre_reset_sync #(
  // With COPIES above zero, a third stage of that many flops follows the
  // synchronizer, one for each partition or register group, so that each
  // group's reset starts at a flop placed beside it rather than at one flop
  // that drives the whole die
  parameter int COPIES = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n_pin,
  input  logic                                  test_mode,
  output logic [(COPIES > 0 ? COPIES : 1)-1:0]  rst_n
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
  if (COPIES > 0) begin : g_tree
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      logic q;

      // Kept, so that synthesis does not merge the copies into one flop
      (* keep *)
      always_ff @(posedge clk) begin
        q <= synced;
      end

      assign rst_n[copy] = test_mode ? rst_n_pin : q;
    end
  end else begin : g_single
    assign rst_n = test_mode ? rst_n_pin : synced;
  end

endmodule
