--- a/rtl/rsv_slice.sv
+++ b/rtl/rsv_slice.sv
@@ -144,6 +144,7 @@
   logic        event_verdict;
   logic        event_match;
   logic        event_error;
+  logic [2:0]  event_error_code;
   logic [5:0]  descriptors_held;
   logic [11:0] free_lines;
   logic [63:0] pause_groups;
@@ -593,7 +594,8 @@
     .verdict_descriptor       (verdict_descriptor),
     .event_verdict            (event_verdict),
     .event_match              (event_match),
-    .event_error              (event_error)
+    .event_error              (event_error),
+    .event_error_code         (event_error_code)
   );
 
   // Register interface and table access
@@ -628,6 +630,7 @@
     .event_verdict   (event_verdict),
     .event_match     (event_match),
     .event_error     (event_error),
+    .event_error_code(event_error_code),
     .descriptors_held(descriptors_held),
     .free_lines      (free_lines),
     .active_groups   (active_groups),
