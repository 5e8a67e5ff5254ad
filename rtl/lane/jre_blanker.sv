// Delay line and blanker pipeline
module jre_blanker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  fill_in,
  input  logic [8:0]  doc_limit,
  input  logic [10:0] doc_headroom,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_keep,
  input  logic        write_last,
  input  logic        write_error,
  output logic        delay_room,
  input  logic [2:0]  result_valid,
  input  logic [2:0]  result_redact,
  output logic        take,
  output logic [1:0]  take_count,
  output logic [1:0]  match_count,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        idle
);

  localparam int BEAT = 74;

  // Delay line and side FIFO

  logic [6:0]            write_pointer;
  logic [6:0]            read_pointer;
  logic [7:0]            delay_count;
  logic [127:0][9:0]     side;
  logic                  read;
  logic                  read_in_flight;
  logic [9:0]            read_side;
  logic [63:0]           read_data;

  assign delay_room = delay_count != 8'd128;

  jre_delay_ram u_delay (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (write) begin
      side[write_pointer] <= {write_last, write_error, write_keep};
    end
    if (read) begin
      read_side <= side[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      delay_count <= 8'd0;
      read_in_flight <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      delay_count <= delay_count + {7'd0, write} - {7'd0, read};
      read_in_flight <= read;
    end
  end

  // Prefetch buffer

  logic [2:0][BEAT-1:0]  prefetch;
  logic [1:0]            prefetch_count;
  logic                  prefetch_pop;
  logic [1:0]            prefetch_slot;

  assign read = delay_count != 8'd0 && ({1'b0, prefetch_count} + {2'd0, read_in_flight} < 3'd3);
  assign prefetch_slot = prefetch_pop ? prefetch_count - 2'd1 : prefetch_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, read_in_flight} - {1'b0, prefetch_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (read_in_flight && prefetch_slot == 2'(i)) begin
        prefetch[i] <= {read_side, read_data};
      end else if (prefetch_pop && i < 2) begin
        prefetch[i] <= prefetch[(i < 2) ? i + 1 : i];
      end
    end
  end

  // Pipeline handshakes

  logic b1_valid;
  logic b2_valid;
  logic b3_valid;
  logic out_valid;
  logic results_ready;
  logic b3_moves;
  logic b2_moves;
  logic b2_accepts;
  logic b1_moves;
  logic b1_accepts;

  assign b3_moves = b3_valid && (!out_valid || m_axis_tready);
  assign b2_moves = b2_valid && results_ready && (!b3_valid || b3_moves);
  assign b2_accepts = !b2_valid || b2_moves;
  assign b1_moves = b1_valid && b2_accepts;
  assign b1_accepts = !b1_valid || b1_moves;
  assign prefetch_pop = prefetch_count != 2'd0 && b1_accepts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (prefetch_pop) begin
        b1_valid <= 1'b1;
      end else if (b1_moves) begin
        b1_valid <= 1'b0;
      end
      if (b1_moves) begin
        b2_valid <= 1'b1;
      end else if (b2_moves) begin
        b2_valid <= 1'b0;
      end
      if (b2_moves) begin
        b3_valid <= 1'b1;
      end else if (b3_moves) begin
        b3_valid <= 1'b0;
      end
      if (b3_moves) begin
        out_valid <= 1'b1;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign idle = delay_count == 8'd0 && prefetch_count == 2'd0 && !read_in_flight && !b1_valid && !b2_valid && !b3_valid && !out_valid;

  // B1 string stage

  logic [7:0][7:0] head_prefix;
  logic [7:0][7:0] b1_prefix;
  logic [63:0] b1_data;
  logic [7:0]  b1_keep;
  logic        b1_last;
  logic        b1_error;
  logic [1:0]  b1_state;
  logic [1:0]  b1_state_next;
  logic [7:0]  b1_whitespace;
  logic [7:0]  b1_open_quote;
  logic [7:0]  b1_close_quote;
  logic [7:0]  b1_open_object;
  logic [7:0]  b1_open_array;
  logic [7:0]  b1_close;
  logic [7:0]  b1_colon;
  logic [7:0]  b1_key_colon;
  logic [7:0]  b1_comma;
  logic [7:0]  b1_scalar;
  logic [7:0]  b1_content;
  logic [7:0]  b1_backslash;
  logic [7:0][4:0] b1_level;
  logic [7:0][4:0] b1_lowest;

  // String state functions depend on the beat alone, so they are found before B1
  // and only the carried state is applied in B1.
  jre_string_prefix u_prefix (
    .data   (prefetch[0][63:0]),
    .keep   (prefetch[0][71:64]),
    .prefix (head_prefix)
  );

  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      {b1_last, b1_error, b1_keep, b1_data} <= prefetch[0];
      b1_prefix <= head_prefix;
    end
  end

  jre_string_classes u_classes (
    .data        (b1_data),
    .keep        (b1_keep),
    .prefix      (b1_prefix),
    .state_in    (b1_state),
    .state_out   (b1_state_next),
    .whitespace  (b1_whitespace),
    .open_quote  (b1_open_quote),
    .close_quote (b1_close_quote),
    .content     (b1_content),
    .backslash   (b1_backslash),
    .open_object (b1_open_object),
    .open_array  (b1_open_array),
    .close       (b1_close),
    .colon       (b1_colon),
    .key_colon   (b1_key_colon),
    .comma       (b1_comma),
    .scalar      (b1_scalar)
  );

  jre_blanker_level u_level (
    .open   (b1_open_object | b1_open_array),
    .close  (b1_close),
    .level  (b1_level),
    .lowest (b1_lowest)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_state <= 2'd0;
    end else if (b1_moves) begin
      b1_state <= b1_last ? 2'd0 : b1_state_next;
    end
  end

  // B2 depth and release stage

  logic [63:0]     b2_data;
  logic [7:0]      b2_keep;
  logic            b2_last;
  logic            b2_error;
  logic [7:0]      b2_whitespace;
  logic [7:0]      b2_open_quote;
  logic [7:0]      b2_close_quote;
  logic [7:0]      b2_open;
  logic [7:0]      b2_close;
  logic [7:0]      b2_scalar;
  logic [7:0]      b2_key_colon;
  logic [7:0]      b2_structural;
  logic [7:0][4:0] b2_level;
  logic [7:0][4:0] b2_lowest;
  logic [8:0]      b2_depth;
  logic [8:0]      b2_depth_next;
  logic [10:0]     b2_headroom;
  logic [10:0]     b2_headroom_now;
  logic [10:0]     b2_headroom_next;
  logic [8:0]      b2_limit;
  logic [8:0]      b2_limit_now;
  logic            b2_first;
  logic            b2_overflowed;
  logic [7:0]      b2_overflow_mask;
  logic [7:0]      counted_colon;
  logic [1:0]      colon_count;
  logic [7:0][1:0] colon_rank;
  logic [7:0]      redact_colon;
  logic [1:0]      redact_count;

  always_ff @(posedge clk) begin
    if (b1_moves) begin
      b2_data <= b1_data;
      b2_keep <= b1_keep;
      b2_last <= b1_last;
      b2_error <= b1_error;
      b2_whitespace <= b1_whitespace;
      b2_open_quote <= b1_open_quote;
      b2_close_quote <= b1_close_quote;
      b2_open <= b1_open_object | b1_open_array;
      b2_close <= b1_close;
      b2_scalar <= b1_scalar;
      b2_key_colon <= b1_key_colon;
      b2_structural <= b1_open_object | b1_open_array | b1_close | b1_colon | b1_comma;
      b2_level <= b1_level;
      b2_lowest <= b1_lowest;
    end
  end

  // Take the copies at the document's first beat from the classifier's
  // registers, which a later document may already have reloaded. That reload
  // gives the same value, because the limit changes only while the lane is
  // idle and the lane is not idle while this beat is in flight.
  assign b2_limit_now = b2_first ? doc_limit : b2_limit;
  assign b2_headroom_now = b2_first ? doc_headroom : b2_headroom;

  jre_blanker_depth u_depth (
    .open          (b2_open),
    .level         (b2_level),
    .lowest        (b2_lowest),
    .depth_in      (b2_depth),
    .headroom_in   (b2_headroom_now),
    .limit         (b2_limit_now),
    .overflowed_in (b2_overflowed),
    .depth_out     (b2_depth_next),
    .headroom_out  (b2_headroom_next),
    .overflowed    (b2_overflow_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_depth <= 9'd0;
      b2_headroom <= 11'd0;
      b2_limit <= 9'd0;
      b2_first <= 1'b1;
      b2_overflowed <= 1'b0;
    end else if (b2_moves) begin
      b2_depth <= b2_last ? 9'd0 : b2_depth_next;
      b2_headroom <= b2_headroom_next;
      b2_limit <= b2_limit_now;
      b2_first <= b2_last;
      b2_overflowed <= !b2_last && b2_overflow_mask[7];
    end
  end

  // key colons that take a result
  assign counted_colon = b2_key_colon;

  // match key colons with results in key order
  always_comb begin
    colon_count = 2'd0;
    for (int j = 0; j < 8; j++) begin
      colon_rank[j] = colon_count;
      colon_count = colon_count + {1'b0, counted_colon[j]};
    end
    case (colon_count)
      2'd0: results_ready = 1'b1;
      2'd1: results_ready = result_valid[0];
      2'd2: results_ready = &result_valid[1:0];
      default: results_ready = &result_valid;
    endcase
    redact_count = 2'd0;
    for (int j = 0; j < 8; j++) begin
      redact_colon[j] = counted_colon[j] && result_redact[colon_rank[j]];
      redact_count = redact_count + {1'b0, redact_colon[j]};
    end
  end

  assign take = b2_moves;
  assign take_count = colon_count;
  assign match_count = b2_moves ? redact_count : 2'd0;

  // B3 blank stage

  logic [63:0]     b3_data;
  logic [7:0]      b3_keep;
  logic            b3_last;
  logic            b3_error;
  logic [7:0]      b3_whitespace;
  logic [7:0]      b3_open_quote;
  logic [7:0]      b3_close_quote;
  logic [7:0]      b3_open;
  logic [7:0]      b3_close;
  logic [7:0]      b3_scalar;
  logic [7:0]      b3_structural;
  logic [7:0]      b3_redact_colon;
  logic [7:0][4:0] b3_level;
  logic [7:0]      b3_overflow_mask;
  logic [2:0]      b3_state;
  logic [2:0]      b3_state_next;
  logic [8:0]      b3_nesting;
  logic [8:0]      b3_nesting_next;
  logic            b3_first;
  logic            b3_doc_error;
  logic [7:0]      b3_fill;
  logic [7:0]      fill;
  logic [7:0]      value;
  logic [7:0]      blank;
  logic            error_fill;
  logic [63:0]     blanked_data;

  always_ff @(posedge clk) begin
    if (b2_moves) begin
      b3_data <= b2_data;
      b3_keep <= b2_keep;
      b3_last <= b2_last;
      b3_error <= b2_error;
      b3_whitespace <= b2_whitespace;
      b3_open_quote <= b2_open_quote;
      b3_close_quote <= b2_close_quote;
      b3_open <= b2_open;
      b3_close <= b2_close;
      b3_scalar <= b2_scalar;
      b3_structural <= b2_structural;
      b3_redact_colon <= redact_colon;
      b3_level <= b2_level;
      b3_overflow_mask <= b2_overflow_mask;
    end
  end

  jre_blanker_mask u_mask (
    .keep         (b3_keep),
    .whitespace   (b3_whitespace),
    .open_quote   (b3_open_quote),
    .close_quote  (b3_close_quote),
    .open         (b3_open),
    .close        (b3_close),
    .scalar       (b3_scalar),
    .redact_colon (b3_redact_colon),
    .level        (b3_level),
    .state_in     (b3_state),
    .nesting_in   (b3_nesting),
    .value        (value),
    .state_out    (b3_state_next),
    .nesting_out  (b3_nesting_next)
  );

  // blank mask
  always_comb begin
    blank = value & b3_keep & ~b3_overflow_mask;
  end

  // Take the fill at the document's first beat from the input register. For the
  // same reason it still holds the value it had at the beat's load.
  assign fill = b3_first ? fill_in : b3_fill;
  assign error_fill = b3_doc_error || b3_error;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      blanked_data[8*j +: 8] = (error_fill || blank[j]) ? fill : b3_data[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_state <= 3'd0;
      b3_nesting <= 9'd0;
      b3_first <= 1'b1;
      b3_doc_error <= 1'b0;
      b3_fill <= 8'd0;
    end else if (b3_moves) begin
      b3_state <= b3_last ? 3'd0 : b3_state_next;
      b3_nesting <= b3_last ? 9'd0 : b3_nesting_next;
      b3_first <= b3_last;
      b3_doc_error <= !b3_last && error_fill;
      b3_fill <= fill;
    end
  end

  // OUT stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdata <= 64'd0;
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
    end else if (b3_moves) begin
      m_axis_tdata <= blanked_data;
      m_axis_tkeep <= b3_error ? 8'hFF : b3_keep;
      m_axis_tlast <= b3_last;
    end
  end

  assign m_axis_tvalid = out_valid;

  // unused classes
  logic unused_classes;
  assign unused_classes = ^{b3_structural, b1_content, b1_backslash};

endmodule
