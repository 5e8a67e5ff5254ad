// Beat classifier and event serializer
module jre_classifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  depth_limit,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        delay_room,
  input  logic        queue_room,
  output logic        load,
  output logic        load_error,
  output logic        beat_valid,
  output logic        event_valid,
  output logic [2:0]  event_type,
  output logic        event_last,
  output logic        event_escaped,
  output logic        event_beyond,
  output logic [31:0] event_hash,
  output logic [8:0]  doc_limit,
  output logic [10:0] doc_headroom
);

  localparam logic [2:0] EVENT_OBJECT = 3'd1;
  localparam logic [2:0] EVENT_ARRAY = 3'd2;
  localparam logic [2:0] EVENT_CLOSE = 3'd3;
  localparam logic [2:0] EVENT_END = 3'd4;

  logic [1:0]      string_state;
  logic [7:0][7:0] scan_prefix;
  logic [1:0]      scan_state;
  logic [7:0]      scan_whitespace;
  logic [7:0]      scan_open_quote;
  logic [7:0]      scan_close_quote;
  logic [7:0]      scan_content;
  logic [7:0]      scan_backslash;
  logic [7:0]      scan_open_object;
  logic [7:0]      scan_open_array;
  logic [7:0]      scan_close;
  logic [7:0]      scan_colon;
  logic [7:0]      scan_key_colon;
  logic [7:0]      scan_comma;
  logic [7:0]      scan_scalar;
  logic [7:0]      scan_events;
  logic [7:0][1:0] scan_kind;
  logic [7:0][2:0] scan_kept;

  logic [63:0]     beat_data;
  logic            beat_last;
  logic [7:0]      beat_events;
  logic [7:0][1:0] beat_kind;
  logic            beat_end;
  logic [7:0]      beat_content;
  logic [7:0][2:0] beat_kept;
  logic [7:0]      beat_open_quote;
  logic [7:0]      beat_backslash;

  logic [7:0]      selected;
  logic            several;
  logic            none_left;
  logic            one_left;
  logic            emit;
  logic            done;

  logic            doc_first;
  logic [8:0]      depth;

  jre_string_prefix u_prefix (
    .data   (in_data),
    .keep   (in_keep),
    .prefix (scan_prefix)
  );

  jre_string_classes u_classes (
    .data        (in_data),
    .keep        (in_keep),
    .prefix      (scan_prefix),
    .state_in    (string_state),
    .state_out   (scan_state),
    .whitespace  (scan_whitespace),
    .open_quote  (scan_open_quote),
    .close_quote (scan_close_quote),
    .content     (scan_content),
    .backslash   (scan_backslash),
    .open_object (scan_open_object),
    .open_array  (scan_open_array),
    .close       (scan_close),
    .colon       (scan_colon),
    .key_colon   (scan_key_colon),
    .comma       (scan_comma),
    .scalar      (scan_scalar)
  );

  // find events of the incoming beat
  always_comb begin
    scan_events = scan_key_colon | scan_open_object | scan_open_array | scan_close;
    for (int j = 0; j < 8; j++) begin
      scan_kind[j] = scan_open_object[j] ? 2'd1 : scan_open_array[j] ? 2'd2 : scan_close[j] ? 2'd3 : 2'd0;
    end
  end

  // count the kept bytes below each place, for the key hasher's ranks
  always_comb begin
    scan_kept[0] = 3'd0;
    for (int j = 1; j < 8; j++) begin
      scan_kept[j] = scan_kept[j-1] + {2'd0, in_keep[j-1]};
    end
  end

  // check the continuous aligned rule
  always_comb begin
    if (in_last) begin
      load_error = in_keep == 8'd0 || (in_keep & (in_keep + 8'd1)) != 8'd0;
    end else begin
      load_error = in_keep != 8'hFF;
    end
  end

  // pick the lowest remaining event
  always_comb begin
    selected = beat_events & (~beat_events + 8'd1);
    several = (beat_events & (beat_events - 8'd1)) != 8'd0;
    none_left = beat_events == 8'd0 && !beat_end;
    one_left = (beat_events != 8'd0 && !several) || (beat_events == 8'd0 && beat_end);
    event_type = EVENT_END;
    for (int j = 0; j < 8; j++) begin
      if (selected[j]) begin
        event_type = {1'b0, beat_kind[j]};
      end
    end
  end

  assign emit = beat_valid && !none_left && queue_room;
  assign done = beat_valid && (none_left || (one_left && emit));
  assign load = in_valid && (!beat_valid || done) && delay_room;
  assign event_valid = emit;
  assign event_last = beat_last && one_left;

  jre_key_hasher u_hasher (
    .clk         (clk),
    .rst_n       (rst_n),
    .data        (beat_data),
    .content     (beat_content),
    .kept        (beat_kept),
    .open_quote  (beat_open_quote),
    .backslash   (beat_backslash),
    .select      (selected),
    .advance     (done),
    .restart     (beat_last),
    .key_hash    (event_hash),
    .key_escaped (event_escaped)
  );

  // mark a document's first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doc_first <= 1'b1;
    end else if (load) begin
      doc_first <= in_last;
    end
  end

  // copy the limit and the blanker's headroom
  always_ff @(posedge clk) begin
    if (load && doc_first) begin
      doc_limit <= depth_limit;
      doc_headroom <= 11'd0 - {2'd0, depth_limit};
    end
  end

  // count depth over the emitted events
  always_ff @(posedge clk) begin
    if (!rst_n || (emit && event_last)) begin
      depth <= 9'd0;
    end else if (emit) begin
      if ((event_type == EVENT_OBJECT || event_type == EVENT_ARRAY) && depth != 9'd511) begin
        depth <= depth + 9'd1;
      end
      if (event_type == EVENT_CLOSE && depth != 9'd0) begin
        depth <= depth - 9'd1;
      end
    end
  end

  // mark an OPEN at or past the limit and a CLOSE past it
  assign event_beyond = (event_type == EVENT_CLOSE) ? depth > doc_limit : depth >= doc_limit;

  // carry the string state across beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      string_state <= 2'd0;
    end else if (load) begin
      string_state <= in_last ? 2'd0 : scan_state;
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_events <= 8'd0;
      beat_end <= 1'b0;
      beat_last <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
      beat_events <= scan_events;
      beat_end <= in_last && scan_events == 8'd0;
      beat_last <= in_last;
    end else if (done) begin
      beat_valid <= 1'b0;
      beat_events <= 8'd0;
      beat_end <= 1'b0;
    end else if (emit) begin
      beat_events <= beat_events & ~selected;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_data <= in_data;
      beat_kind <= scan_kind;
      beat_content <= scan_content;
      beat_kept <= scan_kept;
      beat_open_quote <= scan_open_quote;
      beat_backslash <= scan_backslash;
    end
  end

  // unused scan classes
  logic unused_scan;
  assign unused_scan = ^{scan_whitespace, scan_close_quote, scan_colon, scan_comma, scan_scalar};

endmodule
