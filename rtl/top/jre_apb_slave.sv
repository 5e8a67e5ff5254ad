// APB slave and interrupt

module jre_apb_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // Bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  output logic         req,
  output logic [11:2]  req_addr,
  output logic [31:0]  req_wdata,
  output logic         req_write,
  output logic [127:0] rule_data,
  input  logic         ack,
  input  logic         busy,
  input  logic [31:0]  ack_rdata,
  input  logic         ack_err,
  input  logic         core_in_reset,
  input  logic [11:0]  error_flags
);

  localparam logic [31:0] ENGINE_ID = 32'h4A52_4531;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQ = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  // Synchronize the core signals
  logic        ack_sync;
  logic        busy_sync;
  logic        core_in_reset_sync;
  logic [11:0] irq_status;

  // Keep these synchronizers out of the APB reset, so that the first access
  // after the reset sees the core's acknowledge, busy flag, reset flag and
  // error bits.
  jre_sync2 #(.WIDTH(15)) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({error_flags, busy, core_in_reset, ack}),
    .q     ({irq_status, busy_sync, core_in_reset_sync, ack_sync})
  );

  // Classify the access
  logic access;
  logic local_access;
  logic core_access;

  assign access = psel && penable;
  assign local_access = access && paddr[11:8] == 4'h0;
  assign core_access = access && paddr[11:8] != 4'h0;

  // Core access state machine
  logic [1:0]  state;
  logic        done_err;
  logic [31:0] done_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_write <= 1'b0;
      done_err <= 1'b0;
      done_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_access && core_in_reset_sync) begin
            state <= DONE;
            done_err <= 1'b1;
            done_rdata <= '0;
          end else if (core_access && !ack_sync && !busy_sync) begin
            state <= REQ;
            req <= 1'b1;
            req_addr <= paddr[11:2];
            req_wdata <= pwdata;
            req_write <= pwrite;
          end
        end
        REQ: begin
          if (core_in_reset_sync) begin
            state <= DONE;
            req <= 1'b0;
            done_err <= 1'b1;
            done_rdata <= '0;
          end else if (ack_sync) begin
            state <= DONE;
            req <= 1'b0;
            done_err <= ack_err;
            done_rdata <= req_write ? 32'd0 : ack_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // APB-side registers
  logic [5:0]  local_word;
  logic [11:0] irq_enable;
  logic [31:0] rule_data0;
  logic [31:0] rule_data1;
  logic [31:0] rule_data2;
  logic [31:0] rule_data3;
  logic [31:0] local_rdata;

  assign local_word = paddr[7:2];
  assign rule_data = {rule_data3, rule_data2, rule_data1, rule_data0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      rule_data0 <= '0;
      rule_data1 <= '0;
      rule_data2 <= '0;
      rule_data3 <= '0;
    end else if (local_access && pwrite) begin
      case (local_word)
        6'h03: irq_enable <= pwdata[11:0];
        6'h04: rule_data0 <= pwdata;
        6'h05: rule_data1 <= pwdata;
        6'h06: rule_data2 <= pwdata;
        6'h07: rule_data3 <= pwdata;
        default: ;
      endcase
    end
  end

  always_comb begin
    case (local_word)
      6'h00: local_rdata = ENGINE_ID;
      6'h01: local_rdata = {31'd0, core_in_reset_sync};
      6'h02: local_rdata = {20'd0, irq_status};
      6'h03: local_rdata = {20'd0, irq_enable};
      6'h04: local_rdata = rule_data0;
      6'h05: local_rdata = rule_data1;
      6'h06: local_rdata = rule_data2;
      6'h07: local_rdata = rule_data3;
      default: local_rdata = '0;
    endcase
  end

  // Drive the response
  always_comb begin
    pready = 1'b0;
    pslverr = 1'b0;
    prdata = '0;
    if (rst_n && local_access) begin
      pready = 1'b1;
      prdata = pwrite ? 32'd0 : local_rdata;
    end
    // Answer only in an access phase, because a master that is reset with the
    // slave drops psel before the synchronized reset reaches the state machine.
    if (rst_n && core_access && state == DONE) begin
      pready = 1'b1;
      pslverr = done_err;
      prdata = done_rdata;
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
