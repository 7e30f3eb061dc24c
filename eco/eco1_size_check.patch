--- a/rtl/frc_sequencer.sv	2026-12-21 19:16:57.498053191 +0000
+++ b/rtl/frc_sequencer.sv	2026-12-21 19:16:57.728050597 +0000
@@ -184,8 +184,16 @@
     logic [3:0] sampled_seq;
     logic       sampled_tile0_short;
 
+    // Refuse frames of fewer than three tiles as well. Two tile buffers and the fill port's
+    // skid can then hold the first beats of a later frame, and a core reset can leave the fill
+    // stream so far ahead that the 2-bit frame numbers no longer realign the streams exactly.
+    logic cfg_tiles_ok;
+
+    assign cfg_tiles_ok = (cfg_width >= 7'd3) || (cfg_height >= 9'd5)
+                       || ((cfg_width == 7'd2) && (cfg_height >= 9'd3));
+
     assign cfg_size_ok = (cfg_width != 7'd0) && (cfg_width <= MAX_WIDTH)
-                      && (cfg_height != 9'd0) && (cfg_height <= MAX_HEIGHT);
+                      && (cfg_height != 9'd0) && (cfg_height <= MAX_HEIGHT) && cfg_tiles_ok;
 
     always_ff @(posedge clock) begin
         if (!rst_n) begin
