--- a/tests/units/tb_constants.sv
+++ b/tests/units/tb_constants.sv
@@ -1,7 +1,7 @@
 // Unit testbench of ivs_constants against the reference model's vectors.
 module tb_constants;
 
-  localparam string DEFAULT_VECTORS = "tests/cases/units_constants.mem";
+  localparam string DEFAULT_VECTORS = "tests/cases/units_constants_rev3.mem";
   localparam int WIDTH = 640;
   localparam int MAX_VECTORS = 16384;
   localparam int LATENCY = 134;  // stated cycles from start to done
