--- a/rtl/kauai_status.sv
+++ b/rtl/kauai_status.sv
@@ -47,7 +47,7 @@
       st_error <= error_next;
       st_overflow <= overflow_next;
       signal_flag <= signal_next;
-      irq <= error_next | signal_next;
+      irq <= error_next | signal_next | overflow_next;
     end
   end
 
