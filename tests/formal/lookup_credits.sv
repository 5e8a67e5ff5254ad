// Lookup port credits while a request is sent
module lookup_credits (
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

  // Lookup port, link registers and policy input FIFO
  // The policy input returns a credit only for a request that it moved on, so the lane's
  // credits and the requests in the link and the FIFO always add up to eight.
  logic        lkq_valid;
  logic        lkq_ready;
  logic [31:0] lkq_path;
  logic [4:0]  lkq_tag;
  logic        credits_full;
  logic        policy_lkq_valid;
  logic [31:0] policy_lkq_path;
  logic [4:0]  policy_lkq_tag;
  logic        policy_lkq_ready;

  // verilator lint_off PINCONNECTEMPTY
  jre_lookup_port u_lookup_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_write    (request_write),
`ifdef ECO_LOOKUP
    .local_write      (local_write),
`endif
    .request_path     (request_path),
    .request_tag      (request_tag),
    .request_full     (),
    .request_empty    (),
    .lkq_valid        (lkq_valid),
    .lkq_ready        (lkq_ready),
    .lkq_path         (lkq_path),
    .lkq_tag          (lkq_tag),
    .lkr_valid        (lkr_valid),
    .lkr_ready        (),
    .lkr_tag          (lkr_tag),
    .lkr_hit          (lkr_hit),
    .lkr_action       (lkr_action),
    .take             (take),
    .take_count       (take_count),
    .result_valid     (),
    .result_redact    (),
    .outstanding_full (),
    .outstanding_zero (),
    .credits_full     (credits_full)
  );

  jre_link_regs u_link_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_lkq_valid    (lkq_valid),
    .lane_lkq_path     (lkq_path),
    .lane_lkq_tag      (lkq_tag),
    .lane_lkq_ready    (lkq_ready),
    .lane_lkr_valid    (),
    .lane_lkr_tag      (),
    .lane_lkr_hit      (),
    .lane_lkr_action   (),
    .lane_lkr_ready    (1'b1),
    .policy_lkq_valid  (policy_lkq_valid),
    .policy_lkq_path   (policy_lkq_path),
    .policy_lkq_tag    (policy_lkq_tag),
    .policy_lkq_ready  (policy_lkq_ready),
    .policy_lkr_valid  (1'b0),
    .policy_lkr_tag    (5'd0),
    .policy_lkr_hit    (1'b0),
    .policy_lkr_action (7'd0),
    .policy_lkr_ready  ()
  );

  jre_policy_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .lkq_valid     (policy_lkq_valid),
    .lkq_path      (policy_lkq_path),
    .lkq_tag       (policy_lkq_tag),
    .lkq_ready     (policy_lkq_ready),
    .probe_full    (probe_full),
    .order_full    (order_full),
    .move          (),
    .bank_a_select (),
    .bank_b_select (),
    .bank_a        (),
    .bank_b        (),
    .row_a         (),
    .row_b         (),
    .probe_tag     (),
    .lane_tag      ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Check that a sent request leaves the credits short
  // The lane's idle flag needs credits_full, so its '!lkq_valid' term then adds nothing.
  always_comb begin
    if (checking && rst_n && lkq_valid) begin
      assert (!credits_full);
    end
  end

endmodule
