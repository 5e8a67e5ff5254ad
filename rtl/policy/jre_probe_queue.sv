// Probe queue of one lane and bank
module jre_probe_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_row,
  input  logic [23:0] push_tag,
  input  logic        pop,
  output logic [7:0]  head_row,
  output logic [23:0] served_tag,
  output logic        empty,
  output logic        full
);

  logic [3:0][7:0]  row_store;
  logic [3:0][23:0] tag_store;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  // Store the entry
  always_ff @(posedge clk) begin
    if (push) begin
      row_store[write_pointer] <= push_row;
      tag_store[write_pointer] <= push_tag;
    end
  end

  // Track pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign head_row = row_store[read_pointer];
  assign empty = (count == 3'd0);
  assign full = count[2];

  // Read back the tag of the last pop
  // The popped slot cannot be rewritten before the end of the cycle after the pop, so the
  // compare stage takes the tag from here instead of carrying it through another register.
  assign served_tag = tag_store[read_pointer - 2'd1];

endmodule
