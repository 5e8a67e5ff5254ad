// Rule access port
module jre_rule_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rule_req_valid,
  output logic          rule_req_ready,
  input  logic          rule_req_write,
  input  logic [2:0]    rule_req_bank,
  input  logic [7:0]    rule_req_row,
  input  logic [127:0]  rule_req_data,
  output logic          rule_rsp_valid,
  input  logic          rule_rsp_ready,
  output logic [127:0]  rule_rsp_data,
  output logic [7:0]    issue_select,
  output logic          issue_write,
  output logic [7:0]    issue_row,
  output logic [127:0]  issue_data,
  input  logic [1023:0] bank_read_data
);

  logic         clearing;
  logic [7:0]   clear_row;
  logic         clearing_next;
  logic         accept;
  logic         pending;
  logic         pending_next;
  logic         response_load;
  logic         response_read;
  logic [7:0]   response_select;
  logic [127:0] selected_row;

  // Track the table clear
  assign clearing_next = clearing && (clear_row != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      clearing <= clearing_next;
    end
  end

  // Accept one access at a time
  assign accept = rule_req_valid && rule_req_ready;
  assign pending_next = accept || (pending && !(rule_rsp_valid && rule_rsp_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      rule_req_ready <= 1'b0;
    end else begin
      pending <= pending_next;
      rule_req_ready <= !pending_next && !clearing_next;
    end
  end

  // Issue to the bank in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= 8'd0;
    end else begin
      issue_select <= 8'd0;
      if (accept) begin
        issue_select[rule_req_bank] <= 1'b1;
      end
    end
  end

  // Stage the access while the port is ready
  // The enable is the ready register rather than the accept, which would have the input
  // valid fan out to every data bit. Zeros are loaded throughout the clear, and the banks
  // write them as the clear pattern without a mux on their data pins.
  always_ff @(posedge clk) begin
    if (clearing) begin
      issue_data <= 128'd0;
    end else if (rule_req_ready) begin
      issue_data <= rule_req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rule_req_ready) begin
      issue_write <= rule_req_write;
      issue_row <= rule_req_row;
    end
  end

  // Follow the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_load <= 1'b0;
    end else begin
      response_load <= |issue_select;
    end
  end

  always_ff @(posedge clk) begin
    response_read <= !issue_write;
    response_select <= issue_select;
  end

  // Select the read data
  // This is the one SRAM output that meets logic before a register. The one-hot AND-OR
  // keeps it to a few levels ahead of the response register.
  always_comb begin
    selected_row = 128'd0;
    for (int bank = 0; bank < 8; bank++) begin
      selected_row = selected_row | (bank_read_data[128*bank +: 128] & {128{response_select[bank]}});
    end
  end

  // Hold the response until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_rsp_valid <= 1'b0;
    end else if (response_load) begin
      rule_rsp_valid <= 1'b1;
    end else if (rule_rsp_ready) begin
      rule_rsp_valid <= 1'b0;
    end
  end

  // Clear the response data with the table
  // The clear flag stands in for the reset here, to keep 128 loads off rst_n.
  always_ff @(posedge clk) begin
    if (clearing) begin
      rule_rsp_data <= 128'd0;
    end else if (response_load) begin
      rule_rsp_data <= response_read ? selected_row : 128'd0;
    end
  end

endmodule
