diff -ruN a/model/fbc_model.py b/model/fbc_model.py
--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -249,6 +249,7 @@
         self.outputs = []
         self.ring_outputs = []
         self.outputs_by_band = [[] for band in range(4)]
+        self.muted = set()
         self.presented = {}
         self.log = []
         self.core_reset_history = [0]
@@ -274,7 +275,10 @@
         self.last_band = [None] * 4
         self.slot_miss = 0
         self.overrun = 0
+        # Every band stays disabled until the node's first image is applied,
+        # so a core reset alone never runs a band on the default image.
         self.applied = dict(DEFAULT_IMAGE)
+        self.applied[0x01] = 0
         self.pending = None
         self.request_stage1 = 0
         self.request_stage2 = 0
@@ -320,7 +324,8 @@
             if reload:
                 self.log.append(("reload", cycle, band))
         else:
-            out = sample
+            out = (0, 0)
+            self.muted.add(cycle)
         self.outputs.append((cycle + 6, band, out, cycle))
         self.outputs_by_band[band].append((sample, out))
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -219,7 +219,7 @@
 
 
 def case_enable():
-    """Band 2 switched off and on with images that land in every cycle of three slots."""
+    """Band enables switched by images that land around slot boundaries, then two bands held off."""
     case = Case("enable", 14)
     channel = Coupling(case, [random_channel(case.random, (1, 3), (0.5, 0.25)) for band in range(4)])
     cycle = 800
@@ -261,10 +261,76 @@
     case.ring_after(traffic_end + 500)
     for address in (0x01, 0x22, 0x28):
         case.read(address, gap=0)
+
+    cycle = sweep_enables(case, 10 * case.ring_cycle + 200, channel)
+    cycle = bands_off(case, cycle, channel)
+    case.ring_after(cycle + 500)
+    for address in (0x01, 0x20, 0x21, 0x22, 0x23, 0x28):
+        case.read(address, gap=0)
     case.finish(10 * case.ring_cycle + 100)
     return case
 
 
+def sweep_enables(case, start, channel):
+    """Every band switched off and on by images that land in each cycle across its slot boundary.
+
+    The offset counts from the capture to the edge that accepts the band's
+    sample. At 0 that sample still uses the old image, and from 16 on the
+    sample of the slot ahead applies the image first.
+    """
+    accepts = [[] for band in range(4)]
+    cycle = start
+    index = 0
+    while cycle < start + 36000:
+        band = index % 4
+        closed_loop(case, cycle, band, channel, 2000)
+        accepts[band].append(cycle + 2)
+        index += 1
+        cycle += 17 if index % 7 == 0 else 16
+    traffic_end = cycle
+
+    targets = {(band, enable, offset) for band in range(4) for enable in (0, 1) for offset in range(18)}
+    value = 0x0F
+    ring_cycle = start // 10 + 10
+    while targets:
+        capture = 10 * (ring_cycle + 2) + 23
+        for band in range(4):
+            following = next(edge for edge in accepts[band] if edge >= capture)
+            target = (band, (value >> band & 1) ^ 1, following - capture)
+            if target in targets:
+                value ^= 1 << band
+                case.write(0x01, value, at=ring_cycle)
+                targets.discard(target)
+                case.landings.append((capture, value, target))
+                ring_cycle += 14
+                break
+        else:
+            ring_cycle += 1
+        assert 10 * ring_cycle < traffic_end - 400, "enable sweep of every band did not finish"
+    case.ring_cycle = ring_cycle
+    return traffic_end
+
+
+def bands_off(case, start, channel):
+    """Bands 1 and 3 disabled through a stretch at the full slot rate, then enabled again.
+
+    At bulk delays of 40 and 64 their first reference words after the
+    re-enable are written before the stretch, so a delay line that took the
+    muted samples would show.
+    """
+    case.ring_after(start)
+    case.write(0x11, 39)
+    case.write(0x13, 63)
+    case.write(0x01, 0x0F)
+    cycle = traffic_until(case, 10 * case.ring_cycle + 200, 10 * case.ring_cycle + 200 + 16 * 4 * 100, channel)
+    for value, samples in ((0x05, 300), (0x0F, 100)):
+        case.ring_after(cycle)
+        case.write(0x01, value)
+        start = 10 * case.ring_cycle + 200
+        cycle = traffic_until(case, start, start + 16 * 4 * samples, channel)
+    return cycle
+
+
 def case_extremes():
     case = Case("extremes", 15)
     rng = case.random
@@ -520,12 +586,37 @@
         value = 0x0F if value != 0x0F else 0x0D
         cycle += 100
 
+    cycle = reset_with_band_off(case, cycle, channel)
     case.ring_after(cycle + 500)
     case.read_all()
     case.finish(10 * case.ring_cycle + 100)
     return case
 
 
+def reset_with_band_off(case, cycle, channel):
+    """A core reset alone with one band written off and that band's sample in the first slot after it.
+
+    The node's image is captured between R + 25 and R + 44, depending on the
+    ring_clk phase and on the readings that the generator checks, so no
+    sample is presented in that window. The samples in R + 2 and R + 18 meet
+    the reset's disabled bands and those from R + 50 the written enables.
+    """
+    for band in range(4):
+        case.ring_after(cycle)
+        case.write(0x01, 0x0F ^ (1 << band))
+        cycle = traffic_until(case, 10 * case.ring_cycle + 200, 10 * case.ring_cycle + 200 + 640, channel)
+        # reset 1 to 10 cycles after the last sample, at a new ring_clk phase for each band
+        start = cycle - 16 + 3 * band + 1
+        case.stimulus.core_reset(start, CORE_RESET_MIN)
+        release = start + CORE_RESET_MIN
+        for offset, step in ((2, 0), (18, 1), (50, 3)):
+            closed_loop(case, release + offset, (band + step) % 4, channel, 2000)
+        for index in range(4 * 40):
+            closed_loop(case, release + 66 + 16 * index, (band + index) % 4, channel, 2000)
+        cycle = release + 66 + 16 * 4 * 40 + 100
+    return cycle
+
+
 def case_resets_ring():
     case = Case("resets_ring", 20)
     channel = Coupling(case, [random_channel(case.random, (1, 2), (0.5, 0.3)) for band in range(4)])
@@ -810,7 +901,7 @@
         if cycle >= core_cycles:
             continue
         donors.append(pack_sample(cycle, band, value))
-    outputs = [(source << 64) | pack_sample(cycle, band, value)
+    outputs = [(source << 64) | (int(source in model.muted) << 30) | pack_sample(cycle, band, value)
                for cycle, band, value, source in model.outputs if cycle < core_cycles]
     ring_in = [(cycle << 8) | data for cycle, data in sorted(stimulus.ring.items()) if cycle <= ring_last]
     ring_out = [(cycle << 8) | data for cycle, data in model.ring_outputs if cycle <= ring_last]
