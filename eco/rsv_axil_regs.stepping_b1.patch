--- a/rtl/rsv_axil_regs.sv
+++ b/rtl/rsv_axil_regs.sv
@@ -39,6 +39,7 @@
   input  logic         event_verdict,
   input  logic         event_match,
   input  logic         event_error,
+  input  logic [2:0]   event_error_code,
   input  logic [5:0]   descriptors_held,
   input  logic [11:0]  free_lines,
   input  logic [63:0]  active_groups,
@@ -57,7 +58,7 @@
   input  logic         table_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_5611;
+  localparam logic [31:0] ID_VALUE = 32'h5253_5612;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -102,6 +103,7 @@
   logic [5:0]           descriptors_held_q;
   logic [11:0]          free_lines_q;
   logic [63:0]          active_q;
+  logic [2:0]           last_error_code;
 
   // Flag the core reset
   always_ff @(posedge clk) begin
@@ -123,6 +125,16 @@
     end
   end
 
+  // Keep the code of the latest error verdict sent
+  // The error event is registered in the collector, so the code changes on the transfer that ERROR_COUNT counts.
+  always_ff @(posedge clk) begin
+    if (!rst_n_core) begin
+      last_error_code <= '0;
+    end else if (event_error) begin
+      last_error_code <= event_error_code;
+    end
+  end
+
   // Count the events
   always_ff @(posedge clk) begin
     for (int index = 0; index < COUNTERS; index++) begin
@@ -369,7 +381,8 @@
       case (read_word)
         WORD_ID:        read_value = ID_VALUE;
         WORD_CONFIG:    read_value = 32'(NUM_ENGINES);
-        WORD_STATUS:    read_value = {6'd0, table_busy, core_in_reset, 4'd0, free_lines_q, 2'd0, descriptors_held_q};
+        WORD_STATUS:    read_value = {1'b0, last_error_code, 2'd0, table_busy, core_in_reset, 4'd0, free_lines_q, 2'd0,
+                                      descriptors_held_q};
         WORD_PAUSE_LO:  read_value = pause_word[0];
         WORD_PAUSE_HI:  read_value = pause_word[1];
         WORD_ACTIVE_LO: read_value = active_q[31:0];
