diff --git a/a/tests/cases/gen_cases.py b/b/tests/cases/gen_cases.py
index 8a5d563..7e43dee 100644
--- a/a/tests/cases/gen_cases.py
+++ b/b/tests/cases/gen_cases.py
@@ -8,7 +8,7 @@ sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
 
 import vdi_model as vdi  # noqa: E402
 from vdi_model import (ABORT_COUNT, CTRL, DIFFRACTION, ERROR, FULL_SCALE, LINE, MASK_BASE,  # noqa: E402
-                       MASK_ENABLE, OKAY, ORPHAN_COUNT, RANDOM, SAT_COUNT, STATUS, TAG_COUNT)
+                       MASK_ENABLE, OKAY, ORPHAN_COUNT, RANDOM, RESULT_COUNT, SAT_COUNT, STATUS, TAG_COUNT)
 
 EITHER = 2
 NONSEQ, IDLE, BUSY = 2, 0, 1
@@ -36,6 +36,8 @@ OP_MARK = 0x12
 OP_RESET_STREAM = 0x13
 OP_WATCHDOG = 0x14
 OP_RESET_QUEUE = 0x15
+OP_CLEAR_SWEEP = 0x16
+OP_CUT_COUNT = 0x17
 
 # SWEEP KINDS
 SWEEP_CORE = 0
@@ -43,7 +45,7 @@ SWEEP_AHB = 1
 SWEEP_BOTH = 2
 WRITE_MASK, READ_MASK, WRITE_CTRL, READ_LINE = 0, 1, 2, 3
 
-REGISTERS = [CTRL, STATUS, LINE, MASK_ENABLE, ABORT_COUNT, ORPHAN_COUNT, TAG_COUNT, SAT_COUNT]
+REGISTERS = [CTRL, STATUS, LINE, MASK_ENABLE, ABORT_COUNT, ORPHAN_COUNT, TAG_COUNT, SAT_COUNT, RESULT_COUNT]
 
 
 class Script:
@@ -889,8 +891,169 @@ def started_run():
     return script
 
 
