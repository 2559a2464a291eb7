--- a/tb/catalpa_tb.sv
+++ b/tb/catalpa_tb.sv
@@ -8,6 +8,8 @@
   localparam int WINDOWS = 64;
   localparam int MAX_ERRORS = 10;
   localparam int LATENCY = 80;
+  // the patched copy runs from the repository root and reads its own cases
+  localparam string CASES = "build/eco/source/tests/cases";
 
   localparam logic [7:0] RECORD_BEAT = 8'h01;
   localparam logic [7:0] RECORD_RESET = 8'h02;
@@ -86,6 +88,10 @@
   real period_ns;
   string test_name;
   string case_path;
+  string first_path;
+  string then_name = "";
+  int then_cycles = 0;
+  int watch_cycles = 0;
   int seed;
   bit ready = 1'b0;
 
@@ -176,8 +182,8 @@
   // watchdog
   initial begin
     wait (ready);
-    #((end_cycle + 2000) * period_ns);
-    $display("ERROR watchdog: the run did not finish within %0d cycles", end_cycle + 2000);
+    #(watch_cycles * period_ns);
+    $display("ERROR watchdog: the run did not finish within %0d cycles", watch_cycles);
     $display("BENCH FAIL");
     $finish;
   end
@@ -200,6 +206,7 @@
 
     record_count = 0;
     end_cycle = -1;
+    figure_expected = 0;
     case_cores = 0;
     free_count = 0;
     label_count = 0;
@@ -380,30 +387,16 @@
     end
   endtask
 
-  initial begin
-    rst_n = 1'b0;
-    scan_mode = 1'b0;
-    scan_en = 1'b0;
-    scan_in = '0;
-    s_axis_tvalid = 1'b0;
-    s_axis_tlast = 1'b0;
-    s_axis_tdata = '0;
-
-    if (!$value$plusargs("test=%s", test_name)) begin
-      $display("ERROR no +test=NAME given");
-      $display("BENCH FAIL");
-      $finish;
-    end
-    if ($value$plusargs("seed=%d", seed)) begin
-      case_path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
-    end else begin
-      seed = 1;
-      case_path = $sformatf("tests/cases/%s.hex", test_name);
-    end
-    void'($urandom(seed));
-    load_case();
-    ready = 1'b1;
-
+  // one case from its first cycle, with the figures it asks for
+  task automatic play_case();
+    expect_pointer = 0;
+    input_pointer = 0;
+    figure_pointer = 0;
+    figure_beats = 0;
+    last_figure_beat = -1;
+    latency_min = 1 << 30;
+    latency_max = 0;
+    interval_max = 0;
     for (int cycle = 0; cycle <= end_cycle; cycle++) begin
       @(negedge clk);
       measure(cycle);
@@ -433,6 +426,49 @@
         fail($sformatf("%0d headers left in the measured stretch, %0d expected", figure_beats, figure_expected));
       end
     end
+  endtask
+
+  initial begin
+    rst_n = 1'b0;
+    scan_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+    s_axis_tdata = '0;
+
+    if (!$value$plusargs("test=%s", test_name)) begin
+      $display("ERROR no +test=NAME given");
+      $display("BENCH FAIL");
+      $finish;
+    end
+    if ($value$plusargs("seed=%d", seed)) begin
+      case_path = $sformatf("%s/%s_%0d.hex", CASES, test_name, seed);
+    end else begin
+      seed = 1;
+      case_path = $sformatf("%s/%s.hex", CASES, test_name);
+    end
+    first_path = case_path;
+    void'($urandom(seed));
+
+    // The sign-off bench has twelve runs, so a run may play a second case after its own
+    // (+then=NAME). The watchdog allows for both.
+    if ($value$plusargs("then=%s", then_name)) begin
+      case_path = $sformatf("%s/%s.hex", CASES, then_name);
+      load_case();
+      then_cycles = end_cycle + 2000;
+      case_path = first_path;
+    end
+    load_case();
+    watch_cycles = end_cycle + 2000 + then_cycles;
+    ready = 1'b1;
+    play_case();
+    if (then_name != "" && errors <= MAX_ERRORS) begin
+      case_path = $sformatf("%s/%s.hex", CASES, then_name);
+      load_case();
+      play_case();
+    end
+
     if (errors == 0 && beats_checked == 0) begin
       fail("no output beat was checked");
     end
