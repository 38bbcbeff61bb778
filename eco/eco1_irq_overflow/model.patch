--- a/model/kauai_model.py
+++ b/model/kauai_model.py
@@ -218,7 +218,7 @@
     def flags(self):
         running = self.running and not self.paused
         halted = not self.running
-        irq = self.error or self.signal
+        irq = self.error or self.overflow or self.signal
         return int(irq) << 4 | int(self.overflow) << 3 | int(self.error) << 2 | int(halted) << 1 | int(running)
 
     # MEMORY
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -28,6 +28,7 @@
     "measure_start": 0x0A,
     "measure_stop": 0x0B,
     "status": 0x0C,
+    "signals": 0x0D,
     "end": 0xFF,
 }
 
@@ -140,6 +141,12 @@
     def measure_stop(self):
         self.add("measure_stop", 0)
 
+    # A signal operation may issue only between signals(True) and
+    # signals(False). Elsewhere the testbench holds irq to st_error or
+    # st_overflow once irq has been low.
+    def signals(self, allowed):
+        self.add("signals", int(allowed))
+
     def end(self):
         if self.skipping:
             raise ValueError("a case cannot end while skipping")
@@ -151,11 +158,15 @@
 # st_pc is the address of the last issued operation, and nothing is known of it
 # from a core reset until the first issue.
 class TracedTile(Tile):
+    signals_allowed = False
+
     def reset_core(self):
         super().reset_core()
         self.last_issued = None
 
     def issue(self, operation):
+        if operation.control == 4 and not self.signals_allowed:
+            raise ModelError(f"operation {self.pc}: signal outside a signals stretch of the script")
         self.last_issued = self.pc
         super().issue(operation)
 
@@ -250,6 +261,8 @@
             segment = len(tile.outputs)
             skipped_from = None
             tile.uncertain = False
+        elif command == "signals":
+            tile.signals_allowed = bool(argument)
         elif command == "rst_core":
             tile.run()
             tile.reset_core()
@@ -453,6 +466,19 @@
         self.out((len(pairs) - 1) % 4)
 
 
+def run_routine(case, routines, name):
+    address, first = routines.entries[name]
+    case.send(asm.register_set({
+        pointer(0): first,
+        pointer(1): asm.COEFFICIENT_BASE + first,
+        increment(0): 1,
+        length(0): 0,
+        length(1): 0,
+    }))
+    case.send(asm.start(address))
+    case.flags()
+
+
 def bits(item):
     return item if isinstance(item, int) else f32(item)
 
@@ -661,24 +687,12 @@
     case.send(asm.coefficients(0, [bits(b) for _, b in routines.pairs]))
     case.flags()
 
-    def run(name):
-        address, first = routines.entries[name]
-        case.send(asm.register_set({
-            pointer(0): first,
-            pointer(1): asm.COEFFICIENT_BASE + first,
-            increment(0): 1,
-            length(0): 0,
-            length(1): 0,
-        }))
-        case.send(asm.start(address))
-        case.flags()
-
-    run("clean")
+    run_routine(case, routines, "clean")
     for name in ("product", "accumulator", "store"):
-        run(name)
+        run_routine(case, routines, name)
         case.send(asm.clear())
         case.flags()
-    run("main")
+    run_routine(case, routines, "main")
     case.send(asm.clear())
     case.flags()
     case.end()
@@ -1289,8 +1303,10 @@
     start("halt in delay slot")
     case.status()
     resume()
+    case.signals(True)
     start("signal")
     case.status()
+    case.signals(False)
     case.send(asm.clear())
     case.flags()
     start("loop replaced")
@@ -1757,7 +1773,246 @@
     return case
 
 
