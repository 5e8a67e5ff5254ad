// Rule row tag compare
module jre_tag_compare (
  input  logic [127:0] row,
  input  logic [23:0]  tag,
  output logic         hit,
  output logic [6:0]   action
);

  logic [3:0] slot_hit;

  // Match each slot
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_hit[slot] = row[32*slot+31] && (row[32*slot +: 24] == tag);
    end
  end

  // Take the lowest matching slot
  always_comb begin
    action = 7'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_hit[slot]) begin
        action = row[32*slot+24 +: 7];
      end
    end
  end

  assign hit = |slot_hit;

endmodule
