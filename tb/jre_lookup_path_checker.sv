// Lookup path check

// The model writes every request that a lane sends on its lookup port beside
// the run's vectors (<run>.lookups.hex), one line a request: lane in bits
// 61:60, core cycle in 59:40, tag in 36:32 and path in 31:0, other bits 0.
// Each lane must send exactly those requests, in that order and in those
// cycles. A difference counts as a mismatch of the trace, and a file that
// cannot be read ends the run as a damaged vector file does.
module jre_lookup_path_checker #(
  parameter int LINES = 32768
) (
  input logic             clk,
  input logic [3:0]       send_valid,
  input logic [3:0][31:0] send_path,
  input logic [3:0][4:0]  send_tag
);

  localparam logic [63:0] UNLOADED = 64'h8000_0000_0000_0000;

  logic [63:0] sends [0:LINES-1];
  int          expected [4][$];
  int          checked [4];
  int          count = 0;
  int          differing = 0;
  logic        loaded = 1'b0;
  string       path;

  // Read the run's requests and queue them by lane
  function automatic string read_sends();
    string problem;

    problem = jre_top_tb.check_widths(path, 16, LINES);
    if (problem != "") return problem;
    for (int index = 0; index < LINES; index++) sends[index] = UNLOADED;
    $readmemh(path, sends);
    count = -1;
    for (int index = 0; index < LINES; index++) begin
      if (&sends[index]) begin
        count = index;
        break;
      end
      if (sends[index] == UNLOADED)
        return $sformatf("%s ends after line %0d without a sentinel line", path, index);
      if (sends[index][63:62] != 2'b0 || sends[index][39:37] != 3'b0)
        return $sformatf("%s line %0d: reserved bits are not 0 (damaged line or no sentinel)", path, index + 1);
      expected[sends[index][61:60]].push_back(index);
    end
    if (count < 0) return $sformatf("%s: no sentinel line within the checker's %0d lines", path, LINES);
    return "";
  endfunction

  task automatic load();
    string problem;

    path = {jre_top_tb.cases_dir, "/", jre_top_tb.test_name, ".lookups.hex"};
    for (int lane = 0; lane < 4; lane++) checked[lane] = 0;
    problem = read_sends();
    loaded  = 1'b1;
    if (problem != "") jre_top_tb.abort_run(problem);
    else $display("lookup path check: %0d requests expected from %s", count, path);
  endtask

  task automatic differ(int lane, string field, logic [63:0] wanted, logic [63:0] actual);
    differing++;
    jre_top_tb.mismatch("lookup", jre_top_tb.cycle, $sformatf("lane %0d %s", lane, field), wanted, actual);
  endtask

  task automatic check_send(int lane);
    logic [63:0] line;
    int          number;

    if (expected[lane].size() == 0) begin
      differ(lane, $sformatf("requests sent (path %08h tag %0d is one too many)", send_path[lane], send_tag[lane]),
             64'(checked[lane]), 64'(checked[lane] + 1));
      return;
    end
    line   = sends[expected[lane].pop_front()];
    number = checked[lane];
    checked[lane]++;
    if (send_path[lane] !== line[31:0])
      differ(lane, $sformatf("request %0d lkq_path", number), 64'(line[31:0]), 64'(send_path[lane]));
    if (send_tag[lane] !== line[36:32])
      differ(lane, $sformatf("request %0d lkq_tag", number), 64'(line[36:32]), 64'(send_tag[lane]));
    if (jre_top_tb.cycle != int'(line[59:40]))
      differ(lane, $sformatf("request %0d core cycle", number), 64'(line[59:40]), 64'(jre_top_tb.cycle));
  endtask

  // Count the requests that were expected and never sent
  task automatic report();
    logic [63:0] line;
    int          total;

    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() > 0) begin
        line = sends[expected[lane][0]];
        differ(lane, $sformatf("requests sent (path %08h tag %0d of core cycle %0d the first one missing)",
                               line[31:0], line[36:32], line[59:40]),
               64'(checked[lane] + expected[lane].size()), 64'(checked[lane]));
      end
      $display("lookup path check lane %0d: %0d requests checked, %0d expected and not sent",
               lane, checked[lane], expected[lane].size());
      total += checked[lane];
    end
    $display("lookup path check: %0d of %0d requests checked, %0d differences", total, count, differing);
  endtask

  // Sample at the falling edge, where the bench compares the outputs
  always @(negedge clk) begin
    if (jre_top_tb.setup_done) begin
      if (!loaded) load();
      for (int lane = 0; lane < 4; lane++) begin
        if (send_valid[lane] === 1'b1)
          check_send(lane);
        else if (send_valid[lane] !== 1'b0 && jre_top_tb.core_checking)
          differ(lane, "lkq_valid", 64'(0), 64'(send_valid[lane]));
      end

      // Report in the last cycle of the vectors, ahead of the bench's verdict line
      if (jre_top_tb.core_playing && jre_top_tb.core_index == jre_top_tb.core_count) report();
    end
  end

endmodule

// Bind one checker into the top, beside the lanes' lookup ports
bind jre_top jre_lookup_path_checker u_lookup_path_checker (
  .clk        (clk),
  .send_valid ({u_lane3.lkq_valid, u_lane2.lkq_valid, u_lane1.lkq_valid, u_lane0.lkq_valid}),
  .send_path  ({u_lane3.lkq_path, u_lane2.lkq_path, u_lane1.lkq_path, u_lane0.lkq_path}),
  .send_tag   ({u_lane3.lkq_tag, u_lane2.lkq_tag, u_lane1.lkq_tag, u_lane0.lkq_tag})
);
