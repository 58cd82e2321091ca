--- a/tb/ivs_engine_tb.sv
+++ b/tb/ivs_engine_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] FEEDBACK_MAX = 12'h024;
   localparam logic [11:0] ITER_LIMIT = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h49565303;
+  localparam logic [31:0] ID_VALUE = 32'h49565304;
   localparam logic [31:0] ITER_LIMIT_RESET = 32'h0000000C;
   localparam logic [31:0] SIGMA_LO_RESET = 32'h0028F5C3;
   localparam logic [31:0] SIGMA_HI_RESET = 32'h20000000;
