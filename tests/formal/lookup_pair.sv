// Lane lookup port against its mutant
// With ECO_LOOKUP defined, the ECO copy of the port against its mutant. That
// copy adds local_write, the lane's own answer to a key past the overflow
// byte, a free input like the others and shared by both sides.
module lookup_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_write,
`ifdef ECO_LOOKUP
  input  logic        local_write,
`endif
  input  logic [31:0] request_path,
  input  logic [4:0]  request_tag,
  input  logic        lkr_valid,
  input  logic [4:0]  lkr_tag,
  input  logic        lkr_hit,
  input  logic [6:0]  lkr_action,
  input  logic        take,
  input  logic [1:0]  take_count,
  input  logic [7:0]  probe_full,
  input  logic        order_full
);

  logic checking = 1'b0;

  // Start in reset
  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // Build both sides
  // Side 0 holds the original port and side 1 the mutant. Each side has its own link
  // registers and policy input FIFO, the only reader of lkq_* in the top and the policy.
  logic [1:0]       request_full;
  logic [1:0]       request_empty;
  logic [1:0]       lkq_valid;
  logic [1:0]       lkq_ready;
  logic [1:0][31:0] lkq_path;
  logic [1:0][4:0]  lkq_tag;
  logic [1:0]       lkr_ready;
  logic [1:0][2:0]  result_valid;
  logic [1:0][2:0]  result_redact;
  logic [1:0]       outstanding_full;
  logic [1:0]       outstanding_zero;
  logic [1:0]       credits_full;
  logic [1:0]       policy_lkq_valid;
  logic [1:0][31:0] policy_lkq_path;
  logic [1:0][4:0]  policy_lkq_tag;
  logic [1:0]       policy_lkq_ready;
  logic [1:0]       lane_lkr_valid;
  logic [1:0][4:0]  lane_lkr_tag;
  logic [1:0]       lane_lkr_hit;
  logic [1:0][6:0]  lane_lkr_action;
  logic [1:0]       move;
  logic [1:0][7:0]  bank_a_select;
  logic [1:0][7:0]  bank_b_select;
  logic [1:0][2:0]  bank_a;
  logic [1:0][2:0]  bank_b;
  logic [1:0][7:0]  row_a;
  logic [1:0][7:0]  row_b;
  logic [1:0][23:0] probe_tag;
  logic [1:0][4:0]  lane_tag;

  jre_lookup_port u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_write    (request_write),
`ifdef ECO_LOOKUP
    .local_write      (local_write),
`endif
    .request_path     (request_path),
    .request_tag      (request_tag),
    .request_full     (request_full[0]),
    .request_empty    (request_empty[0]),
    .lkq_valid        (lkq_valid[0]),
    .lkq_ready        (lkq_ready[0]),
    .lkq_path         (lkq_path[0]),
    .lkq_tag          (lkq_tag[0]),
    .lkr_valid        (lane_lkr_valid[0]),
    .lkr_ready        (lkr_ready[0]),
    .lkr_tag          (lane_lkr_tag[0]),
    .lkr_hit          (lane_lkr_hit[0]),
    .lkr_action       (lane_lkr_action[0]),
    .take             (take),
    .take_count       (take_count),
    .result_valid     (result_valid[0]),
    .result_redact    (result_redact[0]),
    .outstanding_full (outstanding_full[0]),
    .outstanding_zero (outstanding_zero[0]),
    .credits_full     (credits_full[0])
  );

  jre_lookup_port_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_write    (request_write),
