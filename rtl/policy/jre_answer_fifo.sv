// Answer FIFO of one lane and bank
module jre_answer_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic       push_hit,
  input  logic [6:0] push_action,
  input  logic       pop,
  output logic       head_hit,
  output logic [6:0] head_action,
  output logic [2:0] count,
  output logic       empty
);

  // verilator lint_off PINCONNECTEMPTY
  jre_policy_fifo #(
    .WIDTH(8),
    .ADDR_BITS(2),
    .DEPTH(4)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data({push_hit, push_action}),
    .pop(pop),
    .head({head_hit, head_action}),
    .count(count),
    .empty(empty),
    .full()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
