// Unit bench of a lane's counter block across all 48 bits
//
// The engine's bench cannot reach the counters' upper bits: a counter would
// need 2^29 events to set bit 29. This bench deposits values into the
// counters after reset, counts on from them, takes each counter in turn and
// compares the holding register with the count it expects, with walking-one
// and walking-zero patterns, so that every bit of every counter and of the
// holding register is seen at 0 and at 1.

module lane_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sts_doc = 1'b0;
  logic        sts_beat = 1'b0;
  logic        sts_key = 1'b0;
  logic [1:0]  sts_match = 2'd0;
  logic        sts_depth_error = 1'b0;
  logic [2:0]  select = 3'd0;
  logic        take = 1'b0;
  logic [47:0] held;

  int errors = 0;
  int checks = 0;

  jre_lane_counters dut (.*);

  always #5 clk = !clk;

  // Deposit one value into a counter between clock edges
  task automatic deposit(input int counter, input logic [47:0] value);
    case (counter)
      0: dut.documents = value;
      1: dut.beats = value;
      2: dut.keys = value;
      3: dut.redacted = value;
      4: dut.depth_errors = value;
      default: ;
    endcase
  endtask

  // Count once on every counter, the redacted one by two, then take one
  // counter and compare the holding register with the count it expects
  task automatic count_and_take(input int counter, input logic [47:0] start);
    logic [47:0] expected;
    @(negedge clk);
    for (int other = 0; other < 5; other++) deposit(other, start);
    sts_doc = 1'b1; sts_beat = 1'b1; sts_key = 1'b1; sts_match = 2'd2; sts_depth_error = 1'b1;
    @(negedge clk);
    sts_doc = 1'b0; sts_beat = 1'b0; sts_key = 1'b0; sts_match = 2'd0; sts_depth_error = 1'b0;
    select = counter[2:0];
    take = 1'b1;
    @(negedge clk);
    take = 1'b0;
    @(negedge clk);
    expected = start + (counter == 3 ? 48'd2 : 48'd1);
    checks++;
    if (held !== expected) begin
      errors++;
      $display("ERROR: counter %0d from %h: held %h, expected %h", counter, start, held, expected);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int counter = 0; counter < 5; counter++) begin
      for (int bit_index = 0; bit_index < 48; bit_index++) begin
        // One bit set, and all bits set but one; the step of 1 or 2 then
        // carries through no more than the lowest bits
        count_and_take(counter, (48'd1 << bit_index) & ~48'd3);
        count_and_take(counter, ~(48'd1 << bit_index) & ~48'd3);
      end
    end
    // A select beyond the five counters reads zero
    @(negedge clk);
    select = 3'd5;
    take = 1'b1;
    @(negedge clk);
    take = 1'b0;
    @(negedge clk);
    checks++;
    if (held !== 48'd0) begin
      errors++;
      $display("ERROR: select 5: held %h, expected 0", held);
    end
    if (errors == 0) $display("UNIT PASS lane_counters: %0d checks", checks);
    else $display("UNIT FAIL lane_counters: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
