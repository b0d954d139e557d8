Release 2.3: the reference model reads ID 0x444C_5304 and STATUS[11] UNLOCK, set by a track evaluation that
takes the lock away and cleared by writing 1. The case generator keeps such a clear 64 cycles from every loss
of lock and adds the run unlock. The other runs change only in their reads of ID (host and resets).

--- a/model/cases.py
+++ b/model/cases.py
@@ -373,6 +373,63 @@
     return case
 
 
+def run_unlock():
+    case = Case('unlock', 10, dict(win_log2=6, loss_frames=2, base=30, sym_len=100, thresh=28),
+                'losses of lock read in STATUS, cleared before and after a loss, and none after ENABLE low, '
+                'core resets and failed searches')
+    common_setup(case)
+    gains = case.gains()
+    paths = [Path(20.4, 1.0, gains)]
+    plan = ['search', 'track', 'miss', 'miss', 'failed search', 'search', 'track', 'miss', 'miss',
+            'failed search', 'search', 'track', 'search', 'track', 'miss', 'miss', 'search', 'track', 'search',
+            'track', 'search', 'track']
+    for note in plan:
+        if note in ('miss', 'failed search'):
+            case.add_frame(600, paths, preamble=None, data=False, noise=1.5, note=note)
+        else:
+            case.add_frame(600, paths, note=note)
+
+    # Pulse rst_core_n while locked, first long, then for one cycle
+    pulses = {17: (8, 'a long'), 19: (1, 'a one-cycle')}
+    case.layout()
+    case.resets = [(case.frames[index].start + 150, 0, cycles) for index, (cycles, _) in pulses.items()]
+    case.layout()
+    status = 0xF03
+
+    # First loss of lock, read once the controller has locked again
+    case.read(case.cycle(1, 200), model.ADDR_STATUS, status, note='locked, no UNLOCK')
+    case.read(case.cycle(6, 200), model.ADDR_STATUS, status, note='UNLOCK after locking again')
+
+    # Keep UNLOCK through a clear of every other STATUS bit and a write of bit 11 elsewhere
+    case.write(case.cycle(6, 232), model.ADDR_STATUS, 0xFFFFF7FF, note='clear all but UNLOCK')
+    case.write(case.cycle(6, 264), model.ADDR_MEM_SEL, 0x800, note='bit 11 outside STATUS')
+    case.read(case.cycle(6, 296), model.ADDR_STATUS, status)
+
+    # Clear wholly before the second loss, and after it. The last access before the loss is a clear, so that
+    # a clear held after its access would show.
+    case.write(case.cycle(7, 200), model.ADDR_STATUS, 0x800, note='clear before the loss')
+    case.read(case.cycle(7, 232), model.ADDR_STATUS, status)
+    case.write(case.cycle(7, 264), model.ADDR_STATUS, 0x800)
+    case.read(case.cycle(8, 200), model.ADDR_STATUS, status, note='UNLOCK set by the loss')
+    case.write(case.cycle(8, 232), model.ADDR_STATUS, 0x800, note='clear after the loss')
+    case.read(case.cycle(8, 264), model.ADDR_STATUS, status)
+    case.read(case.cycle(9, 200), model.ADDR_STATUS, status, note='no UNLOCK after a failed search')
+
+    # ENABLE low while locked
+    case.write(case.cycle(11, 200), model.ADDR_CTRL, 0, note='ENABLE low while locked')
+    case.read(case.cycle(11, 232), model.ADDR_STATUS, status)
+    case.write(case.cycle(11, 264), model.ADDR_CTRL, 1)
+    case.read(case.cycle(13, 200), model.ADDR_STATUS, status, note='no UNLOCK after ENABLE low')
+
+    # Core resets while locked, the long one with UNLOCK set
+    case.read(case.cycle(16, 200), model.ADDR_STATUS, status, note='UNLOCK before the long rst_core_n')
+    for index, event in zip(pulses, case.reset_events):
+        case.configuration(event.end + 1)
+        case.read(case.cycle(index, 400), model.ADDR_STATUS, status, note='after %s rst_core_n' % pulses[index][1])
+        case.read(case.cycle(index + 1, 200), model.ADDR_STATUS, status, note='locked again, no UNLOCK')
+    return case
+
+
 class Scheduler:
     """Place host ops one after another, those that need a quiet time inside a frame's quiet zone."""
 
