// Rule port against its mutant
module rule_port_pair (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          command_write,
  input  logic [2:0]    command_bank,
  input  logic [7:0]    command_row,
  input  logic [127:0]  write_data,
  input  logic [1023:0] bank_read_data
);

  logic checking = 1'b0;

  // Start in reset
  // The sequencer and the policy take copies of one synchronized core reset.
  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // Build both sides
  // Side 0 holds the original port and side 1 the mutant, each behind its own copy of the
  // top's rule sequencer. The bank read data is shared, which holds while the issue
  // outputs, and so the bank contents, agree.
  logic [1:0]         done;
  logic [1:0][127:0]  read_data;
  logic [1:0]         rule_req_valid;
  logic [1:0]         rule_req_ready;
  logic [1:0]         rule_req_write;
  logic [1:0][2:0]    rule_req_bank;
  logic [1:0][7:0]    rule_req_row;
  logic [1:0][127:0]  rule_req_data;
  logic [1:0]         rule_rsp_valid;
  logic [1:0]         rule_rsp_ready;
  logic [1:0][127:0]  rule_rsp_data;
  logic [1:0][7:0]    issue_select;
  logic [1:0]         issue_write;
  logic [1:0][7:0]    issue_row;
  logic [1:0][127:0]  issue_data;

  for (genvar side = 0; side < 2; side++) begin : g_side
    jre_rule_sequencer u_sequencer (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (start),
      .command_write  (command_write),
      .command_bank   (command_bank),
      .command_row    (command_row),
      .write_data     (write_data),
      .done           (done[side]),
      .read_data      (read_data[side]),
      .rule_req_valid (rule_req_valid[side]),
      .rule_req_ready (rule_req_ready[side]),
      .rule_req_write (rule_req_write[side]),
      .rule_req_bank  (rule_req_bank[side]),
      .rule_req_row   (rule_req_row[side]),
      .rule_req_data  (rule_req_data[side]),
      .rule_rsp_valid (rule_rsp_valid[side]),
      .rule_rsp_ready (rule_rsp_ready[side]),
      .rule_rsp_data  (rule_rsp_data[side])
    );
  end

  jre_rule_port u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .rule_req_valid (rule_req_valid[0]),
    .rule_req_ready (rule_req_ready[0]),
    .rule_req_write (rule_req_write[0]),
    .rule_req_bank  (rule_req_bank[0]),
    .rule_req_row   (rule_req_row[0]),
    .rule_req_data  (rule_req_data[0]),
    .rule_rsp_valid (rule_rsp_valid[0]),
    .rule_rsp_ready (rule_rsp_ready[0]),
    .rule_rsp_data  (rule_rsp_data[0]),
    .issue_select   (issue_select[0]),
    .issue_write    (issue_write[0]),
    .issue_row      (issue_row[0]),
    .issue_data     (issue_data[0]),
    .bank_read_data (bank_read_data)
  );

  jre_rule_port_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .rule_req_valid (rule_req_valid[1]),
    .rule_req_ready (rule_req_ready[1]),
    .rule_req_write (rule_req_write[1]),
    .rule_req_bank  (rule_req_bank[1]),
    .rule_req_row   (rule_req_row[1]),
    .rule_req_data  (rule_req_data[1]),
    .rule_rsp_valid (rule_rsp_valid[1]),
    .rule_rsp_ready (rule_rsp_ready[1]),
    .rule_rsp_data  (rule_rsp_data[1]),
    .issue_select   (issue_select[1]),
    .issue_write    (issue_write[1]),
    .issue_row      (issue_row[1]),
    .issue_data     (issue_data[1]),
    .bank_read_data (bank_read_data)
  );

  // Start a command only while the sequencer is idle
  // The register block holds busy from a command's start until its acknowledge falls, and
  // the APB side raises no request while busy is high (specification, APB crossing). The
  // rule_start check proves this assumption on the register block.
  always_comb begin
    if (start) begin
      assume (!rule_req_valid[0] && !rule_rsp_ready[0]);
    end
  end

  // Compare what leaves the pair
  // The sequencer's done and read data go to the register block, the issue outputs to the
  // banks.
  always_comb begin
    if (checking) begin
      assert (done[1] == done[0]);
      assert (read_data[1] == read_data[0]);
      assert (issue_select[1] == issue_select[0]);
      assert (issue_write[1] == issue_write[0]);
      assert (issue_row[1] == issue_row[0]);
      assert (issue_data[1] == issue_data[0]);
    end
  end

endmodule
