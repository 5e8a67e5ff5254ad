// Lane configuration register

module jre_lane_cfg (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,
  input  logic       idle,
  input  logic       new_enable,
  input  logic [7:0] new_fill,
  input  logic [8:0] new_depth_limit,
  output logic       enable,
  output logic [7:0] fill,
  output logic [8:0] depth_limit
);

  logic changes;
  logic rejected;
  logic load;

  // Check the write against this lane alone
  assign changes = new_fill != fill || new_depth_limit != depth_limit;
  assign rejected = new_depth_limit == 9'd0 || new_depth_limit > 9'd256 || (changes && (enable || !idle));
  assign load = write && !rejected;

  // Kept, so that synthesis never merges a lane's copy into the register
  // block's, whose load and data inputs are the same nets
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      fill <= 8'h2A;
      depth_limit <= 9'd64;
    end else if (load) begin
      enable <= new_enable;
      fill <= new_fill;
      depth_limit <= new_depth_limit;
    end
  end

endmodule
