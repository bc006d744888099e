--- a/model/rsv_model.sv
+++ b/model/rsv_model.sv
@@ -187,6 +187,9 @@
     int unsigned error_count;
     int unsigned truncated_count;
 
+    // code of the latest error verdict, for STATUS
+    bit [2:0] last_error_code;
+
     int mismatches;
     string problem;
 
@@ -211,6 +214,7 @@
       match_count = 0;
       error_count = 0;
       truncated_count = 0;
+      last_error_code = 0;
     endfunction
 
     // Table writes, applied when their write response is OKAY
@@ -511,8 +515,10 @@
       verdict_count++;
       if (word[16])
         match_count++;
-      if (word[18:17] == END_ERROR)
+      if (word[18:17] == END_ERROR) begin
         error_count++;
+        last_error_code = word[21:19];
+      end
 
       paused_seen = (word == pack_verdict(tag, END_ERROR, expectation.hit.group, ERROR_PAUSED));
       if (expectation.must_be_paused)
