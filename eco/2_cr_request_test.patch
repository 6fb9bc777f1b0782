diff --git a/tb/bellis_gmp_tb.sv b/tb/bellis_gmp_tb.sv
index 7e6c70d..b86f417 100644
--- a/tb/bellis_gmp_tb.sv
+++ b/tb/bellis_gmp_tb.sv
@@ -325,6 +325,7 @@ module bellis_gmp_tb;
   int    frame_gap_taken [4];
   int    frame_gap_from = 0;
   int    frame_gap_to = -1;
+  int    decoy_frame [4];
   int    spacing_now = 241;
   bit    streams_on = 1'b0;
 
@@ -420,10 +421,19 @@ module bellis_gmp_tb;
           valid = 1'b0;
         end else if (gap_period > 0 && ((tx_cycle[n] + gap_phase[n]) % gap_period) < 5) begin
           valid = 1'b0;
+        end else if (decoy_frame[n] >= 0 && overhead_next(n, decoy_frame[n])) begin
+          valid = 1'b0;
         end
         if (valid) begin
           for (int k = 0; k < 4; k++)
             word[66*k +: 66] = emit_block(n);
+        end else if (decoy_frame[n] >= 0 && overhead_next(n, decoy_frame[n])) begin
+          // the overhead that follows, with CR set and a good CRC, in every lane
+          plan_t decoy = plan_at(decoy_frame[n]);
+          decoy.request[n] = 1'b1;
+          for (int k = 0; k < 4; k++)
+            word[66*k +: 66] = overhead_block(n, decoy_frame[n], decoy, 1'b0);
+          decoy_frame[n] = -1;
         end else begin
           for (int k = 0; k < 9; k++)
             word[32*k +: 32] = random32();
@@ -1089,6 +1099,8 @@ module bellis_gmp_tb;
     plan_t load = now;
     plan_t back;
     int    first = frame_latest() + 2;
+    int    quiet = 0;
+    int    decoy;
     load.first_frame = first;
     load.request     = ports;
     if (now.calendar)
@@ -1100,7 +1112,22 @@ module bellis_gmp_tb;
     back.first_frame = first + frames;
     back.request     = '0;
     plan.push_back(back);
+
+    // a quiet port offers CR only in a word with pcs_valid low, just ahead of an overhead, once its
+    // copy of the new calendar is whole. its next two overheads are corrupt, so a CR taken from that
+    // word would be held and complete the request
+    while (ports[quiet])
+      quiet++;
+    decoy = first + frames / 2;
+    decoy_frame[quiet] = decoy;
+    crc_bad[quiet][decoy % 1024] = 1'b1;
+    crc_bad[quiet][(decoy + 1) % 1024] = 1'b1;
+
     wait_tx_frame(first + frames + 2);
+    crc_bad[quiet][decoy % 1024] = 1'b0;
+    crc_bad[quiet][(decoy + 1) % 1024] = 1'b0;
+    if (decoy_frame[quiet] >= 0)
+      fail("the word with the ignored request was never sent");
   endtask
 
   task automatic change_spacing(input int spacing, output int change_frame);
@@ -3010,6 +3037,7 @@ module bellis_gmp_tb;
       gap_phase[n] = 0;
       frame_gap_at[n] = -1;
       frame_gap_taken[n] = -1;
+      decoy_frame[n] = -1;
       phy_number_sent[n] = 8'(n);
     end
     for (int k = 1; k <= 6; k++) begin
