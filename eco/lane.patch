Lane ECO revision: fail-closed depth limit

--- a/rtl/lane/jre_blanker.sv
+++ b/rtl/lane/jre_blanker.sv
@@ -318,8 +318,9 @@
     end
   end
 
-  // key colons that take a result
-  assign counted_colon = b2_key_colon;
+  // Key colons at or after the overflow byte take no result, so B2 does not
+  // wait for one either.
+  assign counted_colon = b2_key_colon & ~b2_overflow_mask;
 
   // match key colons with results in key order
   always_comb begin
@@ -361,6 +362,10 @@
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
@@ -393,13 +398,17 @@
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
@@ -410,9 +419,19 @@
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
@@ -430,12 +449,14 @@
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
--- a/rtl/lane/jre_path_tracker.sv
+++ b/rtl/lane/jre_path_tracker.sv
@@ -39,6 +39,7 @@
   logic [4:0]  tag;
 
   logic        is_key;
+  logic        is_lookup;
   logic        is_open;
   logic        is_close;
   logic        at_root;
@@ -51,9 +52,13 @@
 
   // decode the head event
   assign is_key = event_type == EVENT_KEY;
+
+  // A KEY after the document's overflow is popped at once and gets no lookup,
+  // tag or result slot. It still counts in the status.
+  assign is_lookup = is_key && !doc_overflowed;
   assign is_open = event_type == EVENT_OBJECT || event_type == EVENT_ARRAY;
   assign is_close = event_type == EVENT_CLOSE;
-  assign event_pop = event_valid && !(is_key && (request_full || outstanding_full));
+  assign event_pop = event_valid && !(is_lookup && (request_full || outstanding_full));
 
   // push and pop select
   always_comb begin
@@ -85,7 +90,7 @@
   // mix the key into the path
   assign mixed = add({path[26:0], path[31:27]} ^ GOLDEN, event_hash);
 
-  assign request_write = event_pop && is_key;
+  assign request_write = event_pop && is_lookup;
   assign request_path = mixed;
   assign request_tag = tag;
 
@@ -112,7 +117,7 @@
       key_path <= ROOT;
       doc_overflowed <= 1'b0;
     end else if (event_pop) begin
-      if (is_key) begin
+      if (is_lookup) begin
         key_path <= mixed;
       end
       if (push) begin
