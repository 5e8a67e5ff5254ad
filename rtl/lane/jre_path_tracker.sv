// Path tracker
module jre_path_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [2:0]  event_type,
  input  logic        event_last,
  input  logic        event_escaped,
  input  logic        event_beyond,
  input  logic [31:0] event_hash,
  output logic        event_pop,
  input  logic        request_full,
  input  logic        outstanding_full,
  output logic        request_write,
  output logic [31:0] request_path,
  output logic [4:0]  request_tag,
  output logic        status_key,
  output logic        status_escaped_key,
  output logic        status_doc,
  output logic        status_depth_error,
  output logic        status_malformed
);

  localparam logic [2:0]  EVENT_KEY = 3'd0;
  localparam logic [2:0]  EVENT_OBJECT = 3'd1;
  localparam logic [2:0]  EVENT_ARRAY = 3'd2;
  localparam logic [2:0]  EVENT_CLOSE = 3'd3;
  localparam logic [1:0]  TYPE_ROOT = 2'd0;
  localparam logic [1:0]  TYPE_OBJECT = 2'd1;
  localparam logic [1:0]  TYPE_ARRAY = 2'd2;
  localparam logic [31:0] ROOT = 32'h811C9DC5;
  localparam logic [31:0] GOLDEN = 32'h9E3779B9;

  logic [8:0]  depth;
  logic [31:0] path;
  logic [1:0]  path_type;
  logic [31:0] key_path;
  logic        doc_overflowed;
  logic [4:0]  tag;

  logic        is_key;
  logic        is_open;
  logic        is_close;
  logic        at_root;
  logic        push;
  logic        pop;
  logic        overflow;
  logic        malformed;
  logic [31:0] mixed;
  logic [33:0] stack_top;

  // decode the head event
  assign is_key = event_type == EVENT_KEY;
  assign is_open = event_type == EVENT_OBJECT || event_type == EVENT_ARRAY;
  assign is_close = event_type == EVENT_CLOSE;
  assign event_pop = event_valid && !(is_key && (request_full || outstanding_full));

  // push and pop select
  always_comb begin
    at_root = depth == 9'd0;
    push = event_pop && is_open && !event_beyond;
    pop = event_pop && is_close && !at_root && !event_beyond;
    overflow = event_pop && is_open && event_beyond;
    malformed = event_pop && is_close && at_root;
  end

  // Write the add as a Kogge-Stone prefix so that the one carry chain of the
  // loop does not depend on how synthesis maps a plain adder.
  function automatic logic [31:0] add(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 32; span = span * 2) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << span));
      carry_propagate = carry_propagate & ((carry_propagate << span) | ((32'd1 << span) - 32'd1));
    end
    return propagate_bits ^ {carry_generate[30:0], 1'b0};
  endfunction

  // mix the key into the path
  assign mixed = add({path[26:0], path[31:27]} ^ GOLDEN, event_hash);

  assign request_write = event_pop && is_key;
  assign request_path = mixed;
  assign request_tag = tag;

  assign status_key = event_pop && is_key;
  assign status_escaped_key = event_pop && is_key && event_escaped;
  assign status_doc = event_pop && event_last;
  assign status_depth_error = overflow && !doc_overflowed;
  assign status_malformed = malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 5'd0;
    end else if (request_write) begin
      tag <= tag + 5'd1;
    end
  end

  // update the path state
  always_ff @(posedge clk) begin
    if (!rst_n || (event_pop && event_last)) begin
      depth <= 9'd0;
      path <= ROOT;
      path_type <= TYPE_ROOT;
      key_path <= ROOT;
      doc_overflowed <= 1'b0;
    end else if (event_pop) begin
      if (is_key) begin
        key_path <= mixed;
      end
      if (push) begin
        path <= (path_type == TYPE_OBJECT) ? key_path : path;
        path_type <= (event_type == EVENT_OBJECT) ? TYPE_OBJECT : TYPE_ARRAY;
      end
      if (pop) begin
        path <= stack_top[31:0];
        path_type <= stack_top[33:32];
      end
      if (is_open && depth != 9'd511) begin
        depth <= depth + 9'd1;
      end
      if (is_close && !at_root) begin
        depth <= depth - 9'd1;
      end
      if (overflow) begin
        doc_overflowed <= 1'b1;
      end
    end
  end

  jre_path_stack u_stack (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (event_pop && event_last),
    .push      (push),
    .pop       (pop),
    .push_data ({path_type, path}),
    .top       (stack_top)
  );

endmodule
