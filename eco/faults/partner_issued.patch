deliberate test bug: the partner of a 64-bit immediate load is not dropped, so it issues as opcode 0

--- a/build/eco/source/rtl/core_fetch.sv
+++ b/build/eco/source/rtl/core_fetch.sv
@@ -116,7 +116,7 @@
       lane1_valid <= 1'b0;
     end else if (consumed) begin
       lane0_valid <= fetched_valid;
-      lane1_valid <= fetched_valid && !fetched_odd && !whole_word;
+      lane1_valid <= fetched_valid && !fetched_odd;
     end else if (issue0) begin
       lane0_valid <= 1'b1;
       lane1_valid <= 1'b0;
