// APB port checker

module jre_apb_checker (
  input  logic            apb_pclk,
  input  logic            apb_presetn,
  input  logic            rst_n,
  input  int              apb_cycle,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  input  logic [31:0]     apb_prdata,
  input  logic            apb_pready,
  input  logic            apb_pslverr,
  input  logic            irq,
  output logic [3:0][7:0] fill_committed,
  output logic [3:0]      fill_pending_valid,
  output logic [3:0][7:0] fill_pending,
  output logic [3:0]      fill_unknown,
  output int              errors,
  output int              accesses,
  output int              error_responses
);

  localparam int          PRINT_LIMIT = 10;
  localparam logic [31:0] ID_VALUE    = 32'h4A52_4531;
  localparam logic [7:0]  RESET_FILL  = 8'h2A;

  int          low_run = 0;
  int          last_low_run = 0;
  int          since_rise = 0;
  logic        armed = 1'b0;

  logic        in_access = 1'b0;
  logic        after_setup = 1'b0;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_data;

  logic [11:0] irq_enable;
  logic [31:0] rule_data [0:3];

  initial begin
    fill_committed     = {4{RESET_FILL}};
    fill_pending_valid = '0;
    fill_pending       = {4{RESET_FILL}};
    fill_unknown       = '0;
    errors             = 0;
    accesses           = 0;
    error_responses    = 0;
    access_addr        = '0;
    access_write       = 1'b0;
    access_data        = '0;
    irq_enable         = '0;
    for (int word = 0; word < 4; word++) rule_data[word] = '0;
  end

  function automatic logic is_lane_cfg(logic [11:0] addr);
    return addr[11:4] == 8'h10;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("CHECK FAIL apb cycle %0d: %s", apb_cycle, message);
    if (errors == PRINT_LIMIT)
      $display("CHECK apb: further failures are counted only");
  endtask

  // Give up on a lane's fill when its LANE_CFG write never completes
  task automatic abandon_access();
    if (in_access && access_write && is_lane_cfg(access_addr)) begin
      fill_pending_valid[access_addr[3:2]] = 1'b0;
      fill_unknown[access_addr[3:2]]       = 1'b1;
    end
    in_access = 1'b0;
  endtask

  task automatic complete_access();
    logic [11:0] addr;
    addr = {apb_paddr[11:2], 2'b00};
    accesses++;
    if (apb_pslverr) error_responses++;

    // Check APB-domain registers
    if (addr < 12'h100) begin
      if (apb_pslverr)
        fail($sformatf("PSLVERR on APB-domain address %03h", addr));
      if (!apb_pwrite) begin
        if (addr == 12'h000 && apb_prdata !== ID_VALUE)
          fail($sformatf("ID read %08h, expected %08h", apb_prdata, ID_VALUE));
        if (addr == 12'h00C && apb_prdata !== {20'h0, irq_enable})
          fail($sformatf("IRQ_ENABLE read %08h, last written %08h", apb_prdata, {20'h0, irq_enable}));
        if (addr >= 12'h010 && addr <= 12'h01C && apb_prdata !== rule_data[addr[3:2]])
          fail($sformatf("RULE_DATA%0d read %08h, last written %08h", addr[3:2], apb_prdata, rule_data[addr[3:2]]));
        if (addr >= 12'h020 && apb_prdata !== 32'h0)
          fail($sformatf("unmapped address %03h read %08h, not 0", addr, apb_prdata));
      end else begin
        if (addr == 12'h00C) irq_enable = apb_pwdata[11:0];
        if (addr >= 12'h010 && addr <= 12'h01C) rule_data[addr[3:2]] = apb_pwdata;
      end
    end

    // Commit or drop a pending fill change
    if (in_access && access_write && is_lane_cfg(access_addr)) begin
      fill_pending_valid[access_addr[3:2]] = 1'b0;
      if (!apb_pslverr) begin
        fill_committed[access_addr[3:2]] = access_data[15:8];
        fill_unknown[access_addr[3:2]]   = 1'b0;
      end
    end
    in_access = 1'b0;
  endtask

  // Count core resets, which can be shorter than an apb_pclk cycle
  int core_resets = 0;
  int core_resets_seen = 0;

  always @(negedge rst_n) core_resets++;

  always @(negedge apb_pclk) begin
    // Return every lane to the reset fill after a core reset
    if (!rst_n || core_resets != core_resets_seen) begin
      core_resets_seen = core_resets;
      fill_committed = {4{RESET_FILL}};
      fill_unknown   = '0;
    end

    if (!apb_presetn) begin
      low_run++;
      since_rise = 0;
      armed      = 1'b1;
      abandon_access();
      after_setup = 1'b0;
      irq_enable  = '0;
      for (int word = 0; word < 4; word++) rule_data[word] = '0;
      if (low_run >= 4 && apb_pready !== 1'b0) fail("apb_pready high during APB reset");
      if (low_run >= 4 && irq !== 1'b0) fail("irq high during APB reset");
    end else begin
      if (low_run > 0) begin
        last_low_run = low_run;
        low_run      = 0;
        since_rise   = 0;
      end else if (since_rise < 1000) begin
        since_rise++;
      end

      if (last_low_run >= 4 && since_rise <= 1) begin
        if (apb_pready !== 1'b0) fail("apb_pready high while the APB reset is released");
        if (irq !== 1'b0) fail("irq high while the APB reset is released");
      end

      if (armed) begin
        // Check the APB3 response rules
        if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
          fail("apb_pready high outside an access phase");
        if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
          fail("apb_pslverr high without apb_pready");
        if (apb_prdata !== 32'h0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1))
          fail($sformatf("apb_prdata %08h outside a completing read", apb_prdata));

        // Follow the access
        if (apb_psel && !apb_penable) begin
          if (in_access) abandon_access();
          in_access    = 1'b1;
          access_addr  = {apb_paddr[11:2], 2'b00};
          access_write = apb_pwrite;
          access_data  = apb_pwdata;
          if (apb_pwrite && is_lane_cfg(access_addr)) begin
            fill_pending_valid[access_addr[3:2]] = 1'b1;
            fill_pending[access_addr[3:2]]       = apb_pwdata[15:8];
          end
          after_setup = 1'b1;
        end else if (apb_psel && apb_penable) begin
          if (after_setup && since_rise >= 2 && apb_paddr < 12'h100 && apb_pready !== 1'b1)
            fail($sformatf("APB-domain address %03h took a wait state", apb_paddr));
          if (apb_pready === 1'b1) complete_access();
          after_setup = 1'b0;
        end else begin
          abandon_access();
          after_setup = 1'b0;
        end
      end
    end
  end

endmodule
