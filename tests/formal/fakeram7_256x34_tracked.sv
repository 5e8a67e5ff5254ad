// Stack SRAM with one tracked row
// Stands in for the simulation model of the same name in the path stack check. Only the
// row at the check's tracked position keeps its data. A read of any other row returns the
// check's free input other_row, so a proof for every position holds for the whole SRAM.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] tracked_row;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == path_stack_check.position) begin
      tracked_row <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (addr_in == path_stack_check.position) ? tracked_row : path_stack_check.other_row;
    end
  end

endmodule
