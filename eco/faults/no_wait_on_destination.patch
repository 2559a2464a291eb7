deliberate test bug: the 64-bit immediate load does not wait for its destination register

--- a/build/eco/source/rtl/core_issue.sv
+++ b/build/eco/source/rtl/core_issue.sv
@@ -110,7 +110,7 @@
 
     assign busy_register = (lanes[l].read_a && busy_any[lanes[l].reg_a])
         || (lanes[l].read_b && busy_any[lanes[l].reg_b])
-        || (lanes[l].write && busy_any[lanes[l].reg_write]);
+        || (lanes[l].write && busy_any[lanes[l].reg_write] && !(l == 0 && wide_immediate));
     // a lookup sends its key from the register file, so it waits out a
     // forward, and it waits out a branch in execute, so it is never cancelled
     assign busy_unit = (lanes[l].muldiv && muldiv_busy)
