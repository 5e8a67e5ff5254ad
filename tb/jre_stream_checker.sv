// Lane stream checker

module jre_stream_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  int          lane,
  input  int          cycle,
  input  logic [63:0] s_tdata,
  input  logic [7:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic        s_tvalid,
  input  logic        s_tready,
  input  logic [63:0] m_tdata,
  input  logic [7:0]  m_tkeep,
  input  logic        m_tlast,
  input  logic        m_tvalid,
  input  logic        m_tready,
  input  logic [7:0]  fill_committed,
  input  logic        fill_pending_valid,
  input  logic [7:0]  fill_pending,
  input  logic        fill_unknown,
  output int          errors,
  output int          beats_in,
  output int          beats_out,
  output int          docs_in,
  output int          docs_out,
  output int          bytes_filled,
  output int          first_accept,
  output int          last_take
);

  localparam int QUEUE_DEPTH   = 1024;
  localparam int HISTORY_DEPTH = 256;
  localparam int PRINT_LIMIT   = 10;
  // Core reset: two synchronizer stages and a distribution stage (specification, Resets)
  localparam int RESET_LATENCY = 3;

  // Beats accepted at the input and not yet taken at the output
  logic [63:0] queue_data    [0:QUEUE_DEPTH-1];
  logic [7:0]  queue_keep    [0:QUEUE_DEPTH-1];
  logic        queue_last    [0:QUEUE_DEPTH-1];
  logic        queue_broken  [0:QUEUE_DEPTH-1];
  logic        queue_filled  [0:QUEUE_DEPTH-1];
  logic        queue_unknown [0:QUEUE_DEPTH-1];
  int          queue_epoch   [0:QUEUE_DEPTH-1];
  int          queue_read = 0;
  int          queue_write = 0;

  // Fill bytes the lane has held, oldest first
  logic [7:0]  history [0:HISTORY_DEPTH-1];
  int          history_last = 1;

  int          low_run = 0;
  int          last_low_run = 0;
  int          since_rise = 0;
  logic        armed = 1'b0;

  logic        hold_valid = 1'b0;
  logic [63:0] hold_data;
  logic [7:0]  hold_keep;
  logic        hold_last;

  logic        in_doc_open = 1'b0;
  logic        in_doc_filled;
  logic        in_doc_unknown;
  int          in_doc_epoch;

  logic        out_doc_open = 1'b0;
  logic        out_unknown;
  logic [255:0] out_allowed;
  int          out_beat;

  initial begin
    errors         = 0;
    beats_in       = 0;
    beats_out      = 0;
    docs_in        = 0;
    docs_out       = 0;
    bytes_filled   = 0;
    first_accept   = -1;
    last_take      = -1;
    for (int i = 0; i < HISTORY_DEPTH; i++) history[i] = 8'h2A;
    hold_data      = '0;
    hold_keep      = '0;
    hold_last      = 1'b0;
    in_doc_filled  = 1'b0;
    in_doc_unknown = 1'b0;
    in_doc_epoch   = 0;
    out_unknown    = 1'b0;
    out_allowed    = '0;
    out_beat       = 0;
  end

  function automatic logic aligned(logic [7:0] keep, logic last);
    logic [7:0] next;
    next = keep + 8'd1;
    if (!last) return keep == 8'hFF;
    return keep != 8'h00 && (keep & next) == 8'h00;
  endfunction

  function automatic string fill_list();
    string text;
    text = "";
    for (int value = 0; value < 256; value++)
      if (out_allowed[value]) text = {text, $sformatf(" %02h", value[7:0])};
    return text;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("CHECK FAIL lane %0d cycle %0d: %s", lane, cycle, message);
    if (errors == PRINT_LIMIT)
      $display("CHECK lane %0d: further failures are counted only", lane);
  endtask

  task automatic push_history(logic [7:0] value);
    history_last++;
    history[history_last % HISTORY_DEPTH] = value;
  endtask

  task automatic clear_tracking();
    queue_read     = 0;
    queue_write    = 0;
    hold_valid     = 1'b0;
    in_doc_open    = 1'b0;
    in_doc_filled  = 1'b0;
    out_doc_open   = 1'b0;
    out_beat       = 0;
  endtask

  task automatic accept_beat();
    logic broken;
    int   slot;

    if (!in_doc_open) begin
      in_doc_open    = 1'b1;
      in_doc_filled  = 1'b0;
      in_doc_unknown = fill_unknown;
      in_doc_epoch   = history_last - (fill_pending_valid ? 1 : 0);
      docs_in++;
    end
    if (first_accept < 0) first_accept = cycle;

    broken = !aligned(s_tkeep, s_tlast);
    if (broken) in_doc_filled = 1'b1;
    if (fill_unknown) in_doc_unknown = 1'b1;

    if (queue_write - queue_read >= QUEUE_DEPTH) begin
      fail($sformatf("more than %0d beats in flight", QUEUE_DEPTH));
    end else begin
      slot                = queue_write % QUEUE_DEPTH;
      queue_data[slot]    = s_tdata;
      queue_keep[slot]    = s_tkeep;
      queue_last[slot]    = s_tlast;
      queue_broken[slot]  = broken;
      queue_filled[slot]  = in_doc_filled;
      queue_unknown[slot] = in_doc_unknown;
      queue_epoch[slot]   = in_doc_epoch;
      queue_write++;
    end
    beats_in++;
    if (s_tlast) in_doc_open = 1'b0;
  endtask

  task automatic take_beat();
    int         slot;
    logic [7:0] expected_keep;
    logic [7:0] in_byte;
    logic [7:0] out_byte;
    logic       good;
    string      note;

    beats_out++;
    last_take = cycle;
    if (queue_read == queue_write) begin
      fail("output beat taken with no input beat left to match it");
      return;
    end
    slot = queue_read % QUEUE_DEPTH;
    queue_read++;

    // Collect the fill bytes the document can have taken
    if (!out_doc_open) begin
      out_doc_open = 1'b1;
      out_beat     = 0;
      out_allowed  = '0;
      out_unknown  = queue_unknown[slot] || fill_unknown
                     || history_last - queue_epoch[slot] >= HISTORY_DEPTH;
      for (int epoch = queue_epoch[slot]; epoch <= history_last; epoch++)
        out_allowed[history[epoch % HISTORY_DEPTH]] = 1'b1;
    end

    if (m_tlast !== queue_last[slot])
      fail($sformatf("document %0d beat %0d: output tlast %b, input tlast %b (document length differs)",
                     docs_out, out_beat, m_tlast, queue_last[slot]));

    expected_keep = (!queue_last[slot] || queue_broken[slot]) ? 8'hFF : queue_keep[slot];
    if (m_tkeep !== expected_keep)
      fail($sformatf("document %0d beat %0d: output tkeep %02h, input tkeep %02h calls for %02h",
                     docs_out, out_beat, m_tkeep, queue_keep[slot], expected_keep));

    for (int index = 0; index < 8; index++) begin
      in_byte  = queue_data[slot][8*index +: 8];
      out_byte = m_tdata[8*index +: 8];
      if (queue_filled[slot])
        good = out_unknown || out_allowed[out_byte];
      else if (queue_keep[slot][index])
        good = out_byte == in_byte || out_unknown || out_allowed[out_byte];
      else
        good = out_byte == in_byte;
      if (good && out_byte != in_byte) bytes_filled++;
      if (!good) begin
        note = "";
        if (queue_filled[slot]) note = " (protocol-error fill)";
        else if (!queue_keep[slot][index]) note = " (null byte keeps its value)";
        fail($sformatf("document %0d beat %0d byte %0d: output %02h, input %02h, fill%s%s",
                       docs_out, out_beat, index, out_byte, in_byte, fill_list(), note));
      end
    end

    out_beat++;
    if (queue_last[slot]) begin
      out_doc_open = 1'b0;
      docs_out++;
    end
  endtask

  always @(negedge clk) begin
    // Record fill changes seen on APB
    if (fill_pending_valid) begin
      if (history[history_last % HISTORY_DEPTH] != fill_pending
          || history[(history_last - 1) % HISTORY_DEPTH] != fill_committed) begin
        if (history[history_last % HISTORY_DEPTH] != fill_committed) push_history(fill_committed);
        push_history(fill_pending);
      end
    end else if (history[history_last % HISTORY_DEPTH] != fill_committed) begin
      push_history(fill_committed);
    end

    if (!rst_n) begin
      low_run++;
      since_rise = 0;
      armed      = 1'b1;
      if (low_run >= RESET_LATENCY + 2 && m_tvalid !== 1'b0)
        fail("m_axis_tvalid high during core reset");
      if (low_run >= RESET_LATENCY + 2 && s_tready !== 1'b0)
        fail("s_axis_tready high during core reset");
    end else begin
      if (low_run > 0) begin
        last_low_run = low_run;
        low_run      = 0;
        since_rise   = 0;
      end else if (since_rise < 1000) begin
        since_rise++;
      end

      // Check the reset state in the cycles after release
      if (last_low_run >= RESET_LATENCY + 2 && since_rise <= RESET_LATENCY - 1) begin
        if (m_tvalid !== 1'b0) fail("m_axis_tvalid high while the core reset is released");
        if (s_tready !== 1'b0) fail("s_axis_tready high while the core reset is released");
      end
    end

    // Drop everything in flight from the pin's fall until the internal reset has acted.
    // The synchronizer and the distribution flops hold the internal reset
    // RESET_LATENCY cycles past the pin's rise.
    if (!rst_n || since_rise <= RESET_LATENCY - 1) begin
      clear_tracking();
    end else begin
      if (armed) begin
        // Check stability while the sink stalls
        if (hold_valid) begin
          if (m_tvalid !== 1'b1)
            fail("m_axis_tvalid fell while tready was low");
          else if (m_tdata !== hold_data || m_tkeep !== hold_keep || m_tlast !== hold_last)
            fail($sformatf("m_axis payload changed while tready was low (tdata %016h to %016h, tkeep %02h to %02h, tlast %b to %b)",
                           hold_data, m_tdata, hold_keep, m_tkeep, hold_last, m_tlast));
        end
        hold_valid = m_tvalid === 1'b1 && m_tready === 1'b0;
        hold_data  = m_tdata;
        hold_keep  = m_tkeep;
        hold_last  = m_tlast;

        // Check the continuous aligned rule
        if (m_tvalid === 1'b1 && !aligned(m_tkeep, m_tlast))
          fail($sformatf("output tkeep %02h with tlast %b breaks the continuous aligned rule", m_tkeep, m_tlast));

        if (s_tvalid === 1'b1 && s_tready === 1'b1) accept_beat();
        if (m_tvalid === 1'b1 && m_tready === 1'b1) take_beat();
      end
    end
  end

endmodule
