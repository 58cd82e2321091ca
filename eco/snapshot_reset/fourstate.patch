--- a/tests/fourstate/ivs_engine_x_tb.sv
+++ b/tests/fourstate/ivs_engine_x_tb.sv
@@ -204,7 +204,7 @@
   // Every register is read, and those with a reset value must show it.
   task automatic read_registers(input string what);
     logic [31:0] data;
-    apb_expect(ID, 32'h49565303, what);
+    apb_expect(ID, 32'h49565304, what);
     apb_expect(SIGMA_LO, 32'h0028F5C3, what);
     apb_expect(SIGMA_HI, 32'h20000000, what);
     apb_expect(TOLERANCE, 32'h000000A8, what);
