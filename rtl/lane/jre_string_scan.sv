// String state scan of one beat
module jre_string_scan (
  input  logic [63:0] data,
  input  logic [7:0]  keep,
  input  logic [1:0]  state_in,
  output logic [1:0]  state_out,
  output logic [7:0]  whitespace,
  output logic [7:0]  open_quote,
  output logic [7:0]  close_quote,
  output logic [7:0]  content,
  output logic [7:0]  backslash,
  output logic [7:0]  open_object,
  output logic [7:0]  open_array,
  output logic [7:0]  close,
  output logic [7:0]  colon,
  output logic [7:0]  key_colon,
  output logic [7:0]  comma,
  output logic [7:0]  scalar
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

  logic [7:0][7:0] byte_value;
  logic [7:0]      is_quote;
  logic [7:0]      is_backslash;
  logic [7:0]      is_space;
  logic [7:0][7:0] step;
  logic [7:0][7:0] level1;
  logic [7:0][7:0] level2;
  logic [7:0][7:0] level3;
  logic [7:0][1:0] state_after;
  logic [7:0][1:0] state_before;
  logic [7:0]      outside;
  logic [7:0]      structural;

  // classify characters
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_value[j] = data[8*j +: 8];
      is_quote[j] = byte_value[j] == 8'h22;
      is_backslash[j] = byte_value[j] == 8'h5C;
      is_space[j] = byte_value[j] == 8'h20 || byte_value[j] == 8'h09 || byte_value[j] == 8'h0A || byte_value[j] == 8'h0D;
    end
  end

  // build byte state functions
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (!keep[j]) begin
        step[j] = {ESCAPED, INSIDE, AFTER_STRING, OUTSIDE};
      end else if (is_quote[j]) begin
        step[j] = {INSIDE, AFTER_STRING, INSIDE, INSIDE};
      end else if (is_backslash[j]) begin
        step[j] = {INSIDE, ESCAPED, OUTSIDE, OUTSIDE};
      end else if (is_space[j]) begin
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
      state_after[j] = level3[j][2*state_in +: 2];
    end
    state_before[0] = state_in;
    for (int j = 1; j < 8; j++) begin
      state_before[j] = state_after[j-1];
    end
  end

  assign state_out = state_after[7];

  // derive byte classes
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      outside[j] = keep[j] && !state_before[j][1];
      structural[j] = byte_value[j] == 8'h7B || byte_value[j] == 8'h5B || byte_value[j] == 8'h7D || byte_value[j] == 8'h5D || byte_value[j] == 8'h3A || byte_value[j] == 8'h2C;
      whitespace[j] = outside[j] && is_space[j];
      open_quote[j] = outside[j] && is_quote[j];
      close_quote[j] = keep[j] && state_before[j] == INSIDE && is_quote[j];
      content[j] = keep[j] && ((state_before[j] == INSIDE && !is_quote[j]) || state_before[j] == ESCAPED);
      backslash[j] = content[j] && is_backslash[j];
      open_object[j] = outside[j] && byte_value[j] == 8'h7B;
      open_array[j] = outside[j] && byte_value[j] == 8'h5B;
      close[j] = outside[j] && (byte_value[j] == 8'h7D || byte_value[j] == 8'h5D);
      colon[j] = outside[j] && byte_value[j] == 8'h3A;
      key_colon[j] = colon[j] && state_before[j] == AFTER_STRING;
      comma[j] = outside[j] && byte_value[j] == 8'h2C;
      scalar[j] = outside[j] && !is_quote[j] && !is_space[j] && !structural[j];
    end
  end

endmodule
