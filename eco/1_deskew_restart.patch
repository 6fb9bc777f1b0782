diff --git a/rtl/deskew_reader.sv b/rtl/deskew_reader.sv
index c182b8c..ec8e5c5 100644
--- a/rtl/deskew_reader.sv
+++ b/rtl/deskew_reader.sv
@@ -143,6 +143,7 @@ module deskew_reader #(
   logic            searching;
   logic [3:0]      skip;
   logic [3:0]      skip_far;
+  logic [3:0]      skip_near;
   logic [3:0]      skip_now;
   logic [3:0][7:0] head_distance;
   logic [3:0][9:0] head;
@@ -182,14 +183,16 @@ module deskew_reader #(
   end
 
   // after a reset, a realignment, a mark that waited in vain or a set of marks that cannot be
-  // sorted by frame, the search first skips a row of
-  // every macro a cycle until the head is near the writer, because one peek a cycle never
-  // catches up with a backlog of whole frames. the distance is one cycle old, so it is taken
-  // with a row to spare
+  // sorted by frame, the search first skips a row of every macro a cycle until the head is within
+  // two rows of the writer, because one peek a cycle never catches up with a backlog of whole
+  // frames. the distance is one cycle old and a skip releases the head's row of every macro, so a
+  // skip takes three rows. skip_near decodes three to five rows from the age register of the same
+  // cycle instead of widening skip_far, so that the change fits on spare gates
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       head_distance[k] = written_q[k][head[k][1:0]] - head[k][9:2];
-      skip_now[k] = searching && skip[k] && !at_mark[k] && skip_far[k] && !reset_q[k];
+      skip_near[k] = (mark_age[k][8:4] == 5'd0) && (mark_age[k][3:2] != 2'd0);
+      skip_now[k] = searching && skip[k] && !at_mark[k] && (skip_far[k] || skip_near[k]) && !reset_q[k];
     end
   end
 
