// Key hash of the classifier beat
module jre_key_hasher (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     data,
  input  logic [7:0]      content,
  input  logic [7:0]      open_quote,
  input  logic [7:0]      backslash,
  input  logic [7:0][2:0] rank,
  input  logic [7:0]      select,
  input  logic            advance,
  input  logic            restart,
  output logic [31:0]     key_hash,
  output logic            key_escaped
);

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input logic [4:0] amount);
    return 32'(({value, value} << amount) >> 32);
  endfunction

  function automatic logic [31:0] spread(input logic [31:0] value);
    return value ^ rotate_left(value, 5'd9) ^ rotate_left(value, 5'd19) ^ rotate_left(value, 5'd26);
  endfunction

  // mark quotes at or above each byte
  function automatic logic [7:0] quote_at_or_above(input logic [7:0] quotes);
    logic [7:0] result;
    result[7] = quotes[7];
    for (int j = 6; j >= 0; j--) begin
      result[j] = result[j+1] | quotes[j];
    end
    return result;
  endfunction

  logic [31:0]      carry_hash;
  logic [4:0]       carry_index;
  logic             carry_escaped;
  logic [7:0][31:0] term;
  logic [7:0]       key_window;
  logic             key_restarted;
  logic [31:0]      key_sum;
  logic [7:0]       tail_window;
  logic             tail_restarted;
  logic [31:0]      tail_sum;
  logic [4:0]       tail_count;
  logic [31:0]      next_hash;
  logic [4:0]       next_index;
  logic             next_escaped;

  // Rotate each content byte by its rank in the string's part of this beat; the
  // carried rotation of a continuing string is applied once to the sum.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      term[j] = content[j] ? spread({24'd0, data[8*j +: 8]} << rank[j]) : 32'd0;
    end
  end

  // select the bytes of the key string
  always_comb begin
    key_window = (select - 8'd1) & ~quote_at_or_above(open_quote & (select - 8'd1));
    key_restarted = |(open_quote & (select - 8'd1));
    key_sum = 32'd0;
    for (int j = 0; j < 8; j++) begin
      key_sum = key_sum ^ (key_window[j] ? term[j] : 32'd0);
    end
    key_hash = key_restarted ? key_sum : carry_hash ^ rotate_left(key_sum, carry_index);
    key_escaped = (|(key_window & backslash)) || (!key_restarted && carry_escaped);
  end

  // fold the beat into the carry
  always_comb begin
    tail_window = ~quote_at_or_above(open_quote);
    tail_restarted = |open_quote;
    tail_sum = 32'd0;
    tail_count = 5'd0;
    for (int j = 0; j < 8; j++) begin
      tail_sum = tail_sum ^ (tail_window[j] ? term[j] : 32'd0);
      tail_count = tail_count + {4'd0, tail_window[j] & content[j]};
    end
    next_hash = tail_restarted ? tail_sum : carry_hash ^ rotate_left(tail_sum, carry_index);
    next_index = tail_restarted ? tail_count : carry_index + tail_count;
    next_escaped = (|(tail_window & backslash)) || (!tail_restarted && carry_escaped);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_hash <= 32'd0;
      carry_index <= 5'd0;
      carry_escaped <= 1'b0;
    end else if (advance) begin
      carry_hash <= restart ? 32'd0 : next_hash;
      carry_index <= restart ? 5'd0 : next_index;
      carry_escaped <= !restart && next_escaped;
    end
  end

endmodule
