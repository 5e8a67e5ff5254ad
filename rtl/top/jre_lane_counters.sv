// Lane event counters

module jre_lane_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sts_doc,
  input  logic        sts_beat,
  input  logic        sts_key,
  input  logic [1:0]  sts_match,
  input  logic        sts_depth_error,
  input  logic [2:0]  select,
  input  logic        take,
  output logic [47:0] held
);

  logic [47:0] documents;
  logic [47:0] beats;
  logic [47:0] keys;
  logic [47:0] redacted;
  logic [47:0] depth_errors;

  // Count and wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      documents <= '0;
      beats <= '0;
      keys <= '0;
      redacted <= '0;
      depth_errors <= '0;
    end else begin
      documents <= documents + {47'd0, sts_doc};
      beats <= beats + {47'd0, sts_beat};
      keys <= keys + {47'd0, sts_key};
      redacted <= redacted + {46'd0, sts_match};
      depth_errors <= depth_errors + {47'd0, sts_depth_error};
    end
  end

  // Select for reads
  logic [47:0] value;

  always_comb begin
    case (select)
      3'd0: value = documents;
      3'd1: value = beats;
      3'd2: value = keys;
      3'd3: value = redacted;
      3'd4: value = depth_errors;
      default: value = '0;
    endcase
  end

  // Hold the selected counter at a read
  //   The take comes from the register block across the die, so it is
  //   registered here first and loads the holding register one cycle late,
  //   from a copy of the selected counter taken in every cycle. The holding
  //   register thus gets the counter's value in the cycle of the take, and
  //   no path fans the take out across the die. No reset: the value is read
  //   only after a take.
  //   The take register is kept, so that synthesis never merges the four
  //   lanes' copies into one, whose input is the same net: merged, one flop
  //   by the register block drove all 192 holding registers.
  logic [47:0] value_last;
  logic        take_last;

  (* keep *)
  always_ff @(posedge clk) begin
    take_last <= take;
  end

  always_ff @(posedge clk) begin
    value_last <= value;
    if (take_last) begin
      held <= value_last;
    end
  end

endmodule
