// Lookup link registers

module jre_link_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_lkq_valid,
  input  logic [31:0] lane_lkq_path,
  input  logic [4:0]  lane_lkq_tag,
  output logic        lane_lkq_ready,
  output logic        lane_lkr_valid,
  output logic [4:0]  lane_lkr_tag,
  output logic        lane_lkr_hit,
  output logic [6:0]  lane_lkr_action,
  input  logic        lane_lkr_ready,

  output logic        policy_lkq_valid,
  output logic [31:0] policy_lkq_path,
  output logic [4:0]  policy_lkq_tag,
  input  logic        policy_lkq_ready,
  input  logic        policy_lkr_valid,
  input  logic [4:0]  policy_lkr_tag,
  input  logic        policy_lkr_hit,
  input  logic [6:0]  policy_lkr_action,
  output logic        policy_lkr_ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_lkq_valid <= 1'b0;
      policy_lkq_path <= '0;
      policy_lkq_tag <= '0;
      lane_lkq_ready <= 1'b0;
      lane_lkr_valid <= 1'b0;
      lane_lkr_tag <= '0;
      lane_lkr_hit <= 1'b0;
      lane_lkr_action <= '0;
      policy_lkr_ready <= 1'b0;
    end else begin
      policy_lkq_valid <= lane_lkq_valid;
      policy_lkq_path <= lane_lkq_path;
      policy_lkq_tag <= lane_lkq_tag;
      lane_lkq_ready <= policy_lkq_ready;
      lane_lkr_valid <= policy_lkr_valid;
      lane_lkr_tag <= policy_lkr_tag;
      lane_lkr_hit <= policy_lkr_hit;
      lane_lkr_action <= policy_lkr_action;
      policy_lkr_ready <= lane_lkr_ready;
    end
  end

endmodule
