Lane ECO revision: fail-closed depth limit

--- a/rtl/lane/jre_blanker.sv
+++ b/rtl/lane/jre_blanker.sv
@@ -361,6 +361,10 @@
   logic [7:0]      b3_redact_colon;
   logic [7:0][4:0] b3_level;
   logic [7:0]      b3_overflow_mask;
+  logic            b3_in_string;
+  logic            in_string;
+  logic [7:0]      string_part;
+  logic [7:0]      exit_close;
   logic [2:0]      b3_state;
   logic [2:0]      b3_state_next;
   logic [8:0]      b3_nesting;
@@ -393,13 +397,17 @@
     end
   end
 
+  // From the overflow byte on, a value in progress runs to tlast, so its CLOSEs
+  // end nothing. This also keeps the 9-bit nesting count from wrapping.
+  assign exit_close = b3_close & ~b3_overflow_mask;
+
   jre_blanker_mask u_mask (
     .keep         (b3_keep),
     .whitespace   (b3_whitespace),
     .open_quote   (b3_open_quote),
     .close_quote  (b3_close_quote),
     .open         (b3_open),
-    .close        (b3_close),
+    .close        (exit_close),
     .scalar       (b3_scalar),
     .redact_colon (b3_redact_colon),
     .level        (b3_level),
@@ -410,9 +418,19 @@
     .nesting_out  (b3_nesting_next)
   );
 
-  // blank mask
+  // find the string bytes, quotes included
+  always_comb begin
+    in_string = b3_in_string;
+    for (int j = 0; j < 8; j++) begin
+      string_part[j] = in_string || b3_open_quote[j];
+      in_string = string_part[j] && !b3_close_quote[j];
+    end
+  end
+
+  // Past the overflow byte, blank every string and scalar byte on top of the
+  // values. Whitespace and structural characters outside strings stay.
   always_comb begin
-    blank = value & b3_keep & ~b3_overflow_mask;
+    blank = b3_keep & (value | (b3_overflow_mask & (string_part | b3_scalar)));
   end
 
   // Take the fill at the document's first beat from the input register. For the
@@ -430,12 +448,14 @@
     if (!rst_n) begin
       b3_state <= 3'd0;
       b3_nesting <= 9'd0;
+      b3_in_string <= 1'b0;
       b3_first <= 1'b1;
       b3_doc_error <= 1'b0;
       b3_fill <= 8'd0;
     end else if (b3_moves) begin
       b3_state <= b3_last ? 3'd0 : b3_state_next;
       b3_nesting <= b3_last ? 9'd0 : b3_nesting_next;
+      b3_in_string <= !b3_last && in_string;
       b3_first <= b3_last;
       b3_doc_error <= !b3_last && error_fill;
       b3_fill <= fill;
--- a/rtl/lane/jre_lane.sv
+++ b/rtl/lane/jre_lane.sv
@@ -153,6 +153,7 @@
   logic        outstanding_zero;
   logic        credits_full;
   logic        request_write;
+  logic        local_write;
   logic [31:0] request_path;
   logic [4:0]  request_tag;
   logic        key_popped;
@@ -174,6 +175,7 @@
     .request_full       (request_full),
     .outstanding_full   (outstanding_full),
     .request_write      (request_write),
+    .local_write        (local_write),
     .request_path       (request_path),
     .request_tag        (request_tag),
     .status_key         (key_popped),
@@ -196,6 +198,7 @@
     .request_write    (request_write),
     .request_path     (request_path),
     .request_tag      (request_tag),
+    .local_write      (local_write),
     .request_full     (request_full),
     .request_empty    (request_empty),
     .lkq_valid        (lkq_valid),
--- a/rtl/lane/jre_lookup_port.sv
+++ b/rtl/lane/jre_lookup_port.sv
@@ -5,6 +5,7 @@
   input  logic        request_write,
   input  logic [31:0] request_path,
   input  logic [4:0]  request_tag,
+  input  logic        local_write,
   output logic        request_full,
   output logic        request_empty,
   output logic        lkq_valid,
@@ -107,7 +108,12 @@
       outstanding <= 6'd0;
     end else begin
       for (int i = 0; i < 32; i++) begin
-        if (lkr_valid && lkr_tag == 5'(i)) begin
+        if (local_write && request_tag == 5'(i)) begin
+          // A key after the overflow is answered here with no redact. Its tag is
+          // free, so lkr never writes the same entry in that cycle.
+          table_valid[i] <= 1'b1;
+          table_redact[i] <= 1'b0;
+        end else if (lkr_valid && lkr_tag == 5'(i)) begin
           table_valid[i] <= 1'b1;
           table_redact[i] <= lkr_hit && lkr_action[0];
         end else if (taken[i]) begin
@@ -117,7 +123,7 @@
       if (take) begin
         take_pointer <= take_pointer + {3'd0, take_count};
       end
-      outstanding <= outstanding + {5'd0, request_write} - (take ? {4'd0, take_count} : 6'd0);
+      outstanding <= outstanding + {5'd0, request_write || local_write} - (take ? {4'd0, take_count} : 6'd0);
     end
   end
 
--- a/rtl/lane/jre_path_tracker.sv
+++ b/rtl/lane/jre_path_tracker.sv
@@ -12,6 +12,7 @@
   input  logic        request_full,
   input  logic        outstanding_full,
   output logic        request_write,
+  output logic        local_write,
   output logic [31:0] request_path,
   output logic [4:0]  request_tag,
   output logic        status_key,
@@ -53,7 +54,11 @@
   assign is_key = event_type == EVENT_KEY;
   assign is_open = event_type == EVENT_OBJECT || event_type == EVENT_ARRAY;
   assign is_close = event_type == EVENT_CLOSE;
-  assign event_pop = event_valid && !(is_key && (request_full || outstanding_full));
+
+  // A KEY after the document's overflow takes a tag and a result slot but sends
+  // no lookup. Its result is written in the lane, so it does not wait for the
+  // request FIFO.
+  assign event_pop = event_valid && !(is_key && (outstanding_full || (request_full && !doc_overflowed)));
 
   // push and pop select
   always_comb begin
@@ -85,7 +90,8 @@
   // mix the key into the path
   assign mixed = add({path[26:0], path[31:27]} ^ GOLDEN, event_hash);
 
-  assign request_write = event_pop && is_key;
+  assign request_write = event_pop && is_key && !doc_overflowed;
+  assign local_write = event_pop && is_key && doc_overflowed;
   assign request_path = mixed;
   assign request_tag = tag;
 
@@ -98,7 +104,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tag <= 5'd0;
-    end else if (request_write) begin
+    end else if (event_pop && is_key) begin
       tag <= tag + 5'd1;
     end
   end
