--- a/rtl/ivs_pkg.sv
+++ b/rtl/ivs_pkg.sv
@@ -16,7 +16,7 @@
   localparam int TRIAL_SPINE_CYCLES = 2;
 
   // REGISTERS
-  localparam logic [31:0] BLOCK_ID = 32'h4956_5303;
+  localparam logic [31:0] BLOCK_ID = 32'h4956_5304;
   localparam logic [31:0] SIGMA_LO_RESET = 32'h0028_F5C3;
   localparam logic [31:0] SIGMA_HI_RESET = 32'h2000_0000;
   localparam logic [31:0] TOLERANCE_RESET = 32'h0000_00A8;
--- a/rtl/ivs_config_sync.sv
+++ b/rtl/ivs_config_sync.sv
@@ -168,10 +168,14 @@
 
   // CORE SIDE, SNAPSHOT
   // A new snapshot is taken as soon as the previous one has been
-  // acknowledged and the acknowledge has fallen again.
+  // acknowledged and the acknowledge has fallen again. A core reset drops
+  // the request without the acknowledge, while the APB side may still load
+  // the snapshot from its synchronizer, so after a reset the first snapshot
+  // also waits for the configuration to arrive. Every snapshot then follows
+  // an apb_clk edge by two to five core_clk cycles, through a synchronizer.
   logic sample;
 
-  assign sample = !snapshot_request_q && !snapshot_ack_core;
+  assign sample = configured_q && !snapshot_request_q && !snapshot_ack_core;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
