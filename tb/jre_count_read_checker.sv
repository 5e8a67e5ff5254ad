// Counter read check: the two-cycle path from the holding registers

module jre_count_read_checker (
  input logic clk,
  input logic rst_n,
  input logic count_take,
  input logic count_held,
  input logic count_wait,
  input logic count_load
);

  int takes = 0;

  // The constraints give the path from the counters' holding registers to
  // the read word and CNT_HIGH two cycles. That holds only if no take
  // reloads the holding registers while a load from them is pending.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && count_take === 1'b1) begin
      takes++;
      a_take_apart: assert (count_held === 1'b0 && count_wait === 1'b0 && count_load === 1'b0)
        else $error("counter read take while a load is pending (held %b, wait %b, load %b) at core cycle %0d",
                    count_held, count_wait, count_load, jre_top_tb.cycle);
    end

    // Report in the last cycle of the vectors, ahead of the bench's verdict line
    if (jre_top_tb.core_playing && jre_top_tb.core_index == jre_top_tb.core_count)
      $display("count read check %m: %0d takes checked", takes);
  end

endmodule

// Bind one checker into the register block
bind jre_core_regs jre_count_read_checker u_count_read_checker (
  .clk        (clk),
  .rst_n      (rst_n),
  .count_take (count_take),
  .count_held (count_held),
  .count_wait (count_wait),
  .count_load (count_load)
);
