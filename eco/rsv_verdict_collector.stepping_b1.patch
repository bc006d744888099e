--- a/rtl/rsv_verdict_collector.sv
+++ b/rtl/rsv_verdict_collector.sv
@@ -36,7 +36,10 @@
   // counter events
   output logic            event_verdict,
   output logic            event_match,
-  output logic            event_error
+  output logic            event_error,
+
+  // error code of the verdict that the error event counts
+  output logic [2:0]      event_error_code
 );
 
   // Sources 0 to NUM_ENGINES - 1 are the engines, the last one is the dispatch.
@@ -72,6 +75,7 @@
   logic                  sent_q;
   logic                  sent_match_q;
   logic                  sent_error_q;
+  logic [2:0]            sent_code_q;
 
   // Gather the sources
   always_comb begin
@@ -245,6 +249,13 @@
     sent_error_q <= out_data_q[18:17] == END_ERROR;
   end
 
+  // Sample the error code beside the end reason, for the register interface to keep on the error event
+  always_ff @(posedge clk) begin
+    sent_code_q <= out_data_q[21:19];
+  end
+
+  assign event_error_code = sent_code_q;
+
   assign event_verdict = sent_q & ready_q;
   assign event_match = event_verdict & sent_match_q;
   assign event_error = event_verdict & sent_error_q;
