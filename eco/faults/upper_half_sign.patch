deliberate test bug: the upper half is the sign of the lower immediate, as for a 32-bit mov, not the partner's immediate

--- a/build/eco/source/rtl/core_issue.sv
+++ b/build/eco/source/rtl/core_issue.sv
@@ -103,7 +103,7 @@
     assign operand_a[l] = value[2*l];
     assign operand_b[l] = lanes[l].ktime ? 64'(slot)
         : lanes[l].read_b ? value[2*l+1]
-        : {l == 0 && wide_immediate ? lane1.imm : {32{lanes[l].imm[31]}}, lanes[l].imm};
+        : {{32{lanes[l].imm[31]}}, lanes[l].imm};
 
     assign memory[l] = lanes[l].load || lanes[l].store;
     assign unit[l] = lanes[l].muldiv || lanes[l].lookup;
