// Formal model of ICGx4_ASAP7_75t_L for the path stack check
//
// The check runs on one clock in cycle steps, with no clock edges of its own.
// The stack SRAM's gate is enabled by the SRAM's own ce_in, and the SRAM model
// acts only in a cycle with ce_in set, so a cycle in which the gate passes no
// edge is one in which the model does nothing either. The model therefore
// passes every edge. The gate's latch is simulated by the bench with
// rtl/models/ICGx4_ASAP7_75t_L.sv, not here.
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
