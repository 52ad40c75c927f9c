diff --git a/model/lqg_model.py b/model/lqg_model.py
--- a/model/lqg_model.py
+++ b/model/lqg_model.py
@@ -242,8 +242,10 @@ class Slice:
         if self.reset_hold:
             self.reset_hold -= 1
             return outputs
-        self._slope_edge(inputs, cycle)
+        # the command edge goes first, since a frame decided at this edge
+        # discards only the own beats that are still waiting after it
         self._command_edge(inputs, cycle)
+        self._slope_edge(inputs, cycle)
         self._saturation_edge(cycle)
         self._sequencer_edge(cycle + 1)
         return outputs
