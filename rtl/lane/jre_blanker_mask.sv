// Blanked value bytes of one beat
module jre_blanker_mask (
  input  logic [7:0]      keep,
  input  logic [7:0]      whitespace,
  input  logic [7:0]      open_quote,
  input  logic [7:0]      close_quote,
  input  logic [7:0]      open,
  input  logic [7:0]      close,
  input  logic [7:0]      scalar,
  input  logic [7:0]      redact_colon,
  input  logic [7:0][4:0] level,
  input  logic [2:0]      state_in,
  input  logic [8:0]      nesting_in,
  output logic [7:0]      value,
  output logic [2:0]      state_out,
  output logic [8:0]      nesting_out
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] STRING = 3'd2;
  localparam logic [2:0] SCALAR = 3'd3;
  localparam logic [2:0] CONTAINER = 3'd4;

  // Values are found independently for every redacting key colon and OR-ed, so a
  // nested match needs no state of its own. A carried container keeps only its
  // nesting (depth minus the depth of its OPEN), because nested values end inside it.
  logic            now_armed;
  logic            now_string;
  logic            now_scalar;
  logic            now_carried;
  logic            armed_after;
  logic            string_after;
  logic            scalar_after;
  logic            carried_after;
  logic [7:0]      carried_byte;
  logic [7:0]      start_string;
  logic [7:0]      start_container;
  logic [7:0]      start_scalar;
  logic [7:0]      string_byte;
  logic [7:0]      scalar_byte;
  logic [7:0]      carried_exit;
  logic [4:0]      level_at [8];
  logic [4:0]      level_before [8];
  logic [4:0]      fall [8];
  logic [7:0]      exits [8];
  logic [7:0]      live [8];
  logic [7:0]      container_byte;
  logic [7:0]      container_open;
  logic [4:0]      open_level;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      level_at[j] = level[j];
      level_before[j] = (j == 0) ? 5'd0 : level[(j == 0) ? 0 : j - 1];
    end
  end

  // arm, start and run strings and scalars
  always_comb begin
    now_armed = state_in == ARMED;
    now_string = state_in == STRING;
    now_scalar = state_in == SCALAR;
    for (int j = 0; j < 8; j++) begin
      start_string[j] = now_armed && open_quote[j];
      start_container[j] = now_armed && open[j];
      start_scalar[j] = now_armed && scalar[j];
      string_byte[j] = start_string[j] || now_string;
      scalar_byte[j] = start_scalar[j] || (now_scalar && scalar[j]);
      now_armed = redact_colon[j] || (now_armed && (whitespace[j] || !keep[j]));
      now_string = string_byte[j] && !close_quote[j];
      now_scalar = start_scalar[j] || (now_scalar && (scalar[j] || !keep[j]));
    end
    armed_after = now_armed;
    string_after = now_string;
    scalar_after = now_scalar;
  end

  // end the carried container
  always_comb begin
    now_carried = state_in == CONTAINER;
    for (int j = 0; j < 8; j++) begin
      fall[j] = 5'd0 - level_at[j];
      carried_exit[j] = close[j] && level_at[j][4] && nesting_in <= {4'd0, fall[j]};
      carried_byte[j] = now_carried;
      now_carried = now_carried && !carried_exit[j];
    end
    carried_after = now_carried;
  end

  // end containers opened in this beat
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int j = 0; j < 8; j++) begin
        exits[v][j] = j > v && close[j] && $signed(level_at[j]) <= $signed(level_before[v]);
      end
    end
    for (int v = 0; v < 8; v++) begin
      live[v][0] = start_container[v] && v == 0;
      for (int j = 1; j < 8; j++) begin
        if (j < v) begin
          live[v][j] = 1'b0;
        end else if (j == v) begin
          live[v][j] = start_container[v];
        end else begin
          live[v][j] = live[v][j-1] && !exits[v][j-1];
        end
      end
      container_open[v] = live[v][7] && !exits[v][7];
    end
    for (int j = 0; j < 8; j++) begin
      container_byte[j] = carried_byte[j];
      for (int v = 0; v < 8; v++) begin
        container_byte[j] = container_byte[j] || live[v][j];
      end
    end
  end

  assign value = string_byte | scalar_byte | container_byte;

  // state after the beat
  always_comb begin
    open_level = 5'd0;
    for (int v = 7; v >= 0; v--) begin
      if (container_open[v]) begin
        open_level = level_before[v];
      end
    end
    nesting_out = nesting_in;
    if (carried_after) begin
      state_out = CONTAINER;
      nesting_out = nesting_in + 9'($signed(level_at[7]));
    end else if (container_open != 8'd0) begin
      state_out = CONTAINER;
      nesting_out = 9'($signed(level_at[7] - open_level));
    end else if (string_after) begin
      state_out = STRING;
    end else if (scalar_after) begin
      state_out = SCALAR;
    end else if (armed_after) begin
      state_out = ARMED;
    end else begin
      state_out = IDLE;
    end
  end

endmodule
