// Engine top level

module jre_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic [63:0] s0_axis_tdata,
  input  logic [7:0]  s0_axis_tkeep,
  input  logic        s0_axis_tlast,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,
  output logic [63:0] m0_axis_tdata,
  output logic [7:0]  m0_axis_tkeep,
  output logic        m0_axis_tlast,
  output logic        m0_axis_tvalid,
  input  logic        m0_axis_tready,

  input  logic [63:0] s1_axis_tdata,
  input  logic [7:0]  s1_axis_tkeep,
  input  logic        s1_axis_tlast,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,
  output logic [63:0] m1_axis_tdata,
  output logic [7:0]  m1_axis_tkeep,
  output logic        m1_axis_tlast,
  output logic        m1_axis_tvalid,
  input  logic        m1_axis_tready,

  input  logic [63:0] s2_axis_tdata,
  input  logic [7:0]  s2_axis_tkeep,
  input  logic        s2_axis_tlast,
  input  logic        s2_axis_tvalid,
  output logic        s2_axis_tready,
  output logic [63:0] m2_axis_tdata,
  output logic [7:0]  m2_axis_tkeep,
  output logic        m2_axis_tlast,
  output logic        m2_axis_tvalid,
  input  logic        m2_axis_tready,

  input  logic [63:0] s3_axis_tdata,
  input  logic [7:0]  s3_axis_tkeep,
  input  logic        s3_axis_tlast,
  input  logic        s3_axis_tvalid,
  output logic        s3_axis_tready,
  output logic [63:0] m3_axis_tdata,
  output logic [7:0]  m3_axis_tkeep,
  output logic        m3_axis_tlast,
  output logic        m3_axis_tvalid,
  input  logic        m3_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  // Bits 24:20 feed the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0] scan_out
);

  // Reset synchronizers
  // The core reset leaves its synchronizer through 22 distribution flops, one
  // for each lane, the policy, the register block, each lane's link
  // registers and each stream slice, which the floorplan places beside them
  localparam int RESET_LANE    = 0;
  localparam int RESET_POLICY  = 4;
  localparam int RESET_REGS    = 5;
  localparam int RESET_LINK    = 6;
  localparam int RESET_WEST    = 10;
  localparam int RESET_CHANNEL = 14;
  localparam int RESET_EAST    = 18;
  localparam int RESET_COPIES  = 22;

  logic [RESET_COPIES-1:0] core_rst_n;
  logic                    apb_rst_n;

  jre_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  jre_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_pin (apb_presetn),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  // Gather the stream ports
  logic [3:0][63:0] s_tdata;
  logic [3:0][7:0]  s_tkeep;
  logic [3:0]       s_tlast;
  logic [3:0]       s_tvalid;
  logic [3:0]       s_tready;
  logic [3:0][63:0] m_tdata;
  logic [3:0][7:0]  m_tkeep;
  logic [3:0]       m_tlast;
  logic [3:0]       m_tvalid;
  logic [3:0]       m_tready;

  assign s_tdata = {s3_axis_tdata, s2_axis_tdata, s1_axis_tdata, s0_axis_tdata};
  assign s_tkeep = {s3_axis_tkeep, s2_axis_tkeep, s1_axis_tkeep, s0_axis_tkeep};
  assign s_tlast = {s3_axis_tlast, s2_axis_tlast, s1_axis_tlast, s0_axis_tlast};
  assign s_tvalid = {s3_axis_tvalid, s2_axis_tvalid, s1_axis_tvalid, s0_axis_tvalid};
  assign {s3_axis_tready, s2_axis_tready, s1_axis_tready, s0_axis_tready} = s_tready;
  assign {m3_axis_tdata, m2_axis_tdata, m1_axis_tdata, m0_axis_tdata} = m_tdata;
  assign {m3_axis_tkeep, m2_axis_tkeep, m1_axis_tkeep, m0_axis_tkeep} = m_tkeep;
  assign {m3_axis_tlast, m2_axis_tlast, m1_axis_tlast, m0_axis_tlast} = m_tlast;
  assign {m3_axis_tvalid, m2_axis_tvalid, m1_axis_tvalid, m0_axis_tvalid} = m_tvalid;
  assign m_tready = {m3_axis_tready, m2_axis_tready, m1_axis_tready, m0_axis_tready};

  // Lane side of the slices and links
  logic [3:0][63:0] lane_s_tdata;
  logic [3:0][7:0]  lane_s_tkeep;
  logic [3:0]       lane_s_tlast;
  logic [3:0]       lane_s_tvalid;
  logic [3:0]       lane_s_tready;
  logic [3:0][63:0] lane_m_tdata;
  logic [3:0][7:0]  lane_m_tkeep;
  logic [3:0]       lane_m_tlast;
  logic [3:0]       lane_m_tvalid;
  logic [3:0]       lane_m_tready;

  logic [3:0]       lane_lkq_valid;
  logic [3:0][31:0] lane_lkq_path;
  logic [3:0][4:0]  lane_lkq_tag;
  logic [3:0]       lane_lkq_ready;
  logic [3:0]       lane_lkr_valid;
  logic [3:0][4:0]  lane_lkr_tag;
  logic [3:0]       lane_lkr_hit;
  logic [3:0][6:0]  lane_lkr_action;
  logic [3:0]       lane_lkr_ready;

  logic [3:0]       policy_lkq_valid;
  logic [3:0][31:0] policy_lkq_path;
  logic [3:0][4:0]  policy_lkq_tag;
  logic [3:0]       policy_lkq_ready;
  logic [3:0]       policy_lkr_valid;
  logic [3:0][4:0]  policy_lkr_tag;
  logic [3:0]       policy_lkr_hit;
  logic [3:0][6:0]  policy_lkr_action;
  logic [3:0]       policy_lkr_ready;

  // Lane configuration and status
  logic [3:0]       cfg_select;
  logic [3:0]       cfg_enable;
  logic [3:0][7:0]  cfg_fill;
  logic [3:0][8:0]  cfg_depth_limit;
  logic [3:0]       sts_idle;
  logic [3:0]       sts_doc;
  logic [3:0]       sts_beat;
  logic [3:0]       sts_key;
  logic [3:0][1:0]  sts_match;
  logic [3:0]       sts_depth_error;
  logic [3:0]       sts_protocol_error;
  logic [3:0]       sts_malformed;
  // No counter takes the escaped-key status
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       sts_escaped_key;
  /* verilator lint_on UNUSEDSIGNAL */

  // Slices and link registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_paths
    // Lanes 2 and 3 take a channel slice on the way in, lanes 0 and 1 on the way out
    jre_stream_path #(
      .INPUT_SLICES  (lane >= 2 ? 2 : 1),
      .OUTPUT_SLICES (lane >= 2 ? 1 : 2)
    ) u_stream_path (
      .clk           (clk),
      .rst_n         ({core_rst_n[RESET_EAST + lane], core_rst_n[RESET_CHANNEL + lane],
                       core_rst_n[RESET_WEST + lane]}),
      .s_axis_tdata  (s_tdata[lane]),
      .s_axis_tkeep  (s_tkeep[lane]),
      .s_axis_tlast  (s_tlast[lane]),
      .s_axis_tvalid (s_tvalid[lane]),
      .s_axis_tready (s_tready[lane]),
      .m_axis_tdata  (m_tdata[lane]),
      .m_axis_tkeep  (m_tkeep[lane]),
      .m_axis_tlast  (m_tlast[lane]),
      .m_axis_tvalid (m_tvalid[lane]),
      .m_axis_tready (m_tready[lane]),
      .lane_s_tdata  (lane_s_tdata[lane]),
      .lane_s_tkeep  (lane_s_tkeep[lane]),
      .lane_s_tlast  (lane_s_tlast[lane]),
      .lane_s_tvalid (lane_s_tvalid[lane]),
      .lane_s_tready (lane_s_tready[lane]),
      .lane_m_tdata  (lane_m_tdata[lane]),
      .lane_m_tkeep  (lane_m_tkeep[lane]),
      .lane_m_tlast  (lane_m_tlast[lane]),
      .lane_m_tvalid (lane_m_tvalid[lane]),
      .lane_m_tready (lane_m_tready[lane])
    );

    jre_link_regs u_link_regs (
      .clk               (clk),
      .rst_n             (core_rst_n[RESET_LINK + lane]),
      .lane_lkq_valid    (lane_lkq_valid[lane]),
      .lane_lkq_path     (lane_lkq_path[lane]),
      .lane_lkq_tag      (lane_lkq_tag[lane]),
      .lane_lkq_ready    (lane_lkq_ready[lane]),
      .lane_lkr_valid    (lane_lkr_valid[lane]),
      .lane_lkr_tag      (lane_lkr_tag[lane]),
      .lane_lkr_hit      (lane_lkr_hit[lane]),
      .lane_lkr_action   (lane_lkr_action[lane]),
      .lane_lkr_ready    (lane_lkr_ready[lane]),
      .policy_lkq_valid  (policy_lkq_valid[lane]),
      .policy_lkq_path   (policy_lkq_path[lane]),
      .policy_lkq_tag    (policy_lkq_tag[lane]),
      .policy_lkq_ready  (policy_lkq_ready[lane]),
      .policy_lkr_valid  (policy_lkr_valid[lane]),
      .policy_lkr_tag    (policy_lkr_tag[lane]),
      .policy_lkr_hit    (policy_lkr_hit[lane]),
      .policy_lkr_action (policy_lkr_action[lane]),
      .policy_lkr_ready  (policy_lkr_ready[lane])
    );
  end

  // Lane 0
  jre_lane u_lane0 (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_LANE + 0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .s_axis_tdata       (lane_s_tdata[0]),
    .s_axis_tkeep       (lane_s_tkeep[0]),
    .s_axis_tlast       (lane_s_tlast[0]),
    .s_axis_tvalid      (lane_s_tvalid[0]),
    .s_axis_tready      (lane_s_tready[0]),
    .m_axis_tdata       (lane_m_tdata[0]),
    .m_axis_tkeep       (lane_m_tkeep[0]),
    .m_axis_tlast       (lane_m_tlast[0]),
    .m_axis_tvalid      (lane_m_tvalid[0]),
    .m_axis_tready      (lane_m_tready[0]),
    .lkq_valid          (lane_lkq_valid[0]),
    .lkq_ready          (lane_lkq_ready[0]),
    .lkq_path           (lane_lkq_path[0]),
    .lkq_tag            (lane_lkq_tag[0]),
    .lkr_valid          (lane_lkr_valid[0]),
    .lkr_ready          (lane_lkr_ready[0]),
    .lkr_tag            (lane_lkr_tag[0]),
    .lkr_hit            (lane_lkr_hit[0]),
    .lkr_action         (lane_lkr_action[0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_fill           (cfg_fill[0]),
    .cfg_depth_limit    (cfg_depth_limit[0]),
    .sts_idle           (sts_idle[0]),
    .sts_doc            (sts_doc[0]),
    .sts_beat           (sts_beat[0]),
    .sts_key            (sts_key[0]),
    .sts_match          (sts_match[0]),
    .sts_depth_error    (sts_depth_error[0]),
    .sts_protocol_error (sts_protocol_error[0]),
    .sts_malformed      (sts_malformed[0]),
    .sts_escaped_key    (sts_escaped_key[0])
  );

  // Lane 1
  jre_lane u_lane1 (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_LANE + 1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .s_axis_tdata       (lane_s_tdata[1]),
    .s_axis_tkeep       (lane_s_tkeep[1]),
    .s_axis_tlast       (lane_s_tlast[1]),
    .s_axis_tvalid      (lane_s_tvalid[1]),
    .s_axis_tready      (lane_s_tready[1]),
    .m_axis_tdata       (lane_m_tdata[1]),
    .m_axis_tkeep       (lane_m_tkeep[1]),
    .m_axis_tlast       (lane_m_tlast[1]),
    .m_axis_tvalid      (lane_m_tvalid[1]),
    .m_axis_tready      (lane_m_tready[1]),
    .lkq_valid          (lane_lkq_valid[1]),
    .lkq_ready          (lane_lkq_ready[1]),
    .lkq_path           (lane_lkq_path[1]),
    .lkq_tag            (lane_lkq_tag[1]),
    .lkr_valid          (lane_lkr_valid[1]),
    .lkr_ready          (lane_lkr_ready[1]),
    .lkr_tag            (lane_lkr_tag[1]),
    .lkr_hit            (lane_lkr_hit[1]),
    .lkr_action         (lane_lkr_action[1]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_fill           (cfg_fill[1]),
    .cfg_depth_limit    (cfg_depth_limit[1]),
    .sts_idle           (sts_idle[1]),
    .sts_doc            (sts_doc[1]),
    .sts_beat           (sts_beat[1]),
    .sts_key            (sts_key[1]),
    .sts_match          (sts_match[1]),
    .sts_depth_error    (sts_depth_error[1]),
    .sts_protocol_error (sts_protocol_error[1]),
    .sts_malformed      (sts_malformed[1]),
    .sts_escaped_key    (sts_escaped_key[1])
  );

  // Lane 2
  jre_lane u_lane2 (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_LANE + 2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .s_axis_tdata       (lane_s_tdata[2]),
    .s_axis_tkeep       (lane_s_tkeep[2]),
    .s_axis_tlast       (lane_s_tlast[2]),
    .s_axis_tvalid      (lane_s_tvalid[2]),
    .s_axis_tready      (lane_s_tready[2]),
    .m_axis_tdata       (lane_m_tdata[2]),
    .m_axis_tkeep       (lane_m_tkeep[2]),
    .m_axis_tlast       (lane_m_tlast[2]),
    .m_axis_tvalid      (lane_m_tvalid[2]),
    .m_axis_tready      (lane_m_tready[2]),
    .lkq_valid          (lane_lkq_valid[2]),
    .lkq_ready          (lane_lkq_ready[2]),
    .lkq_path           (lane_lkq_path[2]),
    .lkq_tag            (lane_lkq_tag[2]),
    .lkr_valid          (lane_lkr_valid[2]),
    .lkr_ready          (lane_lkr_ready[2]),
    .lkr_tag            (lane_lkr_tag[2]),
    .lkr_hit            (lane_lkr_hit[2]),
    .lkr_action         (lane_lkr_action[2]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_fill           (cfg_fill[2]),
    .cfg_depth_limit    (cfg_depth_limit[2]),
    .sts_idle           (sts_idle[2]),
    .sts_doc            (sts_doc[2]),
    .sts_beat           (sts_beat[2]),
    .sts_key            (sts_key[2]),
    .sts_match          (sts_match[2]),
    .sts_depth_error    (sts_depth_error[2]),
    .sts_protocol_error (sts_protocol_error[2]),
    .sts_malformed      (sts_malformed[2]),
    .sts_escaped_key    (sts_escaped_key[2])
  );

  // Lane 3
  jre_lane u_lane3 (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_LANE + 3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .s_axis_tdata       (lane_s_tdata[3]),
    .s_axis_tkeep       (lane_s_tkeep[3]),
    .s_axis_tlast       (lane_s_tlast[3]),
    .s_axis_tvalid      (lane_s_tvalid[3]),
    .s_axis_tready      (lane_s_tready[3]),
    .m_axis_tdata       (lane_m_tdata[3]),
    .m_axis_tkeep       (lane_m_tkeep[3]),
    .m_axis_tlast       (lane_m_tlast[3]),
    .m_axis_tvalid      (lane_m_tvalid[3]),
    .m_axis_tready      (lane_m_tready[3]),
    .lkq_valid          (lane_lkq_valid[3]),
    .lkq_ready          (lane_lkq_ready[3]),
    .lkq_path           (lane_lkq_path[3]),
    .lkq_tag            (lane_lkq_tag[3]),
    .lkr_valid          (lane_lkr_valid[3]),
    .lkr_ready          (lane_lkr_ready[3]),
    .lkr_tag            (lane_lkr_tag[3]),
    .lkr_hit            (lane_lkr_hit[3]),
    .lkr_action         (lane_lkr_action[3]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_fill           (cfg_fill[3]),
    .cfg_depth_limit    (cfg_depth_limit[3]),
    .sts_idle           (sts_idle[3]),
    .sts_doc            (sts_doc[3]),
    .sts_beat           (sts_beat[3]),
    .sts_key            (sts_key[3]),
    .sts_match          (sts_match[3]),
    .sts_depth_error    (sts_depth_error[3]),
    .sts_protocol_error (sts_protocol_error[3]),
    .sts_malformed      (sts_malformed[3]),
    .sts_escaped_key    (sts_escaped_key[3])
  );

  // Policy
  logic         rule_req_valid;
  logic         rule_req_ready;
  logic         rule_req_write;
  logic [2:0]   rule_req_bank;
  logic [7:0]   rule_req_row;
  logic [127:0] rule_req_data;
  logic         rule_rsp_valid;
  logic         rule_rsp_ready;
  logic [127:0] rule_rsp_data;

  jre_policy u_policy (
    .clk            (clk),
    .rst_n          (core_rst_n[RESET_POLICY]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .lkq0_valid     (policy_lkq_valid[0]),
    .lkq0_ready     (policy_lkq_ready[0]),
    .lkq0_path      (policy_lkq_path[0]),
    .lkq0_tag       (policy_lkq_tag[0]),
    .lkr0_valid     (policy_lkr_valid[0]),
    .lkr0_ready     (policy_lkr_ready[0]),
    .lkr0_tag       (policy_lkr_tag[0]),
    .lkr0_hit       (policy_lkr_hit[0]),
    .lkr0_action    (policy_lkr_action[0]),
    .lkq1_valid     (policy_lkq_valid[1]),
    .lkq1_ready     (policy_lkq_ready[1]),
    .lkq1_path      (policy_lkq_path[1]),
    .lkq1_tag       (policy_lkq_tag[1]),
    .lkr1_valid     (policy_lkr_valid[1]),
    .lkr1_ready     (policy_lkr_ready[1]),
    .lkr1_tag       (policy_lkr_tag[1]),
    .lkr1_hit       (policy_lkr_hit[1]),
    .lkr1_action    (policy_lkr_action[1]),
    .lkq2_valid     (policy_lkq_valid[2]),
    .lkq2_ready     (policy_lkq_ready[2]),
    .lkq2_path      (policy_lkq_path[2]),
    .lkq2_tag       (policy_lkq_tag[2]),
    .lkr2_valid     (policy_lkr_valid[2]),
    .lkr2_ready     (policy_lkr_ready[2]),
    .lkr2_tag       (policy_lkr_tag[2]),
    .lkr2_hit       (policy_lkr_hit[2]),
    .lkr2_action    (policy_lkr_action[2]),
    .lkq3_valid     (policy_lkq_valid[3]),
    .lkq3_ready     (policy_lkq_ready[3]),
    .lkq3_path      (policy_lkq_path[3]),
    .lkq3_tag       (policy_lkq_tag[3]),
    .lkr3_valid     (policy_lkr_valid[3]),
    .lkr3_ready     (policy_lkr_ready[3]),
    .lkr3_tag       (policy_lkr_tag[3]),
    .lkr3_hit       (policy_lkr_hit[3]),
    .lkr3_action    (policy_lkr_action[3]),
    .rule_req_valid (rule_req_valid),
    .rule_req_ready (rule_req_ready),
    .rule_req_write (rule_req_write),
    .rule_req_bank  (rule_req_bank),
    .rule_req_row   (rule_req_row),
    .rule_req_data  (rule_req_data),
    .rule_rsp_valid (rule_rsp_valid),
    .rule_rsp_ready (rule_rsp_ready),
    .rule_rsp_data  (rule_rsp_data)
  );

  // APB crossing
  logic         req;
  logic [11:2]  req_addr;
  logic [31:0]  req_wdata;
  logic         req_write;
  logic [127:0] rule_data;
  logic         ack;
  logic         busy;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic         core_in_reset;
  logic [11:0]  error_flags;

  jre_apb_slave u_apb_slave (
    .clk           (apb_pclk),
    .rst_n         (apb_rst_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .irq           (irq),
    .req           (req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .rule_data     (rule_data),
    .ack           (ack),
    .busy          (busy),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .core_in_reset (core_in_reset),
    .error_flags   (error_flags)
  );

  jre_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n[RESET_REGS]),
    .req                 (req),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_write           (req_write),
    .rule_data           (rule_data),
    .ack                 (ack),
    .busy                (busy),
    .ack_rdata           (ack_rdata),
    .ack_err             (ack_err),
    .core_in_reset       (core_in_reset),
    .error_flags         (error_flags),
    .lane_idle           (sts_idle),
    .lane_doc            (sts_doc),
    .lane_beat           (sts_beat),
    .lane_key            (sts_key),
    .lane_match          (sts_match),
    .lane_depth_error    (sts_depth_error),
    .lane_protocol_error (sts_protocol_error),
    .lane_malformed      (sts_malformed),
    .cfg_select          (cfg_select),
    .rule_req_valid      (rule_req_valid),
    .rule_req_ready      (rule_req_ready),
    .rule_req_write      (rule_req_write),
    .rule_req_bank       (rule_req_bank),
    .rule_req_row        (rule_req_row),
    .rule_req_data       (rule_req_data),
    .rule_rsp_valid      (rule_rsp_valid),
    .rule_rsp_ready      (rule_rsp_ready),
    .rule_rsp_data       (rule_rsp_data)
  );

  // Lane configuration copies
  // Drive each lane's configuration pins from a copy placed beside the lane,
  // because the register block sits west of the policy and its nets to lanes 2
  // and 3 would cross it. A copy loads with the register block's own from the
  // same write and held write data, and checks it against its own values and
  // its lane's idle flag, so that the flag does not travel to the register
  // block and back. Its reset comes from the lane's distribution flop, which
  // leaves reset in the same cycle as the block's.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_cfg
    jre_lane_cfg u_lane_cfg (
      .clk             (clk),
      .rst_n           (core_rst_n[RESET_LANE + lane]),
      .write           (cfg_select[lane]),
      .idle            (sts_idle[lane]),
      .new_enable      (req_wdata[0]),
      .new_fill        (req_wdata[15:8]),
      .new_depth_limit (req_wdata[24:16]),
      .enable          (cfg_enable[lane]),
      .fill            (cfg_fill[lane]),
      .depth_limit     (cfg_depth_limit[lane])
    );
  end

  // Own chains are stitched in the flow
  assign scan_out[24:20] = '0;

endmodule
