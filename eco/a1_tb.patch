--- a/tb/p2l_tb.sv
+++ b/tb/p2l_tb.sv
@@ -9,7 +9,7 @@
   localparam int NEVER = 32'h7fffffff;
   localparam int RESET_DELAY = 4;           // edges from a sampled reset level to the outputs
   localparam real APB_PERIOD = 5.0;
-  localparam logic [31:0] ID_VALUE = 32'h50324C01;
+  localparam logic [31:0] ID_VALUE = 32'h50324C02;
   localparam int MAX_REPORTED = 30;
 
   // LAST RECORDS OF A SHAPED VICTIM
