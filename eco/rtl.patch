diff -ru a/rtl/core_fetch.sv b/rtl/core_fetch.sv
--- a/rtl/core_fetch.sv
+++ b/rtl/core_fetch.sv
@@ -42,6 +42,7 @@
   logic         lane1_valid;
   logic         lane0_clock;
   logic         lane1_clock;
+  logic         whole_word;
 
   // the word on the ram output is taken when the issue stage empties
   assign consumed = !lane0_valid || (issue0 && (!lane1_valid || issue1));
@@ -103,6 +104,11 @@
     .lane       (odd_lane)
   );
 
+  // a 64-bit immediate load at an even index, whose partner has no opcode,
+  // registers or offset, takes the whole word
+  assign whole_word = !fetched_odd && read_data[7:0] == 8'h18 && read_data[15:12] == 4'd0
+      && read_data[95:64] == 32'd0;
+
   // issue lanes, oldest instruction in lane 0
   always_ff @(posedge clock) begin
     if (reset || clear) begin
@@ -110,7 +116,7 @@
       lane1_valid <= 1'b0;
     end else if (consumed) begin
       lane0_valid <= fetched_valid;
-      lane1_valid <= fetched_valid && !fetched_odd;
+      lane1_valid <= fetched_valid && !fetched_odd && !whole_word;
     end else if (issue0) begin
       lane0_valid <= 1'b1;
       lane1_valid <= 1'b0;
@@ -141,6 +147,16 @@
     end else begin
       lane0_body <= fetched_odd ? odd_lane : even_lane;
     end
+
+    // the load issues as a 64-bit move of its immediate. The word is taken
+    // whenever lane 1 loads, in reset too, as at the lane 1 gate's enable.
+    if (whole_word && (consumed || reset)) begin
+      lane0_body.illegal <= read_data[11:8] > 4'd10;
+      lane0_body.alu <= 1'b1;
+      lane0_body.alu_op.use_move <= 1'b1;
+      lane0_body.wide <= 1'b1;
+      lane0_body.write <= 1'b1;
+    end
   end
 
   always_ff @(posedge lane1_clock) begin
diff -ru a/rtl/core_issue.sv b/rtl/core_issue.sv
--- a/rtl/core_issue.sv
+++ b/rtl/core_issue.sv
@@ -62,6 +62,7 @@
   logic             control_lane;
   logic [15:0]      busy_any;
   logic             frame_intact;
+  logic             wide_immediate;
 
   assign lanes[0] = lane0;
   assign lanes[1] = lane1;
@@ -88,6 +89,10 @@
     end
   end
 
+  // the 64-bit immediate load is the only move of size dw without a register
+  // source, and its upper half is the partner's immediate, still in lane 1
+  assign wide_immediate = lane0.alu_op.use_move && !lane0.read_b && !lane0.ktime && lane0.size == 2'b11;
+
   // readiness of each lane
   for (genvar l = 0; l < 2; l++) begin : gen_lane
     logic busy_register;
@@ -97,7 +102,8 @@
 
     assign operand_a[l] = value[2*l];
     assign operand_b[l] = lanes[l].ktime ? 64'(slot)
-        : lanes[l].read_b ? value[2*l+1] : {{32{lanes[l].imm[31]}}, lanes[l].imm};
+        : lanes[l].read_b ? value[2*l+1]
+        : {l == 0 && wide_immediate ? lane1.imm : {32{lanes[l].imm[31]}}, lanes[l].imm};
 
     assign memory[l] = lanes[l].load || lanes[l].store;
     assign unit[l] = lanes[l].muldiv || lanes[l].lookup;
