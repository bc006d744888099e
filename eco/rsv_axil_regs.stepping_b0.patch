--- a/rtl/rsv_axil_regs.sv
+++ b/rtl/rsv_axil_regs.sv
@@ -57,7 +57,7 @@
   input  logic         table_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_5601;
+  localparam logic [31:0] ID_VALUE = 32'h5253_5611;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
