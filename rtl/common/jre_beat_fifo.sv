// Two-entry beat FIFO
module jre_beat_fifo #(
  parameter int WIDTH = 74
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            count;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  write;
  logic                  read;

  assign in_ready = rst_n && count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];
  assign write = in_valid && in_ready;
  assign read = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (write) begin
        entry[write_pointer] <= in_data;
        write_pointer <= !write_pointer;
      end
      if (read) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, write} - {1'b0, read};
    end
  end

endmodule
