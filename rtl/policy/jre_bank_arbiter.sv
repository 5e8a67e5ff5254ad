// Rule bank arbiter
module jre_bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  probe_empty,
  input  logic [31:0] probe_row,
  input  logic [11:0] answer_count,
  input  logic        rule_issue,
  input  logic        rule_write,
  input  logic [7:0]  rule_row,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_address,
  output logic [3:0]  serve,
  output logic [3:0]  capture,
  output logic [3:0]  answer_valid,
  output logic        row_load
);

  logic       clearing;
  logic [7:0] clear_row;
  logic [1:0] pointer;
  logic [3:0] candidate;
  logic [1:0] winner;
  logic       found;
  logic [7:0] winner_row;
  logic [3:0] same_row;
  logic       lookup;

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Find candidates with answer room
  // Answers in flight are the probes served in the previous two cycles, still in the row
  // register and compare stages.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate[lane] = !probe_empty[lane]
                        && ({1'b0, answer_count[3*lane +: 3]} + {3'd0, capture[lane]}
                            + {3'd0, answer_valid[lane]} < 4'd4);
    end
  end

  // Pick the winner from the pointer upwards
  always_comb begin
    winner = pointer;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      if (!found && candidate[pointer + step[1:0]]) begin
        winner = pointer + step[1:0];
        found = 1'b1;
      end
    end
  end

  // Serve every candidate on the winner's row
  assign winner_row = probe_row[8*winner +: 8];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      same_row[lane] = candidate[lane] && (probe_row[8*lane +: 8] == winner_row);
    end
  end

  assign lookup = found && !clearing && !rule_issue;
  assign serve = lookup ? same_row : 4'd0;

  // Drive the bank
  assign sram_ce = clearing || rule_issue || found;
  assign sram_we = clearing || (rule_issue && rule_write);

  always_comb begin
    if (clearing) begin
      sram_address = clear_row;
    end else if (rule_issue) begin
      sram_address = rule_row;
    end else begin
      sram_address = winner_row;
    end
  end

  // Advance the pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (lookup) begin
      pointer <= winner + 2'd1;
    end
  end

  // Track served probes to the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 4'd0;
      answer_valid <= 4'd0;
      row_load <= 1'b0;
    end else begin
      capture <= serve;
      answer_valid <= capture;
      row_load <= lookup;
    end
  end

endmodule
