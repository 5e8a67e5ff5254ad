// Byte classes from the carried string state
module jre_string_classes (
  input  logic [63:0]     data,
  input  logic [7:0]      keep,
  input  logic [7:0][7:0] prefix,
  input  logic [1:0]      state_in,
  output logic [1:0]      state_out,
  output logic [7:0]      whitespace,
  output logic [7:0]      open_quote,
  output logic [7:0]      close_quote,
  output logic [7:0]      content,
  output logic [7:0]      backslash,
  output logic [7:0]      open_object,
  output logic [7:0]      open_array,
  output logic [7:0]      close,
  output logic [7:0]      colon,
  output logic [7:0]      key_colon,
  output logic [7:0]      comma,
  output logic [7:0]      scalar
);

  localparam logic [1:0] AFTER_STRING = 2'd1;
  localparam logic [1:0] INSIDE = 2'd2;
  localparam logic [1:0] ESCAPED = 2'd3;

  logic [7:0] byte_value [8];
  logic [7:0] prefix_at [8];
  logic [7:0] is_quote;
  logic [7:0] is_backslash;
  logic [7:0] is_space;
  logic [1:0] state_after [8];
  logic [1:0] state_before [8];
  logic [7:0] outside;
  logic [7:0] structural;

  // classify characters
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_value[j] = data[8*j +: 8];
      is_quote[j] = byte_value[j] == 8'h22;
      is_backslash[j] = byte_value[j] == 8'h5C;
      is_space[j] = byte_value[j] == 8'h20 || byte_value[j] == 8'h09 || byte_value[j] == 8'h0A || byte_value[j] == 8'h0D;
    end
  end

  // apply the carried state
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      prefix_at[j] = prefix[j];
      state_after[j] = prefix_at[j][2*state_in +: 2];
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
