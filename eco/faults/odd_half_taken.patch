deliberate test bug: fetch from the odd half of a word whose even half is a well-formed load takes the odd instruction as the load

--- a/build/eco/source/rtl/core_fetch.sv
+++ b/build/eco/source/rtl/core_fetch.sv
@@ -106,7 +106,7 @@
 
   // a 64-bit immediate load at an even index, whose partner has no opcode,
   // registers or offset, takes the whole word
-  assign whole_word = !fetched_odd && read_data[7:0] == 8'h18 && read_data[15:12] == 4'd0
+  assign whole_word = read_data[7:0] == 8'h18 && read_data[15:12] == 4'd0
       && read_data[95:64] == 32'd0;
 
   // issue lanes, oldest instruction in lane 0
