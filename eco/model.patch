--- a/model/tde_model.py
+++ b/model/tde_model.py
@@ -60,6 +60,10 @@
 STATUS_CONFIG_ERROR = 1 << 4
 STATUS_SATURATED = 1 << 5
 STATUS_EDGE = 1 << 6
+STATUS_CLIPPED = 1 << 7
+
+# I or Q byte at either end of the 8-bit range
+CLIP_VALUES = (0x80, 0x7F)
 
 
 def signed(value, bits):
@@ -67,6 +71,12 @@
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def overrun_status(status, replaced):
+    """Status of a correction word that replaced an unpresented word of status replaced."""
+    # A clip is an event that a newer word does not supersede, so the replaced word's flag is kept.
+    return status | STATUS_OVERRUN | (replaced & STATUS_CLIPPED)
+
+
 def configuration_set(registers):
     return {
         "centres": [signed(registers[bin_index], 16) for bin_index in range(BINS)],
@@ -150,6 +160,7 @@
         self.hop = None
         self.hop_error = False
         self.config_error = False
+        self.clipped = False
 
         self.dwell_index = 0
         self.dwell_hops = 0
@@ -211,6 +222,10 @@
         start = word >> 21 & 1
         end = word >> 20 & 1
 
+        # Samples discarded by framing count too, so the compare comes first.
+        if (word & 0xFF) in CLIP_VALUES or (word >> 8 & 0xFF) in CLIP_VALUES:
+            self.clipped = True
+
         if start:
             if self.hop is not None:
                 self.hop_error = True
@@ -318,7 +333,7 @@
         edge = detected and not complete
         status = (STATUS_LOCK * detected | STATUS_HOP_ERROR * self.hop_error
                   | STATUS_CONFIG_ERROR * self.config_error | STATUS_SATURATED * saturated
-                  | STATUS_EDGE * edge)
+                  | STATUS_EDGE * edge | STATUS_CLIPPED * self.clipped)
         self.corrections.append((data, status))
 
         self.dwells.append({
@@ -339,6 +354,7 @@
             "detected": detected,
             "hop_error": self.hop_error,
             "config_error": self.config_error,
+            "clipped": self.clipped,
             "saturated": saturated,
             "edge": edge,
             "status": status,
@@ -350,6 +366,7 @@
         # Next window
         self.hop_error = False
         self.config_error = False
+        self.clipped = False
         self.dwell_index += 1
         self.dwell_hops = 0
 
