// Policy order FIFO and join
module jre_policy_join (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        order_push,
  input  logic [4:0]  order_tag,
  input  logic [2:0]  order_bank_a,
  input  logic [2:0]  order_bank_b,
  output logic        order_full,
  input  logic [7:0]  answer_empty,
  input  logic [63:0] answer_head,
  output logic [7:0]  answer_pop,
  output logic        lkr_valid,
  output logic [4:0]  lkr_tag,
  output logic        lkr_hit,
  output logic [6:0]  lkr_action,
  input  logic        lkr_ready
);

  logic        head_valid;
  logic        load;
  logic [10:0] load_data;
  logic [4:0]  head_tag;
  logic [7:0]  select_a;
  logic [7:0]  select_b;
  logic        ready_a;
  logic        ready_b;
  logic [7:0]  answer_a;
  logic [7:0]  answer_b;
  logic        take;

  // Queue the request order
  jre_policy_head_fifo #(
    .WIDTH(11),
    .ADDR_BITS(3),
    .DEPTH(8)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(order_push),
    .push_data({order_tag, order_bank_a, order_bank_b}),
    .pop(take),
    .head_valid(head_valid),
    .load(load),
    .load_data(load_data),
    .full(order_full)
  );

  // Decode the banks on the way into the head
  always_ff @(posedge clk) begin
    if (load) begin
      head_tag <= load_data[10:6];
      select_a <= 8'd1 << load_data[5:3];
      select_b <= 8'd1 << load_data[2:0];
    end
  end

  // Wait for both answers and a free output
  assign ready_a = |(select_a & ~answer_empty);
  assign ready_b = |(select_b & ~answer_empty);
  assign take = head_valid && ready_a && ready_b && (!lkr_valid || lkr_ready);
  assign answer_pop = (select_a | select_b) & {8{take}};

  // Pick both answers
  always_comb begin
    answer_a = 8'd0;
    answer_b = 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      answer_a = answer_a | (answer_head[8*bank +: 8] & {8{select_a[bank]}});
      answer_b = answer_b | (answer_head[8*bank +: 8] & {8{select_b[bank]}});
    end
  end

  // Load the result
  // Probe b's answer needs no masking because a miss already carries action 0 from the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkr_valid <= 1'b0;
      lkr_tag <= 5'd0;
      lkr_hit <= 1'b0;
      lkr_action <= 7'd0;
    end else if (take) begin
      lkr_valid <= 1'b1;
      lkr_tag <= head_tag;
      lkr_hit <= answer_a[7] || answer_b[7];
      lkr_action <= answer_a[7] ? answer_a[6:0] : answer_b[6:0];
    end else if (lkr_ready) begin
      lkr_valid <= 1'b0;
    end
  end

endmodule
