--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -121,7 +121,9 @@
      - out
      - 1
      - ``clk_core``
-     - level interrupt, ``st_error`` or the signal flag
+     - level interrupt, ``st_error``, ``st_overflow`` or the signal flag
+
+``irq`` is loaded in the same ``clk_core`` cycle as ``st_error``, ``st_overflow`` and the signal flag, so in every cycle it equals the OR of the three. It rises in the cycle in which the first of them is set, whatever sets it, and falls in the cycle in which a clear packet or a core reset clears the last of them.
 
 Either clock may run at any frequency up to its rated one, with no relation between them. Every output is driven by a register. Every input is taken into a register, except ``out_ready``, which drives the load enable of the ``out_valid`` and ``out_data`` registers directly, and they also load while ``out_valid`` is low. Status outputs change only at ``clk_core`` edges. The flags and ``irq`` may be sampled through a host's own synchronizers. ``st_pc`` is coherent only when captured on ``clk_core`` or while the sequencer is halted.
 
