// Blanker depth and overflow of one beat
module jre_blanker_depth (
  input  logic [7:0]      open,
  input  logic [7:0][4:0] level,
  input  logic [7:0][4:0] lowest,
  input  logic [8:0]      depth_in,
  input  logic [10:0]     headroom_in,
  input  logic [8:0]      limit,
  input  logic            overflowed_in,
  output logic [8:0]      depth_out,
  output logic [10:0]     headroom_out,
  output logic [7:0]      overflowed
);

  // Depth before byte j is the carried depth plus the level before j, or the
  // rebound when the beat drove it to 0 and dropped CLOSEs there. Headroom is the
  // carried depth minus the limit, kept as a register to keep the subtraction
  // out of the per-byte compare.
  logic [4:0]  level_before [9];
  logic [4:0]  lowest_before [9];
  logic [4:0]  rebound [9];
  logic [10:0] margin [8];
  logic [7:0]  overflow_byte;
  logic [4:0]  floor_depth;
  logic        keep_carried;
  logic        running;

  always_comb begin
    level_before[0] = 5'd0;
    lowest_before[0] = 5'd0;
    for (int j = 1; j < 9; j++) begin
      level_before[j] = level[j-1];
      lowest_before[j] = lowest[j-1];
    end
    for (int j = 0; j < 9; j++) begin
      rebound[j] = level_before[j] - lowest_before[j];
    end
  end

  // find the overflow byte
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      margin[j] = headroom_in + {{6{level_before[j][4]}}, level_before[j]};
      overflow_byte[j] = open[j] && (!margin[j][10] || (limit <= 9'd8 && {4'd0, rebound[j]} >= limit));
    end
    running = overflowed_in;
    for (int j = 0; j < 8; j++) begin
      running = running || overflow_byte[j];
      overflowed[j] = running;
    end
  end

  // carry the depth
  always_comb begin
    floor_depth = 5'd0 - lowest_before[8];
    keep_carried = depth_in >= {4'd0, floor_depth};
    if (keep_carried) begin
      depth_out = depth_in + {{4{level_before[8][4]}}, level_before[8]};
      headroom_out = headroom_in + {{6{level_before[8][4]}}, level_before[8]};
    end else begin
      depth_out = {4'd0, rebound[8]};
      headroom_out = {6'd0, rebound[8]} - {2'd0, limit};
    end
  end

endmodule
