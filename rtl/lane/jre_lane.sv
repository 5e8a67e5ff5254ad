// JSON redaction lane
module jre_lane #(
  parameter int EVENT_QUEUE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        lkq_valid,
  input  logic        lkq_ready,
  output logic [31:0] lkq_path,
  output logic [4:0]  lkq_tag,
  input  logic        lkr_valid,
  output logic        lkr_ready,
  input  logic [4:0]  lkr_tag,
  input  logic        lkr_hit,
  input  logic [6:0]  lkr_action,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_fill,
  input  logic [8:0]  cfg_depth_limit,
  output logic        sts_idle,
  output logic        sts_doc,
  output logic        sts_beat,
  output logic        sts_key,
  output logic [1:0]  sts_match,
  output logic        sts_depth_error,
  output logic        sts_protocol_error,
  output logic        sts_malformed,
  output logic        sts_escaped_key
);

  // Scan chains are stitched in synthesis.
  assign scan_out = 4'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Input FIFO

  logic        input_ready;
  logic        input_valid;
  logic [63:0] input_data;
  logic [7:0]  input_keep;
  logic        input_last;
  logic        load;

  jre_beat_fifo #(
    .WIDTH (73)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid && cfg_enable),
    .in_ready  (input_ready),
    .in_data   ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (input_valid),
    .out_ready (load),
    .out_data  ({input_last, input_keep, input_data})
  );

  assign s_axis_tready = input_ready && cfg_enable;

  // Configuration registers

  logic [8:0] depth_limit_in;
  logic [7:0] fill_in;

  // One stage is enough. When the enable and a new limit arrive together, the
  // first beat enters the input FIFO at the end of that cycle and is loaded a
  // cycle later at the earliest, when these registers already hold the new values.
  always_ff @(posedge clk) begin
    depth_limit_in <= cfg_depth_limit;
    fill_in <= cfg_fill;
  end

  // Classifier

  logic        delay_room;
  logic        queue_room;
  logic        load_error;
  logic        beat_valid;
  logic        event_write;
  logic [2:0]  event_type;
  logic        event_last;
  logic        event_escaped;
  logic        event_beyond;
  logic [31:0] event_hash;
  logic [8:0]  doc_limit;
  logic [10:0] doc_headroom;

  jre_classifier u_classifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .depth_limit   (depth_limit_in),
    .in_valid      (input_valid),
    .in_data       (input_data),
    .in_keep       (input_keep),
    .in_last       (input_last),
    .delay_room    (delay_room),
    .queue_room    (queue_room),
    .load          (load),
    .load_error    (load_error),
    .beat_valid    (beat_valid),
    .event_valid   (event_write),
    .event_type    (event_type),
    .event_last    (event_last),
    .event_escaped (event_escaped),
    .event_beyond  (event_beyond),
    .event_hash    (event_hash),
    .doc_limit     (doc_limit),
    .doc_headroom  (doc_headroom)
  );

  // Event queue

  logic        head_valid;
  logic [2:0]  head_type;
  logic        head_last;
  logic        head_escaped;
  logic        head_beyond;
  logic [31:0] head_hash;
  logic        head_pop;

  jre_event_queue #(
    .DEPTH (EVENT_QUEUE_DEPTH),
    .WIDTH (38)
  ) u_events (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (event_write),
    .write_data ({event_type, event_last, event_escaped, event_beyond, event_hash}),
    .read       (head_pop),
    .head_valid (head_valid),
    .head_data  ({head_type, head_last, head_escaped, head_beyond, head_hash}),
    .room       (queue_room)
  );

  // Path tracker

  logic        request_full;
  logic        request_empty;
  logic        outstanding_full;
  logic        outstanding_zero;
  logic        credits_full;
  logic        request_write;
  logic [31:0] request_path;
  logic [4:0]  request_tag;
  logic        key_popped;
  logic        escaped_popped;
  logic        doc_popped;
  logic        depth_error;
  logic        malformed;

  jre_path_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .event_valid        (head_valid),
    .event_type         (head_type),
    .event_last         (head_last),
    .event_escaped      (head_escaped),
    .event_beyond       (head_beyond),
    .event_hash         (head_hash),
    .event_pop          (head_pop),
    .request_full       (request_full),
    .outstanding_full   (outstanding_full),
    .request_write      (request_write),
    .request_path       (request_path),
    .request_tag        (request_tag),
    .status_key         (key_popped),
    .status_escaped_key (escaped_popped),
    .status_doc         (doc_popped),
    .status_depth_error (depth_error),
    .status_malformed   (malformed)
  );

  // Lookup port

  logic       take;
  logic [1:0] take_count;
  logic [2:0] result_valid;
  logic [2:0] result_redact;

  jre_lookup_port u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_write    (request_write),
    .request_path     (request_path),
    .request_tag      (request_tag),
    .request_full     (request_full),
    .request_empty    (request_empty),
    .lkq_valid        (lkq_valid),
    .lkq_ready        (lkq_ready),
    .lkq_path         (lkq_path),
    .lkq_tag          (lkq_tag),
    .lkr_valid        (lkr_valid),
    .lkr_ready        (lkr_ready),
    .lkr_tag          (lkr_tag),
    .lkr_hit          (lkr_hit),
    .lkr_action       (lkr_action),
    .take             (take),
    .take_count       (take_count),
    .result_valid     (result_valid),
    .result_redact    (result_redact),
    .outstanding_full (outstanding_full),
    .outstanding_zero (outstanding_zero),
    .credits_full     (credits_full)
  );

  // Blanker

  logic [1:0] match_count;
  logic       blanker_idle;

  jre_blanker u_blanker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fill_in         (fill_in),
    .doc_limit       (doc_limit),
    .doc_headroom    (doc_headroom),
    .write           (load),
    .write_data      (input_data),
    .write_keep      (input_keep),
    .write_last      (input_last),
    .write_error     (load_error),
    .delay_room      (delay_room),
    .result_valid    (result_valid),
    .result_redact   (result_redact),
    .take            (take),
    .take_count      (take_count),
    .match_count     (match_count),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .idle            (blanker_idle)
  );

  // Status registers

  logic idle_now;

  assign idle_now = !input_valid && !beat_valid && !head_valid && request_empty && !lkq_valid && credits_full && outstanding_zero && blanker_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b1;
      sts_doc <= 1'b0;
      sts_beat <= 1'b0;
      sts_key <= 1'b0;
      sts_match <= 2'd0;
      sts_depth_error <= 1'b0;
      sts_protocol_error <= 1'b0;
      sts_malformed <= 1'b0;
      sts_escaped_key <= 1'b0;
    end else begin
      sts_idle <= idle_now;
      sts_doc <= doc_popped;
      sts_beat <= load;
      sts_key <= key_popped;
      sts_match <= match_count;
      sts_depth_error <= depth_error;
      sts_protocol_error <= load && load_error;
      sts_malformed <= malformed;
      sts_escaped_key <= escaped_popped;
    end
  end

endmodule
