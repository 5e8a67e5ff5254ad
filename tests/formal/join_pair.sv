// Policy join against its mutant
module join_pair (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          order_push,
  input  logic [4:0]    order_tag,
  input  logic [2:0]    order_bank_a,
  input  logic [2:0]    order_bank_b,
  input  logic [7:0]    answer_push,
  input  logic [1023:0] answer_row,
  input  logic [191:0]  answer_tag,
  input  logic          policy_lkq_ready,
  input  logic          request_write,
  input  logic [31:0]   request_path,
  input  logic [4:0]    request_tag,
  input  logic          take,
  input  logic [1:0]    take_count
);

  logic        checking = 1'b0;
  logic [7:0]  answer_empty;
  logic [63:0] answer_head;

  // Start in reset
  // The top's core reset copies all come from one synchronizer flop, so the join, the
  // link registers and the lookup port share one reset here.
  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // Answer FIFOs of one lane, shared by both sides
  // They pop on the original side, so a mutant that pops differently fails the answer_pop
  // assertion in the same cycle.
  logic [7:0] reference_pop;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       hit;
    logic [6:0] action;

    jre_tag_compare u_compare (
      .row    (answer_row[128*bank +: 128]),
      .tag    (answer_tag[24*bank +: 24]),
      .hit    (hit),
      .action (action)
    );

    // verilator lint_off PINCONNECTEMPTY
    jre_answer_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (answer_push[bank]),
      .push_hit    (hit),
      .push_action (action),
      .pop         (reference_pop[bank]),
      .head_hit    (answer_head[8*bank+7]),
      .head_action (answer_head[8*bank +: 7]),
      .count       (),
      .empty       (answer_empty[bank])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // Build both sides
  // Side 0 holds the original join and side 1 the mutant. Each side has its own link
  // registers and lookup port, which are the only readers of lkr_* in the top and the lane.
  logic [1:0]       order_full;
  logic [1:0][7:0]  answer_pop;
  logic [1:0]       lkr_valid;
  logic [1:0][4:0]  lkr_tag;
  logic [1:0]       lkr_hit;
  logic [1:0][6:0]  lkr_action;
  logic [1:0]       lkr_ready;
  logic [1:0]       lane_lkq_valid;
  logic [1:0][31:0] lane_lkq_path;
  logic [1:0][4:0]  lane_lkq_tag;
  logic [1:0]       lane_lkq_ready;
  logic [1:0]       lane_lkr_valid;
  logic [1:0][4:0]  lane_lkr_tag;
  logic [1:0]       lane_lkr_hit;
  logic [1:0][6:0]  lane_lkr_action;
  logic [1:0]       lane_lkr_ready;
  logic [1:0]       policy_lkq_valid;
  logic [1:0][31:0] policy_lkq_path;
  logic [1:0][4:0]  policy_lkq_tag;
  logic [1:0]       request_full;
  logic [1:0]       request_empty;
  logic [1:0][2:0]  result_valid;
  logic [1:0][2:0]  result_redact;
  logic [1:0]       outstanding_full;
  logic [1:0]       outstanding_zero;
  logic [1:0]       credits_full;

  assign reference_pop = answer_pop[0];

  jre_policy_join u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .order_push   (order_push),
    .order_tag    (order_tag),
    .order_bank_a (order_bank_a),
    .order_bank_b (order_bank_b),
    .order_full   (order_full[0]),
    .answer_empty (answer_empty),
    .answer_head  (answer_head),
    .answer_pop   (answer_pop[0]),
    .lkr_valid    (lkr_valid[0]),
    .lkr_tag      (lkr_tag[0]),
    .lkr_hit      (lkr_hit[0]),
    .lkr_action   (lkr_action[0]),
    .lkr_ready    (lkr_ready[0])
  );

  jre_policy_join_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .order_push   (order_push),
    .order_tag    (order_tag),
    .order_bank_a (order_bank_a),
    .order_bank_b (order_bank_b),
    .order_full   (order_full[1]),
    .answer_empty (answer_empty),
    .answer_head  (answer_head),
    .answer_pop   (answer_pop[1]),
    .lkr_valid    (lkr_valid[1]),
    .lkr_tag      (lkr_tag[1]),
    .lkr_hit      (lkr_hit[1]),
    .lkr_action   (lkr_action[1]),
    .lkr_ready    (lkr_ready[1])
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    jre_link_regs u_link_regs (
      .clk               (clk),
      .rst_n             (rst_n),
      .lane_lkq_valid    (lane_lkq_valid[side]),
      .lane_lkq_path     (lane_lkq_path[side]),
      .lane_lkq_tag      (lane_lkq_tag[side]),
      .lane_lkq_ready    (lane_lkq_ready[side]),
      .lane_lkr_valid    (lane_lkr_valid[side]),
      .lane_lkr_tag      (lane_lkr_tag[side]),
      .lane_lkr_hit      (lane_lkr_hit[side]),
      .lane_lkr_action   (lane_lkr_action[side]),
      .lane_lkr_ready    (lane_lkr_ready[side]),
      .policy_lkq_valid  (policy_lkq_valid[side]),
      .policy_lkq_path   (policy_lkq_path[side]),
      .policy_lkq_tag    (policy_lkq_tag[side]),
      .policy_lkq_ready  (policy_lkq_ready),
      .policy_lkr_valid  (lkr_valid[side]),
      .policy_lkr_tag    (lkr_tag[side]),
      .policy_lkr_hit    (lkr_hit[side]),
      .policy_lkr_action (lkr_action[side]),
      .policy_lkr_ready  (lkr_ready[side])
    );

    jre_lookup_port u_lookup_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .request_write    (request_write),
      .request_path     (request_path),
      .request_tag      (request_tag),
      .request_full     (request_full[side]),
      .request_empty    (request_empty[side]),
      .lkq_valid        (lane_lkq_valid[side]),
      .lkq_ready        (lane_lkq_ready[side]),
      .lkq_path         (lane_lkq_path[side]),
      .lkq_tag          (lane_lkq_tag[side]),
      .lkr_valid        (lane_lkr_valid[side]),
      .lkr_ready        (lane_lkr_ready[side]),
      .lkr_tag          (lane_lkr_tag[side]),
      .lkr_hit          (lane_lkr_hit[side]),
      .lkr_action       (lane_lkr_action[side]),
      .take             (take),
      .take_count       (take_count),
      .result_valid     (result_valid[side]),
      .result_redact    (result_redact[side]),
      .outstanding_full (outstanding_full[side]),
      .outstanding_zero (outstanding_zero[side]),
      .credits_full     (credits_full[side])
    );
  end

  // Compare what leaves the pair
  // lkr_hit and lkr_action are left out, since only the lookup port reads them.
  always_comb begin
    if (checking) begin
      assert (order_full[1] == order_full[0]);
      assert (answer_pop[1] == answer_pop[0]);
      assert (policy_lkq_valid[1] == policy_lkq_valid[0]);
      assert (policy_lkq_path[1] == policy_lkq_path[0]);
      assert (policy_lkq_tag[1] == policy_lkq_tag[0]);
      assert (request_full[1] == request_full[0]);
      assert (request_empty[1] == request_empty[0]);
      assert (result_valid[1] == result_valid[0]);
      assert (result_redact[1] == result_redact[0]);
      assert (outstanding_full[1] == outstanding_full[0]);
      assert (outstanding_zero[1] == outstanding_zero[0]);
      assert (credits_full[1] == credits_full[0]);
      assert (lane_lkr_ready[1] == lane_lkr_ready[0]);
    end
  end

endmodule
