// Stream slices of one lane

module jre_stream_path #(
  parameter int INPUT_SLICES = 1,
  parameter int OUTPUT_SLICES = 1
) (
  input  logic        clk,
  // Resets of the west slice, the channel slice and the east slice, each
  // from its own distribution flop
  input  logic [2:0]  rst_n,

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

  output logic [63:0] lane_s_tdata,
  output logic [7:0]  lane_s_tkeep,
  output logic        lane_s_tlast,
  output logic        lane_s_tvalid,
  input  logic        lane_s_tready,
  input  logic [63:0] lane_m_tdata,
  input  logic [7:0]  lane_m_tkeep,
  input  logic        lane_m_tlast,
  input  logic        lane_m_tvalid,
  output logic        lane_m_tready
);

  localparam int BEAT_WIDTH = 73;

  logic [BEAT_WIDTH-1:0] west_data;
  logic                  west_valid;
  logic                  west_ready;
  logic [BEAT_WIDTH-1:0] east_data;
  logic [BEAT_WIDTH-1:0] outbound_data;
  logic                  outbound_valid;
  logic                  outbound_ready;

  // West edge slice
  jre_beat_fifo #(.WIDTH(BEAT_WIDTH)) u_west_slice (
    .clk       (clk),
    .rst_n     (rst_n[0]),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_data)
  );

  // Input channel slice
  if (INPUT_SLICES > 1) begin : g_input_channel
    logic [BEAT_WIDTH-1:0] channel_data;

    jre_beat_fifo #(.WIDTH(BEAT_WIDTH)) u_input_channel_slice (
      .clk       (clk),
      .rst_n     (rst_n[1]),
      .in_valid  (west_valid),
      .in_ready  (west_ready),
      .in_data   (west_data),
      .out_valid (lane_s_tvalid),
      .out_ready (lane_s_tready),
      .out_data  (channel_data)
    );

    assign {lane_s_tlast, lane_s_tkeep, lane_s_tdata} = channel_data;
  end else begin : g_input_direct
    assign lane_s_tvalid = west_valid;
    assign west_ready = lane_s_tready;
    assign {lane_s_tlast, lane_s_tkeep, lane_s_tdata} = west_data;
  end

  // Output channel slice
  if (OUTPUT_SLICES > 1) begin : g_output_channel
    jre_beat_fifo #(.WIDTH(BEAT_WIDTH)) u_output_channel_slice (
      .clk       (clk),
      .rst_n     (rst_n[1]),
      .in_valid  (lane_m_tvalid),
      .in_ready  (lane_m_tready),
      .in_data   ({lane_m_tlast, lane_m_tkeep, lane_m_tdata}),
      .out_valid (outbound_valid),
      .out_ready (outbound_ready),
      .out_data  (outbound_data)
    );
  end else begin : g_output_direct
    assign outbound_valid = lane_m_tvalid;
    assign lane_m_tready = outbound_ready;
    assign outbound_data = {lane_m_tlast, lane_m_tkeep, lane_m_tdata};
  end

  // East edge slice
  jre_beat_fifo #(.WIDTH(BEAT_WIDTH)) u_east_slice (
    .clk       (clk),
    .rst_n     (rst_n[2]),
    .in_valid  (outbound_valid),
    .in_ready  (outbound_ready),
    .in_data   (outbound_data),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (east_data)
  );

  assign {m_axis_tlast, m_axis_tkeep, m_axis_tdata} = east_data;

endmodule
