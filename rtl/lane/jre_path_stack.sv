// Path stack with flop cache and SRAM spill
module jre_path_stack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [33:0] push_data,
  output logic [33:0] top
);

  logic [3:0][33:0] cache;
  logic [2:0]       cached;
  logic [7:0]       spilled;
  logic             refill_issued;
  logic             refill_ready;
  logic [33:0]      refill_data;

  logic [1:0]       in_flight;
  logic             push_to_cache;
  logic             cancel;
  logic             spill;
  logic             cancel_issued;
  logic             cancel_ready;
  logic             merge;
  logic             issued_kept;
  logic [2:0]       cached_shifted;
  logic [2:0]       cached_next;
  logic [7:0]       spilled_after;
  logic             refill;
  logic [3:0][33:0] cache_next;

  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [33:0]      ram_read_data;

  assign top = cache[0];

  // Refills keep the cache plus the reads in flight at four entries while the SRAM
  // holds any, and a read takes three cycles, so a pop always finds its entry in
  // the cache. A push into a full cache with reads in flight cancels the youngest
  // read instead of spilling, because the SRAM still holds that entry.

  // choose push, cancel or spill
  always_comb begin
    in_flight = {1'b0, refill_issued} + {1'b0, refill_ready};
    push_to_cache = push && ({1'b0, cached} + {2'b0, in_flight} < 4'd4);
    cancel = push && !push_to_cache && in_flight != 2'd0;
    spill = push && !push_to_cache && in_flight == 2'd0;
    cancel_issued = cancel && refill_issued;
    cancel_ready = cancel && !refill_issued;
    merge = refill_ready && !cancel_ready;
    issued_kept = refill_issued && !cancel_issued;
  end

  // shift the cache and merge the refill
  always_comb begin
    cache_next = cache;
    cached_shifted = cached;
    if (push) begin
      cache_next[0] = push_data;
      for (int i = 1; i < 4; i++) begin
        cache_next[i] = cache[i-1];
      end
      if (!spill) begin
        cached_shifted = cached + 3'd1;
      end
    end else if (pop) begin
      for (int i = 0; i < 3; i++) begin
        cache_next[i] = cache[i+1];
      end
      cached_shifted = cached - 3'd1;
    end
    if (merge) begin
      cache_next[cached_shifted[1:0]] = refill_data;
    end
    cached_next = cached_shifted + {2'd0, merge};
  end

  // issue a refill while the cache has room
  always_comb begin
    spilled_after = spilled + {7'd0, spill} + {7'd0, cancel};
    refill = !spill && !clear && spilled_after != 8'd0 && ({1'b0, cached_next} + {3'd0, issued_kept} < 4'd4);
    ram_enable = spill || refill;
    ram_write = spill;
    ram_address = spill ? spilled : spilled_after - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cached <= 3'd0;
      spilled <= 8'd0;
      refill_issued <= 1'b0;
      refill_ready <= 1'b0;
    end else begin
      cached <= cached_next;
      spilled <= spilled_after - {7'd0, refill};
      refill_issued <= refill;
      refill_ready <= issued_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (push || pop || merge) begin
      cache <= cache_next;
    end
    if (issued_kept) begin
      refill_data <= ram_read_data;
    end
  end

  jre_stack_ram u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (cache[3]),
    .read_data  (ram_read_data)
  );

endmodule
