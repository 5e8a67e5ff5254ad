// Rule bank with its probe queues and answers
module jre_policy_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_move,
  input  logic [3:0]   lane_select_a,
  input  logic [3:0]   lane_select_b,
  input  logic [31:0]  lane_row_a,
  input  logic [31:0]  lane_row_b,
  input  logic [95:0]  lane_tag,
  output logic [3:0]   probe_full,
  input  logic         rule_issue,
  input  logic         rule_write,
  input  logic [7:0]   rule_row,
  input  logic [127:0] rule_data,
  output logic [127:0] read_data,
  input  logic [3:0]   answer_pop,
  output logic [3:0]   answer_empty,
  output logic [31:0]  answer_head
);

  logic [3:0]   probe_empty;
  logic [31:0]  probe_row;
  logic [95:0]  served_tag;
  logic [11:0]  answer_count;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [3:0]   serve;
  logic [3:0]   capture;
  logic [3:0]   answer_valid;
  logic         row_load;
  logic [127:0] row;

  genvar lane;

  // Queue the probes of each lane
  generate
    for (lane = 0; lane < 4; lane++) begin : g_queue
      jre_probe_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(lane_move[lane] && (lane_select_a[lane] || lane_select_b[lane])),
        .push_row(lane_select_a[lane] ? lane_row_a[8*lane +: 8] : lane_row_b[8*lane +: 8]),
        .push_tag(lane_tag[24*lane +: 24]),
        .pop(serve[lane]),
        .head_row(probe_row[8*lane +: 8]),
        .served_tag(served_tag[24*lane +: 24]),
        .empty(probe_empty[lane]),
        .full(probe_full[lane])
      );
    end
  endgenerate

  // Arbitrate for the bank
  jre_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .probe_empty(probe_empty),
    .probe_row(probe_row),
    .answer_count(answer_count),
    .rule_issue(rule_issue),
    .rule_write(rule_write),
    .rule_row(rule_row),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_address(sram_address),
    .serve(serve),
    .capture(capture),
    .answer_valid(answer_valid),
    .row_load(row_load)
  );

  // Read and write the bank
  jre_bank_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_ce),
    .we(sram_we),
    .address(sram_address),
    .write_data(rule_data),
    .row_load(row_load),
    .read_data(read_data),
    .row(row)
  );

  // Compare and queue answers
  generate
    for (lane = 0; lane < 4; lane++) begin : g_answer
      logic [23:0] compare_tag;
      logic        hit;
      logic [6:0]  action;

      always_ff @(posedge clk) begin
        if (capture[lane]) begin
          compare_tag <= served_tag[24*lane +: 24];
        end
      end

      jre_tag_compare u_compare (
        .row(row),
        .tag(compare_tag),
        .hit(hit),
        .action(action)
      );

      jre_answer_fifo u_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .push(answer_valid[lane]),
        .push_hit(hit),
        .push_action(action),
        .pop(answer_pop[lane]),
        .head_hit(answer_head[8*lane+7]),
        .head_action(answer_head[8*lane +: 7]),
        .count(answer_count[3*lane +: 3]),
        .empty(answer_empty[lane])
      );
    end
  endgenerate

endmodule
