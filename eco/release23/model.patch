diff --git a/model/lqg_model.py b/model/lqg_model.py
--- a/model/lqg_model.py
+++ b/model/lqg_model.py
@@ -614,7 +614,7 @@ class Slice:
     def host_write(self, byte_addr, data, strobe=0xF):
         """One 32-bit AXI write, memory halves through the write staging register."""
         address = byte_addr & 0xFFFC
-        if self.reset_hold or strobe != 0xF:
+        if strobe != 0xF:
             return SLVERR
         if self._decode(address)[0] is None:
             return self.write_reg(address, data)
@@ -624,6 +624,7 @@ class Slice:
             return OKAY
         if self.write_staging is None or self.write_staging[0] != word:
             return SLVERR
+        # a high half that the core reset refuses in write_word uses up the staging all the same
         low = self.write_staging[1]
         self.write_staging = None
         return self.write_word(word, ((int(data) & MASK32) << 32) | low)
@@ -631,12 +632,13 @@ class Slice:
     def host_read(self, byte_addr):
         """One 32-bit AXI read, memory halves through the read staging register."""
         address = byte_addr & 0xFFFC
-        if self.reset_hold:
-            return 0, SLVERR
         if self._decode(address)[0] is None:
             return self.read_reg(address)
         word = address & 0xFFF8
         if not address & 4:
+            if self.reset_hold:
+                self.read_staging = None
+                return 0, SLVERR
             value = self.read_word(word)
             self.read_staging = (word, value >> 32)
             return value & MASK32, OKAY
