// Lookup latency check

// A key met a bank conflict when one of its two probes was not served in the
// cycle after the key moved into the probe queues (the bank went to another
// row, a rule access or the table clear, or the answer FIFO was full), or when
// the key stayed more than one cycle in the lane's request FIFO, the policy's
// input FIFO or the join after its second answer arrived. Every other stage on
// the way is a fixed delay and counts in full.
module jre_lookup_checker #(
  parameter int LIMIT = 13
) (
  input logic             clk,
  input logic [3:0]       lane_rst_n,
  input logic             policy_rst_n,
  input logic [3:0]       key_pop,
  input logic [3:0][4:0]  key_tag,
  input logic [3:0]       request_write,
  input logic [3:0][4:0]  request_tag,
  input logic [3:0]       request_send,
  input logic [3:0]       input_write,
  input logic [3:0][4:0]  input_tag,
  input logic [3:0]       move,
  input logic [3:0][4:0]  move_tag,
  input logic [3:0][2:0]  move_bank_a,
  input logic [3:0][2:0]  move_bank_b,
  input logic [7:0][3:0]  serve,
  input logic [7:0][3:0]  answer_write,
  input logic [3:0]       join_take,
  input logic [3:0][4:0]  join_tag,
  input logic [3:0][31:0] result_valid
);

  localparam int BANK    = 0;
  localparam int INPUT   = 1;
  localparam int CREDITS = 2;
  localparam int JOIN    = 3;

  // Key state by lane and tag
  logic       pending    [4][32];
  logic       local_key  [4][32];
  logic [3:0] held       [4][32];
  int         popped_at  [4][32];
  int         written_at [4][32];
  int         arrived_at [4][32];
  int         moved_at   [4][32];
  int         answers    [4][32];
  int         answered_at[4][32];

  // Tags in the order of each FIFO
  logic [4:0] request_queue[4][$];
  logic [4:0] probe_queue  [4][8][$];
  logic [4:0] served_queue [4][8][$];

  // Counts by lane
  int popped       [4];
  int sent         [4];
  int clean        [4];
  int blocked      [4];
  int answered     [4];
  int dropped      [4];
  int worst_clean  [4];
  int worst_blocked[4];
  int by_cause     [4][4];

  int         now;
  int         latency;
  logic [4:0] tag;

  task automatic lost_track(int lane, string where);
    $error("lookup check lost track of lane %0d at the %s at core cycle %0d", lane, where, now);
  endtask

  // Drop every key in flight
  task automatic clear_all();
    for (int lane = 0; lane < 4; lane++) begin
      for (int key = 0; key < 32; key++) begin
        if (pending[lane][key]) dropped[lane]++;
        pending[lane][key] = 1'b0;
        answers[lane][key] = 0;
      end
      request_queue[lane].delete();
      for (int bank = 0; bank < 8; bank++) begin
        probe_queue[lane][bank].delete();
        served_queue[lane][bank].delete();
      end
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      popped[lane] = 0;
      sent[lane] = 0;
      clean[lane] = 0;
      blocked[lane] = 0;
      answered[lane] = 0;
      dropped[lane] = 0;
      worst_clean[lane] = 0;
      worst_blocked[lane] = 0;
      for (int cause = 0; cause < 4; cause++) by_cause[lane][cause] = 0;
      for (int key = 0; key < 32; key++) begin
        pending[lane][key] = 1'b0;
        answers[lane][key] = 0;
      end
    end
  end

  // Sample at the falling edge, where the bench compares the outputs
  always @(negedge clk) begin
    now = jre_top_tb.cycle;

    if (lane_rst_n !== 4'hF || policy_rst_n !== 1'b1) begin
      clear_all();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        // Follow the request FIFO
        if (request_write[lane]) begin
          written_at[lane][request_tag[lane]] = now;
          request_queue[lane].push_back(request_tag[lane]);
        end
        if (request_send[lane]) begin
          sent[lane]++;
          if (request_queue[lane].size() == 0) begin
            lost_track(lane, "request FIFO");
          end else begin
            tag = request_queue[lane].pop_front();
            if (now != written_at[lane][tag] + 1) held[lane][tag][CREDITS] = 1'b1;
          end
        end

        // Follow the policy's input FIFO
        if (input_write[lane]) arrived_at[lane][input_tag[lane]] = now;
        if (move[lane]) begin
          tag = move_tag[lane];
          if (now != arrived_at[lane][tag] + 1) held[lane][tag][INPUT] = 1'b1;
          moved_at[lane][tag] = now;
          probe_queue[lane][move_bank_a[lane]].push_back(tag);
          probe_queue[lane][move_bank_b[lane]].push_back(tag);
        end

        // Follow both probes to their answers
        for (int bank = 0; bank < 8; bank++) begin
          if (serve[bank][lane]) begin
            if (probe_queue[lane][bank].size() == 0) begin
              lost_track(lane, $sformatf("probe queue of bank %0d", bank));
            end else begin
              tag = probe_queue[lane][bank].pop_front();
              if (now != moved_at[lane][tag] + 1) held[lane][tag][BANK] = 1'b1;
              served_queue[lane][bank].push_back(tag);
            end
          end
          if (answer_write[bank][lane]) begin
            if (served_queue[lane][bank].size() == 0) begin
              lost_track(lane, $sformatf("answer FIFO of bank %0d", bank));
            end else begin
              tag = served_queue[lane][bank].pop_front();
              answers[lane][tag]++;
              answered_at[lane][tag] = now + 1;
            end
          end
        end

        // Check the join against the later answer
        if (join_take[lane]) begin
          tag = join_tag[lane];
          if (answers[lane][tag] != 2) lost_track(lane, $sformatf("join, tag %0d with %0d answers", tag, answers[lane][tag]));
          if (now != answered_at[lane][tag]) held[lane][tag][JOIN] = 1'b1;
          answers[lane][tag] = 0;
        end

        // End each key whose result-table entry is valid
        for (int key = 0; key < 32; key++) begin
          if (pending[lane][key] && result_valid[lane][key]) begin
            pending[lane][key] = 1'b0;
            latency = now - popped_at[lane][key] + 1;
            if (local_key[lane][key]) begin
              answered[lane]++;
            end else if (held[lane][key] != 4'd0) begin
              blocked[lane]++;
              if (latency > worst_blocked[lane]) worst_blocked[lane] = latency;
              for (int cause = 0; cause < 4; cause++)
                if (held[lane][key][cause]) by_cause[lane][cause]++;
            end else begin
              clean[lane]++;
              if (latency > worst_clean[lane]) worst_clean[lane] = latency;
              a_limit: assert (latency <= LIMIT)
                else $error("lookup of lane %0d tag %0d took %0d cycles without a bank conflict, over the limit of %0d (popped at core cycle %0d, result valid at core cycle %0d)",
                            lane, key, latency, LIMIT, popped_at[lane][key], now);
            end
          end
        end

        // Start a key at the tracker's pop
        // A key popped without a request in the same cycle is answered in the
        // lane (ECO revision, past the overflow), so it is counted apart.
        if (key_pop[lane]) begin
          tag = key_tag[lane];
          popped[lane]++;
          pending[lane][tag] = 1'b1;
          local_key[lane][tag] = !(request_write[lane] && request_tag[lane] == tag);
          held[lane][tag] = 4'd0;
          answers[lane][tag] = 0;
          popped_at[lane][tag] = now;
        end
      end
    end

    // Report in the last cycle of the vectors, ahead of the bench's verdict line
    if (jre_top_tb.core_playing && jre_top_tb.core_index == jre_top_tb.core_count) report();
  end

  task automatic report();
    int    all_popped = 0;
    int    all_sent = 0;
    int    all_clean = 0;
    int    all_blocked = 0;
    int    figure = 0;
    int    worst_all = 0;
    int    in_flight;
    string clean_worst;
    string blocked_worst;

    for (int lane = 0; lane < 4; lane++) begin
      in_flight = 0;
      for (int key = 0; key < 32; key++)
        if (pending[lane][key]) in_flight++;
      clean_worst = clean[lane] == 0 ? "" : $sformatf(" (worst %0d cycles)", worst_clean[lane]);
      blocked_worst = blocked[lane] == 0 ? "" : $sformatf("worst %0d cycles, ", worst_blocked[lane]);
      $display("lookup check lane %0d: %0d keys popped, %0d sent, %0d without a conflict%s, %0d with one (%sheld at bank %0d, input FIFO %0d, credits %0d, join %0d), %0d answered in the lane, %0d dropped by reset, %0d in flight",
               lane, popped[lane], sent[lane], clean[lane], clean_worst, blocked[lane], blocked_worst,
               by_cause[lane][BANK], by_cause[lane][INPUT], by_cause[lane][CREDITS], by_cause[lane][JOIN],
               answered[lane], dropped[lane], in_flight);
      all_popped += popped[lane];
      all_sent += sent[lane];
      all_clean += clean[lane];
      all_blocked += blocked[lane];
      if (worst_clean[lane] > figure) figure = worst_clean[lane];
      if (worst_clean[lane] > worst_all) worst_all = worst_clean[lane];
      if (worst_blocked[lane] > worst_all) worst_all = worst_blocked[lane];
    end

    $display("lookup check: %0d lookups measured, %0d without a conflict, %0d with one, worst %0d cycles over all, limit %0d cycles without a conflict",
             all_clean + all_blocked, all_clean, all_blocked, worst_all, LIMIT);

    // Fail a run that sent keys but measured no lookup without a conflict
    if (all_sent == 0 && all_popped == 0) begin
      $display("lookup check: no key was sent in this run");
    end else begin
      a_measured: assert (all_clean > 0)
        else $error("lookup check: %0d keys popped and %0d sent, but no lookup without a conflict was measured",
                    all_popped, all_sent);
      if (all_clean > 0) $display("FIGURE lookup_cycles_max %0d", figure);
    end
  endtask

endmodule

// Bind one checker into the top, which holds both ends of every lookup
bind jre_top jre_lookup_checker u_lookup_checker (
  .clk           (clk),
  .lane_rst_n    ({u_lane3.rst_n, u_lane2.rst_n, u_lane1.rst_n, u_lane0.rst_n}),
  .policy_rst_n  (u_policy.rst_n),
  .key_pop       ({u_lane3.head_pop && u_lane3.head_type == 3'd0, u_lane2.head_pop && u_lane2.head_type == 3'd0,
                   u_lane1.head_pop && u_lane1.head_type == 3'd0, u_lane0.head_pop && u_lane0.head_type == 3'd0}),
  .key_tag       ({u_lane3.request_tag, u_lane2.request_tag, u_lane1.request_tag, u_lane0.request_tag}),
  .request_write ({u_lane3.u_lookup.request_write, u_lane2.u_lookup.request_write,
                   u_lane1.u_lookup.request_write, u_lane0.u_lookup.request_write}),
  .request_tag   ({u_lane3.u_lookup.request_tag, u_lane2.u_lookup.request_tag,
                   u_lane1.u_lookup.request_tag, u_lane0.u_lookup.request_tag}),
  .request_send  ({u_lane3.u_lookup.send, u_lane2.u_lookup.send, u_lane1.u_lookup.send, u_lane0.u_lookup.send}),
  .input_write   (u_policy.lkq_valid),
  .input_tag     (u_policy.lkq_tag),
  .move          (u_policy.move),
  .move_tag      (u_policy.lane_tag),
  .move_bank_a   (u_policy.bank_a),
  .move_bank_b   (u_policy.bank_b),
  .serve         ({u_policy.g_bank[7].u_bank.serve, u_policy.g_bank[6].u_bank.serve,
                   u_policy.g_bank[5].u_bank.serve, u_policy.g_bank[4].u_bank.serve,
                   u_policy.g_bank[3].u_bank.serve, u_policy.g_bank[2].u_bank.serve,
                   u_policy.g_bank[1].u_bank.serve, u_policy.g_bank[0].u_bank.serve}),
  .answer_write  ({u_policy.g_bank[7].u_bank.answer_valid, u_policy.g_bank[6].u_bank.answer_valid,
                   u_policy.g_bank[5].u_bank.answer_valid, u_policy.g_bank[4].u_bank.answer_valid,
                   u_policy.g_bank[3].u_bank.answer_valid, u_policy.g_bank[2].u_bank.answer_valid,
                   u_policy.g_bank[1].u_bank.answer_valid, u_policy.g_bank[0].u_bank.answer_valid}),
  .join_take     ({u_policy.g_lane[3].u_join.take, u_policy.g_lane[2].u_join.take,
                   u_policy.g_lane[1].u_join.take, u_policy.g_lane[0].u_join.take}),
  .join_tag      ({u_policy.g_lane[3].u_join.head_tag, u_policy.g_lane[2].u_join.head_tag,
                   u_policy.g_lane[1].u_join.head_tag, u_policy.g_lane[0].u_join.head_tag}),
  .result_valid  ({u_lane3.u_lookup.table_valid, u_lane2.u_lookup.table_valid,
                   u_lane1.u_lookup.table_valid, u_lane0.u_lookup.table_valid})
);
