// Policy FIFO with a head register
module jre_policy_head_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3,
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic               load,
  output logic [WIDTH-1:0]   load_data,
  output logic               full
);

  logic                 store_empty;
  logic                 bypass;
  logic [WIDTH-1:0]     store_head;
  logic [ADDR_BITS:0]   count;

  // Load the head
  // The head register itself belongs to the user, which loads it with load_data on load and can
  // decode it on the way in. A push into an empty store goes straight to the head.
  assign load = (!head_valid || pop) && (!store_empty || push);
  assign bypass = push && store_empty && (!head_valid || pop);
  assign load_data = store_empty ? push_data : store_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // Hold the entries behind the head
  // verilator lint_off PINCONNECTEMPTY
  jre_policy_fifo #(
    .WIDTH(WIDTH),
    .ADDR_BITS(ADDR_BITS),
    .DEPTH(DEPTH - 1)
  ) u_store (
    .clk(clk),
    .rst_n(rst_n),
    .push(push && !bypass),
    .push_data(push_data),
    .pop(load && !store_empty),
    .head(store_head),
    .count(),
    .empty(store_empty),
    .full()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Count every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign full = (count == (ADDR_BITS + 1)'(DEPTH));

endmodule
