deliberate test bug: lane 1's clock gate stays closed for a whole word, so the upper half is the previous word's

--- a/build/eco/source/rtl/core_fetch.sv
+++ b/build/eco/source/rtl/core_fetch.sv
@@ -135,7 +135,7 @@
 
   clock_gate lane1_gate (
     .clock      (clock),
-    .enable     (consumed),
+    .enable     (consumed && !whole_word),
     .test_enable(scan_enable),
     .reset      (reset),
     .gated_clock(lane1_clock)