`ifdef ECO_LOOKUP
    .local_write      (local_write),
`endif
    .request_path     (request_path),
    .request_tag      (request_tag),
    .request_full     (request_full[1]),
    .request_empty    (request_empty[1]),
    .lkq_valid        (lkq_valid[1]),
    .lkq_ready        (lkq_ready[1]),
    .lkq_path         (lkq_path[1]),
    .lkq_tag          (lkq_tag[1]),
    .lkr_valid        (lane_lkr_valid[1]),
    .lkr_ready        (lkr_ready[1]),
    .lkr_tag          (lane_lkr_tag[1]),
    .lkr_hit          (lane_lkr_hit[1]),
    .lkr_action       (lane_lkr_action[1]),
    .take             (take),
    .take_count       (take_count),
    .result_valid     (result_valid[1]),
    .result_redact    (result_redact[1]),
    .outstanding_full (outstanding_full[1]),
    .outstanding_zero (outstanding_zero[1]),
    .credits_full     (credits_full[1])
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    // verilator lint_off PINCONNECTEMPTY
    jre_link_regs u_link_regs (
      .clk               (clk),
      .rst_n             (rst_n),
      .lane_lkq_valid    (lkq_valid[side]),
      .lane_lkq_path     (lkq_path[side]),
      .lane_lkq_tag      (lkq_tag[side]),
      .lane_lkq_ready    (lkq_ready[side]),
      .lane_lkr_valid    (lane_lkr_valid[side]),
      .lane_lkr_tag      (lane_lkr_tag[side]),
      .lane_lkr_hit      (lane_lkr_hit[side]),
      .lane_lkr_action   (lane_lkr_action[side]),
      .lane_lkr_ready    (lkr_ready[side]),
      .policy_lkq_valid  (policy_lkq_valid[side]),
      .policy_lkq_path   (policy_lkq_path[side]),
      .policy_lkq_tag    (policy_lkq_tag[side]),
      .policy_lkq_ready  (policy_lkq_ready[side]),
      .policy_lkr_valid  (lkr_valid),
      .policy_lkr_tag    (lkr_tag),
      .policy_lkr_hit    (lkr_hit),
      .policy_lkr_action (lkr_action),
      .policy_lkr_ready  ()
    );
    // verilator lint_on PINCONNECTEMPTY

    jre_policy_input u_input (
      .clk           (clk),
      .rst_n         (rst_n),
      .lkq_valid     (policy_lkq_valid[side]),
      .lkq_path      (policy_lkq_path[side]),
      .lkq_tag       (policy_lkq_tag[side]),
      .lkq_ready     (policy_lkq_ready[side]),
      .probe_full    (probe_full),
      .order_full    (order_full),
      .move          (move[side]),
      .bank_a_select (bank_a_select[side]),
      .bank_b_select (bank_b_select[side]),
      .bank_a        (bank_a[side]),
      .bank_b        (bank_b[side]),
      .row_a         (row_a[side]),
      .row_b         (row_b[side]),
      .probe_tag     (probe_tag[side]),
      .lane_tag      (lane_tag[side])
    );
  end

  // Compare what leaves the pair
  // lkq_path is left out, since only the policy input FIFO reads it.
  always_comb begin
    if (checking) begin
      assert (request_full[1] == request_full[0]);
      assert (request_empty[1] == request_empty[0]);
      assert (result_valid[1] == result_valid[0]);
      assert (result_redact[1] == result_redact[0]);
      assert (outstanding_full[1] == outstanding_full[0]);
      assert (outstanding_zero[1] == outstanding_zero[0]);
      assert (credits_full[1] == credits_full[0]);
      assert (lkq_valid[1] == lkq_valid[0]);
      assert (lkq_tag[1] == lkq_tag[0]);
      assert (lkr_ready[1] == lkr_ready[0]);
      assert (move[1] == move[0]);
      assert (bank_a_select[1] == bank_a_select[0]);
      assert (bank_b_select[1] == bank_b_select[0]);
      assert (bank_a[1] == bank_a[0]);
      assert (bank_b[1] == bank_b[0]);
      assert (row_a[1] == row_a[0]);
      assert (row_b[1] == row_b[0]);
      assert (probe_tag[1] == probe_tag[0]);
      assert (lane_tag[1] == lane_tag[0]);
    end
  end

endmodule
