--- a/rtl/shaper_bank.sv
+++ b/rtl/shaper_bank.sv
@@ -292,9 +292,15 @@
   assign s1_config_enable = s1_candidate || s1_sweep || (s1_access && access.config_word);
   assign s1_config_write = s1_access && access.write && access.config_word;
 
-  // A locked queue is left to its configuration access.
+  // A sweep skips a half in flight, which its own write-back refreshes, and
+  // both halves of a queue whose state write has passed S1 but not landed. That
+  // write replaces the word at its S12, and a sweep that read the word before
+  // it would land after it. Reads and configuration-word writes never stop the
+  // sweep.
   for (genvar d = 0; d < 2; d++) begin : g_skip
-    assign s1_skip[d] = sweep_in_flight[d] || (lock_valid && access.index == sweep_index);
+    assign s1_skip[d] = sweep_in_flight[d] ||
+                        (access_state == ACCESS_BUSY && access.write && !access.config_word &&
+                         access.index == sweep_index);
   end
 
   // Stage flags
