// String state functions of a beat
module jre_string_prefix (
  input  logic [63:0]     data,
  input  logic [7:0]      keep,
  output logic [7:0][7:0] prefix
);

  localparam logic [1:0] OUTSIDE = 2'd0;
  localparam logic [1:0] AFTER_STRING = 2'd1;
  localparam logic [1:0] INSIDE = 2'd2;
  localparam logic [1:0] ESCAPED = 2'd3;

  // Each byte maps the four states to four states, packed as state s at bits 2s+1:2s.
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    logic [7:0] result;
    for (int s = 0; s < 4; s++) begin
      result[2*s +: 2] = later[2*earlier[2*s +: 2] +: 2];
    end
    return result;
  endfunction

  logic [7:0] byte_value [8];
  logic [7:0] step [8];
  logic [7:0] level1 [8];
  logic [7:0] level2 [8];
  logic [7:0] level3 [8];

  // build byte state functions
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_value[j] = data[8*j +: 8];
      if (!keep[j]) begin
        step[j] = {ESCAPED, INSIDE, AFTER_STRING, OUTSIDE};
      end else if (byte_value[j] == 8'h22) begin
        step[j] = {INSIDE, AFTER_STRING, INSIDE, INSIDE};
      end else if (byte_value[j] == 8'h5C) begin
        step[j] = {INSIDE, ESCAPED, OUTSIDE, OUTSIDE};
      end else if (byte_value[j] == 8'h20 || byte_value[j] == 8'h09 || byte_value[j] == 8'h0A || byte_value[j] == 8'h0D) begin
        step[j] = {INSIDE, INSIDE, AFTER_STRING, OUTSIDE};
      end else begin
        step[j] = {INSIDE, INSIDE, OUTSIDE, OUTSIDE};
      end
    end
  end

  // compose prefixes
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      level1[j] = (j >= 1) ? compose(step[j], step[(j >= 1) ? j - 1 : 0]) : step[j];
    end
    for (int j = 0; j < 8; j++) begin
      level2[j] = (j >= 2) ? compose(level1[j], level1[(j >= 2) ? j - 2 : 0]) : level1[j];
    end
    for (int j = 0; j < 8; j++) begin
      level3[j] = (j >= 4) ? compose(level2[j], level2[(j >= 4) ? j - 4 : 0]) : level2[j];
    end
    for (int j = 0; j < 8; j++) begin
      prefix[j] = level3[j];
    end
  end

endmodule
