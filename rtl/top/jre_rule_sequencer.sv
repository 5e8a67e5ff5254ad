// Rule access sequencer

module jre_rule_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         command_write,
  input  logic [2:0]   command_bank,
  input  logic [7:0]   command_row,
  input  logic [127:0] write_data,
  output logic         done,
  output logic [127:0] read_data,

  output logic         rule_req_valid,
  input  logic         rule_req_ready,
  output logic         rule_req_write,
  output logic [2:0]   rule_req_bank,
  output logic [7:0]   rule_req_row,
  output logic [127:0] rule_req_data,
  input  logic         rule_rsp_valid,
  output logic         rule_rsp_ready,
  input  logic [127:0] rule_rsp_data
);

  assign done = rule_rsp_ready && rule_rsp_valid;

  // Issue the request and wait for the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_req_valid <= 1'b0;
      rule_req_write <= 1'b0;
      rule_req_bank <= '0;
      rule_req_row <= '0;
      rule_req_data <= '0;
      rule_rsp_ready <= 1'b0;
    end else begin
      if (start) begin
        rule_req_valid <= 1'b1;
        rule_req_write <= command_write;
        rule_req_bank <= command_bank;
        rule_req_row <= command_row;
        rule_req_data <= write_data;
      end else if (rule_req_valid && rule_req_ready) begin
        rule_req_valid <= 1'b0;
        rule_rsp_ready <= 1'b1;
      end else if (done) begin
        rule_rsp_ready <= 1'b0;
      end
    end
  end

  // Keep the row of the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (done && !rule_req_write) begin
      read_data <= rule_rsp_data;
    end
  end

endmodule
