--- a/rtl/ivs_pkg.sv
+++ b/rtl/ivs_pkg.sv
@@ -16,7 +16,7 @@
   localparam int TRIAL_SPINE_CYCLES = 2;
 
   // REGISTERS
-  localparam logic [31:0] BLOCK_ID = 32'h4956_5302;
+  localparam logic [31:0] BLOCK_ID = 32'h4956_5303;
   localparam logic [31:0] SIGMA_LO_RESET = 32'h0028_F5C3;
   localparam logic [31:0] SIGMA_HI_RESET = 32'h2000_0000;
   localparam logic [31:0] TOLERANCE_RESET = 32'h0000_00A8;
--- a/rtl/ivs_constants.sv
+++ b/rtl/ivs_constants.sv
@@ -395,6 +395,7 @@
   assign fields_bound = steps != '0
                      && spot != '0
                      && strike != '0
+                     && market != '0
                      && {4'b0, strike} <= {spot, 4'b0}
                      && {4'b0, spot} <= {strike, 4'b0}
                      && {4'b0, market} <= {strike, 4'b0}
