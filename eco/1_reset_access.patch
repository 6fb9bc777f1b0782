diff --git a/rtl/rx_unit.sv b/rtl/rx_unit.sv
index 406f6e4..3d7753e 100644
--- a/rtl/rx_unit.sv
+++ b/rtl/rx_unit.sv
@@ -150,6 +150,7 @@ module rx_unit (
   logic [3:0][65:0] lane_entry;
   logic             round_end;
   logic [7:0]       mark_rounds;
+  logic [17:0]      blocks_moved;
 
   always_comb begin
     search_found = 1'b0;
@@ -261,11 +262,21 @@ module rx_unit (
       writing_next = 1'b0;
     end
 
-    // loss of lock
+    // new spacing
+    // a single candidate has judged no spacing yet, so its next overhead is moved by the change
+    // instead of restarting the search. this keeps the first overhead after a receive reset, which
+    // is taken at the reset spacing before the refresh brings the programmed one
+    blocks_moved = {1'b0, blocks_to_oh} + 18'(spacing) - 18'(spacing_seen) - 18'd4;
     if (spacing != spacing_seen) begin
-      state_next = SEARCH;
+      if (state == CANDIDATE && hit_count == 2'd1 && !at_oh && !blocks_moved[17]) begin
+        blocks_to_oh_next = blocks_moved[16:0];
+      end else if (state != SEARCH) begin
+        state_next = SEARCH;
+      end
     end
-    if (state_next == SEARCH) begin
+
+    // loss of lock
+    if (state_next == SEARCH || spacing != spacing_seen) begin
       frame_known_next = 1'b0;
       good_frames_next = 3'd0;
       calendars_valid_next = 1'b0;
