// Policy partition
module jre_policy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         lkq0_valid,
  output logic         lkq0_ready,
  input  logic [31:0]  lkq0_path,
  input  logic [4:0]   lkq0_tag,
  output logic         lkr0_valid,
  input  logic         lkr0_ready,
  output logic [4:0]   lkr0_tag,
  output logic         lkr0_hit,
  output logic [6:0]   lkr0_action,
  input  logic         lkq1_valid,
  output logic         lkq1_ready,
  input  logic [31:0]  lkq1_path,
  input  logic [4:0]   lkq1_tag,
  output logic         lkr1_valid,
  input  logic         lkr1_ready,
  output logic [4:0]   lkr1_tag,
  output logic         lkr1_hit,
  output logic [6:0]   lkr1_action,
  input  logic         lkq2_valid,
  output logic         lkq2_ready,
  input  logic [31:0]  lkq2_path,
  input  logic [4:0]   lkq2_tag,
  output logic         lkr2_valid,
  input  logic         lkr2_ready,
  output logic [4:0]   lkr2_tag,
  output logic         lkr2_hit,
  output logic [6:0]   lkr2_action,
  input  logic         lkq3_valid,
  output logic         lkq3_ready,
  input  logic [31:0]  lkq3_path,
  input  logic [4:0]   lkq3_tag,
  output logic         lkr3_valid,
  input  logic         lkr3_ready,
  output logic [4:0]   lkr3_tag,
  output logic         lkr3_hit,
  output logic [6:0]   lkr3_action,
  input  logic         rule_req_valid,
  output logic         rule_req_ready,
  input  logic         rule_req_write,
  input  logic [2:0]   rule_req_bank,
  input  logic [7:0]   rule_req_row,
  input  logic [127:0] rule_req_data,
  output logic         rule_rsp_valid,
  input  logic         rule_rsp_ready,
  output logic [127:0] rule_rsp_data
);

  logic [3:0]    lkq_valid;
  logic [127:0]  lkq_path;
  logic [19:0]   lkq_tag;
  logic [3:0]    lkq_ready;
  logic [3:0]    lkr_valid;
  logic [19:0]   lkr_tag;
  logic [3:0]    lkr_hit;
  logic [27:0]   lkr_action;
  logic [3:0]    lkr_ready;

  logic [3:0]    move;
  logic [31:0]   select_a;
  logic [31:0]   select_b;
  logic [11:0]   bank_a;
  logic [11:0]   bank_b;
  logic [31:0]   row_a;
  logic [31:0]   row_b;
  logic [95:0]   probe_tag;
  logic [19:0]   lane_tag;
  logic [3:0]    order_full;
  logic [31:0]   probe_full;
  logic [31:0]   answer_empty;
  logic [255:0]  answer_head;
  logic [31:0]   answer_pop;

  logic [7:0]    issue_select;
  logic          issue_write;
  logic [7:0]    issue_row;
  logic [127:0]  issue_data;
  logic [1023:0] bank_read_data;

  genvar lane;
  genvar bank;

  // Gather the lane ports
  assign lkq_valid = {lkq3_valid, lkq2_valid, lkq1_valid, lkq0_valid};
  assign lkq_path = {lkq3_path, lkq2_path, lkq1_path, lkq0_path};
  assign lkq_tag = {lkq3_tag, lkq2_tag, lkq1_tag, lkq0_tag};
  assign lkr_ready = {lkr3_ready, lkr2_ready, lkr1_ready, lkr0_ready};

  assign {lkq3_ready, lkq2_ready, lkq1_ready, lkq0_ready} = lkq_ready;
  assign {lkr3_valid, lkr2_valid, lkr1_valid, lkr0_valid} = lkr_valid;
  assign {lkr3_tag, lkr2_tag, lkr1_tag, lkr0_tag} = lkr_tag;
  assign {lkr3_hit, lkr2_hit, lkr1_hit, lkr0_hit} = lkr_hit;
  assign {lkr3_action, lkr2_action, lkr1_action, lkr0_action} = lkr_action;

  // Tie off scan
  // The chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan;
  assign unused_scan = ^scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // Build the lane inputs and joins
  // Per-bank signals are indexed 8*lane+bank (lane side) or 4*bank+lane (bank side).
  generate
    for (lane = 0; lane < 4; lane++) begin : g_lane
      logic [7:0]  lane_probe_full;
      logic [7:0]  lane_answer_empty;
      logic [63:0] lane_answer_head;
      logic [7:0]  lane_answer_pop;

      for (bank = 0; bank < 8; bank++) begin : g_route
        assign lane_probe_full[bank] = probe_full[4*bank+lane];
        assign lane_answer_empty[bank] = answer_empty[4*bank+lane];
        assign lane_answer_head[8*bank +: 8] = answer_head[32*bank+8*lane +: 8];
        assign answer_pop[4*bank+lane] = lane_answer_pop[bank];
      end

      jre_policy_input u_input (
        .clk(clk),
        .rst_n(rst_n),
        .lkq_valid(lkq_valid[lane]),
        .lkq_path(lkq_path[32*lane +: 32]),
        .lkq_tag(lkq_tag[5*lane +: 5]),
        .lkq_ready(lkq_ready[lane]),
        .probe_full(lane_probe_full),
        .order_full(order_full[lane]),
        .move(move[lane]),
        .bank_a_select(select_a[8*lane +: 8]),
        .bank_b_select(select_b[8*lane +: 8]),
        .bank_a(bank_a[3*lane +: 3]),
        .bank_b(bank_b[3*lane +: 3]),
        .row_a(row_a[8*lane +: 8]),
        .row_b(row_b[8*lane +: 8]),
        .probe_tag(probe_tag[24*lane +: 24]),
        .lane_tag(lane_tag[5*lane +: 5])
      );

      jre_policy_join u_join (
        .clk(clk),
        .rst_n(rst_n),
        .order_push(move[lane]),
        .order_tag(lane_tag[5*lane +: 5]),
        .order_bank_a(bank_a[3*lane +: 3]),
        .order_bank_b(bank_b[3*lane +: 3]),
        .order_full(order_full[lane]),
        .answer_empty(lane_answer_empty),
        .answer_head(lane_answer_head),
        .answer_pop(lane_answer_pop),
        .lkr_valid(lkr_valid[lane]),
        .lkr_tag(lkr_tag[5*lane +: 5]),
        .lkr_hit(lkr_hit[lane]),
        .lkr_action(lkr_action[7*lane +: 7]),
        .lkr_ready(lkr_ready[lane])
      );
    end
  endgenerate

  // Build the rule banks
  generate
    for (bank = 0; bank < 8; bank++) begin : g_bank
      logic [3:0] bank_select_a;
      logic [3:0] bank_select_b;

      for (lane = 0; lane < 4; lane++) begin : g_route
        assign bank_select_a[lane] = select_a[8*lane+bank];
        assign bank_select_b[lane] = select_b[8*lane+bank];
      end

      jre_policy_bank u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .lane_move(move),
        .lane_select_a(bank_select_a),
        .lane_select_b(bank_select_b),
        .lane_row_a(row_a),
        .lane_row_b(row_b),
        .lane_tag(probe_tag),
        .probe_full(probe_full[4*bank +: 4]),
        .rule_issue(issue_select[bank]),
        .rule_write(issue_write),
        .rule_row(issue_row),
        .rule_data(issue_data),
        .read_data(bank_read_data[128*bank +: 128]),
        .answer_pop(answer_pop[4*bank +: 4]),
        .answer_empty(answer_empty[4*bank +: 4]),
        .answer_head(answer_head[32*bank +: 32])
      );
    end
  endgenerate

  // Serve rule accesses
  jre_rule_port u_rule_port (
    .clk(clk),
    .rst_n(rst_n),
    .rule_req_valid(rule_req_valid),
    .rule_req_ready(rule_req_ready),
    .rule_req_write(rule_req_write),
    .rule_req_bank(rule_req_bank),
    .rule_req_row(rule_req_row),
    .rule_req_data(rule_req_data),
    .rule_rsp_valid(rule_rsp_valid),
    .rule_rsp_ready(rule_rsp_ready),
    .rule_rsp_data(rule_rsp_data),
    .issue_select(issue_select),
    .issue_write(issue_write),
    .issue_row(issue_row),
    .issue_data(issue_data),
    .bank_read_data(bank_read_data)
  );

endmodule
