--- a/model/demod_model_pkg.sv
+++ b/model/demod_model_pkg.sv
@@ -45,7 +45,7 @@
   localparam int REG_DROP_COUNT = 8'h03;
   localparam int REG_SYSTIME = 8'h04;
   localparam int REG_OVERFLOW_COUNT = 8'h05;
-  localparam bit [30:0] ID_VALUE = 31'h0DE70001;
+  localparam bit [30:0] ID_VALUE = 31'h0DE70011;
 
   localparam int STATUS_OVERFLOW = 0;
   localparam int STATUS_RX_RESET = 1;
