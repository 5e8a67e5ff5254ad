// Lookup request FIFO, credits and result table
module jre_lookup_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_write,
  input  logic [31:0] request_path,
  input  logic [4:0]  request_tag,
  output logic        request_full,
  output logic        request_empty,
  output logic        lkq_valid,
  input  logic        lkq_ready,
  output logic [31:0] lkq_path,
  output logic [4:0]  lkq_tag,
  input  logic        lkr_valid,
  output logic        lkr_ready,
  input  logic [4:0]  lkr_tag,
  input  logic        lkr_hit,
  input  logic [6:0]  lkr_action,
  input  logic        take,
  input  logic [1:0]  take_count,
  output logic [2:0]  result_valid,
  output logic [2:0]  result_redact,
  output logic        outstanding_full,
  output logic        outstanding_zero,
  output logic        credits_full
);

  logic [7:0][36:0] request;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       request_count;
  logic [3:0]       credits;
  logic             send;
  logic [31:0]      table_valid;
  logic [31:0]      table_redact;
  logic [4:0]       take_pointer;
  logic [5:0]       outstanding;
  logic [31:0]      taken;

  assign request_full = request_count == 4'd8;
  assign request_empty = request_count == 4'd0;
  assign send = !request_empty && credits != 4'd0;
  assign lkr_ready = rst_n;
  assign outstanding_full = outstanding == 6'd32;
  assign outstanding_zero = outstanding == 6'd0;
  assign credits_full = credits == 4'd8;

  // request FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      request_count <= 4'd0;
    end else begin
      if (request_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 3'd1;
      end
      request_count <= request_count + {3'd0, request_write} - {3'd0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (request_write) begin
      request[write_pointer] <= {request_tag, request_path};
    end
  end

  // output register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkq_valid <= 1'b0;
      lkq_path <= 32'd0;
      lkq_tag <= 5'd0;
      credits <= 4'd8;
    end else begin
      lkq_valid <= send;
      if (send) begin
        {lkq_tag, lkq_path} <= request[read_pointer];
      end
      credits <= credits - {3'd0, send} + {3'd0, lkq_ready};
    end
  end

  // read the next three results in key order
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      result_valid[i] = table_valid[take_pointer + 5'(i)];
      result_redact[i] = table_redact[take_pointer + 5'(i)];
    end
    taken = 32'd0;
    for (int i = 0; i < 3; i++) begin
      if (take && 2'(i) < take_count) begin
        taken[take_pointer + 5'(i)] = 1'b1;
      end
    end
  end

  // result table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 32'd0;
      table_redact <= 32'd0;
      take_pointer <= 5'd0;
      outstanding <= 6'd0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (lkr_valid && lkr_tag == 5'(i)) begin
          table_valid[i] <= 1'b1;
          table_redact[i] <= lkr_hit && lkr_action[0];
        end else if (taken[i]) begin
          table_valid[i] <= 1'b0;
        end
      end
      if (take) begin
        take_pointer <= take_pointer + {3'd0, take_count};
      end
      outstanding <= outstanding + {5'd0, request_write} - (take ? {4'd0, take_count} : 6'd0);
    end
  end

  // action bits above bit 0 are returned but not used by the lane
  logic unused_action;
  assign unused_action = ^lkr_action[6:1];

endmodule
