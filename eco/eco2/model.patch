diff -ruN a/model/fbc_model.py b/model/fbc_model.py
--- a/model/fbc_model.py	2026-12-30 01:29:52.443347867 +0000
+++ b/model/fbc_model.py	2026-12-30 01:54:22.288001430 +0000
@@ -234,16 +234,16 @@
 
     variant selects readings of points that the interface leaves open, so that
     the generator can prove a case does not depend on them:
-      dirty_delay       extra ring cycles before the end of a core reset sets dirty
+      dirty_delay       an extra ring cycle after the node sees the core running
+                        before it sends the image
       core_view_delay   core cycles between the core's synchronized reset and the
                         signal that the ring node synchronizes
-      view_reset        value of the ring node's core-reset synchronizer in a ring reset
       write_on_copy     a write taken on the copy edge sets dirty again
     """
 
     def __init__(self, stimulus, variant=None):
         self.stimulus = stimulus
-        self.variant = dict(dirty_delay=0, core_view_delay=0, view_reset=0, write_on_copy=0)
+        self.variant = dict(dirty_delay=0, core_view_delay=0, write_on_copy=0)
         if variant:
             self.variant.update(variant)
         self.outputs = []
@@ -389,8 +389,9 @@
         self.dirty = 1
         self.ack_stage1 = 0
         self.ack_stage2 = 0
-        self.view_stage1 = self.variant["view_reset"]
-        self.view_stage2 = self.variant["view_reset"]
+        # The node takes the core as running through its own reset
+        self.view_stage1 = 1
+        self.view_stage2 = 1
         self.view_history = [self.view_stage2] * 4
         self.position = 0
         self.frame = []
@@ -476,14 +477,18 @@
                 self.in_register = data
 
             # image handshake
-            copy = self.dirty and not self.request and not self.ack_stage2
-            release = self.request and self.ack_stage2
+            # While the node sees the core in reset, req is held low and dirty
+            # set, so the core only captures an image sent after its reset.
+            running = self.view_stage2
             if self.variant["dirty_delay"]:
-                rising = self.view_history[-2] == 0 and self.view_history[-1] == 1
-            else:
-                rising = self.view_stage2 == 0 and self.view_stage1 == 1
+                running = running and self.view_history[-2]
+            copy = running and self.dirty and not self.request and not self.ack_stage2
+            release = self.request and self.ack_stage2
             dirty = self.dirty
-            if copy:
+            if not self.view_stage2:
+                self.request = 0
+                dirty = 1
+            elif copy:
                 self.holding = dict(self.image)
                 self.request = 1
                 dirty = write and self.variant["write_on_copy"]
@@ -492,8 +497,6 @@
                 if release:
                     self.request = 0
                 dirty = dirty or write
-            if rising:
-                dirty = 1
             self.dirty = int(bool(dirty))
             self.ack_stage1, self.ack_stage2 = ack, self.ack_stage1
             self.view_stage1, self.view_stage2 = view, self.view_stage1
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-30 01:29:52.443062722 +0000
+++ b/model/gen_cases.py	2026-12-30 01:29:52.613110323 +0000
@@ -31,7 +31,6 @@
     dict(dirty_delay=1),
     dict(core_view_delay=1),
     dict(core_view_delay=2),
-    dict(view_reset=1),
     dict(write_on_copy=1),
 ]
 
