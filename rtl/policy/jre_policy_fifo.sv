// Policy small FIFO
module jre_policy_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 2,
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [ADDR_BITS:0] count,
  output logic               empty,
  output logic               full
);

  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [ADDR_BITS-1:0]        write_pointer;
  logic [ADDR_BITS-1:0]        read_pointer;

  // Store the entry
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  // Track pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head = store[read_pointer];
  assign empty = (count == '0);
  assign full = (count == (ADDR_BITS + 1)'(DEPTH));

endmodule
