// SRAM clock gate
module jre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use a fixed ICGx4, since an SRAM clock pin loads about 25 fF and an ICGx1
  // drives it with about 195 ps of slew at TT against the 60 ps clock-pin limit
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
