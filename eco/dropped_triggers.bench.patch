--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -550,6 +550,10 @@
     case.commit()
     for _ in range(4):
         case.sweep(expect_map=map_0)
+
+    # rst_n twice after the last sweep
+    case.reset_core()
+    case.reset_core()
     return case
 
 
--- a/model/pse_model.py
+++ b/model/pse_model.py
@@ -284,6 +284,33 @@
     return batches, states
 
 
+# status counters
+
+COUNTER_MASK = 0xFFFF
+
+
+class StatusCounters:
+    # Release 1.0 wrapped DROPPED_TRIGGERS like the sweep numbers. It now holds at 0xFFFF until
+    # rst_n, so a count polled between runs cannot come back to 0 after triggers were lost.
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.sweep_count = 0
+        self.dropped_triggers = 0
+        self.commit_sweep = 0
+
+    def accept(self, applies_set=False):
+        self.sweep_count = (self.sweep_count + 1) & COUNTER_MASK
+        if applies_set:
+            self.commit_sweep = self.sweep_count
+
+    def drop(self, count=1):
+        if count < 0:
+            raise ValueError(f"cannot drop {count} triggers")
+        self.dropped_triggers = min(self.dropped_triggers + count, COUNTER_MASK)
+
+
 # case files
 
 def read_hex(path, digits):
--- a/model/test_pse_model.py
+++ b/model/test_pse_model.py
@@ -258,6 +258,70 @@
         self.assertEqual(times, model.pixel_detail(entry(time=77, prob=128, gap=40), x0, x1, 10).accepted)
 
 
+class Counters(unittest.TestCase):
+
+    def test_reset_values(self):
+        counters = model.StatusCounters()
+        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (0, 0, 0))
+
+    def test_sweep_numbers_wrap(self):
+        counters = model.StatusCounters()
+        counters.accept(applies_set=True)
+        self.assertEqual((counters.sweep_count, counters.commit_sweep), (1, 1))
+        for _ in range(65534):
+            counters.accept()
+        self.assertEqual((counters.sweep_count, counters.commit_sweep), (0xFFFF, 1))
+        counters.accept(applies_set=True)
+        self.assertEqual((counters.sweep_count, counters.commit_sweep), (0, 0))
+        counters.accept()
+        self.assertEqual((counters.sweep_count, counters.commit_sweep), (1, 0))
+
+    def test_dropped_saturates(self):
+        counters = model.StatusCounters()
+        counters.drop()
+        self.assertEqual(counters.dropped_triggers, 1)
+        counters.drop(65533)
+        self.assertEqual(counters.dropped_triggers, 0xFFFE)
+        counters.drop()
+        self.assertEqual(counters.dropped_triggers, 0xFFFF)
+        for _ in range(3):
+            counters.drop()
+            self.assertEqual(counters.dropped_triggers, 0xFFFF)
+        counters.drop(1 << 20)
+        self.assertEqual(counters.dropped_triggers, 0xFFFF)
+        counters.drop(0)
+        self.assertEqual(counters.dropped_triggers, 0xFFFF)
+        with self.assertRaises(ValueError):
+            counters.drop(-1)
+
+    def test_reset_clears_saturated(self):
+        counters = model.StatusCounters()
+        counters.drop(70000)
+        counters.accept(applies_set=True)
+        counters.reset()
+        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (0, 0, 0))
+        counters.drop()
+        self.assertEqual(counters.dropped_triggers, 1)
+
+    def test_triggers_run(self):
+        # the counts that the testbench's triggers run reads
+        counters = model.StatusCounters()
+        counters.drop(65536 + 7)
+        self.assertEqual(counters.dropped_triggers, 0xFFFF)
+        counters.accept(applies_set=True)
+        counters.drop(4)
+        counters.accept()
+        counters.accept()
+        counters.accept()
+        counters.drop(2)
+        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (4, 0xFFFF, 1))
+        counters.reset()
+        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (0, 0, 0))
+        counters.reset()
+        counters.drop()
+        self.assertEqual(counters.dropped_triggers, 1)
+
+
 class Merge(unittest.TestCase):
 
     def test_key(self):
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -33,6 +33,7 @@
   localparam int RESET_BOTH_LEAD = 10;
   localparam int RESET_BOTH_LAG = 12;
   localparam int UNCONFIGURED_TRIGGERS = 65536 + 7;
+  localparam logic [31:0] DROPPED_SATURATED = 32'h0000_FFFF;
 
   localparam logic [11:0] REG_CONTROL = 12'h000;
   localparam logic [11:0] REG_DEAD_TIME = 12'h004;
@@ -1528,6 +1529,7 @@
   task automatic run_triggers();
     longint start;
     longint pulse;
+    longint reset_cycle;
     // the core leaves reset, but with presetn held it gets no set, so every trigger is dropped
     wait_cycle(cycle + 24);
     core_release_at = cycle + 1;
@@ -1543,7 +1545,7 @@
     presetn = 1'b1;
     hold_ready_low(1'b0, "");
     wait_core_ready("after presetn");
-    apb_expect(REG_DROPPED, 32'(UNCONFIGURED_TRIGGERS % 65536), 32'hFFFF, "DROPPED_TRIGGERS wraps");
+    apb_expect(REG_DROPPED, DROPPED_SATURATED, 32'hFFFF, "DROPPED_TRIGGERS saturates");
     counters_expect(0, 0, "no sweep yet");
 
     prologue(0, 1);
@@ -1566,7 +1568,23 @@
     schedule_drop(pulse + 2);
     wait_cycle(pulse + SWEEP_DONE);
     counters_expect(4, 1, "after the pulses");
-    apb_expect(REG_DROPPED, 32'(UNCONFIGURED_TRIGGERS % 65536 + 6), 32'hFFFF, "dropped triggers");
+    apb_expect(REG_DROPPED, DROPPED_SATURATED, 32'hFFFF, "DROPPED_TRIGGERS stays saturated");
+
+    // rst_n clears the saturated count
+    reset_cycle = cycle + 4;
+    core_reset_pulse(reset_cycle);
+    wait_core_ready("after rst_n with DROPPED_TRIGGERS saturated");
+    counters_expect(0, 0, "after rst_n");
+    apb_expect(REG_DROPPED, 32'h0, 32'hFFFF, "rst_n clears DROPPED_TRIGGERS");
+
+    // the trigger in the first cycle is ignored, the one 10 cycles later is the first drop
+    reset_cycle = cycle + 4;
+    schedule_drop(reset_cycle + CORE_RESET_CYCLES + 1);
+    schedule_drop(reset_cycle + CORE_RESET_CYCLES + 10);
+    core_reset_pulse(reset_cycle);
+    wait_core_ready("after the second rst_n");
+    counters_expect(0, 0, "after the second rst_n");
+    apb_expect(REG_DROPPED, 32'h1, 32'hFFFF, "first drop after rst_n");
   endtask
 
   task automatic run_registers();
