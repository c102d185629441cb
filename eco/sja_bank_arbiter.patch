--- a/rtl/sja_bank_arbiter.sv
+++ b/rtl/sja_bank_arbiter.sv
@@ -45,10 +45,14 @@
   end
 
   // POINTER
+  // The pointer moves past whichever lane is granted, so no requesting lane waits more than
+  // seven grants.
   always_comb begin
     pointer_next = grant_pointer;
-    if (grant[grant_pointer]) begin
-      pointer_next = grant_pointer + 3'd1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (grant[lane]) begin
+        pointer_next = 3'(lane) + 3'd1;
+      end
     end
   end
 
