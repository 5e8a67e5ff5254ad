// Path stack against a reference stack
module path_stack_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [33:0] push_data,
  input  logic [7:0]  position,
  input  logic [33:0] other_row
);

  logic        checking = 1'b0;
  logic [7:0]  position_before;
  logic [8:0]  size;
  logic [33:0] tracked;
  logic [33:0] top;

  // Start in reset
  always_ff @(posedge clk) begin
    checking <= 1'b1;
    position_before <= position;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // Hold the tracked position
  // An entry at position p (0 at the bottom) is spilled to SRAM row p, which the SRAM
  // model keeps.
  always_comb begin
    if (checking) begin
      assume (position == position_before);
    end
  end

  // Drive the stack as the tracker does
  // push and pop come from OPEN and CLOSE events, so never both. The tracker pops only
  // below the root and pushes only below the depth limit, which is at most 256
  // (specification, Depth limit), so the stack is never popped empty or pushed past 256.
  always_comb begin
    assume (!(push && pop));
    if (pop) begin
      assume (size != 9'd0);
    end
    if (push) begin
      assume (size != 9'd256);
    end
  end

  jre_path_stack u_stack (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .push      (push),
    .pop       (pop),
    .push_data (push_data),
    .top       (top)
  );

  // Keep the reference depth and the entry at the tracked position
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      size <= 9'd0;
    end else if (push) begin
      size <= size + 9'd1;
    end else if (pop) begin
      size <= size - 9'd1;
    end
    if (push && size == {1'b0, position}) begin
      tracked <= push_data;
    end
  end

  // Hold the invariants that make the check inductive
  // Every entry is in the cache, in flight from the SRAM, or spilled. The cache holds at
  // least the top entry, with the entry merging this cycle at least two, and with both
  // reads in flight at least three, so a pop in every cycle finds its entry. The entry at
  // the tracked position stays in its SRAM row from its spill until the stack falls below
  // it, sits in the read and refill registers while in flight, and in the cache slot that
  // its distance from the top names.
  logic [8:0] cached;
  logic [8:0] in_flight;
  logic [8:0] spilled;
  logic [8:0] distance;

  assign cached = {6'd0, u_stack.cached};
  assign in_flight = {8'd0, u_stack.refill_issued} + {8'd0, u_stack.refill_ready};
  assign spilled = {1'b0, u_stack.spilled};
  assign distance = size - {1'b0, position} - 9'd1;

  always_comb begin
    if (checking && rst_n) begin
      assert (size <= 9'd256);
      assert (size == cached + in_flight + spilled);
      assert (cached + in_flight <= 9'd4);
      assert (cached >= (size < 9'd1 ? size : 9'd1));
      assert (cached + {8'd0, u_stack.refill_ready} >= (size < 9'd2 ? size : 9'd2));
      assert (cached + in_flight >= (size < 9'd3 ? size : 9'd3));
      if ({1'b0, position} < spilled + in_flight) begin
        assert (u_stack.u_ram.u_ram.tracked_row == tracked);
      end
      if (u_stack.refill_issued && {1'b0, position} == spilled) begin
        assert (u_stack.u_ram.u_ram.rd_out == tracked);
      end
      if (u_stack.refill_ready && {1'b0, position} == spilled + {8'd0, u_stack.refill_issued}) begin
        assert (u_stack.refill_data == tracked);
      end
      if ({1'b0, position} < size && distance < cached) begin
        assert (u_stack.cache[distance[1:0]] == tracked);
      end
    end
  end

  // Check the top at every pop that the tracker uses
  // The tracker loads its path from the top on a pop, except in a cycle of reset or of
  // the document's last event, where the path returns to the root.
  always_comb begin
    if (checking && rst_n && !clear && pop && size == {1'b0, position} + 9'd1) begin
      assert (top == tracked);
    end
  end

endmodule
