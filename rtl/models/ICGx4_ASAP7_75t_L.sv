// Simulation model of ICGx4_ASAP7_75t_L
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule
