--- a/tb/rsv_slice_tb.sv
+++ b/tb/rsv_slice_tb.sv
@@ -1372,7 +1372,7 @@
 
   task automatic check_identity();
     bit [31:0] config_word;
-    expect_register(ADDRESS_ID, 32'h5253_5601);
+    expect_register(ADDRESS_ID, 32'h5253_5611);
     register_read(ADDRESS_CONFIG, config_word);
     if (engines == 0) begin
       engines = config_word[3:0];
