diff --git a/a/model/vdi_model.py b/b/model/vdi_model.py
index edd9fa4..bf07952 100644
--- a/a/model/vdi_model.py
+++ b/b/model/vdi_model.py
@@ -23,6 +23,7 @@ ABORT_COUNT = 0x10
 ORPHAN_COUNT = 0x14
 TAG_COUNT = 0x18
 SAT_COUNT = 0x1C
+RESULT_COUNT = 0x20
 MASK_BASE = 0x8000
 
 LINE_RESET = 0x00010100
@@ -138,7 +139,7 @@ class Vdi:
         self.enable = 0
         self.line = LINE_RESET
         self.mask_enable = 0xF
-        self.counters = {ABORT_COUNT: 0, ORPHAN_COUNT: 0, TAG_COUNT: 0, SAT_COUNT: 0}
+        self.counters = {ABORT_COUNT: 0, ORPHAN_COUNT: 0, TAG_COUNT: 0, SAT_COUNT: 0, RESULT_COUNT: 0}
         self.sticky = 0
         self.started = [False] * 256
         self.open = None
@@ -165,7 +166,7 @@ class Vdi:
 
     def write(self, address, data, size=2):
         data &= MASK
-        if size != 2 or address & 3 or 0x20 <= address < MASK_BASE:
+        if size != 2 or address & 3 or RESULT_COUNT < address < MASK_BASE:
             return ERROR
         if address >= MASK_BASE:
             if self.enable:
@@ -198,7 +199,7 @@ class Vdi:
         return OKAY
 
     def read(self, address, size=2):
-        if size != 2 or address & 3 or 0x20 <= address < MASK_BASE:
+        if size != 2 or address & 3 or RESULT_COUNT < address < MASK_BASE:
             return ERROR, 0
         if address >= MASK_BASE:
             if self.enable:
@@ -267,6 +268,7 @@ class Vdi:
                 self.open = None
                 if result is not None:
                     sent.append(result)
+                    self.count(RESULT_COUNT, 0)
         self.results.extend(sent)
         return sent
 
