// Key hash of the classifier beat
module jre_key_hasher (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     data,
  input  logic [7:0]      content,
  input  logic [7:0][2:0] kept,
  input  logic [7:0]      open_quote,
  input  logic [7:0]      backslash,
  input  logic [7:0]      select,
  input  logic            advance,
  input  logic            restart,
  output logic [31:0]     key_hash,
  output logic            key_escaped
);

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input logic [4:0] amount);
    return 32'(({value, value} << amount) >> 32);
  endfunction

  // SHA-256 initial hash words, one column for each bit of a key byte
  localparam logic [255:0] COLUMNS = {
    32'h5BE0CD19, 32'h1F83D9AB, 32'h9B05688C, 32'h510E527F,
    32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667
  };

  function automatic logic [31:0] spread(input logic [7:0] value);
    logic [31:0] result;
    result = 32'd0;
    for (int m = 0; m < 8; m++) begin
      result = result ^ (value[m] ? COLUMNS[32*m +: 32] : 32'd0);
    end
    return result;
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
  logic [7:0]       started;
  logic [7:0][2:0]  first;
  logic [7:0][4:0]  rank;
  logic [7:0][31:0] term;
  logic [7:0]       key_quotes;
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

  // Rank each byte among its string's kept bytes. `kept` counts the beat's kept
  // bytes below each place; inside a string every kept byte before the closing
  // quote is content, so the count skips null bytes. A string that opens in the
  // beat counts from its quote, a continuing one from the carried index.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      started[j] = 1'b0;
      first[j] = 3'd0;
      for (int i = 0; i < 7; i++) begin
        if (i < j && open_quote[i]) begin
          started[j] = 1'b1;
          first[j] = kept[i] + 3'd1;
        end
      end
      rank[j] = started[j] ? {2'd0, kept[j] - first[j]} : carry_index + {2'd0, kept[j]};
    end
  end

  // Rotate each byte's map by its rank, one stage for each bit of the rank
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      term[j] = spread(data[8*j +: 8]);
      for (int s = 0; s < 5; s++) begin
        if ((rank[j] & (5'd1 << s)) != 5'd0) begin
          term[j] = rotate_left(term[j], 5'(1 << s));
        end
      end
    end
  end

  // select the content bytes of the key string
  always_comb begin
    key_quotes = open_quote & (select - 8'd1);
    key_window = (select - 8'd1) & ~quote_at_or_above(key_quotes) & content;
    key_restarted = |key_quotes;
    key_sum = 32'd0;
    for (int j = 0; j < 8; j++) begin
      key_sum = key_sum ^ (key_window[j] ? term[j] : 32'd0);
    end
    key_hash = (key_restarted ? 32'd0 : carry_hash) ^ key_sum;
    key_escaped = (|(key_window & backslash)) || (!key_restarted && carry_escaped);
  end

  // fold the beat into the carry
  always_comb begin
    tail_window = ~quote_at_or_above(open_quote) & content;
    tail_restarted = |open_quote;
    tail_sum = 32'd0;
    tail_count = 5'd0;
    for (int j = 0; j < 8; j++) begin
      tail_sum = tail_sum ^ (tail_window[j] ? term[j] : 32'd0);
      tail_count = tail_count + {4'd0, tail_window[j]};
    end
    next_hash = (tail_restarted ? 32'd0 : carry_hash) ^ tail_sum;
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
