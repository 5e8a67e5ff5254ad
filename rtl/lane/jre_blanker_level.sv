// Relative nesting levels of one beat
module jre_blanker_level (
  input  logic [7:0]      open,
  input  logic [7:0]      close,
  output logic [7:0][4:0] level,
  output logic [7:0][4:0] lowest
);

  logic [3:0] opens [8];
  logic [3:0] closes [8];
  logic [4:0] level_at [8];
  logic [7:0] below [9];
  logic [7:0] reached [9];
  logic       running;

  // count OPENs and CLOSEs up to each byte
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      opens[j] = 4'd0;
      closes[j] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        if (i <= j) begin
          opens[j] = opens[j] + {3'd0, open[i]};
          closes[j] = closes[j] + {3'd0, close[i]};
        end
      end
      level_at[j] = {1'b0, opens[j]} - {1'b0, closes[j]};
      level[j] = level_at[j];
    end
  end

  // The lowest level so far is found as a thermometer: bit t-1 of reached[j]
  // is set when some level up to byte j is -t or below.
  always_comb begin
    for (int t = 1; t <= 8; t++) begin
      for (int j = 0; j < 8; j++) begin
        below[t][j] = {1'b0, closes[j]} >= {1'b0, opens[j]} + 5'(t);
      end
    end
    for (int t = 1; t <= 8; t++) begin
      running = 1'b0;
      for (int j = 0; j < 8; j++) begin
        running = running | below[t][j];
        reached[t][j] = running;
      end
    end
    for (int j = 0; j < 8; j++) begin
      lowest[j] = 5'd0;
      for (int t = 1; t <= 8; t++) begin
        if (reached[t][j]) begin
          lowest[j] = 5'd0 - 5'(t);
        end
      end
    end
  end

endmodule
