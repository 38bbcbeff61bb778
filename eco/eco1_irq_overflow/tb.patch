--- a/tb/kauai_dsp_tb.sv
+++ b/tb/kauai_dsp_tb.sv
@@ -33,6 +33,7 @@
   localparam logic [7:0] MEASURE_START = 8'h0A;
   localparam logic [7:0] MEASURE_STOP = 8'h0B;
   localparam logic [7:0] STATUS = 8'h0C;
+  localparam logic [7:0] SIGNALS = 8'h0D;
   localparam logic [7:0] END = 8'hFF;
 
   // PORTS
@@ -163,11 +164,19 @@
   end
 
   // STATUS PORTS
-  // The error flag may reach irq a cycle or two after st_error, because
-  // both are registered.
-  int error_without_irq = 0;
+  // irq is loaded in the same cycle as st_error, st_overflow and the signal
+  // flag, so it equals their OR in every cycle. The signal flag has no port.
+  // Once irq has been low, that flag is known to be clear until the script
+  // lets a signal operation issue, and irq must equal st_error | st_overflow
+  // exactly while it is.
+  bit signal_allowed = 1'b0;           // set by the script
+  bit signal_clear = 1'b1;
+  logic error_before = 1'b0;
+  logic overflow_before = 1'b0;
 
   always @(posedge clk_core) begin
+    logic flagged;
+    logic flag_fell;
     if (released) begin
       if ($isunknown({st_running, st_halted, st_error, st_overflow, st_pc, irq})) begin
         fail("unknown value on a status output");
@@ -175,14 +184,29 @@
       if (st_running === 1'b1 && st_halted === 1'b1) begin
         fail("st_running and st_halted both high");
       end
-      if (st_error === 1'b1 && irq === 1'b0) begin
-        error_without_irq = error_without_irq + 1;
-      end else begin
-        error_without_irq = 0;
+
+      // irq against the flags
+      flagged = st_error | st_overflow;
+      flag_fell = (error_before & ~st_error) | (overflow_before & ~st_overflow);
+      if (flagged === 1'b1 && irq !== 1'b1) begin
+        fail($sformatf("irq low with st_error %b st_overflow %b", st_error, st_overflow));
+      end
+      if (irq === 1'b1 && flagged === 1'b0 && signal_clear && !signal_allowed) begin
+        fail("irq high with st_error and st_overflow low and no signal operation");
+      end
+
+      // A clear packet or a core reset clears all three flags at once.
+      if (flag_fell === 1'b1 && !signal_allowed && irq !== flagged) begin
+        fail("irq still high in the cycle in which st_error or st_overflow fell");
       end
-      if (error_without_irq > 2) begin
-        fail("st_error high without irq");
+
+      if (irq === 1'b0) begin
+        signal_clear = 1'b1;
+      end else if (signal_allowed) begin
+        signal_clear = 1'b0;
       end
+      error_before = st_error;
+      overflow_before = st_overflow;
     end
   end
 
@@ -492,6 +516,7 @@
 
   // FILES
   task automatic load_case();
+    string case_folder;
     string script_file;
     string expect_file;
     int handle;
@@ -500,8 +525,17 @@
       fail("no +test=NAME given");
       return;
     end
-    script_file = {"tests/cases/", test_name, ".script.hex"};
-    expect_file = {"tests/cases/", test_name, ".expect.hex"};
+    case_folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() == 0) begin
+      fail("empty +cases= folder");
+      return;
+    end
+    if (case_folder.getc(case_folder.len() - 1) != "/") begin
+      case_folder = {case_folder, "/"};
+    end
+    script_file = {case_folder, test_name, ".script.hex"};
+    expect_file = {case_folder, test_name, ".expect.hex"};
     foreach (script_memory[index]) script_memory[index] = {1'b1, 48'h0};
     foreach (expect_memory[index]) expect_memory[index] = {1'b1, 32'h0};
 
@@ -597,6 +631,9 @@
         STATUS: begin
           check_flags(argument[4:0], 1'b1, argument[16:8]);
         end
+        SIGNALS: begin
+          signal_allowed = argument[0];
+        end
         READY: begin
           ready_mode = argument;
         end
--- a/design.json
+++ b/design.json
@@ -63,7 +63,10 @@
       "+test=packets",
       "+test=reset_core",
       "+test=reset_fab",
-      "+test=backpressure"
+      "+test=backpressure",
+      "+test=irq_overflow",
+      "+test=irq_clear",
+      "+test=irq_reset"
     ]
   },
   "spec": "doc/plan.rst",
