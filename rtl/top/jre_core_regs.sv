// Core register block

module jre_core_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req,
  input  logic [11:2]      req_addr,
  // Bits 31:25 carry no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             req_write,
  input  logic [127:0]     rule_data,
  output logic             ack,
  output logic             busy,
  output logic [31:0]      ack_rdata,
  output logic             ack_err,
  output logic             core_in_reset,
  output logic [11:0]      error_flags,

  input  logic [3:0]       lane_idle,
  input  logic [3:0]       lane_doc,
  input  logic [3:0]       lane_beat,
  input  logic [3:0]       lane_key,
  input  logic [3:0][1:0]  lane_match,
  input  logic [3:0]       lane_depth_error,
  input  logic [3:0]       lane_protocol_error,
  input  logic [3:0]       lane_malformed,
  output logic [3:0]       cfg_select,

  output logic             rule_req_valid,
  input  logic             rule_req_ready,
  output logic             rule_req_write,
  output logic [2:0]       rule_req_bank,
  output logic [7:0]       rule_req_row,
  output logic [127:0]     rule_req_data,
  input  logic             rule_rsp_valid,
  output logic             rule_rsp_ready,
  input  logic [127:0]     rule_rsp_data
);

  localparam logic [9:0] LANE_STATUS_WORD = 10'h044;
  localparam logic [9:0] ERR_STATUS_WORD = 10'h045;
  localparam logic [9:0] RULE_CMD_WORD = 10'h048;

  // Flag the core reset to the APB side
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // Detect the request edge
  logic req_sync;
  logic req_prev;
  logic act;

  // Keep the request synchronizer out of reset. A cleared synchronizer would
  // show a request that is still high after the core reset as a new edge.
  jre_sync2 #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_prev <= 1'b1;
    end else begin
      req_prev <= req_sync;
    end
  end

  assign act = req_sync && !req_prev;

  // Decode the address
  logic [1:0] cfg_lane;
  logic       is_lane_cfg;
  logic       is_lane_status;
  logic       is_err_status;
  logic       is_rule_cmd;
  logic       is_rule_rdata;
  logic       is_counter_low;
  logic       is_counter_high;

  assign cfg_lane = req_addr[3:2];
  assign is_lane_cfg = req_addr[11:4] == 8'h10;
  assign is_lane_status = req_addr == LANE_STATUS_WORD;
  assign is_err_status = req_addr == ERR_STATUS_WORD;
  assign is_rule_cmd = req_addr == RULE_CMD_WORD;
  assign is_rule_rdata = req_addr[11:4] == 8'h13;
  assign is_counter_low = req_addr[11:8] == 4'h2 && req_addr[5:3] <= 3'd4 && !req_addr[2];
  assign is_counter_high = req_addr[11:8] == 4'h2 && req_addr[5:3] <= 3'd4 && req_addr[2];

  logic rule_start;
  logic rule_done;
  logic cfg_write;
  logic err_clear;

  assign rule_start = act && req_write && is_rule_cmd;
  assign cfg_write = act && req_write && is_lane_cfg;
  assign err_clear = act && req_write && is_err_status;

  // Check a lane configuration write
  logic [3:0]      cfg_enable;
  logic [3:0][7:0] cfg_fill;
  logic [3:0][8:0] cfg_depth_limit;
  logic [7:0]      new_fill;
  logic [8:0]      new_limit;
  logic            limit_invalid;
  logic            cfg_changes;
  logic            cfg_rejected;

  assign new_fill = req_wdata[15:8];
  assign new_limit = req_wdata[24:16];
  assign limit_invalid = new_limit == 9'd0 || new_limit > 9'd256;
  assign cfg_changes = new_fill != cfg_fill[cfg_lane] || new_limit != cfg_depth_limit[cfg_lane];
  assign cfg_rejected = limit_invalid || (cfg_changes && (cfg_enable[cfg_lane] || !lane_idle[cfg_lane]));

  // Lane configuration
  // These registers serve read-back and the change check. The lane pins are
  // driven by copies beside the lanes, which make the same check on the same
  // write and load in the same cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_cfg_regs
    assign cfg_select[lane] = cfg_write && cfg_lane == lane;

    jre_lane_cfg u_cfg_regs (
      .clk             (clk),
      .rst_n           (rst_n),
      .write           (cfg_select[lane]),
      .idle            (lane_idle[lane]),
      .new_enable      (req_wdata[0]),
      .new_fill        (new_fill),
      .new_depth_limit (new_limit),
      .enable          (cfg_enable[lane]),
      .fill            (cfg_fill[lane]),
      .depth_limit     (cfg_depth_limit[lane])
    );
  end

  // Sticky error bits
  logic [11:0] error_events;

  assign error_events = {lane_malformed, lane_protocol_error, lane_depth_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else if (err_clear) begin
      error_flags <= (error_flags & ~req_wdata[11:0]) | error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // Lane counters
  // A counter read takes the selected counter of every lane into a holding
  // register beside it as it stood in the cycle the core acts, and loads the
  // read word and CNT_HIGH from the holding register three cycles after that
  // cycle, two after the holding register has loaded. The acknowledge
  // still rises in the cycle after the core acts: the APB side reads the
  // word only after the acknowledge has passed its two-flop synchronizer on
  // apb_pclk, at least two apb_pclk periods later, and by then the word has
  // been loaded and has met its own bound to apb_pclk (see the constraints).
  logic [3:0][47:0] counter_held;
  logic [47:0]      selected_count;
  logic [15:0]      count_high;
  logic             count_take;
  logic             count_held;
  logic             count_wait;
  logic             count_load;

  assign count_take = act && !req_write && is_counter_low;

  // No reset, as for the answer: a core reset after the take must not stop
  // the load of the answer that the APB side may already be taking. The
  // stages clear during any core reset, since the core does not act then.
  always_ff @(posedge clk) begin
    count_held <= count_take;
    count_wait <= count_held;
    count_load <= count_wait;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_counters
    jre_lane_counters u_counters (
      .clk             (clk),
      .rst_n           (rst_n),
      .sts_doc         (lane_doc[lane]),
      .sts_beat        (lane_beat[lane]),
      .sts_key         (lane_key[lane]),
      .sts_match       (lane_match[lane]),
      .sts_depth_error (lane_depth_error[lane]),
      .select          (req_addr[5:3]),
      .take            (count_take),
      .held            (counter_held[lane])
    );
  end

  // The holding registers change only in the cycle after a take, and takes
  // are far more than three cycles apart, so this select has two cycles.
  assign selected_count = counter_held[req_addr[7:6]];

  // A core reset lasts at least 24 cycles, so one that starts after the
  // take still covers the load and clears CNT_HIGH, as if loaded at the take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_high <= '0;
    end else if (count_load) begin
      count_high <= selected_count[47:32];
    end
  end

  // Rule commands
  logic [127:0] rule_rdata;

  jre_rule_sequencer u_rule_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (rule_start),
    .command_write  (req_wdata[0]),
    .command_bank   (req_wdata[10:8]),
    .command_row    (req_wdata[23:16]),
    .write_data     (rule_data),
    .done           (rule_done),
    .read_data      (rule_rdata),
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

  // Read multiplexer
  logic [31:0] cfg_value;
  logic [31:0] rule_rdata_word;
  logic [31:0] read_value;

  assign cfg_value = {7'd0, cfg_depth_limit[cfg_lane], cfg_fill[cfg_lane], 7'd0, cfg_enable[cfg_lane]};
  assign rule_rdata_word = rule_rdata[32*req_addr[3:2] +: 32];

  always_comb begin
    read_value = '0;
    if (is_lane_cfg) begin
      read_value = cfg_value;
    end
    if (is_lane_status) begin
      read_value = {28'd0, lane_idle};
    end
    if (is_err_status) begin
      read_value = {20'd0, error_flags};
    end
    if (is_rule_rdata) begin
      read_value = rule_rdata_word;
    end
    // A counter's low word follows from the holding register (count_load)
    if (is_counter_high) begin
      read_value = {16'd0, count_high};
    end
  end

  // Acknowledge
  logic ack_set;
  logic ack_clear;

  assign ack_set = (act && !rule_start) || rule_done;
  assign ack_clear = ack && !req_sync && !ack_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (ack_set) begin
      ack <= 1'b1;
    end else if (ack_clear) begin
      ack <= 1'b0;
    end
  end

  // Hold busy from the request edge until the acknowledge falls. The APB side
  // starts no request while it is high, so a command still running after an
  // APB reset alone finishes before the next access reaches the core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (act) begin
      busy <= 1'b1;
    end else if (ack_clear) begin
      busy <= 1'b0;
    end
  end

  // Answer held for the APB side
  // No reset here: the APB side can still see an acknowledge raised just
  // before a core reset, and must then read the answer of the access performed.
  always_ff @(posedge clk) begin
    if (act) begin
      ack_rdata <= req_write ? 32'd0 : read_value;
      ack_err <= cfg_write && cfg_rejected;
    end else if (count_load) begin
      ack_rdata <= selected_count[31:0];
    end
  end

endmodule