+def clear_sweep(script, gaps, seed):
+    """Read and clearing write of RESULT_COUNT swept over the cycle of a record's beat 3, one pattern each."""
+    script.settle()
+    if script.model.length != 1 or script.model.passes != 1 or not script.model.enable:
+        raise ValueError(f"{script.name}: the clear sweep needs LINE 1, PASSES 1 and ENABLE set")
+    for _ in range(2 * gaps):
+        script.results.extend(script.model.beats(vdi.BEATS, True, 0, seed))
+    script.model.counters[RESULT_COUNT] = 0
+    script.op(OP_CLEAR_SWEEP, gaps, seed)
+
+
+def unmasked(script):
+    """Every mask off, so the sums need no mask load. A core reset turns the masks on again."""
+    script.write(MASK_ENABLE, 0)
+
+
+def result_count_run():
+    script = Script("result_count", 11)
+    rng = script.rng
+    script.group("reset values")
+    script.check_registers()
+    unmasked(script)
+
+    script.group("map")
+    script.read(RESULT_COUNT)
+    script.write(RESULT_COUNT, 0xFFFFFFFF)
+    for size in (0, 1, 3):
+        script.read(RESULT_COUNT, size=size)
+        script.write(RESULT_COUNT, 0, size=size)
+    for address in (0x21, 0x22, 0x23, 0x24, 0x28, 0x3C, 0x40, 0x120):
+        script.read(address)
+        script.write(address, rng.getrandbits(32))
+    script.write(STATUS, 1 << 12)
+    script.check_registers()
+
+    script.group("passes")
+    script.line(5, 3)
+    script.enable()
+    for passes in range(3):
+        for position in range(5):
+            script.pattern(position, passes, gap=rng.choice((0, 0, 2)))
+        script.drain()
+        script.read(RESULT_COUNT)
+    script.pattern(2, 0)
+    script.pattern(2, 2)
+    script.pattern(4, 1)
+    script.pattern(4, 2, beats=1800)
+    script.pattern(3, 2)
+    script.pix(sop=False, beats=5)
+    script.pattern(1, 7)
+    script.drain()
+    script.check_registers()
+
+    script.group("other writes")
+    # Word 0x20 shares its low offset bits with CTRL, so each write must reach only its own register.
+    for address in (CTRL, STATUS, LINE, MASK_ENABLE, ABORT_COUNT, ORPHAN_COUNT, TAG_COUNT, SAT_COUNT):
+        script.write(address, script.model.read(address)[1] if address in (CTRL, LINE, MASK_ENABLE) else 0)
+        script.read(RESULT_COUNT)
+    script.write(RESULT_COUNT, 0x1)
+    script.check_registers()
+    script.pattern(0, 2)
+    script.drain()
+    script.write(RESULT_COUNT, 0)
+    script.read(CTRL)
+    script.read(RESULT_COUNT)
+    script.enable(0)
+
+    script.group("enable clear")
+    # ENABLE is cleared after the last beat of a last-pass pattern, so its record leaves with ENABLE clear.
+    script.line(2, 1)
+    for last in (2046, 2047):
+        script.enable()
+        script.pattern(0, 0)
+        script.pattern(1, 0)
+        script.beat(last)
+        script.enable(0)
+        script.read(CTRL)
+        script.drain()
+        script.read(RESULT_COUNT)
+    # no record with ENABLE clear
+    script.pattern(1, 0)
+    script.drain()
+    script.check_registers()
+
+    script.group("clear sweep")
+    script.line(1, 1)
+    script.enable()
+    clear_sweep(script, 10, 0x2E5C0002)
+    script.check_registers()
+    script.enable(0)
+
+    script.group("core reset")
+    # Resets in the middle of a line: between records, and with a last-pass pattern open.
+    script.line(4, 2)
+    script.enable()
+    for position in range(4):
+        script.pattern(position, 0)
+    for position in range(2):
+        script.pattern(position, 1)
+    script.drain()
+    script.read(RESULT_COUNT)
+    script.core_reset()
+    script.check_registers()
+    unmasked(script)
+    script.line(4, 2)
+    script.enable()
+    for position in range(4):
+        script.pattern(position, 0)
+    script.pattern(0, 1)
+    script.pattern(1, 1, modelled=1201)
+    script.beat(1200)
+    script.core_reset()
+    script.drain()
+    script.check_registers()
+    unmasked(script)
+    script.line(2, 1)
+    script.enable()
+    script.pattern(0, 0)
+    script.pattern(1, 0)
+    script.drain()
+    script.check_registers()
+    script.enable(0)
+    return script
+
+
+def result_count_cut_run():
+    script = Script("result_count_cut", 12)
+    script.group("reset values")
+    script.check_registers()
+    unmasked(script)
+
+    script.group("cut record")
+    # The reset falls while the fourth record of the line is on the result port, before its beat 3.
+    script.line(4, 2)
+    script.enable()
+    for position in range(4):
+        script.pattern(position, 0)
+    for position in range(3):
+        script.pattern(position, 1)
+    script.drain()
+    script.read(RESULT_COUNT)
+    script.pattern(3, 1)
+    script.beat(2047)
+    script.cycles(7)
+    script.core_reset()
+    script.op(OP_CUT_COUNT, 1)
+    script.drain()
+    script.check_registers()
+
+    script.group("after cut")
+    unmasked(script)
+    script.line(2, 1)
+    script.enable()
+    script.pattern(0, 0)
+    script.pattern(1, 0)
+    script.drain()
+    script.check_registers()
+    script.enable(0)
+    return script
+
+
 RUNS = [workload, random_run, saturation, abort_run, ahb_run, core_reset_run, ahb_reset_run, both_resets_run, review,
-        started_run]
+        started_run, result_count_run, result_count_cut_run]
 
 if __name__ == "__main__":
     wanted = sys.argv[1:]
