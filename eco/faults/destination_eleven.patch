deliberate test bug: a 64-bit immediate load into r11 is accepted

--- a/build/eco/source/rtl/core_fetch.sv
+++ b/build/eco/source/rtl/core_fetch.sv
@@ -151,7 +151,7 @@
     // the load issues as a 64-bit move of its immediate. The word is taken
     // whenever lane 1 loads, in reset too, as at the lane 1 gate's enable.
     if (whole_word && (consumed || reset)) begin
-      lane0_body.illegal <= read_data[11:8] > 4'd10;
+      lane0_body.illegal <= read_data[11:8] > 4'd11;
       lane0_body.alu <= 1'b1;
       lane0_body.alu_op.use_move <= 1'b1;
       lane0_body.wide <= 1'b1;