-CASES = [workload, arith, address, conflict, sequencer, packets, reset_core, reset_fab, backpressure]
+# INTERRUPT FROM OVERFLOW
+
+def irq_overflow():
+    case = Case("irq_overflow", 10)
+    routines = Routines()
+
+    # NO OVERFLOW
+    routines.begin("near")
+    routines.mac("load", 0, LARGEST, 1.0)
+    routines.mac("load", 1, 2.0 ** 127, 2.0, out=0)
+    routines.mac("add", 1, 2.0 ** 127, 2.0)
+    routines.mac("add", 1, 2.0 ** 127, 2.0)
+    routines.mac("load", 2, 2.0 ** 127, 1.0)
+    routines.mac("load", 3, INFINITY, 0, out=2)
+    routines.mac("add", 3, QUIET_NAN, 0x00000001)
+    routines.mac("sub", 3, NEGATIVE_ZERO, NEGATIVE_INFINITY)
+    routines.out(3)
+    routines.halt()
+
+    # SATURATED PRODUCT
+    routines.begin("product load")
+    routines.mac("load", 0, INFINITY, 1.0)
+    routines.halt()
+
+    routines.begin("product add")
+    routines.mac("load", 0, 1.0, 1.0)
+    routines.mac("add", 0, 2.0 ** 100, 2.0 ** 100)
+    routines.halt()
+
+    routines.begin("product subtract")
+    routines.mac("sub", 1, NEGATIVE_NAN, 2.0)
+    routines.halt()
+
+    # ACCUMULATOR SATURATION
+    routines.begin("accumulate")
+    routines.mac("load", 2, 2.0 ** 127, 2.0)
+    for _ in range(3):
+        routines.mac("add", 2, 2.0 ** 127, 2.0)
+    routines.halt()
+
+    routines.begin("accumulate negative")
+    routines.mac("load", 3, -(2.0 ** 127), 2.0)
+    for _ in range(4):
+        routines.mac("sub", 3, 2.0 ** 127, 2.0)
+    routines.halt()
+
+    # STORE OVERFLOW
+    routines.begin("store")
+    routines.mac("load", 0, 2.0 ** 64, 2.0 ** 64)
+    routines.out(0)
+    routines.halt()
+
+    # The accumulator holds 2^29 - 1 at exponent 255, so the store rounds up
+    # from exponent 254 into 255.
+    routines.begin("store rounding")
+    routines.mac("load", 1, 2.0 ** 127, 2.0)
+    routines.mac("sub", 1, 2.0 ** 99, 1.0)
+    routines.out(1)
+    routines.halt()
+
+    routines.begin("store rounding negative")
+    routines.mac("load", 2, -(2.0 ** 127), 2.0)
+    routines.mac("add", 2, 2.0 ** 99, 1.0)
+    routines.out(2)
+    routines.halt()
+
+    case.ready(READY_HIGH)
+    case.valid(VALID_STEADY)
+    case.send(asm.program(0, routines.operations))
+    case.send(asm.data(0, [bits(a) for a, _ in routines.pairs]))
+    case.send(asm.coefficients(0, [bits(b) for _, b in routines.pairs]))
+    case.flags()
+
+    run_routine(case, routines, "near")
+    for name in ("product load", "product add", "product subtract", "accumulate", "accumulate negative",
+                 "store", "store rounding", "store rounding negative"):
+        run_routine(case, routines, name)
+        case.send(asm.clear())
+        case.flags()
+
+    # OVERFLOW WITH THE ERROR FLAG
+    case.send([(asm.RESERVED_TAG, 0x0000FFFF)])
+    case.flags()
+    run_routine(case, routines, "product load")
+    case.send(asm.clear())
+    case.flags()
+    run_routine(case, routines, "store")
+    case.send([(asm.PAYLOAD, 0x0000FFFF)])
+    case.flags()
+    case.send(asm.clear())
+    case.flags()
+    case.end()
+    return case
+
+
+# CLEAR NEXT TO AN OVERFLOW
+
+# Each routine takes a sample, multiplies it by a coefficient and waits for the
+# next one. The overflow of an operation that took its sample ahead of a clear
+# packet is cleared, because the pause lets every issued operation complete
+# before the loader takes the packet. A sample behind the clear overflows after
+# it.
+CLEAR_ROUTINES = {"product": 0, "accumulate": 4, "store": 8}
+
+
+def clear_program():
+    operations = [op()] * 12
+    for name, base in CLEAR_ROUTINES.items():
+        if name == "product":
+            first = op(s=(8, 0), x=(8, 0), y=(15, 7), mac="load", acc=0)
+        elif name == "accumulate":
+            first = op(s=(8, 0), x=(8, 0), y=(14, 7), mac="add", acc=1)
+        else:
+            first = op(s=(8, 0), x=(8, 0), y=(13, 7), mac="load", acc=2, store="out", store_acc=2)
+        operations[base:base + 3] = [first, op(control="jump", target=base), op()]
+    return operations
+
+
+def irq_clear():
+    case = Case("irq_clear", 11)
+    case.ready(READY_HIGH)
+    case.valid(VALID_STEADY)
+    case.send(asm.program(0, clear_program()))
+    case.send(asm.coefficients(0, [ONE, f32(2.0), f32(2.0 ** 64)]))
+    case.send(asm.register_set({
+        pointer(8): 0x100, pointer(13): 0x802, pointer(14): 0x801, pointer(15): 0x800,
+        increment(0): 1, increment(7): 0,
+        length(0): 16, length(5): 0, length(6): 0, length(7): 0,
+    }))
+    case.flags()
+
+    def close_pair(overflowing, preload=None):
+        if preload is not None:
+            case.samples([preload])
+            case.flags()
+        case.send(asm.sample(overflowing) + asm.clear())
+        case.flags()
+        if preload is not None:
+            case.samples([preload])
+            case.flags()
+        case.send(asm.clear() + asm.sample(overflowing))
+        case.flags()
+        case.send(asm.clear())
+        case.flags()
+
+    # SATURATED PRODUCT
+    case.send(asm.start(CLEAR_ROUTINES["product"]))
+    case.samples([ONE])
+    case.flags()
+    close_pair(INFINITY)
+
+    # ACCUMULATOR SATURATION
+    # Three adds of 2^128 reach 3 x 2^128, and every add after them saturates.
+    case.send(asm.start(CLEAR_ROUTINES["accumulate"]))
+    case.samples([f32(2.0 ** 127)] * 3)
+    case.flags()
+    close_pair(f32(2.0 ** 127))
+
+    # STORE OVERFLOW
+    # A store reads the accumulator before its own operation loads it, so the
+    # sample after 2^64 stores 2^128 and overflows.
+    case.send(asm.start(CLEAR_ROUTINES["store"]))
+    case.samples([ONE])
+    case.flags()
+    close_pair(ONE, preload=f32(2.0 ** 64))
+
+    case.send(asm.halt())
+    case.flags()
+    case.end()
+    return case
+
+
+# CORE RESET WITH OVERFLOW
+
+def irq_reset():
+    case = Case("irq_reset", 12)
+    wait_base = 4
+    case.ready(READY_HIGH)
+    case.valid(VALID_STEADY)
+
+    # Both routines read data word 0 through P0 and I7, which a core reset
+    # leaves at 0.
+    operations = [
+        op(x=(0, 7), y=(0, 7), mac="load", acc=0),
+        op(control="halt"),
+        op(x=(0, 7), y=(0, 7), mac="load", acc=1, control="signal"),
+        op(control="halt"),
+        op(s=(8, 1), x=(8, 1), y=(15, 7), mac="load", acc=2),
+        op(control="jump", target=wait_base),
+        op(),
+    ]
+    wait_registers = asm.register_set({
+        pointer(8): 0x100, pointer(15): 0x800, increment(1): 1, increment(7): 0,
+        length(0): 0, length(7): 0,
+    })
+    case.send(asm.program(0, operations))
+    case.send(asm.data(0, [INFINITY]))
+    case.send(asm.coefficients(0, [ONE]))
+    case.flags()
+
+    # RESET WHILE HALTED
+    case.send(asm.start(0))
+    case.flags()
+    case.reset_core(16)
+    case.flags()
+
+    # START IN THE FIRST CYCLE AFTER THE RESET
+    case.reset_core(16)
+    case.send(asm.start(0))
+    case.flags()
+
+    # FABRIC RESET KEEPS THE FLAG
+    case.reset_fabric(6)
+    case.flags()
+    case.send(asm.clear())
+    case.flags()
+
+    # RESET WHILE A PROGRAM WAITS FOR A SAMPLE
+    case.send(wait_registers)
+    case.send(asm.start(wait_base))
+    case.samples([INFINITY])
+    case.flags()
+    case.reset_core(16)
+    case.flags()
+
+    # RESET WITH EVERY FLAG SET
+    case.signals(True)
+    case.send(asm.start(2))
+    case.status()
+    case.signals(False)
+    case.send([(asm.RESERVED_TAG, 0)])
+    case.flags()
+    case.reset_core(16)
+    case.flags()
+    case.end()
+    return case
+
+
+CASES = [workload, arith, address, conflict, sequencer, packets, reset_core, reset_fab, backpressure,
+         irq_overflow, irq_clear, irq_reset]
 
 
 def write(path, lines):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -321,6 +321,47 @@
     assert tile.error and tile.running
 
 