@@ -572,6 +629,7 @@
     'resets': run_resets,
     'range': run_range,
     'host': run_host_traffic,
+    'unlock': run_unlock,
 }
 
 
--- a/model/dlsync_model.py
+++ b/model/dlsync_model.py
@@ -6,7 +6,7 @@
 import numpy as np
 
 TAPS = 64
-ID_VALUE = 0x444C5303
+ID_VALUE = 0x444C5304
 CYCLES_PER_OP = 24
 SAFETY = 16
 MARGIN = 64
@@ -370,6 +370,7 @@
         self.range = 0
         self.host_error = 0
         self.void = 0
+        self.unlock = 0
 
 
 class Frame:
@@ -503,7 +504,7 @@
     def status_word(self):
         registers = self.registers
         return (int(self.locked) | (int(self.aligned) << 1) | (registers.range << 8)
-                | (registers.host_error << 9) | (registers.void << 10))
+                | (registers.host_error << 9) | (registers.void << 10) | (registers.unlock << 11))
 
     def set_locked(self, value):
         before = self.status_word()
@@ -611,6 +612,8 @@
                 registers.host_error = 0
             if data & (1 << 10):
                 registers.void = 0
+            if data & (1 << 11):
+                registers.unlock = 0
         elif addr == ADDR_MEM_SEL:
             registers.index = data & 0xFFF
             registers.memory = (data >> 12) & 1
@@ -788,6 +791,8 @@
                 self.tracking = False
                 self.set_locked(False)
                 self.set_aligned(False)
+                self.set_status('unlock', 1)
+                self.result.events['unlock'].append(self.cycle)
                 self.accumulated = 0
         else:
             self.set_locked(False)
@@ -885,6 +890,8 @@
             op.sensitive = ('apply',)
         elif ADDR_PREAMBLE <= op.addr < ADDR_PREAMBLE + 512 and registers.enable:
             op.sensitive = ('slot_line',)
+        elif op.addr == ADDR_STATUS and op.data & (1 << 11):
+            op.sensitive = ('unlock',)
 
 
 def schedule_ops(host_ops):
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -38,8 +38,10 @@
 The generator assumes that one host operation, from its start to the end of its handshake,
 takes at most 24 ``clk_dfe`` cycles (about 98 ns). It keeps every operation that changes the
 behaviour, counted with that budget for each operation queued ahead of it, at least 64 cycles
-away from the slot marker, end guard or apply point that it affects. Checked reads are placed
-where the value cannot change within 16 cycles of the read. No operation overlaps a ``rst_core_n``
+away from the slot marker, end guard or apply point that it affects. A write of 1 to
+``STATUS[11]`` is kept as far from the end guard of every track frame that loses the lock,
+because a loss of lock and a clear in the same ``clk_core`` cycle leave ``UNLOCK`` set. Checked
+reads are placed where the value cannot change within 16 cycles of the read. No operation overlaps a ``rst_core_n``
 or ``rst_reg_n`` pulse, except reads of ``ID``, coefficient and preamble words, whose value no
 reset changes. A slower register port shifts the
 operations and can make a run fail.
@@ -92,6 +94,14 @@
                                  ``ENABLE`` low. Before the first ``ENABLE``, every lane of slots 0
                                  to 3 and 1,020 to 1,023 (two words in each delay bank) is written
                                  before any of them is read back.
+``unlock``    64   1      28     A path at 20.4 with ``LOSS_FRAMES`` = 2, lost three times in frames
+                                 of noise. The first loss is read in ``STATUS`` after the search has
+                                 locked again. ``UNLOCK`` is cleared before the second loss and reads
+                                 1 after it, then cleared after it and reads 0. It stays 0 after a
+                                 failed search, after ``ENABLE`` is cleared while locked, and after a
+                                 one-cycle ``rst_core_n`` pulse while locked. The third loss is still
+                                 set when a long ``rst_core_n`` pulse comes while locked, and reads 0
+                                 after it.
 ============= ==== ====== ====== ====================================================================
 
 Where ``rst_core_n`` or ``rst_dfe_n`` is pulsed, the west port carries no sample for 16 cycles
