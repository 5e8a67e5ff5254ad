// Path tracker acceptance check

module jre_tracker_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       head_valid,
  input logic [2:0] head_type,
  input logic       head_pop,
  input logic [3:0] request_count,
  input logic [5:0] outstanding
);

  localparam logic [2:0] EVENT_KEY = 3'd0;

  int   checked = 0;
  int   held = 0;
  logic key_held;

  // Sample at the falling edge, where the bench compares the outputs
  always @(negedge clk) begin
    if (rst_n === 1'b1 && head_valid === 1'b1) begin
      key_held = head_type == EVENT_KEY && (request_count == 4'd8 || outstanding == 6'd32);
      if (key_held) begin
        held++;
      end else begin
        checked++;
        a_accept: assert (head_pop === 1'b1)
          else $error("tracker left a head event of type %0d in the queue at core cycle %0d (request FIFO %0d, outstanding %0d)",
                      head_type, jre_top_tb.cycle, request_count, outstanding);
      end
    end

    // Report in the last cycle of the vectors, ahead of the bench's verdict line
    if (jre_top_tb.core_playing && jre_top_tb.core_index == jre_top_tb.core_count)
      $display("tracker check %m: %0d cycles with a head event checked, %0d cycles held by a full request FIFO or outstanding count",
               checked, held);
  end

endmodule

// Bind one checker into every lane
bind jre_lane jre_tracker_checker u_tracker_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .head_valid    (head_valid),
  .head_type     (head_type),
  .head_pop      (head_pop),
  .request_count (u_lookup.request_count),
  .outstanding   (u_lookup.outstanding)
);
