deliberate test bug: a load with src other than 0 is taken as the 64-bit immediate load

--- a/build/eco/source/rtl/core_fetch.sv
+++ b/build/eco/source/rtl/core_fetch.sv
@@ -106,7 +106,7 @@
 
   // a 64-bit immediate load at an even index, whose partner has no opcode,
   // registers or offset, takes the whole word
-  assign whole_word = !fetched_odd && read_data[7:0] == 8'h18 && read_data[15:12] == 4'd0
+  assign whole_word = !fetched_odd && read_data[7:0] == 8'h18
       && read_data[95:64] == 32'd0;
 
   // issue lanes, oldest instruction in lane 0
