// Zeravshan-JRE top-level testbench

`timescale 1ns/1ps

module jre_top_tb;

  localparam int CORE_LINES      = 131072;
  localparam int APB_LINES       = 16384;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int PRINT_LIMIT     = 20;
  localparam int PROGRESS_EVERY  = 2000;

  string       test_name;
  string       cases_dir;
  string       core_path;
  string       apb_path;
  real         period_ns;

  // Initialize at declaration, ahead of every initial block, because gate-level runs randomize the rest
  logic        setup_done = 1'b0;

  logic [607:0] core_mem [0:CORE_LINES-1];
  logic [127:0] apb_mem  [0:APB_LINES-1];
  int           core_count;
  int           apb_count;

  // Stimulus and dut ports
  logic        clk;
  logic        rst_n;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  logic        scan_en;
  logic        test_mode;
  logic [24:0] scan_in;
  wire  [24:0] scan_out;

  logic [63:0] s_tdata  [0:3];
  logic [7:0]  s_tkeep  [0:3];
  logic        s_tlast  [0:3];
  logic        s_tvalid [0:3];
  wire         s_tready [0:3];
  wire  [63:0] m_tdata  [0:3];
  wire  [7:0]  m_tkeep  [0:3];
  wire         m_tlast  [0:3];
  wire         m_tvalid [0:3];
  logic        m_tready [0:3];

  // Playback state
  int           core_index;
  int           apb_index;
  int           cycle;
  int           apb_cycle;
  logic [607:0] core_line;
  logic [127:0] apb_line;
  logic         core_playing;
  logic         apb_playing;
  logic         core_checking;
  logic         apb_checking;
  int           core_checked;
  int           apb_checked;
  int           mismatches;
  int           unknown_outputs;

  initial begin
    clk             = 1'b0;
    apb_pclk        = 1'b0;
    rst_n           = 1'b0;
    apb_presetn     = 1'b0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    for (int n = 0; n < 4; n++) begin
      s_tdata[n]  = '0;
      s_tkeep[n]  = '0;
      s_tlast[n]  = 1'b0;
      s_tvalid[n] = 1'b0;
      m_tready[n] = 1'b0;
    end
    core_index      = 0;
    apb_index       = 0;
    cycle           = -1;
    apb_cycle       = -1;
    core_line       = '0;
    apb_line        = '0;
    core_playing    = 1'b0;
    apb_playing     = 1'b0;
    core_checking   = 1'b0;
    apb_checking    = 1'b0;
    core_checked    = 0;
    apb_checked     = 0;
    mismatches      = 0;
    unknown_outputs = 0;
  end

  jre_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .s0_axis_tdata   (s_tdata[0]),
    .s0_axis_tkeep   (s_tkeep[0]),
    .s0_axis_tlast   (s_tlast[0]),
    .s0_axis_tvalid  (s_tvalid[0]),
    .s0_axis_tready  (s_tready[0]),
    .m0_axis_tdata   (m_tdata[0]),
    .m0_axis_tkeep   (m_tkeep[0]),
    .m0_axis_tlast   (m_tlast[0]),
    .m0_axis_tvalid  (m_tvalid[0]),
    .m0_axis_tready  (m_tready[0]),
    .s1_axis_tdata   (s_tdata[1]),
    .s1_axis_tkeep   (s_tkeep[1]),
    .s1_axis_tlast   (s_tlast[1]),
    .s1_axis_tvalid  (s_tvalid[1]),
    .s1_axis_tready  (s_tready[1]),
    .m1_axis_tdata   (m_tdata[1]),
    .m1_axis_tkeep   (m_tkeep[1]),
    .m1_axis_tlast   (m_tlast[1]),
    .m1_axis_tvalid  (m_tvalid[1]),
    .m1_axis_tready  (m_tready[1]),
    .s2_axis_tdata   (s_tdata[2]),
    .s2_axis_tkeep   (s_tkeep[2]),
    .s2_axis_tlast   (s_tlast[2]),
    .s2_axis_tvalid  (s_tvalid[2]),
    .s2_axis_tready  (s_tready[2]),
    .m2_axis_tdata   (m_tdata[2]),
    .m2_axis_tkeep   (m_tkeep[2]),
    .m2_axis_tlast   (m_tlast[2]),
    .m2_axis_tvalid  (m_tvalid[2]),
    .m2_axis_tready  (m_tready[2]),
    .s3_axis_tdata   (s_tdata[3]),
    .s3_axis_tkeep   (s_tkeep[3]),
    .s3_axis_tlast   (s_tlast[3]),
    .s3_axis_tvalid  (s_tvalid[3]),
    .s3_axis_tready  (s_tready[3]),
    .m3_axis_tdata   (m_tdata[3]),
    .m3_axis_tkeep   (m_tkeep[3]),
    .m3_axis_tlast   (m_tlast[3]),
    .m3_axis_tvalid  (m_tvalid[3]),
    .m3_axis_tready  (m_tready[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Independent checkers
  logic [3:0][7:0] fill_committed;
  logic [3:0]      fill_pending_valid;
  logic [3:0][7:0] fill_pending;
  logic [3:0]      fill_unknown;
  int              apb_errors;
  int              apb_accesses;
  int              apb_error_responses;

  jre_apb_checker u_apb_check (
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .rst_n              (rst_n),
    .apb_cycle          (apb_cycle),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .fill_committed     (fill_committed),
    .fill_pending_valid (fill_pending_valid),
    .fill_pending       (fill_pending),
    .fill_unknown       (fill_unknown),
    .errors             (apb_errors),
    .accesses           (apb_accesses),
    .error_responses    (apb_error_responses)
  );

  int lane_errors  [0:3];
  int beats_in     [0:3];
  int beats_out    [0:3];
  int docs_in      [0:3];
  int docs_out     [0:3];
  int bytes_filled [0:3];
  int first_accept [0:3];
  int last_take    [0:3];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    jre_stream_checker u_stream_check (
      .clk                (clk),
      .rst_n              (rst_n),
      .lane               (n),
      .cycle              (cycle),
      .s_tdata            (s_tdata[n]),
      .s_tkeep            (s_tkeep[n]),
      .s_tlast            (s_tlast[n]),
      .s_tvalid           (s_tvalid[n]),
      .s_tready           (s_tready[n]),
      .m_tdata            (m_tdata[n]),
      .m_tkeep            (m_tkeep[n]),
      .m_tlast            (m_tlast[n]),
      .m_tvalid           (m_tvalid[n]),
      .m_tready           (m_tready[n]),
      .fill_committed     (fill_committed[n]),
      .fill_pending_valid (fill_pending_valid[n]),
      .fill_pending       (fill_pending[n]),
      .fill_unknown       (fill_unknown[n]),
      .errors             (lane_errors[n]),
      .beats_in           (beats_in[n]),
      .beats_out          (beats_out[n]),
      .docs_in            (docs_in[n]),
      .docs_out           (docs_out[n]),
      .bytes_filled       (bytes_filled[n]),
      .first_accept       (first_accept[n]),
      .last_take          (last_take[n])
    );
  end

  task automatic abort_run(string reason);
    $display("run %s: %s", test_name, reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Load the vectors
  initial begin
    string problem;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.066;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    core_path = {cases_dir, "/", test_name, ".core.hex"};
    apb_path  = {cases_dir, "/", test_name, ".apb.hex"};
    $display("run %s: clk period %.3f ns, vectors %s and %s", test_name, period_ns, core_path, apb_path);

    if (test_name == "") problem = "no +test=NAME given";
    else if (period_ns < 0.1 || period_ns > 100.0) problem = $sformatf("clock period %.3f ns is out of range", period_ns);
    else problem = load_core();
    if (problem == "") problem = load_apb();

    if (problem != "") begin
      abort_run(problem);
    end else begin
      $display("run %s: %0d core lines, %0d APB lines", test_name, core_count, apb_count);
      setup_done = 1'b1;
    end
  end

  // Check that every line of a vector file holds exactly the format's number of hex digits
  function automatic string check_widths(string path, int digits, int limit);
    int    handle;
    int    line_number;
    int    data_lines;
    int    length;
    string text;

    handle = $fopen(path, "r");
    if (handle == 0) return {"cannot open ", path};
    line_number = 0;
    data_lines  = 0;
    while ($fgets(text, handle) != 0) begin
      line_number++;
      length = text.len();
      while (length > 0 && (text[length-1] == "\n" || text[length-1] == "\r" || text[length-1] == " "))
        length--;
      if (length == 0 || (length >= 2 && text.substr(0, 1) == "//")) continue;
      if (length != digits) begin
        $fclose(handle);
        return $sformatf("%s line %0d: %0d characters, the format has %0d hex digits", path, line_number, length, digits);
      end
      for (int index = 0; index < length; index++)
        if (!(text[index] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
          $fclose(handle);
          return $sformatf("%s line %0d: '%s' is not a hex digit", path, line_number, text.substr(index, index));
        end
      data_lines++;
      if (data_lines > limit) begin
        $fclose(handle);
        return $sformatf("%s holds more than the bench's %0d lines", path, limit);
      end
    end
    $fclose(handle);
    return "";
  endfunction

  function automatic string load_core();
    string problem;
    problem = check_widths(core_path, 152, CORE_LINES);
    if (problem != "") return problem;

    // Mark unloaded lines with a nonzero reserved field, so a file without a sentinel is caught
    for (int index = 0; index < CORE_LINES; index++) core_mem[index] = {6'b100000, 602'h0};
    $readmemh(core_path, core_mem);
    core_count = -1;
    for (int index = 0; index < CORE_LINES; index++) begin
      if (&core_mem[index]) begin
        core_count = index;
        break;
      end
      if (core_mem[index] == {6'b100000, 602'h0})
        return $sformatf("%s ends after line %0d without a sentinel line", core_path, index);
      if (core_mem[index][607:602] != 6'h0)
        return $sformatf("%s line %0d: reserved bits 607:602 are not 0 (damaged line or no sentinel)",
                         core_path, index + 1);
    end
    if (core_count < 0) return $sformatf("%s: no sentinel line within %0d lines", core_path, CORE_LINES);
    if (core_count == 0) return $sformatf("%s holds no cycle", core_path);
    return "";
  endfunction

  function automatic string load_apb();
    string problem;
    problem = check_widths(apb_path, 32, APB_LINES);
    if (problem != "") return problem;

    for (int index = 0; index < APB_LINES; index++) apb_mem[index] = {44'h800_0000_0000, 84'h0};
    $readmemh(apb_path, apb_mem);
    apb_count = -1;
    for (int index = 0; index < APB_LINES; index++) begin
      if (&apb_mem[index]) begin
        apb_count = index;
        break;
      end
      if (apb_mem[index] == {44'h800_0000_0000, 84'h0})
        return $sformatf("%s ends after line %0d without a sentinel line", apb_path, index);
      if (apb_mem[index][127:84] != 44'h0)
        return $sformatf("%s line %0d: reserved bits 127:84 are not 0 (damaged line or no sentinel)",
                         apb_path, index + 1);
    end
    if (apb_count < 0) return $sformatf("%s: no sentinel line within %0d APB lines", apb_path, APB_LINES);
    return "";
  endfunction

  // Generate the clocks
  initial begin
    wait (setup_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (setup_done);
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // Stop a run that outlives its vectors
  initial begin
    wait (setup_done);
    #((core_count + WATCHDOG_MARGIN) * period_ns);
    $display("run %s: watchdog expired after %0d core cycles (%0d lines)", test_name, cycle + 1, core_count);
    $display("BENCH FAIL");
    $finish;
  end

  // Apply a core line after each rising edge
  always @(posedge clk) begin
    if (setup_done) begin
      if (core_index >= core_count + WATCHDOG_MARGIN) begin
        abort_run($sformatf("cycle limit passed at cycle %0d", core_index));
      end else if (core_index == core_count) begin
        finish_run();
      end else begin
        core_line <= core_mem[core_index];
        cycle     <= core_index;
        for (int n = 0; n < 4; n++) begin
          s_tdata[n]  <= core_mem[core_index][75*n +: 64];
          s_tkeep[n]  <= core_mem[core_index][75*n + 64 +: 8];
          s_tlast[n]  <= core_mem[core_index][75*n + 72];
          s_tvalid[n] <= core_mem[core_index][75*n + 73];
          m_tready[n] <= core_mem[core_index][75*n + 74];
        end
        rst_n        <= core_mem[core_index][600];
        core_playing <= 1'b1;
        core_index   <= core_index + 1;
      end
    end
  end

  // Apply an APB line after each rising edge and hold the last one at the sentinel
  always @(posedge apb_pclk) begin
    if (setup_done) begin
      if (apb_index < apb_count) begin
        apb_line    <= apb_mem[apb_index];
        apb_cycle   <= apb_index;
        apb_paddr   <= apb_mem[apb_index][11:0];
        apb_pwdata  <= apb_mem[apb_index][43:12];
        apb_pwrite  <= apb_mem[apb_index][44];
        apb_penable <= apb_mem[apb_index][45];
        apb_psel    <= apb_mem[apb_index][46];
        apb_presetn <= apb_mem[apb_index][47];
        apb_playing <= 1'b1;
        apb_index   <= apb_index + 1;
      end else begin
        apb_playing <= 1'b0;
      end
    end
  end

  task automatic mismatch(string domain, int at, string signal, logic [63:0] expected, logic [63:0] actual);
    mismatches++;
    if (mismatches <= PRINT_LIMIT)
      $display("MISMATCH run %s %s cycle %0d: %s expected 0x%0h, actual 0x%0h",
               test_name, domain, at, signal, expected, actual);
    if (mismatches == PRINT_LIMIT)
      $display("MISMATCH run %s: further mismatches are counted only", test_name);
  endtask

  // Compare the core outputs at each falling edge
  always @(negedge clk) begin
    if (core_playing) begin
      if (core_line[601]) begin
        core_checking = 1'b1;
        core_checked++;
        for (int n = 0; n < 4; n++) begin
          if (m_tdata[n] !== core_line[300 + 75*n +: 64])
            mismatch("core", cycle, $sformatf("m%0d_axis_tdata", n), core_line[300 + 75*n +: 64], m_tdata[n]);
          if (m_tkeep[n] !== core_line[300 + 75*n + 64 +: 8])
            mismatch("core", cycle, $sformatf("m%0d_axis_tkeep", n), 64'(core_line[300 + 75*n + 64 +: 8]), 64'(m_tkeep[n]));
          if (m_tlast[n] !== core_line[300 + 75*n + 72])
            mismatch("core", cycle, $sformatf("m%0d_axis_tlast", n), 64'(core_line[300 + 75*n + 72]), 64'(m_tlast[n]));
          if (m_tvalid[n] !== core_line[300 + 75*n + 73])
            mismatch("core", cycle, $sformatf("m%0d_axis_tvalid", n), 64'(core_line[300 + 75*n + 73]), 64'(m_tvalid[n]));
          if (s_tready[n] !== core_line[300 + 75*n + 74])
            mismatch("core", cycle, $sformatf("s%0d_axis_tready", n), 64'(core_line[300 + 75*n + 74]), 64'(s_tready[n]));
        end
      end

      // Flag X or Z on any functional output once checking has begun
      if (core_checking) begin
        for (int n = 0; n < 4; n++) begin
          if ($isunknown({m_tdata[n], m_tkeep[n], m_tlast[n], m_tvalid[n], s_tready[n]})) begin
            unknown_outputs++;
            if (unknown_outputs <= PRINT_LIMIT)
              $display("UNKNOWN run %s core cycle %0d: lane %0d stream outputs hold X or Z", test_name, cycle, n);
          end
        end
      end

      if (cycle % PROGRESS_EVERY == 0 && cycle > 0)
        $display("run %s: cycle %0d of %0d, %0d mismatches", test_name, cycle, core_count, mismatches);
    end
  end

  // Compare the APB outputs at each falling edge of apb_pclk
  always @(negedge apb_pclk) begin
    if (apb_playing) begin
      if (apb_line[83]) begin
        apb_checking = 1'b1;
        apb_checked++;
        if (apb_prdata !== apb_line[79:48])
          mismatch("apb", apb_cycle, "apb_prdata", 64'(apb_line[79:48]), 64'(apb_prdata));
        if (apb_pready !== apb_line[80])
          mismatch("apb", apb_cycle, "apb_pready", 64'(apb_line[80]), 64'(apb_pready));
        if (apb_pslverr !== apb_line[81])
          mismatch("apb", apb_cycle, "apb_pslverr", 64'(apb_line[81]), 64'(apb_pslverr));
        if (irq !== apb_line[82])
          mismatch("apb", apb_cycle, "irq", 64'(apb_line[82]), 64'(irq));
      end
    end
    if (apb_checking && $isunknown({apb_prdata, apb_pready, apb_pslverr, irq})) begin
      unknown_outputs++;
      if (unknown_outputs <= PRINT_LIMIT)
        $display("UNKNOWN run %s apb cycle %0d: APB outputs hold X or Z", test_name, apb_cycle);
    end
  end

  // Report and end the run at the core sentinel
  task automatic finish_run();
    int   check_errors;
    real  lane_figure;
    real  figure_sum;
    logic figure_ok;

    check_errors = apb_errors;
    figure_sum   = 0.0;
    figure_ok    = 1'b1;
    $display("run %s: %0d core cycles (%0d checked), %0d APB cycles (%0d checked), %0d APB accesses (%0d with PSLVERR)",
             test_name, core_count, core_checked, apb_index, apb_checked, apb_accesses, apb_error_responses);
    for (int n = 0; n < 4; n++) begin
      check_errors += lane_errors[n];
      $display("lane %0d: %0d beats in, %0d beats out, %0d documents in, %0d documents out, %0d bytes filled, %0d check failures",
               n, beats_in[n], beats_out[n], docs_in[n], docs_out[n], bytes_filled[n], lane_errors[n]);
      if (beats_in[n] > 0 && last_take[n] >= first_accept[n]) begin
        lane_figure = real'(last_take[n] - first_accept[n] + 1) / real'(beats_in[n]);
        figure_sum += lane_figure;
        $display("lane %0d: cycles per beat %.4f (first beat in at cycle %0d, last beat out at cycle %0d)",
                 n, lane_figure, first_accept[n], last_take[n]);
      end else begin
        figure_ok = 1'b0;
      end
    end

    if (test_name == "workload") begin
      if (!figure_ok) begin
        $display("run %s: a lane moved no beat, so cycles_per_beat cannot be computed", test_name);
        check_errors++;
      end else begin
        $display("FIGURE cycles_per_beat %.4f", figure_sum / 4.0);
      end
      for (int n = 0; n < 4; n++)
        if (beats_out[n] != beats_in[n]) begin
          $display("run %s: lane %0d still holds %0d beats at the end", test_name, n, beats_in[n] - beats_out[n]);
          check_errors++;
        end
    end

    if (core_checked == 0) begin
      $display("run %s: no core line has its check bit set", test_name);
      check_errors++;
    end
    if (apb_checked == 0) begin
      $display("run %s: no APB line has its check bit set", test_name);
      check_errors++;
    end
    if (!g_lane[0].u_stream_check.armed) begin
      $display("run %s: rst_n never went low, so the stream checks never started", test_name);
      check_errors++;
    end
    if (!u_apb_check.armed) begin
      $display("run %s: apb_presetn never went low, so the APB checks never started", test_name);
      check_errors++;
    end

    $display("run %s: %0d mismatches, %0d check failures, %0d unknown outputs",
             test_name, mismatches, check_errors, unknown_outputs);
    if (mismatches == 0 && check_errors == 0 && unknown_outputs == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d check failures, %0d unknown outputs",
               mismatches, check_errors, unknown_outputs);
    $finish;
  endtask

endmodule
