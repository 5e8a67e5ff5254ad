// Event queue
module jre_event_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // The head is always entry 0, so the tracker decodes a register and not a read mux.
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      write_slot;

  assign head_valid = count != '0;
  assign head_data = entry[0];
  assign room = count < COUNT_WIDTH'(DEPTH);
  assign write_slot = read ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);
    end
  end

  // shift on read, fill at the tail
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_slot == COUNT_WIDTH'(i)) begin
        entry[i] <= write_data;
      end else if (read && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

endmodule
