// Reset X check of jre_top

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF = 0.533;
  localparam real PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 4;
  localparam int WINDOW = 50;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic [3:0][63:0] s_tdata = '0;
  logic [3:0][7:0] s_tkeep = '0;
  logic [3:0] s_tlast = '0;
  logic [3:0] s_tvalid = '0;
  logic [3:0] s_tready;
  logic [3:0][63:0] m_tdata;
  logic [3:0][7:0] m_tkeep;
  logic [3:0] m_tlast;
  logic [3:0] m_tvalid;
  logic [3:0] m_tready = '0;

  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [24:0] scan_out;

  jre_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tkeep  (s_tkeep[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tkeep  (m_tkeep[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (m_tready[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tkeep  (s_tkeep[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tkeep  (m_tkeep[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (m_tready[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tkeep  (s_tkeep[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tkeep  (m_tkeep[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (m_tready[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tkeep  (s_tkeep[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tkeep  (m_tkeep[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (m_tready[3]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // Clocks, the APB one offset so that no edges line up
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #0.3;
    forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
  end

  // Core control outputs: top ports, then each lane, then the policy
  localparam int LANE_PROBES = 15;
  localparam int CORE_PROBES = 12 + 4 * LANE_PROBES + 10;
  logic [CORE_PROBES-1:0] core_probe;
  string core_name [CORE_PROBES];

  `define LANE_PROBES(lane) \
    assign core_probe[12 + lane * LANE_PROBES +: LANE_PROBES] = { \
      dut.u_lane``lane``.s_axis_tready, dut.u_lane``lane``.m_axis_tvalid, dut.u_lane``lane``.m_axis_tlast, \
      dut.u_lane``lane``.lkq_valid, dut.u_lane``lane``.lkr_ready, dut.u_lane``lane``.sts_idle, \
      dut.u_lane``lane``.sts_doc, dut.u_lane``lane``.sts_beat, dut.u_lane``lane``.sts_key, \
      dut.u_lane``lane``.sts_match, dut.u_lane``lane``.sts_depth_error, \
      dut.u_lane``lane``.sts_protocol_error, dut.u_lane``lane``.sts_malformed, \
      dut.u_lane``lane``.sts_escaped_key};

  assign core_probe[11:0] = {s_tready, m_tvalid, m_tlast};
  `LANE_PROBES(0)
  `LANE_PROBES(1)
  `LANE_PROBES(2)
  `LANE_PROBES(3)
  assign core_probe[CORE_PROBES-1 -: 10] = {
    dut.u_policy.lkq0_ready, dut.u_policy.lkq1_ready, dut.u_policy.lkq2_ready, dut.u_policy.lkq3_ready,
    dut.u_policy.lkr0_valid, dut.u_policy.lkr1_valid, dut.u_policy.lkr2_valid, dut.u_policy.lkr3_valid,
    dut.u_policy.rule_req_ready, dut.u_policy.rule_rsp_valid};

  // APB control outputs
  localparam int APB_PROBES = 3;
  logic [APB_PROBES-1:0] apb_probe;
  string apb_name [APB_PROBES];
  assign apb_probe = {apb_pready, apb_pslverr, irq};

  // Name every probe bit in the order of the concatenations above
  initial begin
    string lane_fields [LANE_PROBES];
    string policy_fields [10];
    lane_fields = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "lkq_valid", "lkr_ready",
                    "sts_idle", "sts_doc", "sts_beat", "sts_key", "sts_match[1]", "sts_match[0]",
                    "sts_depth_error", "sts_protocol_error", "sts_malformed", "sts_escaped_key"};
    policy_fields = '{"lkq0_ready", "lkq1_ready", "lkq2_ready", "lkq3_ready", "lkr0_valid",
                      "lkr1_valid", "lkr2_valid", "lkr3_valid", "rule_req_ready", "rule_rsp_valid"};
    for (int lane = 0; lane < 4; lane++) begin
      core_name[8 + lane] = $sformatf("s%0d_axis_tready", lane);
      core_name[4 + lane] = $sformatf("m%0d_axis_tvalid", lane);
      core_name[lane] = $sformatf("m%0d_axis_tlast", lane);
      for (int field = 0; field < LANE_PROBES; field++)
        core_name[12 + lane * LANE_PROBES + LANE_PROBES - 1 - field] =
          $sformatf("u_lane%0d.%s", lane, lane_fields[field]);
    end
    for (int field = 0; field < 10; field++)
      core_name[CORE_PROBES - 1 - field] = {"u_policy.", policy_fields[field]};
    apb_name = '{"irq", "apb_pslverr", "apb_pready"};
  end

  int core_first_x [CORE_PROBES];
  int apb_first_x [APB_PROBES];
  int passed = 0;
  int failed = 0;

  // Hold each reset for its minimum, then watch its outputs for the window
  initial begin
    foreach (core_first_x[probe]) core_first_x[probe] = -1;
    foreach (apb_first_x[probe]) apb_first_x[probe] = -1;
    $display("xcheck: resets low, clk %.3f ns, apb_pclk %.1f ns", 2 * CLK_HALF, 2 * PCLK_HALF);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
        for (int cycle = 1; cycle <= WINDOW; cycle++) begin
          @(negedge clk);
          for (int probe = 0; probe < CORE_PROBES; probe++)
            if ($isunknown(core_probe[probe]) && core_first_x[probe] < 0)
              core_first_x[probe] = cycle;
        end
        $display("xcheck: core window of %0d clk cycles done", WINDOW);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        $display("xcheck: apb_presetn released at %.3f ns after %0d apb_pclk cycles", $realtime, APB_RESET_CYCLES);
        for (int cycle = 1; cycle <= WINDOW; cycle++) begin
          @(negedge apb_pclk);
          for (int probe = 0; probe < APB_PROBES; probe++)
            if ($isunknown(apb_probe[probe]) && apb_first_x[probe] < 0)
              apb_first_x[probe] = cycle;
        end
        $display("xcheck: APB window of %0d apb_pclk cycles done", WINDOW);
      end
    join

    // Report each probe
    for (int probe = 0; probe < CORE_PROBES; probe++)
      if (core_first_x[probe] < 0) begin
        $display("PASS %s known for %0d clk cycles", core_name[probe], WINDOW);
        passed++;
      end else begin
        $display("FAIL %s unknown in clk cycle %0d after release", core_name[probe], core_first_x[probe]);
        failed++;
      end
    for (int probe = APB_PROBES - 1; probe >= 0; probe--)
      if (apb_first_x[probe] < 0) begin
        $display("PASS %s known for %0d apb_pclk cycles", apb_name[probe], WINDOW);
        passed++;
      end else begin
        $display("FAIL %s unknown in apb_pclk cycle %0d after release", apb_name[probe], apb_first_x[probe]);
        failed++;
      end
    $display("xcheck: done");
    $finish;
  end

endmodule
