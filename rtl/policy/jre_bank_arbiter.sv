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

  logic        clearing;
  logic [7:0]  clear_row;
  logic [1:0]  pointer;
  logic [3:0]  candidate;
  logic [3:0]  rotated;
  logic [1:0]  offset;
  logic [1:0]  winner;
  logic        found;
  logic [7:0]  winner_row;
  logic [15:0] row_match;
  logic [3:0]  same_row;
  logic        lookup;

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
  assign rotated[0] = candidate[pointer];
  assign rotated[1] = candidate[pointer + 2'd1];
  assign rotated[2] = candidate[pointer + 2'd2];
  assign rotated[3] = candidate[pointer + 2'd3];
  assign found = |candidate;

  always_comb begin
    casez (rotated)
      4'b???1: offset = 2'd0;
      4'b??10: offset = 2'd1;
      4'b?100: offset = 2'd2;
      default: offset = 2'd3;
    endcase
  end

  assign winner = pointer + offset;

  // Serve every candidate on the winner's row
  // Compare the head rows pairwise in parallel with the round robin. The served mask is then
  // two gates behind the winner.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if (other == lane) begin
          row_match[4*lane+other] = 1'b1;
        end else if (other > lane) begin
          row_match[4*lane+other] = (probe_row[8*lane +: 8] == probe_row[8*other +: 8]);
        end else begin
          row_match[4*lane+other] = (probe_row[8*other +: 8] == probe_row[8*lane +: 8]);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      same_row[lane] = candidate[lane] && row_match[4*winner+lane];
    end
  end

  assign winner_row = probe_row[8*winner +: 8];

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