+# FLAGS
+
+def test_irq_is_any_of_the_three_flags():
+    tile = Tile()
+    for number in range(8):
+        tile.error, tile.overflow, tile.signal = bool(number & 1), bool(number & 2), bool(number & 4)
+        assert tile.flags() >> 4 == int(number != 0)
+
+
+def test_overflow_alone_raises_irq():
+    saturated = [op(x=(0, 7), y=(1, 7), mac="load", acc=0), op(control="halt")]
+    accumulated = [op(x=(0, 7), y=(1, 7), mac="load", acc=0)]
+    accumulated += [op(x=(0, 7), y=(1, 7), mac="add", acc=0)] * 3
+    accumulated += [op(control="halt")]
+    stored = [op(x=(0, 7), y=(1, 7), mac="load", acc=0), op(store="out", store_acc=0, control="halt")]
+    for operations, value, scale in ((saturated, 0x7F800000, f32(1.0)),
+                                     (accumulated, f32(2.0 ** 127), f32(2.0)),
+                                     (stored, f32(2.0 ** 64), f32(2.0 ** 64))):
+        tile = run_program(operations, data=[value], coefficients=[scale],
+                           settings={pointer(1): 0x800, increment(7): 0})
+        assert tile.overflow and not tile.error and not tile.signal
+        assert tile.flags() == 0b11010
+        tile.push(*asm.clear()[0])
+        tile.run()
+        assert tile.flags() == 0b00010
+
+
+def test_clear_behind_an_overflowing_sample():
+    program = [op(s=(8, 0), x=(8, 0), y=(15, 7), mac="load", acc=0), op(control="jump", target=0), op()]
+    settings = {pointer(8): 0x100, pointer(15): 0x800, increment(0): 1, increment(7): 0}
+    tile = run_program(program, coefficients=[f32(1.0)], settings=settings)
+    for tag, value in asm.sample(0x7F800000) + asm.clear():
+        tile.push(tag, value)
+    tile.run()
+    assert tile.flags() == 0b00001
+    for tag, value in asm.clear() + asm.sample(0x7F800000):
+        tile.push(tag, value)
+    tile.run()
+    assert tile.flags() == 0b11001
+
+
 def main():
     tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
     for name, item in tests:
