// Policy input FIFO and hash split
module jre_policy_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lkq_valid,
  input  logic [31:0] lkq_path,
  input  logic [4:0]  lkq_tag,
  output logic        lkq_ready,
  input  logic [7:0]  probe_full,
  input  logic        order_full,
  output logic        move,
  output logic [7:0]  bank_a_select,
  output logic [7:0]  bank_b_select,
  output logic [2:0]  bank_a,
  output logic [2:0]  bank_b,
  output logic [7:0]  row_a,
  output logic [7:0]  row_b,
  output logic [23:0] probe_tag,
  output logic [4:0]  lane_tag
);

  logic [36:0] head;
  logic [31:0] head_path;
  logic [2:0]  distance;
  logic        empty;

  // Request FIFO
  // The lane's eight credits keep it from overflowing, so lkq_valid is not checked against full.
  // verilator lint_off PINCONNECTEMPTY
  jre_policy_fifo #(
    .WIDTH(37),
    .ADDR_BITS(3)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(lkq_valid),
    .push_data({lkq_tag, lkq_path}),
    .pop(move),
    .head(head),
    .count(),
    .empty(empty),
    .full()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Split the path hash
  assign head_path = head[31:0];
  assign lane_tag = head[36:32];
  assign distance = (head_path[13:11] == 3'd0) ? 3'd1 : head_path[13:11];
  assign bank_a = head_path[2:0];
  assign bank_b = head_path[2:0] ^ distance;
  assign row_a = head_path[10:3];
  assign row_b = {head_path[7:3], head_path[16:14]};
  assign probe_tag = head_path[31:8];

  always_comb begin
    bank_a_select = '0;
    bank_b_select = '0;
    bank_a_select[bank_a] = 1'b1;
    bank_b_select[bank_b] = 1'b1;
  end

  // Move to the probe queues
  assign move = !empty && !probe_full[bank_a] && !probe_full[bank_b] && !order_full;

  // Return the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkq_ready <= 1'b0;
    end else begin
      lkq_ready <= move;
    end
  end

endmodule
