--- a/rtl/rsv_sram_256x128.sv
+++ b/rtl/rsv_sram_256x128.sv
@@ -9,8 +9,19 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clock;
+
+  // Stop the macro clock while the macro is not enabled
+  // The macro draws its clock energy on every edge, enabled or not.
+  rsv_clock_gate u_clock_gate (
+    .clk        (clk),
+    .enable     (chip_enable),
+    .test_enable(1'b0),
+    .gated_clk  (macro_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk    (clk),
+    .clk    (macro_clock),
     .ce_in  (chip_enable),
     .we_in  (write_enable),
     .addr_in(address),
--- a/rtl/rsv_sram_256x32.sv
+++ b/rtl/rsv_sram_256x32.sv
@@ -9,8 +9,19 @@
   output logic [31:0] read_data
 );
 
+  logic macro_clock;
+
+  // Stop the macro clock while the macro is not enabled
+  // The macro draws its clock energy on every edge, enabled or not.
+  rsv_clock_gate u_clock_gate (
+    .clk        (clk),
+    .enable     (chip_enable),
+    .test_enable(1'b0),
+    .gated_clk  (macro_clock)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk    (clk),
+    .clk    (macro_clock),
     .ce_in  (chip_enable),
     .we_in  (write_enable),
     .addr_in(address),
