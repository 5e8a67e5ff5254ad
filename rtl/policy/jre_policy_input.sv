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

  logic        head_valid;
  logic        load;
  logic [36:0] load_data;
  logic [31:0] load_path;
  logic [2:0]  load_distance;
  logic [2:0]  load_bank_b;
  logic [31:0] head_path;

  // Queue the requests
  // lkq_valid is not checked against full because the eight credits of the lane keep the FIFO
  // from overflowing.
  // verilator lint_off PINCONNECTEMPTY
  jre_policy_head_fifo #(
    .WIDTH(37),
    .ADDR_BITS(3),
    .DEPTH(8)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(lkq_valid),
    .push_data({lkq_tag, lkq_path}),
    .pop(move),
    .head_valid(head_valid),
    .load(load),
    .load_data(load_data),
    .full()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Split the path hash on the way into the head
  assign load_path = load_data[31:0];
  assign load_distance = (load_path[13:11] == 3'd0) ? 3'd1 : load_path[13:11];
  assign load_bank_b = load_path[2:0] ^ load_distance;

  always_ff @(posedge clk) begin
    if (load) begin
      head_path <= load_path;
      lane_tag <= load_data[36:32];
      bank_b <= load_bank_b;
      bank_a_select <= 8'd1 << load_path[2:0];
      bank_b_select <= 8'd1 << load_bank_b;
    end
  end

  assign bank_a = head_path[2:0];
  assign row_a = head_path[10:3];
  assign row_b = {head_path[7:3], head_path[16:14]};
  assign probe_tag = head_path[31:8];

  // Move to the probe queues
  assign move = head_valid && !(|(probe_full & bank_a_select)) && !(|(probe_full & bank_b_select))
                && !order_full;

  // Return the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkq_ready <= 1'b0;
    end else begin
      lkq_ready <= move;
    end
  end

endmodule
