// Rule commands start only while the sequencer is idle
module rule_start (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          req,
  input  logic [11:2]   req_addr,
  input  logic [31:0]   req_wdata,
  input  logic          req_write,
  input  logic [127:0]  rule_data,
  input  logic [3:0]    lane_idle,
  input  logic [3:0]    lane_doc,
  input  logic [3:0]    lane_beat,
  input  logic [3:0]    lane_key,
  input  logic [7:0]    lane_match,
  input  logic [3:0]    lane_depth_error,
  input  logic [3:0]    lane_protocol_error,
  input  logic [3:0]    lane_malformed,
  input  logic [1023:0] bank_read_data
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

  // Register block and rule port
  logic         ack;
  logic         busy;
  logic         rule_req_valid;
  logic         rule_req_ready;
  logic         rule_req_write;
  logic [2:0]   rule_req_bank;
  logic [7:0]   rule_req_row;
  logic [127:0] rule_req_data;
  logic         rule_rsp_valid;
  logic         rule_rsp_ready;
  logic [127:0] rule_rsp_data;

  // verilator lint_off PINCONNECTEMPTY
  jre_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .req                 (req),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_write           (req_write),
    .rule_data           (rule_data),
    .ack                 (ack),
    .busy                (busy),
    .ack_rdata           (),
    .ack_err             (),
    .core_in_reset       (),
    .error_flags         (),
    .lane_idle           (lane_idle),
    .lane_doc            (lane_doc),
    .lane_beat           (lane_beat),
    .lane_key            (lane_key),
    .lane_match          (lane_match),
    .lane_depth_error    (lane_depth_error),
    .lane_protocol_error (lane_protocol_error),
    .lane_malformed      (lane_malformed),
    .cfg_select          (),
    .rule_req_valid      (rule_req_valid),
    .rule_req_ready      (rule_req_ready),
    .rule_req_write      (rule_req_write),
    .rule_req_bank       (rule_req_bank),
    .rule_req_row        (rule_req_row),
    .rule_req_data       (rule_req_data),
    .rule_rsp_valid      (rule_rsp_valid),
    .rule_rsp_ready      (rule_rsp_ready),
    .rule_rsp_data       (rule_rsp_data)
  );

  jre_rule_port u_rule_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .rule_req_valid (rule_req_valid),
    .rule_req_ready (rule_req_ready),
    .rule_req_write (rule_req_write),
    .rule_req_bank  (rule_req_bank),
    .rule_req_row   (rule_req_row),
    .rule_req_data  (rule_req_data),
    .rule_rsp_valid (rule_rsp_valid),
    .rule_rsp_ready (rule_rsp_ready),
    .rule_rsp_data  (rule_rsp_data),
    .issue_select   (),
    .issue_write    (),
    .issue_row      (),
    .issue_data     (),
    .bank_read_data (bank_read_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Raise req only while ack and busy are low
  // The APB side sees both through two-flop synchronizers. Neither can rise again before
  // the core sees a new request, and an APB reset lasts long enough for a busy flag set by
  // a request that the reset cut short to reach the APB side (specification, Resets).
  // req may fall at any time, as it does on an APB reset, but every level of an APB
  // register lasts one apb_pclk period, over 9 clk cycles. Only 4 are assumed here.
  logic       req_before = 1'b0;
  logic [2:0] req_held = 3'd0;

  always_ff @(posedge clk) begin
    req_before <= req;
    if (req != req_before) begin
      req_held <= 3'd0;
    end else if (req_held != 3'd7) begin
      req_held <= req_held + 3'd1;
    end
  end

  always_comb begin
    if (checking && req != req_before) begin
      assume (req_held >= 3'd3);
    end
    if (req && !req_before) begin
      assume (!ack && !busy);
    end
  end

  // Check the sequencer at every start outside reset
  always_comb begin
    if (checking && rst_n && u_core_regs.rule_start) begin
      assert (!rule_req_valid && !rule_rsp_ready);
    end
  end

endmodule
